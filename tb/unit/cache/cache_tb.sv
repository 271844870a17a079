// ============================================================================
// cache_tb.sv    Page cache against a reference of its deep sides
// ============================================================================
`timescale 1ns / 1ps

// The paired form of the cache is built with +define+PAIRED_FORM.
`ifdef PAIRED_FORM
`define CACHE_PARAMETERS #(.PAIRED(1))
`else
`define CACHE_PARAMETERS
`endif

module cache_tb;

    import deep_book::*;

`ifdef PAIRED_FORM
    localparam int  PAIRED          = 1;
`else
    localparam int  PAIRED          = 0;
`endif
    localparam int  ENGINES         = PAIRED + 1;
    localparam int  SLOTS           = 10;
    localparam int  QUEUE           = 4;
    localparam int  TABLE           = 8;
    localparam real LINE            = 11.27;
    localparam real MODIFY          = 17.1;
    localparam real TARGET          = 1.5;
    localparam int  REFERENCE       = 1_000_000;
    localparam int  HALF            = 16384;

    // Rates are checked at a read latency of 12 cycles, the manager's own
    // figure in the book path, and printed again at 18, its slow end.
    localparam int  NOMINAL_LATENCY = 12;
    localparam int  SLOW_LATENCY    = 18;

    localparam int  KIND_DEEP       = 0;
    localparam int  KIND_SPILL      = 1;
    localparam int  KIND_REFILL     = 2;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #6 clk = ~clk;

    longint now = 0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int    passed = 0;
    int    failed = 0;
    int    shown  = 0;
    string case_name = "reset";
    int    case_failed_at = 0;
    int    case_checks_at = 0;
    string failed_cases[$];

    // With +quick the run ends at the first failure, for mutant runs.
    bit    quick = 1'b0;

    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (shown < 60) begin
                $display("FAIL %0d %s: %s", now, case_name, message);
                shown++;
            end
            if (quick) begin
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cache and page store
    // ------------------------------------------------------------------------
    // A paired cache doubles every engine-side port, engine 0 in the low
    // bits, and names its four sides {engine, side} on the page store.
    logic [ENGINES-1:0]    clear = '0;
    logic [64*ENGINES-1:0] base;

    logic [ENGINES-1:0]    mgr_valid = '0;
    logic [ENGINES-1:0]    mgr_ready;
    logic [2*ENGINES-1:0]  mgr_kind = '0;
    logic [ENGINES-1:0]    mgr_side = '0;
    logic [32*ENGINES-1:0] mgr_price = '0;
    logic [33*ENGINES-1:0] mgr_qty = '0;
    logic [2*ENGINES-1:0]  mgr_count = '0;
    logic [16*ENGINES-1:0] mgr_level_count = '0;

    logic [ENGINES-1:0]    refill_valid;
    logic [ENGINES-1:0]    refill_side;
    logic [ENGINES-1:0]    refill_empty;
    logic [32*ENGINES-1:0] refill_price;
    logic [32*ENGINES-1:0] refill_qty;
    logic [16*ENGINES-1:0] refill_count;
    logic [ENGINES-1:0]    stale;
    logic [ENGINES-1:0]    deep_error;

    logic                  store_valid;
    logic                  store_ready;
    logic                  store_write;
    logic [ENGINES-1:0]    store_side;
    logic [14:0]           store_tick;
    logic [31:0]           store_qty;
    logic [15:0]           store_count;
    logic [4:0]            store_tag;
    logic                  answer_valid;
    logic [4:0]            answer_tag;
    logic [31:0]           answer_qty;
    logic [15:0]           answer_count;
    logic                  answer_error;

    page_cache `CACHE_PARAMETERS dut (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .base            (base),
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
        .stale           (stale),
        .deep_error      (deep_error),
        .store_valid     (store_valid),
        .store_ready     (store_ready),
        .store_write     (store_write),
        .store_side      (store_side),
        .store_tick      (store_tick),
        .store_qty       (store_qty),
        .store_count     (store_count),
        .store_tag       (store_tag),
        .answer_valid    (answer_valid),
        .answer_tag      (answer_tag),
        .answer_qty      (answer_qty),
        .answer_count    (answer_count),
        .answer_error    (answer_error)
    );

    page_store store (
        .clk          (clk),
        .rst          (rst),
        .clear        (2'(clear)),
        .store_valid  (store_valid),
        .store_ready  (store_ready),
        .store_write  (store_write),
        .store_book   (2'(store_side)),
        .store_tick   (store_tick),
        .store_qty    (store_qty),
        .store_count  (store_count),
        .store_tag    (store_tag),
        .answer_valid (answer_valid),
        .answer_tag   (answer_tag),
        .answer_qty   (answer_qty),
        .answer_count (answer_count),
        .answer_error (answer_error)
    );

    // ========================================================================
    // Books
    // ========================================================================
    // deep holds what the cache must hold of each engine's side, planned
    // the whole side after every operation queued so far, from which the
    // cases pick prices. A book is 2 x engine + side. The cases work on
    // engine eng.
    deep_side deep     [2][2];
    deep_side planned  [2][2];
    deep_side old_deep [2][2];
    int       eng = 0;

    typedef struct {
        longint price;
        longint qty;
        int     count;
    } entry_t;

    entry_t slots [2][2][$];

    // price of a rank from the best end of a side's window
    function automatic longint at_rank(bit side, int rank);
        return side ? deep[eng][1].base + rank : deep[eng][0].base + WINDOW - 1 - rank;
    endfunction

    function automatic bit better(bit side, longint a, longint b);
        return side ? a < b : a > b;
    endfunction

    // ========================================================================
    // Operation source
    // ========================================================================
    localparam int LEVEL      = 0;
    localparam int RAW_DEEP   = 1;
    localparam int RAW_SPILL  = 2;
    localparam int RAW_REFILL = 3;
    localparam int RAW_MERGED = 4;

    typedef struct {
        int     kind;
        bit     side;
        longint price;
        longint delta;
        int     count;
        longint due;
        bit     bad;
        bit     parity;
        longint order;
    } op_t;

    op_t ops [2][$];

    // In feed order the operations of both engines are numbered as one
    // line, and each is taken only after the one before it, one a cycle.
    bit     feed_order    = 1'b0;
    longint orders_queued = 0;
    longint next_order    = 1;
    longint order_taken   = -1;

    function automatic void queue_op(int kind, bit side, longint price, longint delta, int count,
                                     longint due = 0, bit bad = 1'b0, bit parity = 1'b0);
        op_t op;
        op.kind   = kind;
        op.side   = side;
        op.price  = price;
        op.delta  = delta;
        op.count  = count;
        op.due    = due;
        op.bad    = bad;
        op.parity = parity;
        op.order  = 0;
        if (feed_order) begin
            orders_queued++;
            op.order = orders_queued;
        end
        ops[eng].push_back(op);
    endfunction

    // a level operation as the handle manager sends it, kept in the plan
    function automatic void level_op(bit side, longint price, longint delta, int count,
                                     longint due = 0);
        int result;
        result = planned[eng][side].change(price, delta, count);
        check(result != REJECTED,
              $sformatf("case error, planned operation %0d %0d %0d on side %0d is not legal",
                        price, delta, count, side));
        queue_op(LEVEL, side, price, delta, count, due);
    endfunction

    function automatic void add(bit side, longint price, longint qty, longint due = 0);
        level_op(side, price, qty, 1, due);
    endfunction

    // one order leaves, the last one taking what is left
    function automatic void leave(bit side, longint price, longint due = 0);
        level_t level;
        level = planned[eng][side].level(price);
        if (level.count == 1)
            level_op(side, price, -level.qty, -1, due);
        else
            level_op(side, price, (level.qty > level.count - 1) ? -1 : 0, -1, due);
    endfunction

    function automatic void remove_level(bit side, longint price, longint due = 0);
        int orders;
        orders = planned[eng][side].level(price).count;
        for (int k = 0; k < orders; k++)
            leave(side, price, due);
    endfunction

    // a level of several orders
    function automatic void add_level(bit side, longint price, longint qty, int count,
                                      longint due = 0);
        add(side, price, qty - (count - 1), due);
        for (int k = 1; k < count; k++)
            add(side, price, 1, due);
    endfunction

    function automatic longint planned_best(bit side);
        longint prices[$];
        planned[eng][side].best(1, prices);
        return (prices.size() == 0) ? -1 : prices[0];
    endfunction

    // ========================================================================
    // Engines
    // ========================================================================
    // One operation is taken every three cycles and written two cycles
    // later, and its channel item appears the cycle after the write, a
    // refill request a cycle sooner, in the write cycle itself. The
    // channel holds two items, and an operation is taken only while at
    // most one would be held after it. A refill request holds every later
    // operation until its answer.
    typedef struct {
        int          kind;
        bit          side;
        longint      price;
        longint      qty;
        int          count;
        int          level_count;
        bit          refused;
        bit          dropped;
    } item_t;

    typedef struct {
        bit          empty;
        bit          side;
        longint      price;
        longint      qty;
        int          count;
    } answer_t;

    // page-store rule state per book and tick
    int       epoch         [2];
    int       written_epoch [4][32768];
    bit       read_open     [4][32768];
    bit       read_forgiven [4][32768];
    int       leftover      [2];
    longint   item_after_clear [2];
    longint   clear_time    [2];
    longint   clear_waits   [2];
    bit       table_overrun = 1'b0;
    int       reset_cycles = 0;

    typedef struct {
        logic        write;
        logic [1:0]  book;
        logic [14:0] tick;
        logic [31:0] qty;
        logic [15:0] count;
        logic [4:0]  tag;
    } request_t;

    // tag entries of the reads in flight, and each engine's clear count,
    // unknown until its first read after a reset
    bit       tag_open   [8];
    int       tag_clears [2] = '{-1, -1};

    // paired refill answers, and those whose two buses differ
    int       bus_answers = 0;
    int       bus_differ  = 0;
    string    bus_example = "";

    bit       held_valid = 1'b0;
    request_t held;
    request_t last_request;
    int       repeated_writes = 0;
    bit       trace = 1'b0;

    // channel and the operation in flight of each engine
    item_t    channel [2][$];
    bit       flight [2];
    longint   flight_push [2];
    bit       flight_has_item [2];
    item_t    flight_item [2];
    bit       waiting [2];
    answer_t  expected [2];
    bit       engine_ready [2];
    longint   last_accept [2];
    longint   head_since [2];
    longint   refill_asked [2];

    // pulses awaited, by the time their item was taken
    localparam int STALE_WINDOW = 400;
    localparam int ERROR_WINDOW = 1000;

    bit       step_refused;
    bit       step_dropped;
    longint   error_from [2][$];
    longint   stale_from [2][$];
    int       expect_stale  [2];
    int       expect_errors [2];
    int       stale_seen    [2];
    int       errors_seen   [2];

    function automatic bit match_pulse(int e, bit is_stale, int window);
        if (is_stale) begin
            foreach (stale_from[e][i])
                if (stale_from[e][i] <= now && now - stale_from[e][i] <= window) begin
                    stale_from[e].delete(i);
                    return 1'b1;
                end
        end else begin
            foreach (error_from[e][i])
                if (error_from[e][i] <= now && now - error_from[e][i] <= window) begin
                    error_from[e].delete(i);
                    return 1'b1;
                end
        end
        return 1'b0;
    endfunction

    // figures
    longint   lag_peak     = 0;
    longint   first_accept = -1;
    longint   first_taken [2] = '{-1, -1};
    longint   last_event   = 0;
    longint   refill_peak  = 0;
    longint   wait_peak    = 0;

    // logs of the running case, refill answers of engine eng only
    typedef struct {
        longint at;
        longint head;
        int     engine;
        int     kind;
        bit     side;
        longint price;
    } taken_t;

    taken_t   taken[$];
    answer_t  answers[$];
    longint   answer_times[$];
    longint   refill_times[2][$];

    // --------------------------------------------------------------------------
    // Slots
    // --------------------------------------------------------------------------
    function automatic int slot_find(int e, bit side, longint price);
        foreach (slots[e][side][i])
            if (slots[e][side][i].price == price)
                return i;
        return -1;
    endfunction

    function automatic void slot_insert(int e, bit side, entry_t entry);
        int place;
        place = slots[e][side].size();
        foreach (slots[e][side][i])
            if (better(side, entry.price, slots[e][side][i].price)) begin
                place = i;
                break;
            end
        slots[e][side].insert(place, entry);
    endfunction

    // --------------------------------------------------------------------------
    // Reference results of one channel item
    // --------------------------------------------------------------------------
    function automatic void forgive(int e, bit side, longint price);
        if (deep[e][side].in_window(price))
            read_forgiven[2 * e + side][int'(deep[e][side].tick(price))] = 1'b1;
    endfunction

    function automatic void expect_result(int e, int result, bit side, longint price, bit bad);
        if (result == REJECTED) begin
            expect_errors[e]++;
            step_refused = 1'b1;
            forgive(e, side, price);
        end else if (result == DROPPED) begin
            expect_stale[e]++;
            step_dropped = 1'b1;
        end
        check(bad == (result == REJECTED),
              $sformatf("case error, item at %0d on engine %0d side %0d %s", price, e, side,
                        bad ? "was meant to be refused" : "is refused by the reference"));
    endfunction

    function automatic answer_t expect_refill(int e, bit side);
        answer_t answer;
        level_t  level;
        longint  price;
        answer.side  = side;
        answer.empty = !deep[e][side].take(price, level);
        answer.price = answer.empty ? 0 : price;
        answer.qty   = answer.empty ? 0 : level.qty;
        answer.count = answer.empty ? 0 : level.count;
        return answer;
    endfunction

    // The engine's view of a level operation, as section 7.6 describes it.
    function automatic bit engine_step(int e, op_t op, output item_t item);
        int     index;
        entry_t entry;
        bit     side;
        side             = op.side;
        item.side        = side;
        item.price       = op.price;
        item.qty         = op.delta;
        item.count       = op.count;
        item.level_count = 0;

        if (op.kind == RAW_DEEP && op.parity) begin
            item.kind = KIND_DEEP;
            expect_errors[e]++;
            step_refused = 1'b1;
            forgive(e, side, op.price);
            return 1'b1;
        end
        if (op.kind == RAW_MERGED) begin
            level_t level;
            item.kind   = KIND_DEEP;
            level       = deep[e][side].level(op.price);
            level.qty   = level.qty + op.delta;
            level.count = level.count + op.count;
            deep[e][side].put(op.price, level);
            return 1'b1;
        end
        if (op.kind == RAW_DEEP) begin
            item.kind = KIND_DEEP;
            expect_result(e, deep[e][side].change(op.price, op.delta, op.count), side, op.price,
                          op.bad);
            return 1'b1;
        end
        if (op.kind == RAW_SPILL) begin
            item.kind        = KIND_SPILL;
            item.level_count = op.count;
            expect_result(e, deep[e][side].spill(op.price, op.delta, op.count), side, op.price,
                          op.bad);
            return 1'b1;
        end
        if (op.kind == RAW_REFILL) begin
            item.kind   = KIND_REFILL;
            expected[e] = expect_refill(e, side);
            return 1'b1;
        end

        index = slot_find(e, side, op.price);
        if (index >= 0) begin
            bit full;
            full        = slots[e][side].size() == SLOTS;
            entry       = slots[e][side][index];
            entry.qty   = entry.qty + op.delta;
            entry.count = entry.count + op.count;
            if (entry.count != 0) begin
                slots[e][side][index] = entry;
                return 1'b0;
            end
            slots[e][side].delete(index);
            if (!full)
                return 1'b0;
            item.kind   = KIND_REFILL;
            expected[e] = expect_refill(e, side);
            if (!expected[e].empty) begin
                entry.price = expected[e].price;
                entry.qty   = expected[e].qty;
                entry.count = expected[e].count;
                slot_insert(e, side, entry);
            end
            return 1'b1;
        end

        if (slots[e][side].size() < SLOTS) begin
            entry.price = op.price;
            entry.qty   = op.delta;
            entry.count = op.count;
            slot_insert(e, side, entry);
            return 1'b0;
        end

        if (better(side, op.price, slots[e][side][SLOTS - 1].price)) begin
            entry = slots[e][side][SLOTS - 1];
            slots[e][side].delete(SLOTS - 1);
            item.kind        = KIND_SPILL;
            item.price       = entry.price;
            item.qty         = entry.qty;
            item.count       = 0;
            item.level_count = entry.count;
            expect_result(e, deep[e][side].spill(entry.price, entry.qty, entry.count), side,
                          entry.price, 1'b0);
            entry.price = op.price;
            entry.qty   = op.delta;
            entry.count = op.count;
            slot_insert(e, side, entry);
            return 1'b1;
        end

        item.kind = KIND_DEEP;
        expect_result(e, deep[e][side].change(op.price, op.delta, op.count), side, op.price,
                      op.bad);
        return 1'b1;
    endfunction

    // --------------------------------------------------------------------------
    // Refill answers
    // --------------------------------------------------------------------------
    bit plant_wrong_refill = 1'b0;

    function automatic void take_answer(int e);
        answer_t seen;
        seen.side  = refill_side[e];
        seen.empty = refill_empty[e];
        seen.price = seen.empty ? 0 : longint'(refill_price[32 * e +: 32]);
        seen.qty   = seen.empty ? 0 : longint'(refill_qty[32 * e +: 32]);
        seen.count = seen.empty ? 0 : int'(refill_count[16 * e +: 16]);
        if (plant_wrong_refill && !seen.empty) begin
            seen.price++;
            plant_wrong_refill = 1'b0;
        end
        if (e == eng) begin
            answers.push_back(seen);
            answer_times.push_back(now);
        end
        refill_times[e].push_back(now);

        check(waiting[e] && seen.side == expected[e].side,
              $sformatf("refill answer to engine %0d side %0d, which has no refill waiting", e,
                        seen.side));
        if (!waiting[e])
            return;
        if (expected[e].empty)
            check(seen.empty,
                  $sformatf("engine %0d side %0d refill %0d x%0d (%0d orders), expected empty",
                            e, seen.side, seen.price, seen.qty, seen.count));
        else if (seen.empty)
            check(0, $sformatf("engine %0d side %0d refill empty, expected %0d x%0d (%0d orders)",
                               e, seen.side, expected[e].price, expected[e].qty,
                               expected[e].count));
        else
            check(seen.price == expected[e].price && seen.qty == expected[e].qty &&
                  seen.count == expected[e].count,
                  $sformatf("engine %0d side %0d refill %0d x%0d (%0d orders), expected %0d x%0d (%0d orders)",
                            e, seen.side, seen.price, seen.qty, seen.count, expected[e].price,
                            expected[e].qty, expected[e].count));
        waiting[e] = 1'b0;
        if (now - refill_asked[e] > refill_peak)
            refill_peak = now - refill_asked[e];
    endfunction

    // --------------------------------------------------------------------------
    // Page-store requests
    // --------------------------------------------------------------------------
    // The cache queues two requests of its own, so up to two requests after
    // a clear may still belong to the book before it. They leave before any
    // request of a channel item taken after the clear, which needs a cycle
    // to be registered and one to be granted, and within a few grants of
    // the clear, as long as the page store does not stall them.
    localparam int LEFTOVER_CYCLES = 8;

    function automatic bit leftover_request(int e, bit side, int tick);
        if (leftover[e] == 0 ||
            (item_after_clear[e] >= 0 && now >= item_after_clear[e] + 2) ||
            now - clear_time[e] > LEFTOVER_CYCLES + store.waits - clear_waits[e]) begin
            leftover[e] = 0;
            return 1'b0;
        end
        leftover[e]--;
        if (store_write)
            check(old_deep[e][side].written(old_deep[e][side].base + tick, longint'(store_qty),
                                            int'(store_count)),
                  $sformatf("book %0d tick %0d written %0d x%0d after the clear, a value its level did not hold before it",
                            2 * e + side, tick, store_qty, store_count));
        return 1'b1;
    endfunction

    function automatic void take_request();
        int book;
        int e;
        bit side;
        int tick;
        book = int'(store_side);
        e    = book / 2;
        side = book[0];
        tick = int'(store_tick);
        last_event = now;
        if (trace)
            $display("  %0d store %s book %0d tick %0d qty %0d count %0d tag %0d", now,
                     store_write ? "write" : "read ", book, tick, store_qty, store_count,
                     store_tag);

        // A transaction's entry is held until its answer returns, voided or not.
        if (!store_write) begin
            check(!tag_open[store_tag[2:0]],
                  $sformatf("book %0d tick %0d read with tag entry %0d, which a read in flight still holds",
                            book, tick, store_tag[2:0]));
            tag_open[store_tag[2:0]] = 1'b1;
        end

        if (leftover_request(e, side, tick)) begin
            if (trace)
                $display("  %0d request from before the clear", now);
            return;
        end

        if (store_write && last_request.write && last_request.book == 2'(book) &&
            last_request.tick == store_tick && last_request.qty == store_qty &&
            last_request.count == store_count)
            repeated_writes++;
        last_request.write = store_write;
        last_request.book  = 2'(book);
        last_request.tick  = store_tick;
        last_request.qty   = store_qty;
        last_request.count = store_count;

        if (store_write) begin
            check(store_count != 0,
                  $sformatf("book %0d tick %0d written with no orders", book, tick));
            check(deep[e][side].written(deep[e][side].base + tick, longint'(store_qty),
                                        int'(store_count)),
                  $sformatf("book %0d tick %0d written %0d x%0d, a value its level did not hold since its last write",
                            book, tick, store_qty, store_count));
            written_epoch[book][tick] = epoch[e];
            read_open[book][tick]     = 1'b0;
            read_forgiven[book][tick] = 1'b0;
        end else begin
            // A refused change or a parity error may leave the level
            // unwritten after its read, so one more read is let through.
            check(written_epoch[book][tick] == epoch[e],
                  $sformatf("book %0d tick %0d read before any write since the clear", book,
                            tick));
            check(!read_open[book][tick] || read_forgiven[book][tick],
                  $sformatf("book %0d tick %0d read again with no write since its last read",
                            book, tick));
            if (read_open[book][tick])
                read_forgiven[book][tick] = 1'b0;
            read_open[book][tick] = 1'b1;

            // the engine's own clear count, which only its own clears advance
            if (tag_clears[e] < 0)
                tag_clears[e] = int'(store_tag[4:3]);
            check(int'(store_tag[4:3]) == tag_clears[e],
                  $sformatf("book %0d tick %0d read with clear count %0d in its tag, engine %0d is at %0d",
                            book, tick, store_tag[4:3], e, tag_clears[e]));
        end
    endfunction

    // --------------------------------------------------------------------------
    // Engine process
    // --------------------------------------------------------------------------
    // A clear or reset empties an engine's channel, operation in flight,
    // waiting refill and books, and latches its base.
    function automatic void empty_engine(int e);
        channel[e].delete();
        flight[e]       = 1'b0;
        waiting[e]      = 1'b0;
        engine_ready[e] = 1'b0;
        slots[e][0].delete();
        slots[e][1].delete();
        old_deep[e][0]  = deep[e][0];
        old_deep[e][1]  = deep[e][1];
        deep[e][0]      = new(1'b0);
        deep[e][1]      = new(1'b1);
        deep[e][0].clear(longint'(base[64 * e +: 32]));
        deep[e][1].clear(longint'(base[64 * e + 32 +: 32]));
        epoch[e]++;
    endfunction

    always @(posedge clk) begin
        now++;
        if (rst) begin
            for (int e = 0; e < ENGINES; e++) begin
                empty_engine(e);
                leftover[e] = 0;
            end
            mgr_valid  <= '0;
            held_valid  = 1'b0;
            tag_open    = '{default: 1'b0};
            tag_clears  = '{-1, -1};

            // The cache takes its own two-stage copy of the reset, so its
            // outputs are quiet from the second cycle after rst rises.
            reset_cycles++;
            if (reset_cycles > 2)
                check(!mgr_ready && !store_valid && !refill_valid && !stale && !deep_error,
                      $sformatf("in reset cycle %0d mgr_ready %b, store_valid %b, refill_valid %b, stale %b, deep_error %b",
                                reset_cycles, mgr_ready, store_valid, refill_valid, stale,
                                deep_error));
        end else begin
            reset_cycles = 0;

            // a request once offered stays as it is until taken
            if (held_valid)
                check(store_valid && store_write == held.write &&
                      2'(store_side) == held.book && store_tick == held.tick &&
                      store_qty == held.qty && store_count == held.count &&
                      store_tag == held.tag,
                      "a page-store request changed or left before it was taken");
            held_valid  = store_valid && !store_ready;
            held.write  = store_write;
            held.book   = 2'(store_side);
            held.tick   = store_tick;
            held.qty    = store_qty;
            held.count  = store_count;
            held.tag    = store_tag;

            if (answer_valid)
                tag_open[answer_tag[2:0]] = 1'b0;
            if (store_valid && store_ready)
                take_request();

            // A paired cache answers one engine a cycle. Whether the answer
            // is on both buses is counted here and judged by one case.
            if (ENGINES == 2 && refill_valid != '0) begin
                bit same;
                check(refill_valid != '1, "refill answers to both engines in one cycle");
                same = refill_side[0] == refill_side[ENGINES - 1] &&
                       refill_empty[0] == refill_empty[ENGINES - 1] &&
                       refill_price[31:0] == refill_price[32 * (ENGINES - 1) +: 32] &&
                       refill_qty[31:0] == refill_qty[32 * (ENGINES - 1) +: 32] &&
                       refill_count[15:0] == refill_count[16 * (ENGINES - 1) +: 16];
                bus_answers++;
                if (!same) begin
                    bus_differ++;
                    if (trace || bus_differ == 1)
                        bus_example = $sformatf("at %0d refill_valid %b, buses side %b empty %b price %0d/%0d qty %0d/%0d count %0d/%0d",
                                                now, refill_valid, refill_side, refill_empty,
                                                refill_price[31:0],
                                                refill_price[32 * (ENGINES - 1) +: 32],
                                                refill_qty[31:0],
                                                refill_qty[32 * (ENGINES - 1) +: 32],
                                                refill_count[15:0],
                                                refill_count[16 * (ENGINES - 1) +: 16]);
                    if (trace)
                        $display("  %s", bus_example);
                end
            end
            if (store.in_flight_peak > TABLE && !table_overrun) begin
                check(0, $sformatf("%0d reads in flight, more than the %0d transactions",
                                   store.in_flight_peak, TABLE));
                table_overrun = 1'b1;
            end

            for (int e = 0; e < ENGINES; e++) begin
                // Every pulse must follow an item that the reference refuses
                // or drops, within a window, or a parity error aimed by the
                // case.
                if (stale[e]) begin
                    stale_seen[e]++;
                    check(match_pulse(e, 1'b1, STALE_WINDOW),
                          $sformatf("stale pulse of engine %0d with no dropped level taken before it",
                                    e));
                end
                if (deep_error[e]) begin
                    errors_seen[e]++;
                    check(match_pulse(e, 1'b0, ERROR_WINDOW),
                          $sformatf("deep_error pulse of engine %0d with no refused change or parity error before it",
                                    e));
                end
                if ((stale[e] || deep_error[e]) && trace)
                    $display("  %0d pulse engine %0d stale %0d deep_error %0d", now, e, stale[e],
                             deep_error[e]);

                // channel handshake
                if (mgr_valid[e] && mgr_ready[e]) begin
                    taken_t t;
                    t.at     = now;
                    t.head   = head_since[e];
                    t.engine = e;
                    t.kind   = channel[e][0].kind;
                    t.side   = channel[e][0].side;
                    t.price  = channel[e][0].price;
                    taken.push_back(t);
                    if (channel[e][0].refused)
                        error_from[e].push_back(now);
                    if (channel[e][0].dropped)
                        stale_from[e].push_back(now);
                    if (now - head_since[e] > wait_peak)
                        wait_peak = now - head_since[e];
                    void'(channel[e].pop_front());
                    if (item_after_clear[e] < 0)
                        item_after_clear[e] = now;
                    head_since[e] = now;
                    last_event    = now;
                    if (trace)
                        $display("  %0d taken engine %0d kind %0d side %0d price %0d", now, e,
                                 t.kind, t.side, t.price);
                end

                if (refill_valid[e]) begin
                    if (trace)
                        $display("  %0d refill engine %0d side %0d empty %0d price %0d qty %0d count %0d",
                                 now, e, refill_side[e], refill_empty[e],
                                 refill_price[32 * e +: 32], refill_qty[32 * e +: 32],
                                 refill_count[16 * e +: 16]);
                    take_answer(e);
                    last_event = now;
                end

                if (clear[e]) begin
                    empty_engine(e);
                    if (tag_clears[e] >= 0)
                        tag_clears[e] = (tag_clears[e] + 1) % 4;
                    leftover[e]         = 2;
                    item_after_clear[e] = -1;
                    clear_time[e]       = now;
                    clear_waits[e]      = store.waits;
                    last_event          = now;
                end else begin
                    bit take;

                    // write stage result
                    if (flight[e] && now == flight_push[e]) begin
                        if (flight_has_item[e]) begin
                            if (channel[e].size() == 0)
                                head_since[e] = now;
                            channel[e].push_back(flight_item[e]);
                            if (flight_item[e].kind == KIND_REFILL) begin
                                waiting[e]      = 1'b1;
                                refill_asked[e] = now;
                            end
                        end
                        flight[e] = 1'b0;
                    end

                    // next operation
                    take = engine_ready[e] && ops[e].size() != 0 && ops[e][0].due < now &&
                           (ops[e][0].order == 0 ||
                            (ops[e][0].order == next_order && order_taken < now));
                    if (take) begin
                        op_t    op;
                        longint lag;
                        op  = ops[e].pop_front();
                        lag = now - op.due - 1;
                        if (op.due != 0 && lag > lag_peak)
                            lag_peak = lag;
                        if (first_accept < 0)
                            first_accept = now;
                        if (first_taken[e] < 0)
                            first_taken[e] = now;
                        if (op.order != 0) begin
                            next_order++;
                            order_taken = now;
                        end
                        flight[e]          = 1'b1;
                        flight_push[e]     = now + 3;
                        step_refused       = 1'b0;
                        step_dropped       = 1'b0;
                        flight_has_item[e] = engine_step(e, op, flight_item[e]);
                        if (flight_has_item[e] && flight_item[e].kind == KIND_REFILL)
                            flight_push[e] = now + 2;
                        flight_item[e].refused = step_refused;
                        flight_item[e].dropped = step_dropped;
                        if (trace) begin
                            string where;
                            where = !flight_has_item[e] ? "slots" :
                                    flight_item[e].kind == KIND_SPILL ? "spill" :
                                    flight_item[e].kind == KIND_REFILL ? "refill" : "deep";
                            $display("  %0d operation engine %0d side %0d price %0d change %0d count %0d, %s",
                                     now, e, op.side, op.price, op.delta, op.count, where);
                        end
                        last_accept[e] = now;
                        last_event     = now;
                    end

                    engine_ready[e] = now >= last_accept[e] + 2 && !waiting[e] &&
                                      !(flight[e] && flight_has_item[e] &&
                                        flight_item[e].kind == KIND_REFILL) &&
                                      channel[e].size() +
                                      int'(flight[e] && flight_push[e] == now + 1 &&
                                           flight_has_item[e]) <= 1;
                end

                mgr_valid[e] <= channel[e].size() != 0;
                if (channel[e].size() != 0) begin
                    mgr_kind[2 * e +: 2]         <= 2'(channel[e][0].kind);
                    mgr_side[e]                  <= channel[e][0].side;
                    mgr_price[32 * e +: 32]      <= 32'(channel[e][0].price);
                    mgr_qty[33 * e +: 33]        <= 33'(channel[e][0].qty);
                    mgr_count[2 * e +: 2]        <= (channel[e][0].count > 0) ? 2'b01 :
                                                    (channel[e][0].count < 0) ? 2'b11 : 2'b00;
                    mgr_level_count[16 * e +: 16] <= 16'(channel[e][0].level_count);
                end
            end
        end
    end

    // ========================================================================
    // Case steps
    // ========================================================================
    longint quiet_limit = 4_000_000;

    function automatic bit busy();
        for (int e = 0; e < ENGINES; e++)
            if (ops[e].size() != 0 || channel[e].size() != 0 || flight[e] || waiting[e])
                return 1'b1;
        return store.pipe.size() != 0 || store_valid;
    endfunction

    // Waits until nothing has moved for a while. A cache that never drains
    // fails the case here rather than hanging the run.
    task automatic settle(int quiet_cycles = 120);
        longint limit;
        limit = now + quiet_limit;
        while (busy() || now - last_event < quiet_cycles) begin
            @(negedge clk);
            if (now > limit) begin
                for (int e = 0; e < ENGINES; e++) begin
                    check(0, $sformatf("no progress on engine %0d: %0d operations, %0d channel items, refill waiting %0d, %0d reads in flight",
                                       e, ops[e].size(), channel[e].size(), waiting[e],
                                       store.pipe.size()));
                    ops[e].delete();
                end
                break;
            end
        end
    endtask

    // ten levels fill the slots, so later levels go to the cache
    task automatic fill_slots(bit side, int first_rank, int step = 1, longint qty = 10);
        for (int j = 0; j < SLOTS; j++)
            add(side, at_rank(side, first_rank + step * j), qty + j);
    endtask

    // Quiet cache: in-window levels below the queue must have their words
    // in the page store.
    task automatic compare_words();
        for (int e = 0; e < ENGINES; e++)
            for (int s = 0; s < 2; s++) begin
                longint prices[$];
                int     errors;
                int     book;
                book   = 2 * e + s;
                errors = 0;
                deep[e][s].best(deep[e][s].size(), prices);
                for (int i = QUEUE; i < prices.size(); i++)
                    if (deep[e][s].in_window(prices[i])) begin
                        int     tick;
                        level_t level;
                        tick  = int'(deep[e][s].tick(prices[i]));
                        level = deep[e][s].level(prices[i]);
                        if (written_epoch[book][tick] != epoch[e] ||
                            longint'(store.qty_word[book][tick]) != level.qty ||
                            store.count_word[book][tick] != 32'(level.count)) begin
                            errors++;
                            if (errors <= 3)
                                $display("  book %0d tick %0d words %0d x%0d, level %0d x%0d",
                                         book, tick, store.qty_word[book][tick],
                                         store.count_word[book][tick], level.qty,
                                         level.count);
                        end
                    end
                check(errors == 0, $sformatf("%0d ladder levels of book %0d differ from their words",
                                             errors, book));
            end
    endtask

    // Every level of a side comes up by refills, in order, until empty.
    task automatic drain(bit side);
        int count;
        int limit;
        answers.delete();
        limit = deep[eng][side].size() + 1;
        count = 0;
        do begin
            queue_op(RAW_REFILL, side, 0, 0, 0);
            settle(4);
            count++;
        end while (answers.size() != 0 && !answers[answers.size() - 1].empty && count <= limit);
        check(deep[eng][side].size() == 0,
              $sformatf("engine %0d side %0d still holds %0d levels after its drain", eng, side,
                        deep[eng][side].size()));
    endtask

    // clears engine eng with new bases
    task automatic clear_cache(longint bid = REFERENCE - HALF, longint ask = REFERENCE - HALF);
        ops[eng].delete();
        base[64 * eng +: 64] = {32'(ask), 32'(bid)};
        @(negedge clk);
        clear[eng] = 1'b1;
        @(negedge clk);
        clear[eng] = 1'b0;
        planned[eng][0].clear(bid);
        planned[eng][1].clear(ask);
        repeat (4) @(negedge clk);
    endtask

    // A case of a paired cache runs on either engine, named with it.
    string case_suffix = "";

    task automatic case_start(string name);
        case_name      = {name, case_suffix};
        case_failed_at = failed;
        case_checks_at = passed + failed;
        shown          = 0;
        taken.delete();
        answers.delete();
        answer_times.delete();
        store.clear_log();
        store.latency_min   = NOMINAL_LATENCY;
        store.latency_max   = NOMINAL_LATENCY;
        store.stall_percent = 0;
        lag_peak            = 0;
        wait_peak           = 0;
        refill_peak         = 0;
        first_accept        = -1;
        feed_order          = 1'b0;
        orders_queued       = 0;
        next_order          = 1;
        order_taken         = -1;
        for (int e = 0; e < 2; e++) begin
            first_taken[e]   = -1;
            refill_times[e].delete();
            stale_seen[e]    = 0;
            errors_seen[e]   = 0;
            expect_stale[e]  = 0;
            expect_errors[e] = 0;
            error_from[e].delete();
            stale_from[e].delete();
        end
        trace = $test$plusargs("trace");
        if (trace)
            $display("  case %s from %0d", case_name, now);
    endtask

    task automatic case_end(bit drain_sides = 1'b1);
        int case_engine;
        settle();
        for (int e = 0; e < ENGINES; e++) begin
            check(stale_seen[e] == expect_stale[e],
                  $sformatf("engine %0d: %0d stale pulses, expected %0d", e, stale_seen[e],
                            expect_stale[e]));
            check(errors_seen[e] == expect_errors[e],
                  $sformatf("engine %0d: %0d deep_error pulses, expected %0d", e,
                            errors_seen[e], expect_errors[e]));
        end
        compare_words();
        store.latency_min   = NOMINAL_LATENCY;
        store.latency_max   = NOMINAL_LATENCY;
        store.stall_percent = 0;
        case_engine = eng;
        for (int e = 0; e < ENGINES; e++) begin
            eng = e;
            if (drain_sides) begin
                drain(0);
                drain(1);
            end
        end
        if (failed != case_failed_at)
            failed_cases.push_back(case_name);
        $display("CASE %-40s %s, %0d checks", case_name,
                 (failed == case_failed_at) ? "pass" :
                 $sformatf("FAIL (%0d failed)", failed - case_failed_at),
                 passed + failed - case_checks_at);
        trace = 1'b0;
        for (int e = 0; e < ENGINES; e++) begin
            eng = e;
            clear_cache();
        end
        eng = case_engine;
    endtask

    // the cycles a stream took, as a multiple of its line rate
    function automatic real stream_rate(longint messages, longint cycles, real interval);
        return interval * real'(messages) / real'(cycles);
    endfunction

    task automatic report_rate(string stream, longint messages, longint cycles, real interval,
                               int latency, string basis = "the line rate");
        real rate;
        rate = stream_rate(messages, cycles, interval);
        $display("RATE %-26s latency %2d: %4d messages in %6d cycles, %5.2f cycles a message, %4.2f times %s",
                 {stream, case_suffix}, latency, messages, cycles,
                 real'(cycles) / real'(messages), rate, basis);
        if (latency <= NOMINAL_LATENCY)
            check(rate >= TARGET, $sformatf("%s at %0.2f times %s, below %0.1f",
                                            stream, rate, basis, TARGET));
    endtask

    // ------------------------------------------------------------------------
    // Case selection
    // ------------------------------------------------------------------------
    // +case= and +skip= take case names separated by commas. A listed name
    // that no case carries fails the run, so a misspelt list cannot pass by
    // running nothing.
    string chosen[$];
    string skipped[$];
    bit    named[string];

    function automatic void split_names(string text, ref string names[$]);
        int first;
        first = 0;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > first)
                    names.push_back(text.substr(first, i - 1));
                first = i + 1;
            end
    endfunction

    // While listing, a case is named but not run.
    bit    listing = 1'b0;

    function automatic bit selected(string name);
        named[name] = 1'b1;
        if (listing)
            return 1'b0;
        foreach (skipped[i])
            if (skipped[i] == name)
                return 1'b0;
        if (chosen.size() == 0)
            return 1'b1;
        foreach (chosen[i])
            if (chosen[i] == name)
                return 1'b1;
        return 1'b0;
    endfunction

    `include "cache_cases.svh"

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        string list;
        string part;
        part = "";
        for (int e = 0; e < 2; e++) begin
            base[64 * (e % ENGINES) +: 64] = {32'(REFERENCE - HALF), 32'(REFERENCE - HALF)};
            for (int s = 0; s < 2; s++) begin
                deep[e][s]    = new(s[0]);
                planned[e][s] = new(s[0], 1'b1);
                deep[e][s].clear(REFERENCE - HALF);
                planned[e][s].clear(REFERENCE - HALF);
            end
            epoch[e]            = 0;
            leftover[e]         = 0;
            item_after_clear[e] = -1;
            flight[e]           = 1'b0;
            waiting[e]          = 1'b0;
            engine_ready[e]     = 1'b0;
            last_accept[e]      = -10;
            head_since[e]       = 0;
        end
        if ($value$plusargs("case=%s", list))
            split_names(list, chosen);
        if ($value$plusargs("skip=%s", list))
            split_names(list, skipped);
        void'($value$plusargs("part=%s", part));
        plant_wrong_refill = $test$plusargs("plant_refill");
        quick              = $test$plusargs("quick");

        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(negedge clk);

        // +part=0, +part=1 or +part=pair runs one engine's cases or the
        // pair cases alone, so that a paired run can be spread over three
        // processes. The other parts' names are still listed for +case and
        // +skip, and so are the pair cases in the single form.
        for (int e = 0; e < ENGINES; e++) begin
            eng         = e;
            case_suffix = PAIRED ? $sformatf(" engine %0d", e) : "";
            listing     = part != "" && part != $sformatf("%0d", e);
            run_cases();
        end
        eng         = 0;
        case_suffix = "";
        listing     = !PAIRED || (part != "" && part != "pair");
        run_pair_cases();
        listing     = 1'b0;

        case_name = "case list";
        foreach (chosen[i])
            check(named.exists(chosen[i]), {"no case named ", chosen[i]});
        foreach (skipped[i])
            check(named.exists(skipped[i]), {"no case named ", skipped[i]});

        $display("INFO page store: %0d reads, %0d writes, %0d cycles with a request held by a stall",
                 store.reads, store.writes, store.waits);
        $display("INFO %0d page-store writes repeated the request just before them",
                 repeated_writes);
        $display("%0d passed, %0d failed", passed, failed);
        foreach (failed_cases[i])
            $display("FAILED CASE %s", failed_cases[i]);
        $finish;
    end

endmodule
