// ============================================================================
// spill_tb.sv    Spill manager with ten engines against a book reference
// ============================================================================
`timescale 1ns / 1ps

module spill_tb;

    localparam ENGINES = 10;
    localparam SLOTS   = 10;

    // testbench figures
    localparam int     LATENCY  = 8;
    localparam real    INTERVAL = 11.27;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #6 clk = ~clk;

    longint now = 0;
    always @(posedge clk) now <= now + 1;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;
    int case_shown = 3;

    // the first 40 failures, and the first three of every rule case
    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40 || case_shown < 3) begin
                $display("FAIL %0d: %s", now, message);
                case_shown++;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------
    logic [ENGINES-1:0]        clear = '0;
    logic [ENGINES-1:0]        op_valid = '0;
    logic [ENGINES-1:0]        op_ready;
    logic [ENGINES-1:0]        op_side;
    logic [31:0]               op_price [ENGINES];
    logic signed [32:0]        op_delta [ENGINES];
    logic [1:0]                op_count [ENGINES];
    logic [ENGINES-1:0]        op_last;

    logic [ENGINES-1:0]        mgr_valid;
    logic [ENGINES-1:0]        mgr_ready;
    logic [2*ENGINES-1:0]      mgr_kind;
    logic [ENGINES-1:0]        mgr_side;
    logic [32*ENGINES-1:0]     mgr_price;
    logic [33*ENGINES-1:0]     mgr_qty;
    logic [2*ENGINES-1:0]      mgr_count;
    logic [16*ENGINES-1:0]     mgr_levels;

    logic [ENGINES-1:0]        refill_valid;
    logic                      refill_side;
    logic                      refill_empty;
    logic [31:0]               refill_price;
    logic [31:0]               refill_qty;
    logic [15:0]               refill_count;

    logic [ENGINES-1:0]        copy_req = '0;
    logic [ENGINES-1:0]        copy_grant;
    logic [ENGINES-1:0]        copy_valid;
    logic [79:0]               copy_level [ENGINES];
    logic [ENGINES-1:0]        copy_done;
    logic [ENGINES-1:0]        engine_error;
    logic [ENGINES-1:0]        refill_waiting;

    logic [ENGINES-1:0]        stale;
    logic [ENGINES-1:0]        deep_error;
    logic [64*ENGINES-1:0]     ladder_base;

    for (genvar e = 0; e < ENGINES; e++) begin : engine
        book_engine #(.SLOTS(SLOTS)) unit (
            .clk             (clk),
            .rst             (rst),
            .clear           (clear[e]),
            .op_valid        (op_valid[e]),
            .op_ready        (op_ready[e]),
            .op_side         (op_side[e]),
            .op_price        (op_price[e]),
            .op_qty_delta    (op_delta[e]),
            .op_count        (op_count[e]),
            .op_last         (op_last[e]),
            .mgr_valid       (mgr_valid[e]),
            .mgr_ready       (mgr_ready[e]),
            .mgr_kind        (mgr_kind[2*e +: 2]),
            .mgr_side        (mgr_side[e]),
            .mgr_price       (mgr_price[32*e +: 32]),
            .mgr_qty         (mgr_qty[33*e +: 33]),
            .mgr_count       (mgr_count[2*e +: 2]),
            .mgr_level_count (mgr_levels[16*e +: 16]),
            .refill_valid    (refill_valid[e]),
            .refill_side     (refill_side),
            .refill_empty    (refill_empty),
            .refill_price    (refill_price),
            .refill_qty      (refill_qty),
            .refill_count    (refill_count),
            .touch           (1'b0),
            .copy_req        (copy_req[e]),
            .copy_grant      (copy_grant[e]),
            .copy_valid      (copy_valid[e]),
            .copy_level      (copy_level[e]),
            .copy_done       (copy_done[e]),
            .dirty           (),
            .boundary        (),
            .error           (engine_error[e])
        );
        assign refill_waiting[e] = |unit.refill_wait;
    end

    // ------------------------------------------------------------------------
    // Manager and page store
    // ------------------------------------------------------------------------
    logic [1:0]  ps_req_valid, ps_req_ready, ps_req_write, ps_rsp_valid, ps_rsp_error;
    logic [41:0] ps_req_addr;
    logic [63:0] ps_req_wdata, ps_rsp_data;
    logic [15:0] ps_req_tag, ps_rsp_tag;

    spill_manager #(.ENGINES(ENGINES)) dut (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .ladder_base     (ladder_base),
        .mgr_valid       (mgr_valid),
        .mgr_ready       (mgr_ready),
        .mgr_kind        (mgr_kind),
        .mgr_side        (mgr_side),
        .mgr_price       (mgr_price),
        .mgr_qty         (mgr_qty),
        .mgr_count       (mgr_count),
        .mgr_level_count (mgr_levels),
        .refill_valid    (refill_valid),
        .refill_side     (refill_side),
        .refill_empty    (refill_empty),
        .refill_price    (refill_price),
        .refill_qty      (refill_qty),
        .refill_count    (refill_count),
        .stale           (stale),
        .deep_error      (deep_error),
        .ps_req_valid    (ps_req_valid),
        .ps_req_ready    (ps_req_ready),
        .ps_req_write    (ps_req_write),
        .ps_req_addr     (ps_req_addr),
        .ps_req_wdata    (ps_req_wdata),
        .ps_req_tag      (ps_req_tag),
        .ps_rsp_valid    (ps_rsp_valid),
        .ps_rsp_data     (ps_rsp_data),
        .ps_rsp_tag      (ps_rsp_tag),
        .ps_rsp_error    (ps_rsp_error)
    );

    page_store_model #(.LATENCY(LATENCY)) store (
        .clk       (clk),
        .rst       (rst),
        .req_valid (ps_req_valid),
        .req_ready (ps_req_ready),
        .req_write (ps_req_write),
        .req_addr  (ps_req_addr),
        .req_wdata (ps_req_wdata),
        .req_tag   (ps_req_tag),
        .rsp_valid (ps_rsp_valid),
        .rsp_data  (ps_rsp_data),
        .rsp_tag   (ps_rsp_tag),
        .rsp_error (ps_rsp_error)
    );

    // ========================================================================
    // Block RAM collisions
    // ========================================================================
    // The pick-stage memories and the demote words carry no_rw_check, so a
    // read that meets a write on one address may return either word. Their
    // read ports run every cycle, so a read counts only when its word is
    // used: the pick's when it takes an item, the demote word's when a
    // demote is offered in the next cycle. The probes below are the only
    // internal names of the manager that the check uses.
    localparam RAMS = 4;

    string                ram_name [RAMS] = '{"queue entries", "mask_pick", "page_pick",
                                              "demote_memory"};
    wire [RAMS-1:0]       ram_write;
    wire [RAMS-1:0][31:0] ram_write_address;
    wire [RAMS-1:0]       ram_read;
    wire [RAMS-1:0][31:0] ram_read_address;

    // probes
    assign ram_write[0]         = dut.w_act & dut.w_row_write;
    assign ram_write_address[0] = 32'(dut.w_side);
    assign ram_read[0]          = dut.take_any;
    assign ram_read_address[0]  = 32'(dut.queue_read_address);

    assign ram_write[1]         = dut.w_act & dut.w_mark_write;
    assign ram_write_address[1] = 32'(dut.mask_write_address);
    assign ram_read[1]          = dut.take_any;
    assign ram_read_address[1]  = 32'(dut.mask_read_address);

    assign ram_write[2]         = dut.w_act & dut.w_mark_write;
    assign ram_write_address[2] = 32'(dut.page_write_address);
    assign ram_read[2]          = dut.take_any;
    assign ram_read_address[2]  = 32'(dut.page_read_address);

    assign ram_write[3]         = dut.w_act & dut.w_demote_set;
    assign ram_write_address[3] = 32'(dut.w_side);
    assign ram_read[3]          = |dut.demote_wanted;
    assign ram_read_address[3]  = 32'(dut.demote_side);

    // meetings
    int ram_reads         [RAMS] = '{default: 0};
    int ram_writes        [RAMS] = '{default: 0};
    int ram_meetings      [RAMS] = '{default: 0};
    int ram_idle_meetings [RAMS] = '{default: 0};

    always @(posedge clk)
        if (!rst)
            for (int m = 0; m < RAMS; m++) begin
                ram_reads[m]  += int'(ram_read[m]);
                ram_writes[m] += int'(ram_write[m]);
                if (ram_write[m] && ram_write_address[m] == ram_read_address[m]) begin
                    if (!ram_read[m])
                        ram_idle_meetings[m]++;
                    else begin
                        ram_meetings[m]++;
                        check(0, $sformatf("%s read and written at %0h in one cycle",
                                           ram_name[m], ram_read_address[m]));
                    end
                end
            end

    // A probe that never fires would pass the check unseen.
    task automatic ram_report();
        for (int m = 0; m < RAMS; m++) begin
            check(ram_reads[m] > 0 && ram_writes[m] > 0,
                  $sformatf("%s probes saw %0d reads and %0d writes",
                            ram_name[m], ram_reads[m], ram_writes[m]));
            $display("INFO %s: %0d reads, %0d writes, %0d met a write, %0d unused reads met a write",
                     ram_name[m], ram_reads[m], ram_writes[m], ram_meetings[m],
                     ram_idle_meetings[m]);
        end
    endtask

    // ========================================================================
    // Reference book
    // ========================================================================
    typedef struct {
        longint qty;
        int     count;
    } level_t;

    // One array keyed by side and price, with a sentinel at price 0 of
    // every side. In this simulator an array of associative arrays lost
    // every entry on a delete, and next() does not step from a missing key.
    level_t levels [longint];
    int     level_total [ENGINES][2];

    function automatic longint key(int e, int s, int unsigned price);
        return (longint'(2 * e + s) << 32) | longint'(price);
    endfunction

    function automatic level_t level_at(int e, int s, int unsigned price);
        level_t none;
        none.qty   = 0;
        none.count = 0;
        if (!levels.exists(key(e, s, price)))
            return none;
        return levels[key(e, s, price)];
    endfunction

    // best first: bids descending, asks ascending
    function automatic void ranked(int e, int s, ref int unsigned prices[$]);
        longint k;
        longint side_key;
        bit     found;
        prices.delete();
        side_key = longint'(2 * e + s);
        k = side_key << 32;
        if (!levels.exists(k)) begin
            levels[k].qty   = 0;
            levels[k].count = -1;
        end
        found = levels.next(k);
        while (found && (k >> 32) == side_key) begin
            if (s == 0)
                prices.push_front(k[31:0]);
            else
                prices.push_back(k[31:0]);
            found = levels.next(k);
        end
    endfunction

    function automatic void apply(int e, int s, int unsigned price, longint delta, int count);
        longint k;
        k = key(e, s, price);
        if (!levels.exists(k)) begin
            levels[k].qty   = 0;
            levels[k].count = 0;
            level_total[e][s]++;
        end
        levels[k].qty   += delta;
        levels[k].count += count;
        if (levels[k].count == 0) begin
            levels.delete(k);
            level_total[e][s]--;
        end
    endfunction

    // ========================================================================
    // Operation queues and driver
    // ========================================================================
    typedef struct {
        bit          side;
        int unsigned price;
        longint      delta;
        bit [1:0]    count;
        bit          last;
        longint      due;
    } op_t;

    // a ring of operations per engine
    localparam int RING = 1 << 16;
    op_t    ring [ENGINES][RING];
    int     ring_head [ENGINES];
    int     ring_tail [ENGINES];
    bit     fired [ENGINES];
    longint lag_peak [ENGINES];
    longint issued [ENGINES];

    function automatic bit [1:0] count_code(int count);
        return (count > 0) ? 2'b01 : (count < 0) ? 2'b11 : 2'b00;
    endfunction

    // queue one level operation and update the reference with it
    function automatic void enqueue(int e, int s, int unsigned price, longint delta, int count,
                                    bit last = 1'b1, longint due = 0, bit valid = 1'b1);
        op_t o;
        o.side  = s[0];
        o.price = price;
        o.delta = delta;
        o.count = count_code(count);
        o.last  = last;
        o.due   = due;
        ring[e][ring_tail[e] % RING] = o;
        ring_tail[e]++;
        if (valid)
            apply(e, s, price, delta, count);
    endfunction

    // Inputs change at the falling edge. The acceptance seen 1 ns later is
    // the one the next rising edge will make.
    always @(negedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            if (fired[e]) begin
                longint lag;
                op_t    head;
                head = ring[e][ring_head[e] % RING];
                lag  = now - head.due;
                if (head.due != 0 && lag > lag_peak[e])
                    lag_peak[e] = lag;
                ring_head[e]++;
                issued[e]++;
            end
            if (ring_head[e] != ring_tail[e] && ring[e][ring_head[e] % RING].due <= now) begin
                op_t head;
                head = ring[e][ring_head[e] % RING];
                op_valid[e] <= 1'b1;
                op_side[e]  <= head.side;
                op_price[e] <= head.price;
                op_delta[e] <= 33'(head.delta);
                op_count[e] <= head.count;
                op_last[e]  <= head.last;
            end else begin
                op_valid[e] <= 1'b0;
            end
        end
        #1;
        for (int e = 0; e < ENGINES; e++)
            fired[e] = op_valid[e] & op_ready[e];
    end

    // ========================================================================
    // Monitors
    // ========================================================================
    int     stale_seen [ENGINES];
    int     error_seen [ENGINES];
    longint refill_start [ENGINES];
    longint refill_peak = 0;
    longint refill_total = 0;
    longint refill_answers = 0;
    longint refill_peak_sweep = 0;
    bit     sweep_on = 0;
    bit     watch_refills = 0;
    int unsigned expect_refill[$];
    bit     mgr_valid_last [ENGINES];

    // Eight transactions of two words each can be open at once.
    always @(negedge clk)
        if (!rst && store.ladder_pending > 16)
            check(0, $sformatf("%0d ladder words read and not yet answered",
                               store.ladder_pending));

    always @(negedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            if (stale[e])
                stale_seen[e]++;
            if (deep_error[e] | engine_error[e]) begin
                error_seen[e]++;
                $display("NOTE %0d: error pulse engine %0d (deep %0d, engine %0d)", now, e,
                         deep_error[e], engine_error[e]);
            end
            if (mgr_valid[e] && mgr_kind[2*e +: 2] == 2'd2 && !mgr_valid_last[e])
                refill_start[e] = now;
            mgr_valid_last[e] = mgr_valid[e] && mgr_kind[2*e +: 2] == 2'd2;
            if (refill_valid[e]) begin
                longint latency;
                latency = now - refill_start[e];
                refill_answers++;
                refill_total += latency;
                if (latency > refill_peak)
                    refill_peak = latency;
                if (sweep_on && e == 0 && latency > refill_peak_sweep)
                    refill_peak_sweep = latency;
                if (watch_refills && e == 0) begin
                    if (expect_refill.size() == 0)
                        check(refill_empty, $sformatf("sweep refill should be empty, got %0d",
                                                      refill_price));
                    else begin
                        check(!refill_empty && refill_price == expect_refill[0],
                              $sformatf("sweep refill %0d, expected %0d (empty %0d)",
                                        refill_price, expect_refill[0], refill_empty));
                        void'(expect_refill.pop_front());
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel log of one engine, refill bookkeeping, error pulses
    // ------------------------------------------------------------------------
    typedef struct {
        longint      at;
        bit [1:0]    kind;
        bit          side;
        int unsigned price;
    } taken_t;

    typedef struct {
        longint      at;
        bit          side;
        bit          empty;
        int unsigned price;
        int unsigned qty;
        int          count;
    } answer_t;

    int      watch_engine = 0;
    taken_t  taken[$];
    answer_t answers[$];
    int      refill_pending [ENGINES][2];
    int      deep_pulses [ENGINES];
    int      engine_pulses [ENGINES];
    bit      deep_error_last [ENGINES];
    bit      engine_error_last [ENGINES];
    logic [ENGINES-1:0] clear_taken = '0;

    always @(posedge clk) clear_taken <= clear;

    always @(negedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            if (deep_error[e] && !deep_error_last[e])
                deep_pulses[e]++;
            deep_error_last[e] = deep_error[e];
            if (engine_error[e] && !engine_error_last[e])
                engine_pulses[e]++;
            engine_error_last[e] = engine_error[e];

            // an answer can come in the cycle its request is taken
            if (mgr_valid[e] && mgr_ready[e] && mgr_kind[2*e +: 2] == 2'd2)
                refill_pending[e][mgr_side[e]]++;
            if (refill_valid[e]) begin
                check(refill_pending[e][refill_side] > 0,
                      $sformatf("refill answer to engine %0d side %0d, which asked for none",
                                e, refill_side));
                if (refill_pending[e][refill_side] > 0)
                    refill_pending[e][refill_side]--;
            end

            // A clear drops the engine's waiting refills and ends its ladder
            // words, so a later read of one is a read of a word never written.
            if (clear_taken[e]) begin
                refill_pending[e][0] = 0;
                refill_pending[e][1] = 0;
                store.forget(65536 * 2 * e, 2 * 65536);
            end
        end

        if (mgr_valid[watch_engine] && mgr_ready[watch_engine]) begin
            taken_t t;
            t.at    = now;
            t.kind  = mgr_kind[2*watch_engine +: 2];
            t.side  = mgr_side[watch_engine];
            t.price = mgr_price[32*watch_engine +: 32];
            taken.push_back(t);
            if (store.trace)
                $display("  taken %0d: kind %0d side %0d price %0d qty %0d count %b", now, t.kind,
                         t.side, t.price, $signed(mgr_qty[33*watch_engine +: 33]),
                         mgr_count[2*watch_engine +: 2]);
        end
        if (refill_valid[watch_engine]) begin
            answer_t a;
            a.at    = now;
            a.side  = refill_side;
            a.empty = refill_empty;
            a.price = refill_price;
            a.qty   = refill_qty;
            a.count = refill_count;
            answers.push_back(a);
            if (store.trace)
                $display("  refill %0d: side %0d empty %0d price %0d qty %0d count %0d", now,
                         a.side, a.empty, a.price, a.qty, a.count);
        end
    end

    // ========================================================================
    // Test steps
    // ========================================================================
    task automatic settle();
        int     quiet;
        longint limit;
        quiet = 0;
        limit = now + 2_000_000;
        while (quiet < 200) begin
            @(negedge clk);
            quiet++;
            for (int e = 0; e < ENGINES; e++)
                if (ring_head[e] != ring_tail[e] || op_valid[e] || mgr_valid[e] ||
                    refill_waiting[e])
                    quiet = 0;
            if (now > limit) begin
                check(0, "time-out while settling");
                for (int e = 0; e < ENGINES; e++)
                    $display("  engine %0d: ops left %0d, op_valid %0d, mgr_valid %0d kind %0d side %0d, refill wait %0d",
                             e, ring_tail[e] - ring_head[e], op_valid[e], mgr_valid[e],
                             mgr_kind[2*e +: 2], mgr_side[e], refill_waiting[e]);
                $display("  page store: %0d requests queued, %0d ladder words in flight",
                         store.queue.size(), store.ladder_pending);
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        end
    endtask

    // read both sides through the publisher copy and compare the top ten
    task automatic compare(int e, string step);
        logic [79:0] levels[$];
        int unsigned prices[$];
        int          errors;
        copy_req[e] <= 1'b1;
        do @(negedge clk); while (!copy_grant[e]);
        while (!copy_done[e]) begin
            @(negedge clk);
            if (copy_valid[e])
                levels.push_back(copy_level[e]);
        end
        copy_req[e] <= 1'b0;
        @(negedge clk);
        errors = 0;
        for (int s = 0; s < 2; s++) begin
            ranked(e, s, prices);
            for (int j = 0; j < SLOTS; j++) begin
                logic [79:0] want;
                if (j < prices.size())
                    want = {prices[j], 32'(level_at(e, s, prices[j]).qty),
                            16'(level_at(e, s, prices[j]).count)};
                else
                    want = '0;
                if (levels[s * SLOTS + j] !== want) begin
                    errors++;
                    if (errors <= 3)
                        $display("  engine %0d side %0d slot %0d: %h, expected %h", e, s, j,
                                 levels[s * SLOTS + j], want);
                end
            end
        end
        check(levels.size() == 2 * SLOTS && errors == 0,
              $sformatf("engine %0d top ten after %s", e, step));
    endtask

    // remove the best level of a side, one order at a time
    function automatic void remove_best(int e, int s, longint due = 0);
        int unsigned prices[$];
        level_t      level;
        ranked(e, s, prices);
        if (prices.size() == 0)
            return;
        level = level_at(e, s, prices[0]);
        for (int c = level.count; c > 1; c--)
            enqueue(e, s, prices[0], -1, -1, 1'b1, due);
        enqueue(e, s, prices[0], -(level.qty - (level.count - 1)), -1, 1'b1, due);
    endfunction

    // empty both sides from the top, comparing every few removals
    task automatic drain(int e, string step);
        int n;
        n = 0;
        for (int s = 0; s < 2; s++)
            while (level_total[e][s] != 0) begin
                remove_best(e, s);
                n++;
                if (n % 37 == 0) begin
                    settle();
                    compare(e, step);
                end
            end
        settle();
        compare(e, {step, ", drained"});
    endtask

    // one random message on engine e over prices low..high
    function automatic void random_message(int e, int unsigned low, int unsigned high,
                                           longint due = 0);
        int          s;
        int unsigned prices[$];
        int unsigned price;
        int          action;
        s = $urandom_range(0, 1);
        ranked(e, s, prices);
        action = $urandom_range(0, 99);
        if (prices.size() < 30 || action < 35) begin
            // add an order, new level or not
            price = $urandom_range(low, high);
            enqueue(e, s, price, $urandom_range(1, 500), 1, 1'b1, due);
        end else begin
            price = prices[$urandom_range(0, prices.size() - 1)];
            if (action < 55) begin
                // execute part of a level
                if (level_at(e, s, price).qty > level_at(e, s, price).count)
                    enqueue(e, s, price, -longint'($urandom_range(1,
                            int'(level_at(e, s, price).qty - level_at(e, s, price).count))), 0,
                            1'b1, due);
            end else if (action < 80) begin
                // delete one order
                if (level_at(e, s, price).count == 1)
                    enqueue(e, s, price, -level_at(e, s, price).qty, -1, 1'b1, due);
                else
                    enqueue(e, s, price, -1, -1, 1'b1, due);
            end else begin
                // modify to a new price, two operations in one message
                int unsigned target;
                longint      qty;
                target = $urandom_range(low, high);
                if (target != price) begin
                    if (level_at(e, s, price).count == 1) begin
                        qty = level_at(e, s, price).qty;
                        enqueue(e, s, price, -qty, -1, 1'b0, due);
                    end else begin
                        qty = 1;
                        enqueue(e, s, price, -1, -1, 1'b0, due);
                    end
                    enqueue(e, s, target, qty, 1, 1'b1, due);
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Random books, several engines at once
    // ------------------------------------------------------------------------
    task automatic random_books(int rounds, int per_round);
        int engines[$] = '{1, 2, 3, 4, 5, 6, 9};
        for (int r = 0; r < rounds; r++) begin
            foreach (engines[i]) begin
                int e;
                e = engines[i];
                for (int m = 0; m < per_round; m++)
                    if (e == 6)
                        random_message(e, 100_000, 150_000);
                    else if (e == 9)
                        random_message(e, 120_000, 121_200);
                    else
                        random_message(e, 100_000, 100_000 + 300 * e);
            end
                settle();
            foreach (engines[i])
                compare(engines[i], $sformatf("random round %0d", r));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sparse deep book swept at line rate
    // ------------------------------------------------------------------------
    // Removes the top level of side s of engine 0 once every 11.27 cycles
    // until every deep level has come up by refill. The expected refills are
    // the side's levels below the top ten, best first. With busy set, six
    // other engines take random messages beside it, paced at 1.5 times the
    // line rate (2.5 times in all), or as fast as they can with flood set.
    task automatic sweep_top(int s, bit busy, bit flood, output int unsigned levels,
                             output longint cycles, output real busy_share);
        int unsigned ranks[$];
        longint      start;
        real         due;
        longint      busy0, slots0;

        ranked(0, s, ranks);
        expect_refill.delete();
        for (int j = SLOTS; j < ranks.size(); j++)
            expect_refill.push_back(ranks[j]);

        lag_peak[0]       = 0;
        refill_peak_sweep = 0;
        watch_refills     = 1;
        sweep_on          = 1;
        busy0             = store.busy_slots;
        slots0            = store.slots;
        start             = now + 4;
        due               = real'(start);
        for (int k = 0; k < ranks.size(); k++) begin
            enqueue(0, s, ranks[k], -level_at(0, s, ranks[k]).qty, -1, 1'b1, longint'(due));
            due += INTERVAL;
        end
        if (busy) begin
            real other;
            other = real'(start);
            for (int m = 0; m < ranks.size() * 3 / 2; m++) begin
                int e;
                e = (m % 6 == 5) ? 9 : 1 + m % 6;
                random_message(e, (e == 9) ? 120_000 : 100_000,
                               (e == 9) ? 121_200 : 100_000 + 300 * e,
                               flood ? 0 : longint'(other));
                other += INTERVAL / 1.5;
            end
        end
        settle();
        sweep_on      = 0;
        watch_refills = 0;

        levels     = ranks.size();
        cycles     = now - start;
        busy_share = 100.0 * real'(store.busy_slots - busy0) / real'(store.slots - slots0);
    endtask

    task automatic sweep(int levels, bit busy, bit flood = 1'b0);
        int unsigned prices[$];
        int unsigned swept;
        longint      cycles;
        real         busy_share;

        // build: levels 16 ticks apart, added in random order
        for (int k = 0; k < levels; k++)
            prices.push_back(100_008 + 16 * k);
        prices.shuffle();
        foreach (prices[i])
            enqueue(0, 0, prices[i], $urandom_range(1, 900), 1);
        settle();
        compare(0, "sparse build");

        sweep_top(0, busy, flood, swept, cycles, busy_share);
        check(expect_refill.size() == 0,
              $sformatf("sweep left %0d expected refills", expect_refill.size()));
        if (!flood)
            check(lag_peak[0] < 12,
                  $sformatf("sweep lag reached %0d cycles", lag_peak[0]));
        $display("INFO sweep of %0d levels%s: %0d cycles, lag peak %0d cycles, refill latency peak %0d cycles, page-store busy %0.1f %%",
                 swept, flood ? " beside flooded engines" : busy ? " beside engines at 1.5x line rate" : "",
                 cycles, lag_peak[0], refill_peak_sweep, busy_share);
        compare(0, "sweep");
    endtask

    // ------------------------------------------------------------------------
    // Overflow list full
    // ------------------------------------------------------------------------
    task automatic overflow_full();
        // window far above the book, so every deep bid is out of it
        for (int j = 0; j < SLOTS; j++)
            enqueue(7, 0, 500_000 + j, 10, 1);
        for (int k = 0; k < 1024; k++)
            enqueue(7, 0, 400_000 + k, 7, 1);
        settle();
        check(stale_seen[7] == 0, "overflow list of 1,024 levels made the engine stale");
        compare(7, "1,024 out-of-window levels");
        enqueue(7, 0, 450_000, 7, 1);
        settle();
        check(stale_seen[7] == 1, $sformatf("1,025th out-of-window level gave %0d stale pulses",
                                            stale_seen[7]));
    endtask

    // ------------------------------------------------------------------------
    // Engine clear
    // ------------------------------------------------------------------------
    task automatic engine_clear();
        for (int k = 0; k < 300; k++) begin
            enqueue(8, 0, 100_000 + 5 * k, 3, 1);
            enqueue(8, 1, 101_000 + 7 * k, 4, 1);
        end
        settle();
        compare(8, "build before clear");
        clear[8] <= 1'b1;
        @(negedge clk);
        clear[8] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
            int unsigned prices[$];
            ranked(8, s, prices);
            foreach (prices[i])
                levels.delete(key(8, s, prices[i]));
            level_total[8][s] = 0;
        end
        @(negedge clk);
        compare(8, "clear");
        // the same pages again, other ticks
        for (int k = 0; k < 200; k++) begin
            enqueue(8, 0, 100_002 + 5 * k, 5, 1);
            enqueue(8, 1, 101_003 + 7 * k, 6, 1);
        end
        settle();
        compare(8, "rebuild after clear");
        drain(8, "rebuild after clear");
    endtask

    // ------------------------------------------------------------------------
    // Spill followed at once by a refill of the same side
    // ------------------------------------------------------------------------
    // The manager serves a side's service item in the cycle after an engine
    // item of that side, so the spilled level must already be in the queue
    // row that the service item reads.
    task automatic spill_then_refill(int e);
        int errors_before;
        errors_before = error_seen[e];
        for (int j = 0; j < SLOTS; j++)
            enqueue(e, 0, 120_000 + j, 10 + j, 1);
        settle();
        compare(e, "ten bids, nothing deep");
        for (int k = 0; k < 6; k++) begin
            enqueue(e, 0, 120_010 + k, 50 + k, 1);
            remove_best(e, 0);
            settle();
            compare(e, $sformatf("spill and refill %0d", k));
        end
        for (int k = 0; k < 6; k++) begin
            enqueue(e, 0, 120_020 + k, 70 + k, 1);
            enqueue(e, 0, 119_990 - k, 90 + k, 1);
            remove_best(e, 0);
            remove_best(e, 0);
        end
        settle();
        compare(e, "spills and refills back to back");
        drain(e, "spill then refill");
        check(error_seen[e] == errors_before,
              $sformatf("spill then refill raised %0d error pulses", error_seen[e] - errors_before));
    endtask

    // ------------------------------------------------------------------------
    // Deep level emptied, created again, then updated in place
    // ------------------------------------------------------------------------
    task automatic deep_recreate(int e);
        int errors_before;
        errors_before = error_seen[e];
        for (int j = 0; j < SLOTS; j++)
            enqueue(e, 1, 100_000 + j, 20 + j, 1);
        enqueue(e, 1, 100_039, 3277, 1);
        enqueue(e, 1, 100_038, 2239, 1);
        enqueue(e, 1, 100_033, 1304, 1);
        settle();
        compare(e, "ten asks, three deep");

        // a modify moves the only order of 100,038 to a new price
        enqueue(e, 1, 100_038, -2239, -1, 1'b0);
        enqueue(e, 1, 100_036, 2239, 1);
        settle();
        compare(e, "deep level emptied");

        enqueue(e, 1, 100_038, 4923, 1);
        settle();
        compare(e, "deep level created again");

        enqueue(e, 1, 100_038, -2554, 0);
        settle();
        compare(e, "same-price modify of the new level");
        check(error_seen[e] == errors_before,
              $sformatf("same-price modify of a recreated level raised %0d error pulses",
                        error_seen[e] - errors_before));

        // the same steps with no pause between them
        enqueue(e, 1, 100_036, -2239, -1, 1'b0);
        enqueue(e, 1, 100_031, 2239, 1);
        enqueue(e, 1, 100_036, 611, 1);
        enqueue(e, 1, 100_036, -300, 0);
        enqueue(e, 1, 100_036, 5, 0);
        settle();
        compare(e, "deep level emptied and created again back to back");
        drain(e, "deep recreate");
        check(error_seen[e] == errors_before,
              $sformatf("deep recreate raised %0d error pulses", error_seen[e] - errors_before));
    endtask

    // ========================================================================
    // Spill manager rule cases
    // ========================================================================
    // Every case below works on the ask side of one engine, where a rank is
    // the price less the base, with ten asks at ranks 16 to 25 above the
    // deep levels.
    localparam int TOP = 16;

    string case_name;
    int    case_failed;
    int    case_unwritten;
    int    case_deep;
    int    case_engine;

    function automatic int unsigned ask(int e, int rank);
        return ladder_base[64*e +: 32] + rank;
    endfunction

    function automatic int ask_word(int e, int rank);
        return 65536 * (2 * e + 1) + 2 * rank;
    endfunction

    // a level of several orders, the first carrying the rest of the quantity
    function automatic void ask_level(int e, int rank, longint qty, int count, longint due = 0);
        enqueue(e, 1, ask(e, rank), qty - (count - 1), 1, 1'b1, due);
        for (int c = 1; c < count; c++)
            enqueue(e, 1, ask(e, rank), 1, 1, 1'b1, due);
    endfunction

    // the last order of a level, taking its whole quantity
    function automatic void ask_remove(int e, int rank, bit last = 1'b1, longint due = 0);
        check(level_at(e, 1, ask(e, rank)).count == 1,
              $sformatf("%s: rank %0d has more than one order", case_name, rank));
        enqueue(e, 1, ask(e, rank), -level_at(e, 1, ask(e, rank)).qty, -1, last, due);
    endfunction

    // time the manager took the nth request of a kind and price, or -1
    function automatic longint taken_at(bit [1:0] kind, int unsigned price, int nth = 1);
        int n;
        n = 0;
        foreach (taken[i])
            if (taken[i].kind == kind && (kind == 2'd2 || taken[i].price == price)) begin
                n++;
                if (n == nth)
                    return taken[i].at;
            end
        return -1;
    endfunction

    // The request reached the manager while the read of a rank, accepted at
    // or after start, was still in flight.
    function automatic bit inside_read(int e, int rank, longint start, longint at);
        int index;
        index = store.find(1'b0, ask_word(e, rank), start);
        if (index < 0 || at < 0)
            return 1'b0;
        return store.accepted_at(index) <= at &&
               (store.returned_at(index) == 0 || at < store.returned_at(index));
    endfunction

    task automatic drain_side(int e, int s, string step);
        int n;
        n = 0;
        while (level_total[e][s] != 0) begin
            int unsigned prices[$];

            // one operation a removed order, so a deep level must not overrun the ring
            ranked(e, s, prices);
            if (ring_tail[e] - ring_head[e] + level_at(e, s, prices[0]).count >= RING)
                settle();
            remove_best(e, s);
            n++;
            if (n % 37 == 0) begin
                settle();
                compare(e, step);
            end
        end
        settle();
        compare(e, {step, ", drained"});
    endtask

    task automatic clear_engine(int e);
        clear[e] <= 1'b1;
        @(negedge clk);
        clear[e] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
            int unsigned prices[$];
            ranked(e, s, prices);
            foreach (prices[i])
                levels.delete(key(e, s, prices[i]));
            level_total[e][s] = 0;
        end
        repeat (100) @(negedge clk);
    endtask

    task automatic case_start(int e, string name);
        case_name = name;
        if (level_total[e][1] != 0)
            drain_side(e, 1, {name, ", emptied first"});
        store.extra_latency = 0;
        store.clear_log();
        taken.delete();
        answers.delete();
        watch_engine   = e;
        case_engine    = e;
        case_failed    = failed;
        case_unwritten = store.unwritten_reads;
        case_deep      = deep_pulses[e] + engine_pulses[e];
        case_shown     = 0;
        store.trace    = $test$plusargs("trace");
        if (store.trace)
            $display("  case %s from %0d", name, now);
    endtask

    // Settle, compare the slots, then bring every deep level up through the
    // slots by refills, which compares the whole side.
    task automatic case_end(bit errors_expected = 1'b0, bit report = 1'b1);
        int e;
        e = case_engine;
        settle();
        compare(e, case_name);
        store.extra_latency = 0;
        if (!errors_expected)
            check(deep_pulses[e] + engine_pulses[e] == case_deep,
                  $sformatf("%s: %0d error pulses", case_name,
                            deep_pulses[e] + engine_pulses[e] - case_deep));
        drain_side(e, 1, case_name);
        check(store.unwritten_reads == case_unwritten,
              $sformatf("%s: %0d page-store reads of words never written", case_name,
                        store.unwritten_reads - case_unwritten));
        if (report)
            $display("INFO case %s: %0d checks failed", case_name, failed - case_failed);
        store.trace = 1'b0;

        // a failed case can leave levels the reference lacks, so it is cleared
        if (failed != case_failed)
            clear_engine(e);
    endtask

    // ten asks, then deep levels in rank order, so the first four fill the
    // queue and the rest go to the ladder
    task automatic ask_book(int e, int ranks[$], int counts[$], longint extra = 0);
        for (int j = 0; j < SLOTS; j++)
            ask_level(e, TOP + j, 10 + j + extra, 1);
        settle();
        foreach (ranks[i])
            ask_level(e, ranks[i], 100 + ranks[i] + extra, counts[i]);
        settle();
        compare(e, {case_name, ", built"});

        // the cases count their own requests from here, not the build's
        taken.delete();
    endtask

    // ------------------------------------------------------------------------
    // Rule 4, finding 27: back to back on one tick
    // ------------------------------------------------------------------------
    task automatic tick_back_to_back(int e);
        longint start;
        case_start(e, "tick_back_to_back");
        ask_book(e, '{32, 33, 34, 35, 64, 200, 230, 260, 300}, '{1, 1, 1, 1, 1, 2, 1, 2, 1});
        start = now;

        // both orders of a ladder level executed, then a level emptied,
        // created again and updated
        enqueue(e, 1, ask(e, 200), -1, -1);
        ask_remove(e, 200);
        ask_remove(e, 230, 1'b0);
        enqueue(e, 1, ask(e, 230), 77, 1);
        enqueue(e, 1, ask(e, 230), 5, 0);

        // The first change alone would go negative, and only the sum of the
        // two merged changes is checked.
        enqueue(e, 1, ask(e, 260), -(level_at(e, 1, ask(e, 260)).qty + 40), 0, 1'b0);
        enqueue(e, 1, ask(e, 260), 100, 0);
        settle();

        check(inside_read(e, 200, start, taken_at(2'd0, ask(e, 200), 2)),
              "tick_back_to_back: not reached, the second execute of rank 200 came after the first one's words");
        check(inside_read(e, 230, start, taken_at(2'd0, ask(e, 230), 2)),
              "tick_back_to_back: not reached, rank 230 was created again after its removal's words");
        check(inside_read(e, 260, start, taken_at(2'd0, ask(e, 260), 2)),
              "tick_back_to_back: not reached, the second change of rank 260 came after the first one's words");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rule 5, finding 27: moves between ticks of one page
    // ------------------------------------------------------------------------
    // Page 12 holds ranks 192 to 207.
    task automatic page_moves(int e);
        longint start;
        longint qty;
        case_start(e, "page_moves");
        ask_book(e, '{32, 33, 34, 35, 64, 193, 200, 205, 207, 300}, '{1, 1, 1, 1, 1, 1, 2, 1, 1, 1});
        start = now;

        // emptied and created, both kept, emptied and created again
        qty = level_at(e, 1, ask(e, 193)).qty;
        ask_remove(e, 193, 1'b0);
        enqueue(e, 1, ask(e, 198), qty, 1);
        enqueue(e, 1, ask(e, 200), -1, -1, 1'b0);
        enqueue(e, 1, ask(e, 205), 1, 1);
        qty = level_at(e, 1, ask(e, 207)).qty;
        ask_remove(e, 207, 1'b0);
        enqueue(e, 1, ask(e, 192), qty, 1);
        settle();

        check(inside_read(e, 193, start, taken_at(2'd0, ask(e, 198))),
              "page_moves: not reached, rank 198 was created after rank 193's words returned");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rule 2: deep operation on a landing entry
    // ------------------------------------------------------------------------
    task automatic landing_deep_operation(int e);
        longint start;
        case_start(e, "landing_deep_operation");
        ask_book(e, '{32, 33, 34, 35, 64, 80, 96, 112}, '{1, 1, 1, 1, 2, 1, 1, 1});
        store.extra_latency = 60;
        start = now;

        // each refill pops the queue and takes the ladder head, which lands
        // 60 cycles later
        ask_remove(e, TOP);
        enqueue(e, 1, ask(e, 64), -3, 0);
        ask_remove(e, TOP + 1);
        ask_remove(e, 80);
        settle();

        check(inside_read(e, 64, start, taken_at(2'd0, ask(e, 64))),
              "landing_deep_operation: not reached, the update of rank 64 came after its words");
        check(inside_read(e, 80, start, taken_at(2'd0, ask(e, 80))),
              "landing_deep_operation: not reached, the removal of rank 80 came after its words");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rules 2 and 3: insert that would push a landing entry out
    // ------------------------------------------------------------------------
    task automatic landing_pushed_out(int e);
        longint start;
        int     read;
        int     write;
        case_start(e, "landing_pushed_out");
        ask_book(e, '{32, 33, 34, 35, 64, 80, 96}, '{1, 1, 1, 1, 1, 1, 1});
        store.extra_latency = 60;
        start = now;

        ask_remove(e, TOP);
        ask_level(e, 40, 25, 1);
        settle();

        check(inside_read(e, 64, start, taken_at(2'd0, ask(e, 40))),
              "landing_pushed_out: not reached, the insert at rank 40 came after rank 64 landed");
        read  = store.find(1'b0, ask_word(e, 64), start);
        write = store.find(1'b1, ask_word(e, 64), start);
        check(read >= 0 && write >= 0 && store.returned_at(read) != 0 &&
              store.accepted_at(write) >= store.returned_at(read),
              "landing_pushed_out: rank 64 was not demoted after it landed");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rule 3: spill into a full queue and the demote
    // ------------------------------------------------------------------------
    task automatic spill_demote(int e);
        longint start;
        int     write;
        int     read;
        case_start(e, "spill_demote");
        ask_book(e, '{32, 33, 34, 35, 64, 80}, '{2, 2, 2, 2, 1, 1});
        start = now;

        // the insert spills rank 25, which pushes rank 35 out of the queue
        ask_level(e, 5, 9, 1);
        enqueue(e, 1, ask(e, 35), -1, -1);
        enqueue(e, 1, ask(e, 34), -1, 0);
        settle();

        write = store.find(1'b1, ask_word(e, 35), start);
        read  = (write < 0) ? -1 : store.find(1'b0, ask_word(e, 35), store.accepted_at(write));
        check(write >= 0 && read >= 0,
              "spill_demote: rank 35 was not written by the demote and then read");
        check(write >= 0 && taken_at(2'd0, ask(e, 35)) >= 0 &&
              taken_at(2'd0, ask(e, 35)) < store.accepted_at(write),
              "spill_demote: not reached, the operation on rank 35 came after its demote");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rules 6 and 7: refill waiting on a landing head
    // ------------------------------------------------------------------------
    task automatic refill_landing_head(int e);
        longint start;
        longint asked;
        int     read;
        case_start(e, "refill_landing_head");
        ask_book(e, '{32, 33, 34, 35, 48, 64, 80, 96, 112}, '{1, 1, 1, 1, 1, 1, 1, 1, 1});
        store.extra_latency = 60;
        start = now;

        // four refills empty the ready part of the queue, the fifth waits
        for (int k = 0; k < 5; k++)
            ask_remove(e, TOP + k);
        settle();

        asked = taken_at(2'd2, 0, 5);
        read  = store.find(1'b0, ask_word(e, 48), start);
        check(inside_read(e, 48, start, asked),
              "refill_landing_head: not reached, the fifth refill came after rank 48 landed");
        check(answers.size() == 5 && read >= 0 && store.returned_at(read) != 0 &&
              answers[answers.size() - 1].at >= store.returned_at(read) &&
              !answers[answers.size() - 1].empty &&
              answers[answers.size() - 1].price == ask(e, 48),
              "refill_landing_head: the fifth refill was not rank 48 after it landed");
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rules 6 and 7: refill waiting on a deep operation of the only ladder level
    // ------------------------------------------------------------------------
    task automatic refill_behind_deep_operation(int e, bit empties);
        longint start;
        longint asked;
        int     read;
        case_start(e, empties ? "refill_behind_emptying_operation" : "refill_behind_deep_operation");
        ask_book(e, '{32, 33, 34, 35, 64}, '{1, 1, 1, 1, empties ? 1 : 2});
        store.extra_latency = 80;
        start = now;

        // the ladder level is busy while the queue is emptied and a refill asked
        if (empties)
            ask_remove(e, 64);
        else
            enqueue(e, 1, ask(e, 64), -5, -1);
        for (int rank = 32; rank < 36; rank++)
            ask_remove(e, rank);
        ask_remove(e, TOP);
        settle();

        asked = taken_at(2'd2, 0);
        read  = store.find(1'b0, ask_word(e, 64), start);
        check(inside_read(e, 64, start, asked),
              {case_name, ": not reached, the refill came after the words of rank 64 returned"});
        check(answers.size() == 1 && read >= 0 && store.returned_at(read) != 0 &&
              answers[0].at >= store.returned_at(read),
              {case_name, ": the refill was answered before the operation completed"});
        if (empties)
            check(answers.size() == 1 && answers[0].empty,
                  {case_name, ": the refill was not answered empty"});
        else
            check(answers.size() == 1 && !answers[0].empty && answers[0].price == ask(e, 64) &&
                  answers[0].count == 1,
                  {case_name, ": the refill was not rank 64 with one order"});
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rule 10: ladder change while the head search runs
    // ------------------------------------------------------------------------
    // A queue level (rank 35) is removed, so a top-up takes the ladder head
    // (rank 64) and a search for the next head starts. The removal of rank
    // 100, a new level at rank 80, or the removal of the head itself (review
    // finding 31), is sent at offsets of -20 to 20 cycles from the queue
    // removal, so that its completion falls before, during and after the
    // search. The manager must take the queue removal 3 to 20 cycles after
    // the change in every one of those steps, and before it at least once.
    localparam int NEW_LEVEL   = 0;
    localparam int REMOVE_NEXT = 1;
    localparam int REMOVE_HEAD = 2;

    task automatic head_search(int e, int mode);
        string name;
        bit    seen [3:20];
        bit    earlier;
        int    failed_before;
        int    missing;
        int    changed;
        name          = (mode == NEW_LEVEL)   ? "head_search_new_level" :
                        (mode == REMOVE_NEXT) ? "head_search_removal" : "head_search_head_removal";
        changed       = (mode == NEW_LEVEL) ? 80 : (mode == REMOVE_NEXT) ? 100 : 64;
        earlier       = 1'b0;
        failed_before = failed;
        for (int offset = -20; offset <= 20; offset++) begin
            longint start;
            longint gap;
            case_start(e, $sformatf("%s, offset %0d", name, offset));
            ask_book(e, '{32, 33, 34, 35, 64, 100, 200}, '{1, 1, 1, 1, 1, 1, 1});
            start = now + 2;
            if (offset < 0) begin
                ask_remove(e, 35, 1'b1, start);
                start = start - offset;
            end
            if (mode == NEW_LEVEL)
                ask_level(e, changed, 55, 1, start);
            else
                ask_remove(e, changed, 1'b1, start);
            if (offset >= 0)
                ask_remove(e, 35, 1'b1, start + offset);
            settle();

            gap = taken_at(2'd0, ask(e, 35)) - taken_at(2'd0, ask(e, changed));
            if (gap >= 3 && gap <= 20)
                seen[gap] = 1'b1;
            if (gap < 0)
                earlier = 1'b1;
            case_end(1'b0, 1'b0);
        end

        missing = 0;
        for (int gap = 3; gap <= 20; gap++)
            if (!seen[gap])
                missing++;
        check(missing == 0 && earlier,
              $sformatf("%s: not reached, %0d of the offsets 3 to 20 never seen, queue removal first %0s",
                        name, missing, earlier ? "seen" : "never seen"));
        $display("INFO case %s: %0d checks failed", name, failed - failed_before);
    endtask

    // ------------------------------------------------------------------------
    // Sections 10.4.3 and 10.4.4: transaction table full
    // ------------------------------------------------------------------------
    // Twelve read-modify-writes on distinct ticks, sent back to back with
    // the read latency raised, fill the eight transactions. Requests behind
    // them must wait, and the table must drain (review finding 36).
    task automatic transactions_full(int e);
        int ranks[$];
        int orders[$];
        case_start(e, "transactions_full");
        for (int rank = 32; rank < 36; rank++) begin
            ranks.push_back(rank);
            orders.push_back(1);
        end
        for (int k = 0; k < 12; k++) begin
            ranks.push_back(64 + 16 * k);
            orders.push_back(2);
        end
        ask_book(e, ranks, orders);
        store.extra_latency = 60;
        store.ladder_pending_peak = 0;

        for (int k = 0; k < 12; k++)
            enqueue(e, 1, ask(e, 64 + 16 * k), -1, -1);
        ask_remove(e, TOP);
        settle();

        check(store.ladder_pending_peak == 16,
              $sformatf("transactions_full: not reached, at most %0d ladder words were in flight",
                        store.ladder_pending_peak));
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Rule 12: errors leave the book unchanged
    // ------------------------------------------------------------------------
    task automatic deep_errors(int e);
        int pulses;
        int engine_before;
        case_start(e, "deep_errors");
        engine_before = engine_pulses[e];

        // a level of 65,535 orders, pushed to the ladder by better levels
        ask_level(e, 96, 70_000, 65_535);
        settle();
        for (int j = 0; j < SLOTS; j++)
            ask_level(e, TOP + j, 10 + j, 1);
        ask_level(e, 32, 100, 2);
        ask_level(e, 34, 100, 2);
        ask_level(e, 36, 100, 2);
        ask_level(e, 38, 100, 2);
        ask_level(e, 64, 100, 2);
        ask_level(e, 80, 100, 1);
        settle();
        compare(e, "deep_errors, built");

        // Each bad change must give one pulse. A level of zero quantity
        // with orders is legal, so it is made and filled again between them.
        pulses = deep_pulses[e];
        for (int k = 0; k < 9; k++) begin
            string what;
            bit    bad;
            bad = 1'b1;
            case (k)
                0: begin what = "negative quantity";       enqueue(e, 1, ask(e, 64), -101, -1, 1'b1, 0, 1'b0); end
                1: begin what = "quantity, no orders";     enqueue(e, 1, ask(e, 80),  -40, -1, 1'b1, 0, 1'b0); end
                2: begin what = "zero quantity, orders";   enqueue(e, 1, ask(e, 64), -100,  0); bad = 1'b0; end
                3: begin what = "quantity again";          enqueue(e, 1, ask(e, 64),  100,  0); bad = 1'b0; end
                4: begin what = "missing ladder level";    enqueue(e, 1, ask(e, 72),   -5, -1, 1'b1, 0, 1'b0); end
                5: begin what = "new level, no order";     enqueue(e, 1, ask(e, 72),    5,  0, 1'b1, 0, 1'b0); end
                6: begin what = "negative queue quantity"; enqueue(e, 1, ask(e, 36), -101, -1, 1'b1, 0, 1'b0); end
                7: begin what = "missing queue level";     enqueue(e, 1, ask(e, 35),   -5, -1, 1'b1, 0, 1'b0); end
                default: begin what = "count overflow";    enqueue(e, 1, ask(e, 96),    1,  1, 1'b1, 0, 1'b0); end
            endcase
            settle();
            check(deep_pulses[e] == pulses + int'(bad),
                  $sformatf("deep_errors: %s gave %0d deep_error pulses", what, deep_pulses[e] - pulses));
            pulses = deep_pulses[e];
            compare(e, {"deep_errors, ", what});
        end
        check(engine_pulses[e] == engine_before,
              $sformatf("deep_errors: %0d engine error pulses", engine_pulses[e] - engine_before));
        case_end(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Rule 13: engine clear with transactions open
    // ------------------------------------------------------------------------
    task automatic clear_open_transactions(int e);
        int     ladder[$] = '{32, 33, 34, 35, 48, 64, 80, 96, 112, 128, 300, 400};
        int     orders[$] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 1};
        longint limit;
        int     stale_before;
        int     pulses_before;
        case_start(e, "clear_open_transactions");
        ask_book(e, ladder, orders);
        for (int j = 0; j < SLOTS + 5; j++)
            enqueue(e, 0, 120_000 - 10 * j, 40 + j, 1);
        settle();
        store.extra_latency = 80;

        // two read-modify-writes, then refills until one waits on a landing head
        enqueue(e, 1, ask(e, 300), -1, -1);
        enqueue(e, 1, ask(e, 400), 7, 0);
        for (int k = 0; k < 5; k++)
            ask_remove(e, TOP + k);
        limit = now + 2000;
        while (taken_at(2'd2, 0, 5) < 0 && now < limit)
            @(negedge clk);
        repeat (2) @(negedge clk);
        check(taken_at(2'd2, 0, 5) >= 0 && refill_waiting[e] &&
              store.pending_reads(65536 * (2 * e + 1), 65536) > 0,
              "clear_open_transactions: not reached, no refill waiting or no read in flight at the clear");

        stale_before  = stale_seen[e];
        pulses_before = deep_pulses[e];
        clear_engine(e);
        repeat (200) @(negedge clk);
        store.extra_latency = 0;
        compare(e, "clear_open_transactions, cleared");
        check(stale_seen[e] == stale_before && deep_pulses[e] == pulses_before,
              "clear_open_transactions: answers after the clear raised stale or deep_error");

        // the same ticks again with other quantities
        ask_book(e, ladder, orders, 1000);
        enqueue(e, 1, ask(e, 300), -1, -1);
        enqueue(e, 1, ask(e, 400), 7, 0);
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Section 10.4.6: sweep of a sparse ask ladder at the line rate
    // ------------------------------------------------------------------------
    task automatic rate_sweep(int levels);
        int          order[$];
        int unsigned swept;
        longint      cycles;
        real         busy_share;
        case_start(0, "rate_sweep");

        for (int k = 0; k < levels; k++)
            order.push_back(8 + 16 * k);
        order.shuffle();
        foreach (order[i])
            enqueue(0, 1, ask(0, order[i]), $urandom_range(1, 900), 1);
        settle();
        compare(0, "rate_sweep, built");

        sweep_top(1, 1'b0, 1'b0, swept, cycles, busy_share);
        check(expect_refill.size() == 0,
              $sformatf("rate_sweep: %0d expected refills not seen", expect_refill.size()));
        check(lag_peak[0] < 12, $sformatf("rate_sweep: lag reached %0d cycles", lag_peak[0]));
        $display("INFO rate_sweep of %0d asks: %0d cycles, lag peak %0d cycles, refill latency peak %0d cycles, page-store busy %0.1f %%",
                 swept, cycles, lag_peak[0], refill_peak_sweep, busy_share);
        case_end();
    endtask

    // ------------------------------------------------------------------------
    // Section 10.4.6, finding 7: deep-to-deep modifies at the modify line rate
    // ------------------------------------------------------------------------
    // Every 17.0 cycles one order moves between two ladder levels. With
    // create set it empties its level and creates the target, otherwise
    // both levels stay. Section 9.2 allows four page-store accesses a
    // message for the first stream and eight for the second.
    task automatic rate_modifies(bit create, int messages);
        int     ranks[$];
        int     orders[$];
        int     occupied[$];
        int     vacant[$];
        real    due;
        longint start;
        longint busy0;
        longint slots0;
        longint accesses0;
        real    per_message;
        real    busy;
        int     sent;
        case_start(0, create ? "rate_modifies_create_empty" : "rate_modifies_both_stay");
        for (int rank = 32; rank < 36; rank++) begin
            ranks.push_back(rank);
            orders.push_back(1);
        end
        for (int k = 0; k < 600; k++) begin
            ranks.push_back(64 + 3 * k);
            orders.push_back(create ? 1 : 3);
            occupied.push_back(64 + 3 * k);
            vacant.push_back(65 + 3 * k);
        end
        ask_book(0, ranks, orders, create ? 0 : 3000);

        lag_peak[0] = 0;
        busy0       = store.busy_slots;
        slots0      = store.slots;
        accesses0   = store.reads + store.writes;
        start       = now + 4;
        due         = real'(start);
        sent        = 0;
        for (int m = 0; m < messages; m++) begin
            int from;
            int to;
            int pick;
            pick = $urandom_range(0, occupied.size() - 1);
            from = occupied[pick];
            if (create) begin
                int place;
                longint qty;
                place = $urandom_range(0, vacant.size() - 1);
                to    = vacant[place];
                qty   = level_at(0, 1, ask(0, from)).qty;
                ask_remove(0, from, 1'b0, longint'(due));
                enqueue(0, 1, ask(0, to), qty, 1, 1'b1, longint'(due));
                occupied[pick] = to;
                vacant[place]  = from;
            end else begin
                longint qty;
                do
                    to = occupied[$urandom_range(0, occupied.size() - 1)];
                while (to == from);
                qty = $urandom_range(1, 20);
                if (level_at(0, 1, ask(0, from)).count < 2 ||
                    level_at(0, 1, ask(0, from)).qty - qty < level_at(0, 1, ask(0, from)).count)
                    continue;
                enqueue(0, 1, ask(0, from), -qty, -1, 1'b0, longint'(due));
                enqueue(0, 1, ask(0, to), qty, 1, 1'b1, longint'(due));
            end
            sent++;
            due += 17.0;
        end
        settle();

        per_message = real'(store.reads + store.writes - accesses0) / real'(sent);
        busy        = 100.0 * real'(store.busy_slots - busy0) / real'(store.slots - slots0);
        $display("INFO %s: %0d messages in %0d cycles, lag peak %0d cycles, last page-store access %0d cycles after the last message, %0.2f accesses a message, bank busy %0.1f %%",
                 case_name, sent, now - start, lag_peak[0], store.last_accepted() - longint'(due - 17.0),
                 per_message, busy);
        check(lag_peak[0] < 17, $sformatf("%s: lag reached %0d cycles", case_name, lag_peak[0]));
        check(per_message <= (create ? 4.0 : 8.0),
              $sformatf("%s: %0.2f page-store accesses a message", case_name, per_message));
        case_end();
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        int sweep_levels;
        if (!$value$plusargs("levels=%d", sweep_levels))
            sweep_levels = 2000;
        for (int e = 0; e < ENGINES; e++) begin
            ladder_base[64*e +: 32]      = (e == 6) ? 110_000 : (e == 7) ? 1_000_000 : 100_000;
            ladder_base[64*e + 32 +: 32] = (e == 6) ? 110_000 : (e == 7) ? 1_000_000 : 100_000;
        end
        repeat (5) @(negedge clk);
        rst <= 1'b0;
        repeat (5) @(negedge clk);

        spill_then_refill(1);
        deep_recreate(1);
        random_books(12, 120);
        sweep(sweep_levels, 1'b0);
        overflow_full();
        engine_clear();
        sweep(600, 1'b1);
        sweep(600, 1'b1, 1'b1);
        random_books(4, 120);
        drain(1, "final");
        drain(2, "final");
        drain(6, "final");
        drain(9, "final");

        tick_back_to_back(0);
        page_moves(0);
        landing_deep_operation(0);
        landing_pushed_out(0);
        spill_demote(0);
        refill_landing_head(0);
        refill_behind_deep_operation(0, 1'b1);
        refill_behind_deep_operation(0, 1'b0);
        head_search(0, REMOVE_NEXT);
        head_search(0, NEW_LEVEL);
        head_search(0, REMOVE_HEAD);
        transactions_full(0);
        deep_errors(7);
        clear_open_transactions(8);
        rate_sweep(sweep_levels);
        rate_modifies(1'b1, 1000);
        rate_modifies(1'b0, 1000);

        check(store.unwritten_reads == 0,
              $sformatf("%0d page-store reads of words never written", store.unwritten_reads));
        ram_report();
        for (int e = 0; e < ENGINES; e++)
            check(error_seen[e] == 0 || e == 7,
                  $sformatf("engine %0d saw %0d error pulses", e, error_seen[e]));
        $display("INFO refills %0d, latency mean %0.2f cycles, peak %0d cycles",
                 refill_answers, real'(refill_total) / real'(refill_answers), refill_peak);
        $display("INFO page store: %0d reads, %0d writes, queue peak %0d",
                 store.reads, store.writes, store.queue_peak);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
