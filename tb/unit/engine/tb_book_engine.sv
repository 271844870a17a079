// ============================================================================
// tb_book_engine.sv    Book engine against a whole-book reference
// ============================================================================
`timescale 1ns / 1ps

module tb_book_engine;

    localparam SLOTS        = 10;
    localparam COUNT_MAX    = 65535;
    localparam MAX_ORDERS   = 16384;
    localparam OP_TIMEOUT   = 4000;
    localparam COPY_TIMEOUT = 4000;
    localparam QUIET_TIMEOUT = 4000;
    localparam CYCLE_LIMIT  = 3000000;
    localparam DIRTY_LAG    = 6;
    localparam ERROR_LAG    = 8;
    localparam BOUNDARY_LAG = 5;
    // cycles from the start of a copy to the first operation it lets through
    localparam COPY_HOLD    = 10;
    localparam MID_PRICE    = 32'd1_000_000;

    localparam [1:0] KIND_DEEP   = 2'd0;
    localparam [1:0] KIND_SPILL  = 2'd1;
    localparam [1:0] KIND_REFILL = 2'd2;

    // ========================================================================
    // Reporting
    // ========================================================================
    int unsigned passed = 0;
    int unsigned failed = 0;
    int unsigned shown  = 0;
    longint      cycle  = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            if (shown < 60)
                $display("FAIL cycle %0d: %s", cycle, what);
            shown++;
        end
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================
    longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

    function automatic int unsigned rnd(input int unsigned range);
        rng = rng ^ (rng >> 12);
        rng = rng ^ (rng << 25);
        rng = rng ^ (rng >> 27);
        return range == 0 ? 0 : int'((rng * 64'h2545_F491_4F6C_DD1D) >> 33) % range;
    endfunction

    function automatic int unsigned rnd_range(input int unsigned low, input int unsigned high);
        return low + rnd(high - low + 1);
    endfunction

    // ========================================================================
    // Clock, reset and engine
    // ========================================================================
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #6 clk = ~clk;

    reg                clear        = 1'b0;
    reg                op_valid     = 1'b0;
    wire               op_ready;
    reg                op_side      = 1'b0;
    reg  [31:0]        op_price     = 32'd0;
    reg  signed [32:0] op_qty_delta = 33'sd0;
    reg  [1:0]         op_count     = 2'b00;
    reg                op_last      = 1'b0;

    wire               mgr_valid;
    reg                mgr_ready    = 1'b1;
    wire [1:0]         mgr_kind;
    wire               mgr_side;
    wire [31:0]        mgr_price;
    wire signed [32:0] mgr_qty;
    wire [1:0]         mgr_count;
    wire [15:0]        mgr_level_count;

    reg                refill_valid = 1'b0;
    reg                refill_side  = 1'b0;
    reg                refill_empty = 1'b0;
    reg  [31:0]        refill_price = 32'd0;
    reg  [31:0]        refill_qty   = 32'd0;
    reg  [15:0]        refill_count = 16'd0;

    reg                touch        = 1'b0;
    reg                touch_direct = 1'b0;
    wire               touch_in     = touch | touch_direct;
    reg                copy_req     = 1'b0;
    wire               copy_grant;
    wire               copy_valid;
    wire [79:0]        copy_level;
    wire               copy_done;
    wire               dirty;
    wire               boundary;
    wire               error;

    book_engine dut (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_side         (op_side),
        .op_price        (op_price),
        .op_qty_delta    (op_qty_delta),
        .op_count        (op_count),
        .op_last         (op_last),
        .mgr_valid       (mgr_valid),
        .mgr_ready       (mgr_ready),
        .mgr_kind        (mgr_kind),
        .mgr_side        (mgr_side),
        .mgr_price       (mgr_price),
        .mgr_qty         (mgr_qty),
        .mgr_count       (mgr_count),
        .mgr_level_count (mgr_level_count),
        .refill_valid    (refill_valid),
        .refill_side     (refill_side),
        .refill_empty    (refill_empty),
        .refill_price    (refill_price),
        .refill_qty      (refill_qty),
        .refill_count    (refill_count),
        .touch           (touch_in),
        .copy_req        (copy_req),
        .copy_hold       (1'b0),
        .copy_grant      (copy_grant),
        .copy_valid      (copy_valid),
        .copy_level      (copy_level),
        .copy_done       (copy_done),
        .dirty           (dirty),
        .boundary        (boundary),
        .error           (error)
    );

    // ========================================================================
    // Reference book, every level of both sides
    // ========================================================================
    longint level_qty   [2][int unsigned];
    int     level_count [2][int unsigned];

    function automatic bit better(input bit side, input int unsigned a, input int unsigned b);
        return side ? (a < b) : (a > b);
    endfunction

    // best-first walk of one side
    function automatic bit walk_first(input bit side, inout int unsigned price);
        return side ? level_qty[1].first(price) != 0 : level_qty[0].last(price) != 0;
    endfunction

    function automatic bit walk_next(input bit side, inout int unsigned price);
        return side ? level_qty[1].next(price) != 0 : level_qty[0].prev(price) != 0;
    endfunction

    // price of the level at rank (0 best), found is 0 past the end
    function automatic int unsigned price_at(input bit side, input int rank, output bit found);
        int unsigned price = 0;
        found = walk_first(side, price);
        for (int k = 0; k < rank && found; k++)
            found = walk_next(side, price);
        return price;
    endfunction

    function automatic int rank_of(input bit side, input int unsigned target);
        int unsigned price = 0;
        int          rank  = 0;
        bit          more;
        more = walk_first(side, price);
        while (more && better(side, price, target)) begin
            rank++;
            more = walk_next(side, price);
        end
        return rank;
    endfunction

    function automatic logic [79:0] slot_word(input bit side, input int rank);
        bit          found;
        int unsigned price;
        price = price_at(side, rank, found);
        if (!found || rank >= SLOTS)
            return 80'd0;
        return {price, level_qty[side][price][31:0], level_count[side][price][15:0]};
    endfunction

    function automatic bit book_empty();
        return level_qty[0].num() == 0 && level_qty[1].num() == 0;
    endfunction

    // ========================================================================
    // Manager store, the deep levels as the engine has handed them over
    // ========================================================================
    longint deep_qty   [2][int unsigned];
    int     deep_count [2][int unsigned];

    typedef struct packed {
        logic [1:0]         kind;
        logic [31:0]        price;
        logic signed [32:0] qty;
        logic [1:0]         count;
        logic [15:0]        level_count;
    } mgr_item_t;

    mgr_item_t expect_mgr [2][$];

    int  refill_delay_min = 1;
    int  refill_delay_max = 20;
    int  ready_percent    = 100;
    bit  refill_due_side  [$];
    longint refill_due_at [$];

    // refill in flight, from the accept of the op that empties a level of a
    // full side until the answer is sampled
    bit     side_blocked [2] = '{1'b0, 1'b0};
    longint refill_op_at  [2];
    longint refill_req_at [2];
    longint refill_ans_at [2];
    bit     refill_measure [2] = '{1'b0, 1'b0};

    function automatic bit quiet();
        return expect_mgr[0].size() == 0 && expect_mgr[1].size() == 0 &&
               refill_due_side.size() == 0 && !side_blocked[0] && !side_blocked[1];
    endfunction

    task automatic compare_deep(input string where);
        for (int s = 0; s < 2; s++) begin
            int unsigned price = 0;
            int          rank  = 0;
            int          deep  = 0;
            bit          more;
            bit          same  = 1;
            more = walk_first(s[0], price);
            while (more) begin
                if (rank >= SLOTS) begin
                    deep++;
                    if (!deep_qty[s].exists(price) || deep_qty[s][price] != level_qty[s][price] ||
                        deep_count[s][price] != level_count[s][price]) begin
                        if (same)
                            $display("  deep level %0d of side %0d differs at price %0d", rank, s, price);
                        same = 0;
                    end
                end
                rank++;
                more = walk_next(s[0], price);
            end
            check(same && deep == deep_qty[s].num(),
                  $sformatf("%s: manager holds %0d deep levels on side %0d, reference %0d", where,
                            deep_qty[s].num(), s, deep));
        end
    endtask

    // ========================================================================
    // Monitor state
    // ========================================================================
    bit     op_taken        = 1'b0;
    bit     op_error_planned = 1'b0;
    bit     op_back_to_back = 1'b0;
    realtime op_freed_at    = -1.0;
    bit     mid_message     = 1'b0;
    longint mid_since       = 0;
    longint last_accept     = -100;
    longint accepts         = 0;
    longint messages        = 0;
    longint error_due [$];

    // rate of back-to-back operations
    bit     rate_window     = 1'b0;
    longint rate_ops        = 0;
    longint rate_cycles     = 0;
    int     rate_max        = 0;
    int     rate_min        = 1000;
    int     gap_min         = 1000;

    // refill blocking of the swept side
    longint block_count     = 0;
    longint block_sum       = 0;
    longint block_max       = 0;
    longint req_lag_sum     = 0;
    longint ans_lag_sum     = 0;
    longint mgr_time_sum    = 0;

    // copy
    bit          copy_busy      = 1'b0;
    bit          copy_granted   = 1'b0;
    bit          copy_finished  = 1'b0;
    longint      copy_req_at    = 0;
    longint      copy_grant_at  = 0;
    longint      last_beat      = 0;
    int          beats          = 0;
    int          copy_mismatch  = 0;
    logic [79:0] copy_expect [20];
    longint      copies         = 0;
    longint      copies_refill  = 0;
    longint      copies_mid     = 0;
    longint      copies_cut     = 0;
    bit          waiting_at_grant = 1'b0;
    bit          op_in_copy     = 1'b0;
    bit          change_in_copy = 1'b0;
    longint      ops_in_copy    = 0;
    longint      copies_overlapped = 0;
    longint      hold_min       = 1000;
    longint      hold_max       = 0;
    longint      holds_measured = 0;

    // dirty
    bit     must_dirty      = 1'b0;
    longint must_since      = 0;
    bit     may_dirty       = 1'b1;
    longint copy_point      = 0;
    bit     touch_in_copy   = 1'b0;
    bit     dirty_missing   = 1'b0;
    bit     dirty_extra     = 1'b0;
    bit     boundary_early  = 1'b0;
    bit     boundary_late   = 1'b0;

    // ========================================================================
    // Operation accept, prediction of the manager traffic
    // ========================================================================
    function automatic mgr_item_t item(input logic [1:0] kind, input int unsigned price,
                                       input longint qty, input logic [1:0] count,
                                       input int orders);
        mgr_item_t it;
        it.kind        = kind;
        it.price       = price;
        it.qty         = qty[32:0];
        it.count       = count;
        it.level_count = orders[15:0];
        return it;
    endfunction

    function automatic int count_change(input logic [1:0] code);
        return code == 2'b01 ? 1 : code == 2'b11 ? -1 : 0;
    endfunction

    longint trace_from = -1;
    longint trace_to   = -1;

    task automatic accept_op();
        bit          side  = op_side;
        int unsigned price = op_price;
        longint      delta = longint'(op_qty_delta);
        int          cnt   = count_change(op_count);
        int          n     = level_qty[side].num();
        int          rank  = rank_of(side, price);
        bit          found;
        int unsigned tenth;
        bit          exists = level_qty[side].exists(price);
        bit          bad    = 1'b0;
        bit          change = 1'b0;
        string       what;

        what = $sformatf("op side %0d price %0d delta %0d count %0d last %0d", side, price, delta, cnt, op_last);
        tenth = price_at(side, SLOTS - 1, found);

        if (cycle >= trace_from && cycle <= trace_to)
            $display("trace %0d accept %s, book %0d %0d, dirty %0d", cycle, what, n, level_qty[1].num(), dirty);

        // timing and ordering
        check(cycle - last_accept >= 3, $sformatf("%s taken %0d cycles after the previous one", what,
                                                   cycle - last_accept));
        if (cycle - last_accept < gap_min)
            gap_min = int'(cycle - last_accept);
        if (rate_window && op_back_to_back) begin
            rate_ops++;
            rate_cycles += cycle - last_accept;
            if (cycle - last_accept > rate_max)
                rate_max = int'(cycle - last_accept);
            if (cycle - last_accept < rate_min)
                rate_min = int'(cycle - last_accept);
        end
        check(!side_blocked[side], $sformatf("%s taken while a refill of that side is in flight", what));
        // The copy starts a cycle before copy_grant is seen.
        if (copy_granted && !copy_finished) begin
            check(cycle - copy_grant_at + 1 >= COPY_HOLD,
                  $sformatf("%s taken %0d cycles after the copy started, inside its hold", what,
                            cycle - copy_grant_at + 1));
            if (!op_in_copy && waiting_at_grant) begin
                holds_measured++;
                if (cycle - copy_grant_at + 1 < hold_min)
                    hold_min = cycle - copy_grant_at + 1;
                if (cycle - copy_grant_at + 1 > hold_max)
                    hold_max = cycle - copy_grant_at + 1;
            end
            if (!op_in_copy)
                copies_overlapped++;
            op_in_copy = 1'b1;
            ops_in_copy++;
        end
        if (copy_busy && !mid_message && cycle > copy_req_at + 2 && !copy_granted)
            check(1'b0, $sformatf("%s starts a new message while a copy waits", what));

        if (refill_measure[side] && refill_op_at[side] >= 0) begin
            longint blocked = cycle - refill_op_at[side] - 3;
            block_count++;
            block_sum += blocked;
            if (blocked > block_max)
                block_max = blocked;
            req_lag_sum  += refill_req_at[side] - refill_op_at[side];
            ans_lag_sum  += cycle - refill_ans_at[side];
            mgr_time_sum += refill_ans_at[side] - refill_req_at[side];
            refill_op_at[side] = -1;
        end

        // classification against the whole book
        if (exists && rank < SLOTS) begin
            longint new_qty   = level_qty[side][price] + delta;
            int     new_count = level_count[side][price] + cnt;
            if (new_qty < 0 || new_count > COUNT_MAX || (new_count == 0 && new_qty != 0))
                bad = 1'b1;
            else begin
                change = 1'b1;
                if (new_count == 0) begin
                    level_qty[side].delete(price);
                    level_count[side].delete(price);
                    if (n >= SLOTS) begin
                        expect_mgr[side].push_back(item(KIND_REFILL, 0, 0, 2'b00, 0));
                        side_blocked[side] = 1'b1;
                        refill_op_at[side] = cycle;
                    end
                end else begin
                    level_qty[side][price]   = new_qty;
                    level_count[side][price] = new_count;
                end
            end
        end else if (n < SLOTS || better(side, price, tenth)) begin
            if (cnt != 1 || delta < 0)
                bad = 1'b1;
            else begin
                change = 1'b1;
                if (n >= SLOTS)
                    expect_mgr[side].push_back(item(KIND_SPILL, tenth, level_qty[side][tenth], 2'b00,
                                                    level_count[side][tenth]));
                level_qty[side][price]   = delta;
                level_count[side][price] = 1;
            end
        end else begin
            expect_mgr[side].push_back(item(KIND_DEEP, price, delta, op_count, 0));
            if (exists) begin
                level_qty[side][price]   += delta;
                level_count[side][price] += cnt;
                if (level_count[side][price] == 0) begin
                    level_qty[side].delete(price);
                    level_count[side].delete(price);
                end
            end else begin
                level_qty[side][price]   = delta;
                level_count[side][price] = cnt;
            end
        end

        check(bad == op_error_planned, $sformatf("testbench: %s classified as error %0d, planned %0d",
                                                 what, bad, op_error_planned));
        if (bad)
            error_due.push_back(cycle + ERROR_LAG);
        // Every applied message changes the published sequence numbers, so
        // any operation may set dirty, and a slot change must.
        may_dirty = 1'b1;
        if (change && !must_dirty) begin
            must_dirty = 1'b1;
            must_since = cycle;
        end
        if (change && copy_granted && !copy_finished)
            change_in_copy = 1'b1;

        if (!op_last && !mid_message)
            mid_since = cycle;
        mid_message = !op_last;
        if (op_last)
            messages++;
        last_accept = cycle;
        accepts++;
        op_taken = 1'b1;
    endtask

    // ========================================================================
    // Manager transactions
    // ========================================================================
    task automatic accept_mgr();
        mgr_item_t want;
        bit        side = mgr_side;
        string     what;

        what = $sformatf("manager request kind %0d side %0d price %0d qty %0d count %b level count %0d",
                         mgr_kind, mgr_side, mgr_price, mgr_qty, mgr_count, mgr_level_count);
        if (expect_mgr[side].size() == 0)
            check(1'b0, $sformatf("unexpected %s", what));
        else begin
            want = expect_mgr[side].pop_front();
            case (want.kind)
            KIND_REFILL: check(mgr_kind == KIND_REFILL, $sformatf("%s, expected a refill request", what));
            KIND_SPILL:  check(mgr_kind == KIND_SPILL && mgr_price == want.price && mgr_qty == want.qty &&
                               mgr_level_count == want.level_count,
                               $sformatf("%s, expected spill of %0d qty %0d count %0d", what, want.price,
                                         want.qty, want.level_count));
            default:     check(mgr_kind == KIND_DEEP && mgr_price == want.price && mgr_qty == want.qty &&
                               mgr_count == want.count,
                               $sformatf("%s, expected deep op at %0d qty %0d count %b", what, want.price,
                                         want.qty, want.count));
            endcase
        end

        // the manager applies what it receives, not what was predicted
        case (mgr_kind)
            KIND_SPILL: begin
                check(!deep_qty[side].exists(mgr_price), $sformatf("%s: level already deep", what));
                deep_qty[side][mgr_price]   = longint'(mgr_qty);
                deep_count[side][mgr_price] = mgr_level_count;
            end
            KIND_DEEP: begin
                if (deep_qty[side].exists(mgr_price)) begin
                    deep_qty[side][mgr_price]   += longint'(mgr_qty);
                    deep_count[side][mgr_price] += count_change(mgr_count);
                    if (deep_count[side][mgr_price] <= 0) begin
                        deep_qty[side].delete(mgr_price);
                        deep_count[side].delete(mgr_price);
                    end
                end else begin
                    check(mgr_count == 2'b01, $sformatf("%s: deep op on a missing level", what));
                    deep_qty[side][mgr_price]   = longint'(mgr_qty);
                    deep_count[side][mgr_price] = count_change(mgr_count);
                end
            end
            KIND_REFILL: begin
                refill_due_side.push_back(side);
                refill_due_at.push_back(cycle + rnd_range(refill_delay_min, refill_delay_max));
                refill_req_at[side] = cycle;
            end
            default: check(1'b0, $sformatf("%s: unknown kind", what));
        endcase
    endtask

    // Answers are driven at the falling edge and sampled at the next rising
    // edge, so the delay counts from the request to that edge.
    bit          answer_side;
    int unsigned answer_price;
    bit          answer_found;

    always @(negedge clk) begin
        refill_valid <= 1'b0;
        if (!rst && refill_due_side.size() != 0 && refill_due_at[0] <= cycle + 1) begin
            answer_side  = refill_due_side.pop_front();
            void'(refill_due_at.pop_front());
            answer_price = 0;
            answer_found = answer_side ? deep_qty[1].first(answer_price) != 0 :
                                         deep_qty[0].last(answer_price) != 0;
            refill_valid <= 1'b1;
            refill_side  <= answer_side;
            refill_empty <= !answer_found;
            refill_price <= answer_found ? answer_price : 32'd0;
            refill_qty   <= answer_found ? deep_qty[answer_side][answer_price][31:0] : 32'd0;
            refill_count <= answer_found ? deep_count[answer_side][answer_price][15:0] : 16'd0;
            if (answer_found) begin
                deep_qty[answer_side].delete(answer_price);
                deep_count[answer_side].delete(answer_price);
            end
        end
        mgr_ready <= rnd(100) < ready_percent;
    end

    // ========================================================================
    // Monitor
    // ========================================================================
    task automatic finish_run(input string why);
        if (why != "") begin
            check(1'b0, why);
            $display("  state: op_valid %0d op_ready %0d side %0d, blocked %0d %0d, expected manager requests %0d %0d, refills due %0d, mgr_valid %0d kind %0d side %0d, copy_req %0d grant %0d, mid-message %0d, bid levels %0d, ask levels %0d",
                     op_valid, op_ready, op_side, side_blocked[0], side_blocked[1], expect_mgr[0].size(),
                     expect_mgr[1].size(), refill_due_side.size(), mgr_valid, mgr_kind, mgr_side, copy_req,
                     copy_grant, mid_message, level_qty[0].num(), level_qty[1].num());
        end
        $display("RATE back-to-back ops %0d, mean %0.3f cycles, min %0d, max %0d; least gap anywhere %0d",
                 rate_ops, rate_ops ? real'(rate_cycles) / rate_ops : 0.0, rate_min, rate_max, gap_min);
        $display("TOTAL ops %0d, messages %0d, copies %0d (during a refill %0d, mid-message %0d, cut by a clear %0d), cycles %0d",
                 accepts, messages, copies, copies_refill, copies_mid, copies_cut, cycle);
        $display("COPY %0d copies overlapped by %0d operations, hold %0d to %0d cycles over %0d copies with an operation waiting",
                 copies_overlapped, ops_in_copy, hold_min, hold_max, holds_measured);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (rst) begin
            check(!op_ready && !mgr_valid && !copy_grant && !copy_valid && !error,
                  "a port is active during reset");
        end else begin
            // copy, before the accepts of this edge
            if (copy_busy && !copy_finished) begin
                if (!copy_granted && copy_grant) begin
                    copy_granted  = 1'b1;
                    copy_grant_at = cycle;
                    beats         = 0;
                    copy_mismatch = 0;
                    waiting_at_grant = op_valid && !op_ready;
                    check(!mid_message, "copy granted in the middle of a message");
                    check(!side_blocked[0] && !side_blocked[1], "copy granted while a refill is in flight");
                    for (int k = 0; k < 20; k++)
                        copy_expect[k] = slot_word(k >= SLOTS, k % SLOTS);
                end
                if (copy_valid) begin
                    check(copy_granted, "copy level before copy_grant");
                    check(beats < 20, "more than twenty copy levels");
                    if (beats > 0)
                        check(last_beat == cycle - 1, "copy levels are not one a cycle");
                    if (beats < 20 && copy_level !== copy_expect[beats]) begin
                        if (copy_mismatch < 4)
                            $display("  copy level %0d is %h, expected %h", beats, copy_level, copy_expect[beats]);
                        copy_mismatch++;
                    end
                    beats++;
                    last_beat = cycle;
                end
                if (copy_done && copy_granted) begin
                    check(beats == 20, $sformatf("copy done after %0d levels", beats));
                    check(copy_mismatch == 0, $sformatf("copy differs from the reference in %0d levels",
                                                        copy_mismatch));
                    copy_finished = 1'b1;
                    copies++;
                    // Operations taken while the asks were sent change the
                    // book after the copy's snapshot.
                    must_dirty = touch_in_copy | change_in_copy;
                    may_dirty  = touch_in_copy | op_in_copy;
                    must_since = cycle;
                    copy_point = cycle;
                    if (quiet())
                        compare_deep("copy");
                end
                if (!copy_granted && cycle > copy_req_at + COPY_TIMEOUT)
                    finish_run("copy never granted");
                if (copy_granted && !copy_finished && cycle > copy_grant_at + 40)
                    finish_run("copy never done");
            end else if (!copy_busy) begin
                check(!copy_valid, "copy level without a request");
            end

            if (op_valid && op_ready)
                accept_op();
            if (mgr_valid && mgr_ready)
                accept_mgr();

            // refill answer ends the block of its side after this edge
            if (refill_valid) begin
                side_blocked[refill_side] = 1'b0;
                refill_ans_at[refill_side] = cycle;
            end

            // error pulses
            if (error) begin
                check(error_due.size() != 0, "error without an operation that did not fit");
                if (error_due.size() != 0)
                    void'(error_due.pop_front());
            end
            if (error_due.size() != 0 && error_due[0] < cycle) begin
                check(1'b0, "operation that did not fit raised no error");
                void'(error_due.pop_front());
            end

            // dirty and conflation
            // The publisher samples status and sequence numbers at the grant
            // (specification section 10.5), so a touch between the request
            // and the grant is carried by that copy. One in the grant cycle
            // itself may leave the book dirty as well.
            if (touch_in && copy_busy && !copy_granted)
                may_dirty = 1'b1;
            if (touch_in && !(copy_busy && !copy_granted)) begin
                may_dirty = 1'b1;
                if (!must_dirty) begin
                    must_dirty = 1'b1;
                    must_since = cycle;
                end
                if (copy_busy && !copy_finished)
                    touch_in_copy = 1'b1;
            end
            // each of these fails once per episode
            if (!(copy_busy && !copy_finished)) begin
                if (must_dirty && cycle >= must_since + DIRTY_LAG && !dirty) begin
                    if (!dirty_missing)
                        check(1'b0, "dirty not set after a change of the published book");
                    dirty_missing = 1'b1;
                end else
                    dirty_missing = 1'b0;
                if (!may_dirty && cycle >= copy_point + DIRTY_LAG && dirty) begin
                    if (!dirty_extra)
                        check(1'b0, $sformatf("dirty set with no operation or touch since the copy %0d cycles ago",
                                              cycle - copy_point));
                    dirty_extra = 1'b1;
                end else
                    dirty_extra = 1'b0;
            end

            // message boundary
            if (mid_message && cycle >= mid_since + BOUNDARY_LAG && boundary) begin
                if (!boundary_early)
                    check(1'b0, "boundary raised in the middle of a message");
                boundary_early = 1'b1;
            end else
                boundary_early = 1'b0;
            if (!mid_message && cycle >= last_accept + BOUNDARY_LAG && !boundary) begin
                if (!boundary_late)
                    check(1'b0, "boundary low with every operation written");
                boundary_late = 1'b1;
            end else
                boundary_late = 1'b0;
        end

        if (cycle >= trace_from && cycle <= trace_to)
            $display("trace %0d dirty %0d touch %0d copy_req %0d grant %0d valid %0d done %0d must %0d since %0d may %0d",
                     cycle, dirty, touch_in, copy_req, copy_grant, copy_valid, copy_done, must_dirty, must_since,
                     may_dirty);
        if (cycle > CYCLE_LIMIT)
            finish_run("cycle limit reached");
    end

    // ========================================================================
    // Drivers
    // ========================================================================
    // Every driver task starts and ends at a falling edge.
    task automatic send_op(input bit side, input int unsigned price, input longint delta, input int cnt,
                           input bit last, input bit planned_error = 1'b0);
        int waited = 0;
        op_back_to_back  = $realtime == op_freed_at;
        op_valid         = 1'b1;
        op_side          = side;
        op_price         = price;
        op_qty_delta     = delta[32:0];
        op_count         = cnt > 0 ? 2'b01 : cnt < 0 ? 2'b11 : 2'b00;
        op_last          = last;
        op_error_planned = planned_error;
        op_taken         = 1'b0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > OP_TIMEOUT)
                finish_run($sformatf("operation side %0d price %0d never taken", side, price));
        end while (!op_taken);
        op_valid    = 1'b0;
        op_freed_at = $realtime;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_quiet();
        int waited = 0;
        while (!quiet() || mid_message || cycle < last_accept + BOUNDARY_LAG) begin
            @(negedge clk);
            waited++;
            if (waited > QUIET_TIMEOUT)
                finish_run("manager traffic never drained");
        end
    endtask

    task automatic copy_task(input int touch_after = -1);
        int waited = 0;
        copy_busy     = 1'b1;
        copy_granted  = 1'b0;
        copy_finished = 1'b0;
        touch_in_copy = 1'b0;
        op_in_copy    = 1'b0;
        change_in_copy = 1'b0;
        copy_req_at   = cycle + 1;
        if (side_blocked[0] || side_blocked[1] || refill_due_side.size() != 0)
            copies_refill++;
        if (mid_message)
            copies_mid++;
        copy_req = 1'b1;
        if (touch_after >= 0) begin
            idle(touch_after);
            touch_direct = 1'b1;
            @(negedge clk);
            touch_direct = 1'b0;
        end
        while (!copy_finished)
            @(negedge clk);
        copy_req = 1'b0;
        do begin
            @(negedge clk);
            waited++;
        end while ((copy_grant || copy_done) && waited < 8);
        check(!copy_grant && !copy_done, "copy_grant or copy_done held after the request fell");
        copy_busy = 1'b0;
    endtask

    bit copy_loop_on  = 1'b0;
    int copy_gap_max  = 300;
    bit touch_loop_on = 1'b0;
    bit touch_force   = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if (copy_loop_on && !copy_busy && rnd(copy_gap_max) == 0)
                copy_task();
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            touch <= touch_force || (touch_loop_on && rnd(400) == 0);
        end
    end

    // one copy from the main sequence, which waits for it
    task automatic copy_now();
        while (copy_busy)
            @(negedge clk);
        copy_task();
    endtask

    task automatic clear_book();
        bit had = !book_empty();
        wait_quiet();
        while (copy_busy)
            @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        for (int s = 0; s < 2; s++) begin
            level_qty[s].delete();
            level_count[s].delete();
            deep_qty[s].delete();
            deep_count[s].delete();
        end
        may_dirty = 1'b1;
        if (had && !must_dirty) begin
            must_dirty = 1'b1;
            must_since = cycle;
        end
        clear_orders();
    endtask

    // ========================================================================
    // Orders behind the level operations
    // ========================================================================
    bit          order_side  [MAX_ORDERS];
    int unsigned order_price [MAX_ORDERS];
    longint      order_qty   [MAX_ORDERS];
    int          order_pos   [MAX_ORDERS];
    int          live [$];
    int          spare [$];

    task automatic clear_orders();
        live.delete();
        spare.delete();
        for (int k = 0; k < MAX_ORDERS; k++)
            spare.push_back(k);
    endtask

    function automatic int new_order(input bit side, input int unsigned price, input longint qty);
        int id = spare.pop_back();
        order_side[id]  = side;
        order_price[id] = price;
        order_qty[id]   = qty;
        order_pos[id]   = live.size();
        live.push_back(id);
        return id;
    endfunction

    function automatic void drop_order(input int id);
        int pos  = order_pos[id];
        int tail = live[live.size() - 1];
        live[pos]       = tail;
        order_pos[tail] = pos;
        void'(live.pop_back());
        spare.push_back(id);
    endfunction

    // an order at the best price of a side, or any order when that side is empty
    function automatic int top_order(input bit side);
        bit          found;
        int unsigned best = price_at(side, 0, found);
        if (found)
            foreach (live[k])
                if (order_side[live[k]] == side && order_price[live[k]] == best)
                    return live[k];
        return live[rnd(live.size())];
    endfunction

    int unsigned span = 40;
    int unsigned step = 1;

    function automatic int unsigned pick_price(input bit side, input int unsigned ticks);
        return side ? MID_PRICE + ticks * step : MID_PRICE - ticks * step;
    endfunction

    task automatic msg_add(input bit side, input int unsigned price, input longint qty);
        void'(new_order(side, price, qty));
        send_op(side, price, qty, 1, 1'b1);
    endtask

    task automatic msg_remove(input int id);
        send_op(order_side[id], order_price[id], -order_qty[id], -1, 1'b1);
        drop_order(id);
    endtask

    task automatic msg_execute(input int id, input longint qty);
        order_qty[id] -= qty;
        send_op(order_side[id], order_price[id], -qty, 0, 1'b1);
    endtask

    task automatic msg_modify(input int id, input int unsigned price, input longint qty, input int pause);
        if (price == order_price[id]) begin
            send_op(order_side[id], price, qty - order_qty[id], 0, 1'b1);
        end else begin
            send_op(order_side[id], order_price[id], -order_qty[id], -1, 1'b0);
            idle(pause);
            send_op(order_side[id], price, qty, 1, 1'b1);
            order_price[id] = price;
        end
        order_qty[id] = qty;
    endtask

    // one random message, biased to the top of the book
    task automatic random_message(input int pause_max);
        int          action = rnd(100);
        int          id;
        bit          side;
        if (live.size() == 0 || (action < 35 && live.size() < MAX_ORDERS - 8)) begin
            side = rnd(2);
            msg_add(side, pick_price(side, rnd_range(1, span)), rnd_range(1, 5000));
            return;
        end
        id = rnd(3) == 0 ? top_order(rnd(2)) : live[rnd(live.size())];
        if (action < 50 && order_qty[id] > 1)
            msg_execute(id, rnd_range(1, order_qty[id] - 1));
        else if (action < 75)
            msg_remove(id);
        else if (action < 85)
            msg_modify(id, order_price[id], rnd(5001), 0);
        else
            msg_modify(id, pick_price(order_side[id], rnd_range(1, span)), rnd_range(1, 5000),
                       rnd(3) == 0 ? rnd(pause_max + 1) : 0);
    endtask

    task automatic random_stream(input int count, input int pause_max, input int gap_max);
        for (int k = 0; k < count; k++) begin
            random_message(pause_max);
            if (gap_max > 0 && rnd(2) == 0)
                idle(rnd(gap_max + 1));
        end
    endtask

    task automatic fill_book(input int levels, input int per_level);
        for (int level = 1; level <= levels; level++)
            for (int k = 0; k < per_level; k++)
                for (int s = 0; s < 2; s++)
                    msg_add(s[0], pick_price(s[0], level), rnd_range(1, 5000));
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================
    task automatic sweep(input bit side, input int levels, input int delay, input bit copies_in_flight);
        refill_delay_min = delay;
        refill_delay_max = delay;
        refill_measure[side] = 1'b1;
        refill_op_at[side]   = -1;
        for (int k = 0; k < levels && live.size() != 0; k++) begin
            int id = top_order(side);
            if (order_side[id] != side)
                break;
            msg_remove(id);
            if (copies_in_flight && k % 4 == 1)
                fork copy_now(); join_none
        end
        wait_quiet();
        refill_measure[side] = 1'b0;
    endtask

    task automatic report_block(input string label);
        $display("REFILL %s: %0d refills, blocked %0.2f cycles beyond the op (max %0d), op to request %0.2f, manager %0.2f, answer to next op %0.2f",
                 label, block_count, block_count ? real'(block_sum) / block_count : 0.0, block_max,
                 block_count ? real'(req_lag_sum) / block_count : 0.0,
                 block_count ? real'(mgr_time_sum) / block_count : 0.0,
                 block_count ? real'(ans_lag_sum) / block_count : 0.0);
        block_count = 0;
        block_sum = 0;
        block_max = 0;
        req_lag_sum = 0;
        ans_lag_sum = 0;
        mgr_time_sum = 0;
    endtask

    // Each case starts from a fresh book of twelve levels a side, so that a
    // case the engine gets wrong does not spoil the next one. The mid price
    // is above every bid and below every ask, so it is never in the book and
    // always better than the tenth level.
    task automatic fresh_book();
        clear_book();
        fill_book(12, 1);
        wait_quiet();
        copy_now();
    endtask

    // A modify to quantity 0 keeps the order, so a level may hold orders and
    // no quantity. That is not an error.
    task automatic zero_quantity();
        int id;
        for (int s = 0; s < 2; s++) begin
            fresh_book();
            id = top_order(s[0]);
            msg_modify(id, order_price[id], 0, 0);
            idle(12);
            copy_now();
            msg_modify(id, order_price[id], 25, 0);
            msg_add(s[0], order_price[id], 30);
            id = top_order(s[0]);
            msg_modify(id, order_price[id], 0, 0);
            idle(12);
            copy_now();
        end
    endtask

    task automatic error_cases();
        bit          found;
        int unsigned price;

        // execute and delete of a price that is not in the book
        fresh_book();
        send_op(1, MID_PRICE, -5, 0, 1'b1, 1'b1);
        idle(12);
        copy_now();
        fresh_book();
        send_op(1, MID_PRICE, -5, -1, 1'b1, 1'b1);
        idle(12);
        copy_now();

        // new level with a negative quantity
        fresh_book();
        send_op(0, MID_PRICE, -3, 1, 1'b1, 1'b1);
        idle(12);
        copy_now();

        // quantity below zero
        fresh_book();
        price = price_at(0, 0, found);
        send_op(0, price, -(level_qty[0][price] + 1), 0, 1'b1, 1'b1);
        idle(12);
        copy_now();

        // nonzero quantity left with no orders
        fresh_book();
        send_op(0, MID_PRICE, 40, 1, 1'b1);
        send_op(0, MID_PRICE, -39, -1, 1'b1, 1'b1);
        idle(24);
        copy_now();
        fresh_book();
    endtask

    task automatic full_level(input int unsigned price);
        clear_book();
        for (int k = 0; k < COUNT_MAX; k++)
            send_op(1, price, 1, 1, 1'b1);
        idle(4);
        copy_now();
    endtask

    task automatic count_overflow();
        int unsigned price = pick_price(1, 3);
        full_level(price);
        send_op(1, price, 1, 1, 1'b1, 1'b1);
        idle(24);
        copy_now();

        // the second op of a move into the full level
        full_level(price);
        send_op(1, price + 1, 7, 1, 1'b1);
        send_op(1, price + 1, -7, -1, 1'b0);
        send_op(1, price, 7, 1, 1'b1, 1'b1);
        idle(24);
        copy_now();
        clear_book();
        copy_now();
    endtask

    task automatic reset_in_quiet();
        wait_quiet();
        while (copy_busy)
            @(negedge clk);
        rst = 1'b1;
        idle(6);
        for (int s = 0; s < 2; s++) begin
            level_qty[s].delete();
            level_count[s].delete();
            deep_qty[s].delete();
            deep_count[s].delete();
        end
        clear_orders();
        must_dirty  = 1'b0;
        may_dirty   = 1'b1;
        last_accept = cycle - 10;

        // first cycle after reset
        rst = 1'b0;
        op_taken = 1'b0;
        msg_add(1, pick_price(1, 2), 77);
        idle(4);
        copy_now();
    endtask

    task automatic dirty_cases();
        int id;
        touch_loop_on = 1'b0;
        wait_quiet();
        fill_book(12, 1);
        wait_quiet();
        copy_now();
        idle(20);

        // conflation of several changes into one copy
        for (int k = 0; k < 5; k++)
            msg_add(k[0], pick_price(k[0], 1), rnd_range(1, 5000));
        idle(10);
        check(dirty, "dirty not set after five messages");
        copy_now();
        idle(DIRTY_LAG + 2);
        check(!dirty, "dirty still set after a copy with no later change");

        // touch in the cycle the request rises travels with that copy
        copy_task(0);
        idle(DIRTY_LAG + 2);
        check(!dirty, "touch in the cycle copy_req rose left the book dirty");

        // touch during a copy leaves the book dirty
        fork copy_now(); join_none
        @(negedge clk);
        wait (copy_granted);
        @(negedge clk);
        touch_force = 1'b1;
        @(negedge clk);
        touch_force = 1'b0;
        while (copy_busy)
            @(negedge clk);
        idle(DIRTY_LAG + 2);
        check(dirty, "touch during a copy lost");
        copy_now();

        // an operation below the tenth slot still needs a copy for the
        // sequence numbers, so it sets dirty or the handle manager touches
        wait_quiet();
        check(level_qty[0].num() > SLOTS, "testbench: bid side not full for the deep case");
        idle(DIRTY_LAG + 2);
        check(!dirty, "dirty set with nothing changed after a copy");
        id = new_order(0, pick_price(0, span + 20), 9);
        send_op(0, order_price[id], 9, 1, 1'b1);
        msg_remove(id);
        copy_now();
    endtask

    // Operations that wait while a copy starts are taken at the end of its
    // hold and change the levels that the asks' stream has still to send.
    task automatic copy_overlap();
        int  id;
        bit  side;
        longint overlapped;
        for (int k = 0; k < 24; k++) begin
            if (k % 8 == 0) begin
                fresh_book();
                idle(DIRTY_LAG + 2);
            end
            overlapped = copies_overlapped;
            side = k % 4 != 3;
            fork copy_now(); join_none
            @(negedge clk);
            for (int n = 0; n < 4; n++) begin
                id = top_order(side);
                case ((k + n) % 4)
                    0: msg_add(side, pick_price(side, 1), rnd_range(1, 5000));
                    1: if (order_qty[id] > 1) msg_execute(id, 1); else msg_remove(id);
                    2: msg_remove(id);
                    default: msg_modify(id, order_price[id], order_qty[id] + 7, 0);
                endcase
            end
            while (copy_busy)
                @(negedge clk);
            check(copies_overlapped > overlapped, "no operation was taken while the asks were sent");
        end
        check(holds_measured > 0 && hold_min == COPY_HOLD && hold_max == COPY_HOLD,
              $sformatf("copy held a waiting operation %0d to %0d cycles, expected %0d",
                        hold_min, hold_max, COPY_HOLD));
        wait_quiet();
        copy_now();
        compare_deep("copy overlap");
    endtask

    // A clear while the asks are sent cuts the copy: copy_grant falls before
    // copy_done, and the request still held gives a copy of the empty book.
    int clear_points [3] = '{9, 13, 18};

    task automatic clear_in_stream(input int after, input bit with_op);
        int id;
        bit had;
        fresh_book();
        idle(DIRTY_LAG + 2);
        copy_busy      = 1'b1;
        copy_granted   = 1'b0;
        copy_finished  = 1'b0;
        touch_in_copy  = 1'b0;
        op_in_copy     = 1'b0;
        change_in_copy = 1'b0;
        copy_req_at    = cycle + 1;
        copy_req       = 1'b1;
        while (!copy_granted)
            @(negedge clk);
        if (with_op) begin
            id = top_order(1);
            msg_execute(id, 1);
        end
        while (cycle < copy_grant_at + after)
            @(negedge clk);
        // The clear is seen at the next edge, while ask level beats - 9 is sent.
        check(!copy_finished && beats >= 9 && beats <= 18,
              $sformatf("testbench: clear not in the asks' stream (%0d levels sent)", beats));
        had = !book_empty();
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        check(!copy_grant && !copy_done, "copy_grant held or copy_done raised after a clear in the stream");
        copy_granted   = 1'b0;
        beats          = 0;
        copy_mismatch  = 0;
        op_in_copy     = 1'b0;
        change_in_copy = 1'b0;
        touch_in_copy  = 1'b0;
        copies_cut++;
        for (int s = 0; s < 2; s++) begin
            level_qty[s].delete();
            level_count[s].delete();
            deep_qty[s].delete();
            deep_count[s].delete();
        end
        clear_orders();
        may_dirty = 1'b1;
        if (had && !must_dirty) begin
            must_dirty = 1'b1;
            must_since = cycle;
        end
        while (!copy_finished)
            @(negedge clk);
        copy_req = 1'b0;
        repeat (8) @(negedge clk);
        check(!copy_grant && !copy_done, "copy_grant or copy_done held after the request fell");
        copy_busy = 1'b0;
        fill_book(12, 1);
        wait_quiet();
        copy_now();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        longint seed;
        if ($value$plusargs("seed=%d", seed))
            rng = rng ^ seed;
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        clear_orders();
        for (int s = 0; s < 2; s++)
            refill_op_at[s] = -1;

        idle(8);
        rst = 1'b0;
        idle(8);
        copy_now();

        // rate on a book that never fills a side
        $display("phase rate");
        span = 6;
        step = 1;
        ready_percent = 100;
        rate_window = 1'b1;
        random_stream(3000, 0, 0);
        rate_window = 1'b0;
        wait_quiet();
        copy_now();
        check(rate_ops > 1000 && rate_max == 3 && rate_min == 3,
              $sformatf("back-to-back operations not one every three cycles (%0d to %0d)", rate_min, rate_max));

        // deep book, random streams with back-pressure and copies at any time
        $display("phase deep");
        clear_book();
        span = 120;
        fill_book(60, 1);
        ready_percent = 70;
        refill_delay_min = 1;
        refill_delay_max = 20;
        copy_loop_on = 1'b1;
        touch_loop_on = 1'b1;
        random_stream(6000, 30, 8);
        ready_percent = 30;
        random_stream(1500, 30, 0);
        ready_percent = 85;
        wait_quiet();
        copy_now();
        compare_deep("deep phase");

        // sweeps of the top with fixed manager delays
        $display("phase sweep");
        copy_loop_on = 1'b0;
        touch_loop_on = 1'b0;
        ready_percent = 100;
        clear_book();
        span = 200;
        fill_book(120, 1);
        wait_quiet();
        sweep(0, 20, 1, 1'b0);
        report_block("delay 1");
        sweep(1, 20, 4, 1'b0);
        report_block("delay 4");
        sweep(0, 20, 10, 1'b0);
        report_block("delay 10");
        sweep(1, 20, 20, 1'b0);
        report_block("delay 20");
        copy_now();
        compare_deep("after sweeps");

        // sweeps with copies requested while refills are in flight
        refill_delay_min = 1;
        refill_delay_max = 20;
        ready_percent = 60;
        sweep(0, 30, 12, 1'b1);
        report_block("delay 12, copies in flight");
        copy_now();

        // sparse book, levels 16 ticks apart, with a few deep levels
        $display("phase sparse");
        clear_book();
        span = 14;
        step = 16;
        ready_percent = 75;
        refill_delay_min = 1;
        refill_delay_max = 20;
        fill_book(12, 1);
        copy_loop_on = 1'b1;
        touch_loop_on = 1'b1;
        random_stream(5000, 40, 6);
        wait_quiet();
        copy_now();
        compare_deep("sparse phase");

        // copy in the middle of a two-operation modify
        $display("phase copy");
        copy_loop_on = 1'b0;
        for (int k = 0; k < 40; k++) begin
            int id;
            if (live.size() == 0)
                fill_book(12, 1);
            id = top_order(rnd(2));
            send_op(order_side[id], order_price[id], -order_qty[id], -1, 1'b0);
            fork copy_now(); join_none
            idle(rnd_range(1, 30));
            order_price[id] = pick_price(order_side[id], rnd_range(1, span));
            send_op(order_side[id], order_price[id], order_qty[id], 1, 1'b1);
            while (copy_busy)
                @(negedge clk);
        end

        // operations right after the hold, and a clear in the asks' stream
        $display("phase overlap");
        copy_overlap();
        foreach (clear_points[k]) begin
            clear_in_stream(clear_points[k], 1'b0);
            clear_in_stream(clear_points[k], 1'b1);
        end

        // dirty, errors, clear and reset
        $display("phase dirty");
        dirty_cases();
        $display("phase zero");
        zero_quantity();
        $display("phase errors");
        error_cases();
        random_stream(300, 10, 4);
        $display("phase overflow");
        count_overflow();
        $display("phase clear");
        span = 120;
        step = 1;
        fill_book(30, 2);
        random_stream(500, 10, 4);
        clear_book();
        copy_now();
        fill_book(25, 1);
        random_stream(500, 10, 4);
        $display("phase reset");
        reset_in_quiet();
        fill_book(20, 1);
        random_stream(500, 10, 4);

        wait_quiet();
        copy_now();
        compare_deep("end");
        idle(20);
        finish_run("");
    end

endmodule
