// ============================================================================
// spill_manager.v    Deep levels, refill queues and page-store ladders
// ============================================================================

module spill_manager #(
    parameter ENGINES  = 10,
    parameter OVERFLOW = 1024
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [ENGINES-1:0]    clear,
    input  wire [64*ENGINES-1:0] ladder_base,

    input  wire [ENGINES-1:0]    mgr_valid,
    output reg  [ENGINES-1:0]    mgr_ready,
    input  wire [2*ENGINES-1:0]  mgr_kind,
    input  wire [ENGINES-1:0]    mgr_side,
    input  wire [32*ENGINES-1:0] mgr_price,
    input  wire [33*ENGINES-1:0] mgr_qty,
    input  wire [2*ENGINES-1:0]  mgr_count,
    input  wire [16*ENGINES-1:0] mgr_level_count,

    output reg  [ENGINES-1:0]    refill_valid,
    output reg                   refill_side,
    output reg                   refill_empty,
    output reg  [31:0]           refill_price,
    output reg  [31:0]           refill_qty,
    output reg  [15:0]           refill_count,

    output reg  [ENGINES-1:0]    stale,
    output reg  [ENGINES-1:0]    deep_error,

    output wire [1:0]            ps_req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]            ps_req_ready,
    output wire [1:0]            ps_req_write,
    output wire [41:0]           ps_req_addr,
    output wire [63:0]           ps_req_wdata,
    output wire [15:0]           ps_req_tag,
    input  wire [1:0]            ps_rsp_valid,
    input  wire [63:0]           ps_rsp_data,
    input  wire [15:0]           ps_rsp_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]            ps_rsp_error
);

    // ========================================================================
    // Sizes and encodings
    // ========================================================================
    localparam SIDES      = 2 * ENGINES;
    localparam ENTRY_W    = 82;
    localparam ROW_W      = 4 * ENTRY_W;
    localparam MASK_WORDS = SIDES * 2048;
    localparam PAGE_WORDS = SIDES * 32;
    localparam OUTSIDE_W  = $clog2(OVERFLOW + 1);

    localparam [OUTSIDE_W-1:0] OUTSIDE_LIMIT = OVERFLOW;

    localparam [1:0] KIND_DEEP   = 2'd0;
    localparam [1:0] KIND_SPILL  = 2'd1;
    localparam [1:0] KIND_REFILL = 2'd2;


    localparam [2:0] ITEM_ANSWER   = 3'd0;
    localparam [2:0] ITEM_COMPLETE = 3'd1;
    localparam [2:0] ITEM_LIST     = 3'd2;
    localparam [2:0] ITEM_DEMOTE   = 3'd3;
    localparam [2:0] ITEM_TOPUP    = 3'd4;
    localparam [2:0] ITEM_REQUEST  = 3'd5;

    localparam [1:0] LIST_INSERT = 2'd0;
    localparam [1:0] LIST_DEEP   = 2'd1;
    localparam [1:0] LIST_POP    = 2'd2;

    localparam [1:0] EDIT_NONE   = 2'd0;
    localparam [1:0] EDIT_UPDATE = 2'd1;
    localparam [1:0] EDIT_REMOVE = 2'd2;
    localparam [1:0] EDIT_INSERT = 2'd3;

    localparam [1:0] MARK_NONE   = 2'd0;
    localparam [1:0] MARK_SET    = 2'd1;
    localparam [1:0] MARK_CLEAR  = 2'd2;

    // ========================================================================
    // Helpers
    // ========================================================================
    // Priority encoders are trees of four-way steps. An empty vector gives 0.
    function [1:0] lowest4;
        input [3:0] value;
        begin
            lowest4[0] = ~value[0] & (value[1] | (~value[2] & value[3]));
            lowest4[1] = ~value[0] & ~value[1] & (value[2] | value[3]);
        end
    endfunction

    function [2:0] lowest8;
        input [7:0] value;
        reg         upper;
        begin
            upper   = ~(|value[3:0]);
            lowest8 = {upper, lowest4(upper ? value[7:4] : value[3:0])};
        end
    endfunction

    // The wider encoders find the lowest bit of every part beside the
    // lowest non-empty part, and select the first afterwards.
    function [3:0] lowest16;
        input [15:0] value;
        reg   [1:0]  nibble;
        reg   [7:0]  parts;
        integer      i;
        begin
            for (i = 0; i < 4; i = i + 1)
                parts[2 * i +: 2] = lowest4(value[4 * i +: 4]);
            nibble   = lowest4({|value[15:12], |value[11:8], |value[7:4], |value[3:0]});
            lowest16 = {nibble, parts[2 * nibble +: 2]};
        end
    endfunction

    function [4:0] lowest32;
        input [31:0] value;
        reg          upper;
        begin
            upper    = ~(|value[15:0]);
            lowest32 = {upper, lowest16(upper ? value[31:16] : value[15:0])};
        end
    endfunction

    function [5:0] lowest64;
        input [63:0] value;
        reg   [1:0]  quarter;
        reg   [15:0] parts;
        integer      i;
        begin
            for (i = 0; i < 4; i = i + 1)
                parts[4 * i +: 4] = lowest16(value[16 * i +: 16]);
            quarter  = lowest4({|value[63:48], |value[47:32], |value[31:16], |value[15:0]});
            lowest64 = {quarter, parts[4 * quarter +: 4]};
        end
    endfunction

    // Lowest set bit of a side vector, one-hot. The first group of four
    // with a set bit is found beside the first bit of every group, so the
    // depth does not grow with the number of sides.
    localparam GROUPS = (SIDES + 3) / 4;

    function [SIDES-1:0] lowest_hot;
        input [SIDES-1:0] value;
        reg   [4*GROUPS-1:0] padded;
        reg   [GROUPS-1:0]   any_in;
        reg   [GROUPS-1:0]   first_group;
        integer i;
        begin
            padded             = {4*GROUPS{1'b0}};
            padded[SIDES-1:0]  = value;
            for (i = 0; i < GROUPS; i = i + 1)
                any_in[i] = padded[4 * i +: 4] != 4'd0;
            for (i = 0; i < GROUPS; i = i + 1)
                first_group[i] = any_in[i] &
                                 ((any_in & ~({GROUPS{1'b1}} << i)) == {GROUPS{1'b0}});
            for (i = 0; i < SIDES; i = i + 1)
                lowest_hot[i] = first_group[i / 4] & value[i] &
                                ((padded[4 * (i / 4) +: 4] & ~(4'hF << (i % 4))) == 4'd0);
        end
    endfunction

    // Side number of a one-hot side vector
    function [4:0] index_of;
        input [SIDES-1:0] hot;
        integer i;
        begin
            index_of = 5'd0;
            for (i = 0; i < SIDES; i = i + 1)
                if (hot[i])
                    index_of = index_of | i[4:0];
        end
    endfunction

    // Window position of a price: {inside, better than the window, tick}.
    function [16:0] span;
        input        ask;
        input [31:0] price;
        input [31:0] base;
        reg   [32:0] offset;
        reg          beyond;
        begin
            offset = {1'b0, price} - {1'b0, base};
            beyond = offset[31:15] != 17'd0;
            span   = {~offset[32] & ~beyond,
                      ask ? offset[32] : (~offset[32] & beyond),
                      offset[14:0]};
        end
    endfunction

    // Rank 0 is the best tick of the side.
    function [16:0] ranked;
        input        ask;
        input [16:0] offset;
        begin
            ranked = {offset[16:15], ask ? offset[14:0] : ~offset[14:0]};
        end
    endfunction

    function [16:0] place;
        input        ask;
        input [31:0] price;
        input [31:0] base;
        begin
            place = ranked(ask, span(ask, price, base));
        end
    endfunction

    // {orders, quantity} of a level after a change, both with their carries
    function [54:0] level_sum;
        input [31:0] qty;
        input [15:0] count;
        input [35:0] delta;
        input [16:0] change;
        begin
            level_sum = {{2'b00, count} + {change[16], change},
                         {5'd0, qty} + {delta[35], delta}};
        end
    endfunction

    // {bad, emptied, count, quantity} of a summed level. A level may hold
    // orders with no quantity, but never quantity with no orders.
    function [49:0] level_check;
        input [54:0] total;
        begin
            level_check = {(total[36:32] != 5'd0) | (total[54:53] != 2'd0) |
                           ((total[52:37] == 16'd0) & (total[36:0] != 37'd0)),
                           total[52:37] == 16'd0, total[52:37], total[31:0]};
        end
    endfunction

    function better;
        input        ask;
        input [31:0] a;
        input [31:0] b;
        begin
            better = ask ? (a < b) : (a > b);
        end
    endfunction

    // One-hot engine of a one-hot side
    function [ENGINES-1:0] engine_of_side;
        input [SIDES-1:0] hot;
        integer e;
        begin
            for (e = 0; e < ENGINES; e = e + 1)
                engine_of_side[e] = hot[2 * e] | hot[2 * e + 1];
        end
    endfunction

    // Bit of a side from a one-hot side code. The read stage registers its
    // side in both codes, because an AND-OR over a one-hot code is smaller
    // than a twenty-way select on the binary one.
    function at_side;
        input [SIDES-1:0] vector;
        input [SIDES-1:0] hot;
        begin
            at_side = (vector & hot) != {SIDES{1'b0}};
        end
    endfunction

    genvar g;
    integer s;

    wire [SIDES-1:0] clear_side;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : sides_of
            assign clear_side[2 * g]     = clear[g];
            assign clear_side[2 * g + 1] = clear[g];
        end
    endgenerate

    // ========================================================================
    // Per-side registers
    // ========================================================================
    reg  [31:0]          base          [0:SIDES-1];
    reg  [31:0]          group_summary [0:SIDES-1];
    reg  [4:0]           lowest_group  [0:SIDES-1];
    reg  [2:0]           queue_used    [0:SIDES-1];
    reg  [OUTSIDE_W-1:0] outside       [0:SIDES-1];
    reg  [SIDES-1:0]     outside_live;
    reg  [SIDES-1:0]     head_valid;
    reg  [SIDES-1:0]     ladder_any;
    reg  [SIDES-1:0]     row_live;
    reg  [SIDES-1:0]     waiting;
    reg  [SIDES-1:0]     demote_valid;
    reg  [SIDES-1:0]     list_busy;
    reg  [SIDES-1:0]     side_busy;

    wire [SIDES-1:0]     list_any;
    wire [SIDES-1:0]     list_near;

    // Ladder heads, set by the search or by the write stage
    reg  [SIDES-1:0]     head_by_write;

    // head written by the search in this cycle
    wire                 search_done;
    wire [4:0]           search_done_side;
    wire [14:0]          search_rank_out;

    // A side pops its overflow list for a top-up while the list holds a
    // level better than the window, or once the ladder is empty.
    wire [SIDES-1:0] list_source = list_near | (~ladder_any & list_any);
    wire [SIDES-1:0] queue_room;
    generate
        for (g = 0; g < SIDES; g = g + 1) begin : room_of
            assign queue_room[g] = queue_used[g] != 3'd4;
        end
    endgenerate
    wire [SIDES-1:0] work = queue_room & (head_valid | list_source);

    // ========================================================================
    // Memories
    // ========================================================================
    // Queue rows, tick masks and page summaries are block RAM with a
    // registered read address. The pick stage drives the read addresses and
    // the write stage the write ports. The head search has its own copies of
    // the masks and summaries, written together with the pipeline's.
    //
    // The pick never reads a side in the cycle its write stage writes it, so
    // the pipeline's memories carry no_rw_check. Without it Yosys adds a
    // bypass register and multiplexer on every read bit. The search copies
    // keep the bypass, because the search reads while a side is written.
    //
    // The search copies hold only the lowest set bit of each word, encoded
    // when the word is written, so the search needs no encoder behind the
    // block RAM clock-to-out.
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [15:0]      mask_pick    [0:MASK_WORDS-1];
    (* syn_ramstyle = "block_ram" *)              reg [3:0]       tick_search  [0:MASK_WORDS-1];
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [63:0]      page_pick    [0:PAGE_WORDS-1];
    (* syn_ramstyle = "block_ram" *)              reg [5:0]       page_search  [0:PAGE_WORDS-1];

    wire [ROW_W-1:0] queue_read;
    reg  [15:0]      mask_read;
    reg  [63:0]      page_read;
    reg  [3:0]       tick_found;
    reg  [5:0]       page_found;

    wire [4:0]       queue_read_address;
    wire [15:0]      mask_read_address;
    wire [9:0]       page_read_address;
    wire [15:0]      mask_search_address;
    wire [9:0]       page_search_address;

    reg              w_row_write;
    reg  [4:0]       w_side;
    reg  [ROW_W-1:0] w_row;
    wire [3:0]       w_keep;
    wire [2:0]       w_used;
    reg              w_mark_write;
    reg  [14:0]      w_rank;
    reg  [15:0]      w_mask;
    reg  [63:0]      w_page;
    reg              w_live;
    wire             w_act;

    wire [15:0] mask_write_address = {w_side, w_rank[14:4]};
    wire [9:0]  page_write_address = {w_side, w_rank[14:10]};

    // Each queue entry has its own memory, so that an edit writes only the
    // entries that change and a kept entry needs no path through the edit.
    generate
        for (g = 0; g < 4; g = g + 1) begin : queue_entry
            (* syn_ramstyle = "block_ram", no_rw_check *) reg [ENTRY_W-1:0] memory [0:SIDES-1];
            reg [ENTRY_W-1:0] read;

            always @(posedge clk) begin
                if (w_act & w_row_write & ~w_keep[g])
                    memory[w_side] <= w_row[ENTRY_W * g +: ENTRY_W];
                read <= memory[queue_read_address];
            end

            assign queue_read[ENTRY_W * g +: ENTRY_W] = read;
        end
    endgenerate

    always @(posedge clk) begin
        if (w_act & w_mark_write)
            mask_pick[mask_write_address] <= w_mask;
        mask_read <= mask_pick[mask_read_address];
    end

    always @(posedge clk) begin
        if (w_act & w_mark_write)
            tick_search[mask_write_address] <= lowest16(w_mask);
        tick_found <= tick_search[mask_search_address];
    end

    always @(posedge clk) begin
        if (w_act & w_mark_write)
            page_pick[page_write_address] <= w_page;
        page_read <= page_pick[page_read_address];
    end

    always @(posedge clk) begin
        if (w_act & w_mark_write)
            page_search[page_write_address] <= lowest64(w_page);
        page_found <= page_search[page_search_address];
    end

    // ========================================================================
    // Request intake
    // ========================================================================
    // One engine a cycle, round robin, straight into the request ring with
    // its window position. mgr_ready follows one cycle after the capture.
    // The grant is one-hot, the lowest wanted engine above the last grant
    // or else the lowest wanted one. The round-robin order is held as a
    // registered matrix, row k of intake_ahead marking the engines that go
    // before engine k, so that the grant is a LUT tree and not a carry chain.
    reg  [ENGINES*ENGINES-1:0] intake_ahead;
    reg  [ENGINES-1:0] intake_grant;
    reg  [ENGINES-1:0] intake_above;
    reg  [3:0]         intake_engine;
    reg                ring_room;
    integer            k;
    integer            j;

    wire [ENGINES-1:0] intake_wanted = mgr_valid & ~mgr_ready & ~clear;
    wire               intake_found  = intake_wanted != {ENGINES{1'b0}};

    always @(*)
        for (k = 0; k < ENGINES; k = k + 1)
            intake_grant[k] = intake_wanted[k] &
                              ((intake_wanted & intake_ahead[ENGINES * k +: ENGINES]) ==
                               {ENGINES{1'b0}});

    // engines above the grant, first in the next round
    always @(*)
        for (k = 0; k < ENGINES; k = k + 1) begin
            intake_above[k] = 1'b0;
            for (j = 0; j < k; j = j + 1)
                intake_above[k] = intake_above[k] | intake_grant[j];
        end

    // Every channel is placed in its window and has its count chosen in
    // parallel, so that the subtraction and the kind are off the arbiter
    // path. The bid ranks are inverted after the selection, once instead of
    // per channel.
    wire [16:0] channel_place [0:ENGINES-1];
    wire [15:0] channel_count [0:ENGINES-1];
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : channel
            assign channel_place[g] = span(mgr_side[g], mgr_price[32 * g +: 32],
                                           base[2 * g + mgr_side[g]]);
            assign channel_count[g] = (mgr_kind[2 * g +: 2] == KIND_SPILL) ?
                                      mgr_level_count[16 * g +: 16] :
                                      {14'd0, mgr_count[2 * g +: 2]};
        end
    endgenerate

    // Channel of the granted engine, an AND-OR over the grant
    reg  [1:0]  intake_kind;
    reg         intake_ask;
    reg  [31:0] intake_price;
    reg  [32:0] intake_qty;
    reg  [15:0] intake_count;
    reg  [16:0] intake_span;
    always @(*) begin
        intake_engine = 4'd0;
        intake_kind   = 2'd0;
        intake_ask    = 1'b0;
        intake_price  = 32'd0;
        intake_qty    = 33'd0;
        intake_count  = 16'd0;
        intake_span   = 17'd0;
        for (k = 0; k < ENGINES; k = k + 1)
            if (intake_grant[k]) begin
                intake_engine = intake_engine | k[3:0];
                intake_kind   = intake_kind   | mgr_kind[2 * k +: 2];
                intake_ask    = intake_ask    | mgr_side[k];
                intake_price  = intake_price  | mgr_price[32 * k +: 32];
                intake_qty    = intake_qty    | mgr_qty[33 * k +: 33];
                intake_count  = intake_count  | channel_count[k];
                intake_span   = intake_span   | channel_place[k];
            end
    end

    wire [4:0]  intake_side  = {intake_engine, intake_ask};
    wire [16:0] intake_place = ranked(intake_ask, intake_span);

    // ========================================================================
    // Request ring
    // ========================================================================
    // Eight entries in arrival order. An entry is pending until the pipeline
    // takes it, issued while its item runs, and free once the item is
    // written. A dropped item makes its entry pending again, and because the
    // pick always offers the oldest pending entry, a side's requests keep
    // their order.
    localparam REQ_W = 2 + 32 + 33 + 16 + 17;

    reg  [REQ_W-3:15] ring_data [0:7];
    reg  [8*5-1:0]   ring_side;
    reg  [ENGINES-1:0] ring_engine [0:7];
    reg  [7:0]       ring_pending;
    reg  [7:0]       ring_issued;
    reg  [2:0]       ring_front;
    reg  [2:0]       ring_back;
    reg  [3:0]       ring_used;

    wire        intake_take  = intake_found & ring_room;

    integer row;
    integer column;
    always @(posedge clk)
        for (row = 0; row < ENGINES; row = row + 1)
            for (column = 0; column < ENGINES; column = column + 1)
                if (rst)
                    intake_ahead[ENGINES * row + column] <= column < row;
                else if (intake_take)
                    intake_ahead[ENGINES * row + column] <=
                        (intake_above[column] & ~intake_above[row]) |
                        ((intake_above[column] ~^ intake_above[row]) & (column < row));

    wire [REQ_W-3:15] intake_entry = {intake_price, intake_qty, intake_count,
                                      intake_place[16:15]};

    // The kind, window flag, rank and one-hot side of every entry are kept
    // apart from the data so that the offer can register them ahead of the
    // pick. They are registers because Yosys merges LUT RAM reads of the
    // oldest and the second oldest entry into one port behind a multiplexer
    // on take_request.
    reg  [8*18-1:0]    ring_key;
    reg  [8*SIDES-1:0] ring_hot;
    reg  [SIDES-1:0]   intake_hot;
    integer            entry;
    wire [17:0]        intake_key = {intake_kind, intake_place[16], intake_place[14:0]};

    // An offer with no request behind it holds side 0 and the key of the
    // free entry at ring_back, the entry that offer_index then names.
    wire [17:0]        back_key   = intake_take ? intake_key : ring_key[18 * ring_back +: 18];

    always @(*) begin
        for (k = 0; k < ENGINES; k = k + 1) begin
            intake_hot[2 * k]     = intake_grant[k] & ~mgr_side[k];
            intake_hot[2 * k + 1] = intake_grant[k] & mgr_side[k];
        end
        intake_hot[0] = intake_hot[0] | ~intake_found;
    end

    always @(posedge clk)
        if (intake_take)
            ring_data[ring_back] <= intake_entry;

    always @(posedge clk)
        for (entry = 0; entry < 8; entry = entry + 1)
            if (intake_take & (ring_back == entry[2:0])) begin
                ring_key[18 * entry +: 18]       <= intake_key;
                ring_hot[SIDES * entry +: SIDES] <= intake_hot;
            end

    // The oldest pending entry, and the oldest but the one on offer, which
    // is offered next when the pick takes the current offer. The oldest is
    // the first pending entry from the front on, or else the first one from
    // the start of the ring.
    reg  [2:0]  offer_index;
    wire [7:0]  ring_later    = ring_pending & ~(8'd1 << offer_index);
    wire [7:0]  from_front    = 8'hFF << ring_front;
    wire [7:0]  pending_ahead = ring_pending & from_front;
    wire [7:0]  later_ahead   = ring_later & from_front;
    wire [2:0]  ring_oldest   = lowest8((pending_ahead != 8'd0) ? pending_ahead : ring_pending);
    wire [2:0]  ring_second   = lowest8((later_ahead != 8'd0) ? later_ahead : ring_later);
    wire        ring_any      = ring_pending != 8'd0;
    wire        later_any     = ring_later != 8'd0;

    // ========================================================================
    // Transaction table
    // ========================================================================
    // Eight page-store reads of a tick in flight. Slots are taken, offered
    // to the pick and closed in order. A read-modify-write slot keeps its
    // tick busy until it closes.
    reg  [7:0]  trans_valid;
    reg  [7:0]  trans_dead;
    reg  [7:0]  trans_modify;
    reg  [7:0]  trans_got_qty;
    reg  [7:0]  trans_got_count;
    reg  [7:0]  trans_error;
    reg  [4:0]  trans_side   [0:7];
    reg  [ENGINES-1:0] trans_engine [0:7];
    reg  [14:0] trans_rank   [0:7];
    reg  [52:0] trans_sum    [0:7];
    reg  [31:0] trans_qty    [0:7];
    reg  [15:0] trans_count  [0:7];
    reg  [3:0]  trans_tail;
    reg  [3:0]  trans_next;
    reg  [3:0]  trans_head;
    reg  [3:0]  trans_used;

    // Pointers carry a wrap bit, so a full table is not taken for an empty one.
    wire [2:0]  tail_slot = trans_tail[2:0];
    wire [2:0]  next_slot = trans_next[2:0];
    wire [2:0]  head_slot = trans_head[2:0];

    // ========================================================================
    // Page-store request queue
    // ========================================================================
    // The two words of a tick travel as one pair, quantity on lane 0 and
    // count on lane 1. fifo_count is in words.
    localparam PAIR_W = 1 + 20 + 32 + 16 + 3;

    reg  [PAIR_W-1:0] pair_data [0:7];
    reg  [2:0]        pair_front;
    reg  [2:0]        pair_back;
    reg  [3:0]        pair_used;
    // Read by the testbench only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]        fifo_count = {pair_used, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Overflow list
    // ========================================================================
    wire        list_ready;
    wire        list_done_valid;
    wire [4:0]  list_done_side;
    wire [SIDES-1:0] list_done_hot;
    wire        list_done_pop;
    wire        list_done_found;
    wire        list_done_created;
    wire        list_done_removed;
    wire        list_done_rejected;
    wire [31:0] list_done_price;
    wire [31:0] list_done_qty;
    wire [15:0] list_done_count;
    wire        list_fault;
    wire [3:0]  list_fault_engine;

    // Demoted levels wait in block RAM, one per side. A side's word is
    // never offered in the cycle it is written, so no bypass is needed.
    localparam DEMOTE_W = 32 + 32 + 16 + 17;
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [DEMOTE_W-1:15] demote_memory [0:SIDES-1];
    (* syn_ramstyle = "distributed" *)             reg [15:0]          demote_key    [0:SIDES-1];

    // ========================================================================
    // Pick
    // ========================================================================
    // Each source prepares its next item in an offer register one cycle
    // ahead, from the state of that cycle. The pick checks the offers
    // against the state of its own cycle, so every read address starts at a
    // register. An offer whose side was picked or written in the cycle it
    // was formed is withheld for a cycle, because its fields may be stale.
    reg         r_valid;
    reg         r_claim;
    reg         d_valid;
    reg         d_claim;
    reg         w_valid;

    // Room for the item and the ones ahead of it. Both flags are registered
    // from the counts of the next cycle, once for a pick in this cycle and
    // once without, and the read stage's valid bit selects between them.
    reg        pair_room_picked;
    reg        pair_room_idle;
    reg        trans_room_picked;
    reg        trans_room_idle;
    reg        r_opens;
    reg        d_opens;
    wire       pair_room  = r_valid ? pair_room_picked : pair_room_idle;
    wire       trans_room = (r_valid & r_opens) ? trans_room_picked : trans_room_idle;
    // no list command claimed by the decide and write stages, registered
    // from the read and decide stages
    reg        later_unclaimed;
    wire       list_free  = list_ready & ~(r_valid & r_claim) & later_unclaimed;

    always @(posedge clk)
        if (rst)
            later_unclaimed <= 1'b1;
        else
            later_unclaimed <= ~(r_valid & r_claim) & ~(d_valid & d_claim);

    // request offer: the oldest pending ring entry, read from the ring
    reg              offer_valid;
    wire             offer_blocked;
    reg  [4:0]       offer_side;
    reg  [SIDES-1:0] offer_hot;
    reg  [17:0]      offer_key;
    wire [REQ_W-3:15] offer_entry = ring_data[offer_index];
    wire [1:0]       offer_kind   = offer_key[17:16];
    wire             offer_inside = offer_key[15];
    wire             offer_refill = offer_kind == KIND_REFILL;

    // transaction offer: the next transaction in order
    reg         trans_offer_valid;
    reg  [2:0]  trans_offer_slot;
    reg  [4:0]  trans_offer_side;
    reg  [SIDES-1:0] trans_offer_hot;
    reg  [14:0] trans_offer_rank;
    reg         trans_offer_modify;
    reg         trans_offer_blocked;
    reg         trans_offer_dead;

    // demote offer, its window flag and rank in a LUT RAM beside the word
    reg                  demote_offer_valid;
    reg  [4:0]           demote_offer_side;
    reg  [SIDES-1:0]     demote_offer_hot;
    reg  [DEMOTE_W-1:15] demote_offer_entry;
    reg  [15:0]          demote_offer_key;

    // top-up offer
    reg              topup_offer_valid;
    reg  [4:0]       topup_offer_side;
    reg  [SIDES-1:0] topup_offer_hot;
    reg              topup_offer_list;

    // The offers were formed against the side state of this cycle, less the
    // item picked in the last one, which is now in the read stage.
    wire just_picked_trans   = r_valid & (r_side == trans_offer_side);
    wire just_picked_demote  = r_valid & (r_side == demote_offer_side);
    wire just_picked_topup   = r_valid & (r_side == topup_offer_side);

    // answers and completions
    wire trans_candidate = trans_offer_valid & pair_room &
                           (trans_offer_dead | (~trans_offer_blocked & ~just_picked_trans));

    // overflow-list answers
    wire list_candidate = list_done_valid & ~at_side(side_busy, list_done_hot);

    // demotes
    wire demote_candidate = demote_offer_valid & ~just_picked_demote &
                            (demote_offer_key[15] | list_free) & pair_room;

    // top-ups
    wire topup_candidate = topup_offer_valid & ~just_picked_topup &
                           (~topup_offer_list | list_free) & pair_room & trans_room;

    // requests, where side_blocked also holds the side picked in the last cycle
    wire request_candidate = offer_valid & ~offer_blocked &
                             (offer_inside | list_free | offer_refill) & pair_room & trans_room;

    // A waiting engine's refill goes ahead of an answer of its own side,
    // because the answer fills the tail of the queue and the refill takes
    // its head.
    wire refill_first = request_candidate & offer_refill & ~trans_offer_modify &
                        (trans_offer_side == offer_side);

    wire take_trans   = trans_candidate & ~refill_first;
    wire take_list    = ~take_trans & list_candidate;
    wire take_demote  = ~take_trans & ~take_list & demote_candidate;
    wire take_topup   = ~take_trans & ~take_list & ~take_demote & topup_candidate;
    wire take_request = ~take_trans & ~take_list & ~take_demote & ~take_topup & request_candidate;
    wire take_any     = take_trans | take_list | take_demote | take_topup | take_request;

    // Only a top-up or a refill reads the head at the pick. Each offer has
    // its own copy of the head memories, addressed from its offer register,
    // so the head reads run beside the candidate checks.
    wire [44:0] written_read;
    wire [44:0] searched_read;
    wire [14:0] topup_head = at_side(head_by_write, topup_offer_hot) ? written_read[44:30]
                                                                      : searched_read[44:30];
    wire [14:0] offer_head = at_side(head_by_write, offer_hot) ? written_read[29:15]
                                                                : searched_read[29:15];

    // Item of every source, as {type, side, rank}
    wire [22:0] trans_item   = {trans_offer_modify ? ITEM_COMPLETE : ITEM_ANSWER,
                                trans_offer_side, trans_offer_rank};
    wire [22:0] list_item    = {ITEM_LIST, list_done_side, 15'd0};
    wire [22:0] demote_item  = {ITEM_DEMOTE, demote_offer_side, demote_offer_key[14:0]};
    wire [22:0] topup_item   = {ITEM_TOPUP, topup_offer_side, topup_head};
    wire [22:0] request_item = {ITEM_REQUEST, offer_side,
                                offer_refill ? offer_head : offer_key[14:0]};

    // Only take_trans waits for the request checks, through refill_first,
    // so it selects last.
    wire [22:0] later_item = list_candidate   ? list_item :
                             demote_candidate ? demote_item :
                             topup_candidate  ? topup_item : request_item;
    wire [22:0] pick_item  = take_trans ? trans_item : later_item;

    // one-hot side of the pick, from the one-hot sides of the offers
    wire [SIDES-1:0] later_hot = list_candidate   ? list_done_hot :
                                 demote_candidate ? demote_offer_hot :
                                 topup_candidate  ? topup_offer_hot : offer_hot;
    wire [SIDES-1:0] pick_hot  = take_trans ? trans_offer_hot : later_hot;

    wire [2:0]  pick_type = pick_item[22:20];
    wire [4:0]  pick_side = pick_item[19:15];
    wire [14:0] pick_rank = pick_item[14:0];

    // The write stage needs the head as it stands in its own cycle. It is
    // read in the read stage, and a head that the search writes later is
    // forwarded into the carried copy.
    function [14:0] head_now;
        input [4:0]  side;
        input [14:0] carried;
        begin
            head_now = (search_done & (search_done_side == side)) ? search_rank_out : carried;
        end
    endfunction

    assign queue_read_address = pick_side;
    assign mask_read_address  = {pick_side, pick_rank[14:4]};
    assign page_read_address  = {pick_side, pick_rank[14:10]};

    // ========================================================================
    // Read stage
    // ========================================================================
    reg  [2:0]  r_type;
    reg  [2:0]  r_ring;
    reg  [4:0]  r_side;
    reg  [SIDES-1:0] r_hot;
    reg  [14:0] r_rank;
    reg  [1:0]  r_kind;
    reg  [31:0] r_price;
    reg  [35:0] r_qty;
    reg  [15:0] r_count;
    reg  [16:0] r_change;
    reg         r_inside;
    reg         r_near;
    reg  [31:0] r_word_qty;
    reg  [15:0] r_word_count;
    reg         r_error;
    reg         r_dead;
    reg         r_pop;
    reg         r_found;
    reg         r_created;
    reg         r_removed;
    reg         r_rejected;
    reg         r_head_valid;

    always @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= take_any;
        end
        r_type       <= pick_type;
        r_ring       <= offer_index;
        r_head_valid <= take_topup | at_side(head_valid, offer_hot);
        r_side       <= pick_side;
        r_hot        <= pick_hot;
        r_rank       <= pick_rank;
        r_kind       <= take_request ? offer_kind : KIND_DEEP;
        r_claim      <= (take_demote & ~demote_offer_key[15]) |
                        (take_topup & topup_offer_list) |
                        (take_request & ~offer_inside & ~offer_refill);
        r_word_qty   <= trans_qty[trans_offer_slot];
        r_word_count <= trans_count[trans_offer_slot];
        r_error      <= trans_error[trans_offer_slot];
        r_dead       <= trans_dead[trans_offer_slot];
        r_change     <= take_trans ? trans_sum[trans_offer_slot][52:36]
                                   : {{15{offer_entry[18]}}, offer_entry[18:17]};
        r_pop        <= list_done_pop;
        r_found      <= list_done_found;
        r_created    <= list_done_created;
        r_removed    <= list_done_removed;
        r_rejected   <= list_done_rejected;
        if (take_list) begin
            r_price  <= list_done_price;
            r_qty    <= {4'd0, list_done_qty};
            r_count  <= list_done_count;
            r_inside <= 1'b0;
            r_near   <= 1'b0;
        end else if (take_demote) begin
            r_price  <= demote_offer_entry[96:65];
            r_qty    <= {4'd0, demote_offer_entry[64:33]};
            r_count  <= demote_offer_entry[32:17];
            r_inside <= demote_offer_entry[16];
            r_near   <= demote_offer_entry[15];
        end else if (take_trans) begin
            r_price  <= 32'd0;
            r_qty    <= trans_offer_modify ? trans_sum[trans_offer_slot][35:0]
                                           : {4'd0, trans_qty[trans_offer_slot]};
            r_count  <= trans_count[trans_offer_slot];
            r_inside <= 1'b1;
            r_near   <= 1'b0;
        end else begin
            r_price  <= offer_entry[97:66];
            r_qty    <= {{3{offer_entry[65]}}, offer_entry[65:33]};
            r_count  <= offer_entry[32:17];
            r_inside <= offer_entry[16];
            r_near   <= offer_entry[15];
        end
    end

    // A side cleared in the pick cycle makes the item dead.
    wire        r_live = ~at_side(clear_held, r_hot);

    // Ladder base of the item's side
    reg  [31:0] r_base;
    integer     h;
    always @(*) begin
        r_base = 32'd0;
        for (h = 0; h < SIDES; h = h + 1)
            r_base = r_base | ({32{r_hot[h]}} & base[h]);
    end

    // Stale words read under a clear summary bit count as zero.
    wire        r_ladder_any = at_side(ladder_any, r_hot);
    wire [31:0] r_group_word = group_summary[r_side];
    wire [31:0] r_group      = r_ladder_any ? r_group_word : 32'd0;
    wire [14:0] r_head       = at_side(head_by_write, r_hot) ? written_read[14:0]
                                                             : searched_read[14:0];

    // The group and page bits are AND-ORs over a one-hot rank, decoded from
    // the register while the memory words are on their way, because the
    // block RAM output leaves too little of the cycle for a 64-way
    // multiplexer.
    wire [63:0] r_page_hot  = 64'd1 << r_rank[9:4];
    wire [31:0] r_group_hot = 32'd1 << r_rank[14:10];
    wire        r_group_bit = r_ladder_any & ((r_group_word & r_group_hot) != 32'd0);
    wire        r_page_bit  = r_group_bit & ((page_read & r_page_hot) != 64'd0);
    wire [63:0] r_page      = r_group_bit ? page_read : 64'd0;
    wire [15:0] r_mask      = r_page_bit ? mask_read : 16'd0;
    wire [31:0] r_tick_price = r_base + {17'd0, r_side[0] ? r_rank : ~r_rank};
    wire        r_ranked    = (r_type == ITEM_ANSWER) | (r_type == ITEM_COMPLETE) |
                              (r_type == ITEM_TOPUP) |
                              ((r_type == ITEM_REQUEST) & (r_kind == KIND_REFILL));

    // Queue compare and level arithmetic, on the row as it leaves the block
    // RAM. The decide stage works from these registered results.
    wire             r_live_row = at_side(row_live, r_hot);
    wire [ROW_W-1:0] r_row      = r_live_row ? queue_read : {ROW_W{1'b0}};
    wire [3:0]       r_equal;
    wire [3:0]       r_better;
    wire [54:0]      r_change_of [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : read_compare
            wire        valid = r_live_row & queue_read[ENTRY_W * g + 81];
            wire [31:0] price = queue_read[ENTRY_W * g + 48 +: 32];

            assign r_equal[g]     = valid & (price == r_price);
            assign r_better[g]    = valid & better(r_side[0], price, r_price);
            assign r_change_of[g] = level_sum(queue_read[ENTRY_W * g + 16 +: 32],
                                              queue_read[ENTRY_W * g +: 16], r_qty, r_change);
        end
    endgenerate

    wire [16:0] r_last_place  = place(r_side[0], queue_read[3 * ENTRY_W + 48 +: 32], r_base);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] r_first_place = place(r_side[0], queue_read[48 +: 32], r_base);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [OUTSIDE_W-1:0] r_outside = at_side(outside_live, r_hot) ? outside[r_side]
                                                                   : {OUTSIDE_W{1'b0}};
    wire [49:0] r_completed   = level_check(level_sum(r_word_qty, r_word_count, r_qty, r_change));

    // open read-modify-write of the item's tick
    reg       r_busy;
    reg [2:0] r_busy_slot;
    integer t;
    always @(*) begin
        r_busy      = 1'b0;
        r_busy_slot = 3'd0;
        for (t = 0; t < 8; t = t + 1)
            if (trans_valid[t] & trans_modify[t] & ~trans_dead[t] &
                (trans_side[t] == r_side) & (trans_rank[t] == r_rank)) begin
                r_busy      = 1'b1;
                r_busy_slot = t[2:0];
            end
    end

    // ========================================================================
    // Decide stage
    // ========================================================================
    reg              d_live;
    reg  [2:0]       d_type;
    reg  [2:0]       d_ring;
    reg  [4:0]       d_side;
    reg  [14:0]      d_rank;
    reg  [1:0]       d_kind;
    reg  [31:0]      d_price;
    reg  [35:0]      d_qty;
    reg  [15:0]      d_count;
    reg  [16:0]      d_change;
    reg              d_inside;
    reg              d_near;
    reg              d_error;
    reg              d_dead;
    reg              d_pop;
    reg              d_found;
    reg              d_created;
    reg              d_removed;
    reg              d_rejected;
    reg  [ROW_W-1:0] d_row;
    reg              d_row_live;
    reg  [3:0]       d_equal;
    reg  [3:0]       d_better;
    reg  [54:0]      d_change_of0;
    reg  [54:0]      d_change_of1;
    reg  [54:0]      d_change_of2;
    reg  [54:0]      d_change_of3;
    reg  [16:0]      d_last_place;
    reg              d_first_in;
    reg  [49:0]      d_completed;
    reg  [15:0]      d_mask;
    reg  [63:0]      d_page;
    reg  [31:0]      d_group;
    reg              d_busy;
    reg  [2:0]       d_busy_slot;
    reg              d_head_valid;
    reg  [14:0]      d_head;
    reg              d_ladder_any;
    reg              d_list_any;
    reg              d_list_near;
    reg              d_waiting;
    reg  [OUTSIDE_W-1:0] d_outside;
    reg              d_full;
    reg  [ENGINES-1:0] d_engine_hot;
    reg  [SIDES-1:0] d_hot;

    always @(posedge clk) begin
        if (rst)
            d_valid <= 1'b0;
        else
            d_valid <= r_valid;
        d_engine_hot <= engine_of_side(r_hot);
        d_hot        <= r_hot;
        d_live       <= r_live & ~at_side(clear_side, r_hot);
        d_claim      <= r_claim;
        d_type       <= r_type;
        d_ring       <= r_ring;
        d_side       <= r_side;
        d_rank       <= r_rank;
        d_kind       <= r_kind;
        d_price      <= r_ranked ? r_tick_price : r_price;
        d_qty        <= r_qty;
        d_count      <= r_count;
        d_change     <= r_change;
        d_inside     <= r_inside;
        d_near       <= r_near;
        d_error      <= r_error;
        d_dead       <= r_dead;
        d_pop        <= r_pop;
        d_found      <= r_found;
        d_created    <= r_created;
        d_removed    <= r_removed;
        d_rejected   <= r_rejected;
        d_row        <= r_row;
        d_row_live   <= r_live_row;
        d_equal      <= r_equal;
        d_better     <= r_better;
        d_change_of0 <= r_change_of[0];
        d_change_of1 <= r_change_of[1];
        d_change_of2 <= r_change_of[2];
        d_change_of3 <= r_change_of[3];
        d_last_place <= r_last_place;
        d_first_in   <= r_first_place[16];
        d_completed  <= r_completed;
        d_mask       <= r_mask;
        d_page       <= r_page;
        d_group      <= r_group;
        d_busy       <= r_busy;
        d_busy_slot  <= r_busy_slot;
        d_head_valid <= r_head_valid;
        d_head       <= head_now(r_side, r_head);
        d_ladder_any <= r_ladder_any;
        d_list_any   <= at_side(list_any, r_hot);
        d_list_near  <= at_side(list_near, r_hot);
        d_waiting    <= at_side(waiting, r_hot);
        d_outside    <= r_outside;
        d_full       <= r_outside == OUTSIDE_LIMIT;
    end


    // ------------------------------------------------------------------------
    // Queue compare
    // ------------------------------------------------------------------------
    wire [3:0]  q_valid;
    wire [3:0]  q_landing;
    wire [31:0] q_price [0:3];
    wire [31:0] q_qty   [0:3];
    wire [15:0] q_count [0:3];
    wire [3:0]  q_equal  = d_equal;
    wire [3:0]  q_better = d_better;
    wire [49:0] q_change [0:3];

    assign q_change[0] = level_check(d_change_of0);
    assign q_change[1] = level_check(d_change_of1);
    assign q_change[2] = level_check(d_change_of2);
    assign q_change[3] = level_check(d_change_of3);

    generate
        for (g = 0; g < 4; g = g + 1) begin : queue_fields
            assign q_valid[g]   = d_row[ENTRY_W * g + 81];
            assign q_landing[g] = d_row[ENTRY_W * g + 80];
            assign q_price[g]   = d_row[ENTRY_W * g + 48 +: 32];
            assign q_qty[g]     = d_row[ENTRY_W * g + 16 +: 32];
            assign q_count[g]   = d_row[ENTRY_W * g +: 16];
        end
    endgenerate

    wire [2:0] used  = q_valid[3] ? 3'd4 : q_valid[2] ? 3'd3 : q_valid[1] ? 3'd2 :
                       q_valid[0] ? 3'd1 : 3'd0;
    wire [2:0] slot  = q_better[3] ? 3'd4 : q_better[2] ? 3'd3 : q_better[1] ? 3'd2 :
                       q_better[0] ? 3'd1 : 3'd0;
    wire [1:0] match = lowest4(q_equal);
    wire       hit   = q_equal != 4'd0;

    // Ladder reads return in order, so an answer fills the first landing
    // entry. An overflow-list landing is always the last entry, and no
    // ladder level is taken while it waits.
    wire [1:0]  landed       = lowest4(q_landing);
    wire        landed_hit   = q_landing != 4'd0;
    wire [49:0] matched      = q_change[match];
    wire [49:0] completed    = d_completed;
    wire        new_bad      = (d_change != 17'd1) | d_qty[35];
    wire        deeper_empty = ~d_ladder_any & ~d_list_any;
    wire        frontier_ok  = slot < used;
    wire        is_spill     = d_kind == KIND_SPILL;
    wire        queue_domain = deeper_empty | ((used == 3'd0) ? is_spill : frontier_ok);
    wire [15:0] new_count    = is_spill ? d_count : 16'd1;

    // window position of the worst entry and of the best one
    wire [16:0] last_place   = d_last_place;
    wire        first_inside = d_first_in;

    // ------------------------------------------------------------------------
    // Tick mask and summaries
    // ------------------------------------------------------------------------
    wire [15:0] tick_bit   = 16'd1 << d_rank[3:0];
    wire [63:0] page_bit   = 64'd1 << d_rank[9:4];
    wire [31:0] group_bit  = 32'd1 << d_rank[14:10];
    wire        tick_set   = (d_mask & tick_bit) != 16'd0;

    wire [15:0] mask_added   = d_mask | tick_bit;
    wire [63:0] page_added   = d_page | page_bit;
    wire [31:0] group_added  = d_group | group_bit;
    // The three emptiness tests of a removal run side by side.
    wire        mask_rest_empty  = (d_mask & ~tick_bit) == 16'd0;
    wire        page_rest_empty  = (d_page & ~page_bit) == 64'd0;
    wire        group_rest_empty = (d_group & ~group_bit) == 32'd0;
    wire [15:0] mask_removed  = d_mask & ~tick_bit;
    wire [63:0] page_removed  = mask_rest_empty ? (d_page & ~page_bit) : d_page;
    wire [31:0] group_removed = (mask_rest_empty & page_rest_empty) ? (d_group & ~group_bit)
                                                                     : d_group;
    wire        ladder_emptied = mask_rest_empty & page_rest_empty & group_rest_empty;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    reg                drop;
    reg  [1:0]         edit;
    reg  [1:0]         edit_index;
    reg  [2:0]         edit_slot;
    reg                edit_append;
    reg  [ENTRY_W-1:0] edit_entry;
    reg  [1:0]         mark;
    reg                push;
    reg                push_write;
    reg  [31:0]        push_qty;
    reg  [15:0]        push_count;
    reg                open;
    reg                open_modify;
    reg                close;
    reg                merge;
    reg                ladder_add;
    reg                ladder_remove;
    reg                head_take;
    reg                demote_set;
    reg  [DEMOTE_W-1:0] demote_value;
    reg                demote_clear;
    reg                list_command;
    reg  [1:0]         list_op;
    reg                list_done;
    reg                wait_set;
    reg                wait_clear;
    reg                answer;
    reg                answer_empty;
    reg  [31:0]        answer_price;
    reg  [31:0]        answer_qty;
    reg  [15:0]        answer_count;
    reg                raise_error;
    reg                raise_stale;
    reg                outside_up;
    reg                outside_down;

    wire take_next = d_head_valid & ~d_busy & ~d_list_near;

    // A waiting side that is left with nothing answers refill_empty.
    wire side_empty = d_waiting & (used == 3'd0) & ~d_list_any;

    always @(*) begin
        drop          = 1'b0;
        edit          = EDIT_NONE;
        edit_index    = 2'd0;
        edit_slot     = used;
        edit_append   = 1'b0;
        edit_entry    = {2'b11, d_price, 48'd0};
        mark          = MARK_NONE;
        push          = 1'b0;
        push_write    = 1'b0;
        push_qty      = d_qty[31:0];
        push_count    = new_count;
        open          = 1'b0;
        open_modify   = 1'b0;
        close         = 1'b0;
        merge         = 1'b0;
        ladder_add    = 1'b0;
        ladder_remove = 1'b0;
        head_take     = 1'b0;
        demote_set    = 1'b0;
        demote_value  = {q_price[3], q_qty[3], q_count[3], last_place};
        demote_clear  = 1'b0;
        list_command  = 1'b0;
        list_op       = LIST_INSERT;
        list_done     = 1'b0;
        wait_set      = 1'b0;
        wait_clear    = 1'b0;
        answer        = 1'b0;
        answer_empty  = 1'b0;
        answer_price  = q_price[0];
        answer_qty    = q_qty[0];
        answer_count  = q_count[0];
        raise_error   = 1'b0;
        raise_stale   = 1'b0;
        outside_up    = 1'b0;
        outside_down  = 1'b0;

        case (d_type)
            // ----------------------------------------------------------------
            // Words of a landing entry
            // ----------------------------------------------------------------
            ITEM_ANSWER: begin
                close = 1'b1;
                if (!d_dead) begin
                    raise_error = d_error;
                    if (landed_hit) begin
                        if (d_waiting && landed == 2'd0) begin
                            edit         = EDIT_REMOVE;
                            answer       = 1'b1;
                            answer_price = d_price;
                            answer_qty   = d_qty[31:0];
                            answer_count = d_count;
                            wait_clear   = 1'b1;
                        end else begin
                            edit       = EDIT_UPDATE;
                            edit_index = landed;
                            edit_entry = {2'b10, d_price, d_qty[31:0], d_count};
                        end
                    end
                end
            end

            // ----------------------------------------------------------------
            // Words of a ladder read-modify-write
            // ----------------------------------------------------------------
            ITEM_COMPLETE: begin
                close = 1'b1;
                if (!d_dead) begin
                    if (d_error || completed[49]) begin
                        raise_error = 1'b1;
                    end else if (completed[48]) begin
                        mark          = MARK_CLEAR;
                        ladder_remove = 1'b1;
                        if (side_empty && ladder_emptied) begin
                            answer       = 1'b1;
                            answer_empty = 1'b1;
                            wait_clear   = 1'b1;
                        end
                    end else begin
                        push       = 1'b1;
                        push_write = 1'b1;
                        push_qty   = completed[31:0];
                        push_count = completed[47:32];
                    end
                end
            end

            // ----------------------------------------------------------------
            // Overflow-list answer
            // ----------------------------------------------------------------
            ITEM_LIST: begin
                list_done = 1'b1;
                if (d_pop) begin
                    if (used != 3'd0) begin
                        if (!d_found) begin
                            edit        = EDIT_REMOVE;
                            edit_index  = used[1:0] - 2'd1;
                        end else if (d_waiting && used == 3'd1) begin
                            edit         = EDIT_REMOVE;
                            answer       = 1'b1;
                            answer_price = d_price;
                            answer_qty   = d_qty[31:0];
                            answer_count = d_count;
                            wait_clear   = 1'b1;
                            outside_down = 1'b1;
                        end else begin
                            edit       = EDIT_UPDATE;
                            edit_index = used[1:0] - 2'd1;
                            edit_entry = {2'b10, d_price, d_qty[31:0], d_count};
                        end
                    end
                end else begin
                    outside_up   = d_created;
                    outside_down = d_removed;
                    raise_stale  = d_rejected;
                    if (side_empty && !d_ladder_any) begin
                        answer       = 1'b1;
                        answer_empty = 1'b1;
                        wait_clear   = 1'b1;
                    end
                end
            end

            // ----------------------------------------------------------------
            // Level pushed out of a full queue
            // ----------------------------------------------------------------
            ITEM_DEMOTE: begin
                demote_clear = 1'b1;
                if (d_inside) begin
                    mark       = MARK_SET;
                    ladder_add = 1'b1;
                    push       = 1'b1;
                    push_write = 1'b1;
                    push_count = d_count;
                end else begin
                    list_command = 1'b1;
                    list_op      = LIST_INSERT;
                end
            end

            // ----------------------------------------------------------------
            // Top-up of a short queue
            // ----------------------------------------------------------------
            ITEM_TOPUP:
                if (used == 3'd4) begin
                    drop = 1'b1;
                end else if (d_list_near || (!d_ladder_any && d_list_any)) begin
                    list_command = 1'b1;
                    list_op      = LIST_POP;
                    edit         = EDIT_INSERT;
                    edit_entry   = {2'b11, 80'd0};
                end else if (d_head_valid && !d_busy) begin
                    mark      = MARK_CLEAR;
                    head_take = 1'b1;
                    open      = 1'b1;
                    push      = 1'b1;
                    edit      = EDIT_INSERT;
                end else begin
                    drop = 1'b1;
                end

            // ----------------------------------------------------------------
            // Engine requests
            // ----------------------------------------------------------------
            default:
                if (d_kind == KIND_REFILL) begin
                    if (used != 3'd0) begin
                        if (q_landing[0]) begin
                            wait_set = 1'b1;
                            if (used != 3'd4 && take_next) begin
                                mark      = MARK_CLEAR;
                                head_take = 1'b1;
                                open      = 1'b1;
                                push      = 1'b1;
                                edit      = EDIT_INSERT;
                            end
                        end else begin
                            answer       = 1'b1;
                            outside_down = ~first_inside;
                            edit         = EDIT_REMOVE;
                            if (take_next) begin
                                mark        = MARK_CLEAR;
                                head_take   = 1'b1;
                                open        = 1'b1;
                                push        = 1'b1;
                                edit_append = 1'b1;
                            end
                        end
                    end else if (!deeper_empty) begin
                        wait_set = 1'b1;
                        if (take_next) begin
                            mark      = MARK_CLEAR;
                            head_take = 1'b1;
                            open      = 1'b1;
                            push      = 1'b1;
                            edit      = EDIT_INSERT;
                        end
                    end else begin
                        answer       = 1'b1;
                        answer_empty = 1'b1;
                    end
                end else if (queue_domain) begin
                    if (hit) begin
                        if (q_landing[match]) begin
                            drop = 1'b1;
                        end else if (is_spill || matched[49]) begin
                            raise_error = 1'b1;
                        end else if (matched[48]) begin
                            edit         = EDIT_REMOVE;
                            edit_index   = match;
                            outside_down = ~d_inside;
                        end else begin
                            edit       = EDIT_UPDATE;
                            edit_index = match;
                            edit_entry = {2'b10, d_price, matched[31:0], matched[47:32]};
                        end
                    end else if (!is_spill && new_bad) begin
                        raise_error = 1'b1;
                    end else if (!d_inside && d_full) begin
                        raise_stale = 1'b1;
                    end else if (used == 3'd4 && slot == 3'd4) begin
                        demote_set   = 1'b1;
                        demote_value = {d_price, d_qty[31:0], new_count, d_inside, d_near, d_rank};
                        outside_up   = ~d_inside;
                    end else if (used == 3'd4 && q_landing[3]) begin
                        drop = 1'b1;
                    end else begin
                        edit       = EDIT_INSERT;
                        edit_slot  = slot;
                        edit_entry = {2'b10, d_price, d_qty[31:0], new_count};
                        demote_set = used == 3'd4;
                        outside_up = ~d_inside;
                    end
                end else if (d_inside) begin
                    if (!tick_set) begin
                        if (!is_spill && new_bad) begin
                            raise_error = 1'b1;
                        end else begin
                            mark       = MARK_SET;
                            ladder_add = 1'b1;
                            push       = 1'b1;
                            push_write = 1'b1;
                        end
                    end else if (is_spill) begin
                        raise_error = 1'b1;
                    end else if (d_busy) begin
                        merge = 1'b1;
                    end else begin
                        open        = 1'b1;
                        open_modify = 1'b1;
                        push        = 1'b1;
                    end
                end else if (is_spill) begin
                    if (d_full) begin
                        raise_stale = 1'b1;
                    end else begin
                        list_command = 1'b1;
                        list_op      = LIST_INSERT;
                        outside_up   = 1'b1;
                    end
                end else begin
                    list_command = 1'b1;
                    list_op      = LIST_DEEP;
                end
        endcase
    end

    // ========================================================================
    // Write stage
    // ========================================================================
    reg         w_drop;
    reg  [2:0]  w_type;
    reg  [2:0]  w_ring;
    reg  [SIDES-1:0]   w_hot;
    reg  [ROW_W-1:0]   w_row_before;
    reg                w_edit_append;
    reg                w_row_live;

    // FSM extraction is turned off for the edit registers, because Yosys
    // crashes while extracting them.
    (* fsm_encoding = "none" *) reg [1:0] w_edit;
    (* fsm_encoding = "none" *) reg [1:0] w_edit_index;
    (* fsm_encoding = "none" *) reg [2:0] w_edit_slot;
    (* fsm_encoding = "none" *) reg [2:0] w_used_before;

    reg  [ENTRY_W-1:0] w_edit_entry;
    reg  [31:0] w_group;
    reg         w_group_write;
    wire [4:0]  w_lowest = lowest32(w_group);
    reg         w_ladder_was;
    reg  [14:0] w_head;
    reg         w_push;
    reg         w_push_write;
    reg  [31:0] w_push_qty;
    reg  [15:0] w_push_count;
    reg         w_open;
    reg         w_open_modify;
    reg  [35:0] w_delta;
    reg  [16:0] w_change;
    reg         w_close;
    reg         w_merge;
    reg  [2:0]  w_merge_slot;
    reg         w_ladder_add;
    reg         w_ladder_remove;
    reg         w_head_take;
    reg         w_demote_set;
    reg  [DEMOTE_W-1:0] w_demote_value;
    reg         w_demote_clear;
    reg         w_list_command;
    reg  [1:0]  w_list_op;
    reg  [31:0] w_list_price;
    reg  [32:0] w_list_qty;
    reg  [1:0]  w_list_change;
    reg  [15:0] w_list_count;
    reg         w_list_near;
    reg         w_list_full;
    reg         w_list_done;
    reg         w_wait_set;
    reg         w_wait_clear;
    reg         w_answer_empty;
    reg  [31:0] w_answer_price;
    reg  [31:0] w_answer_qty;
    reg  [15:0] w_answer_count;
    reg         w_raise_error;
    reg         w_raise_stale;
    reg         w_outside_up;
    reg         w_outside_down;
    reg  [OUTSIDE_W-1:0] w_outside;

    always @(posedge clk) begin
        if (rst)
            w_valid <= 1'b0;
        else
            w_valid <= d_valid;
        w_live          <= d_valid & d_live & ~clear_side[d_side];
        w_drop          <= drop;
        w_type          <= d_type;
        w_ring          <= d_ring;
        w_side          <= d_side;
        w_hot           <= d_hot;
        w_rank          <= d_rank;
        w_row_write     <= ~drop & (edit != EDIT_NONE);
        w_row_before    <= d_row;
        w_edit          <= edit;
        w_edit_index    <= edit_index;
        w_edit_slot     <= edit_slot;
        w_edit_append   <= edit_append;
        w_used_before   <= used;
        w_row_live      <= d_row_live;
        w_edit_entry    <= edit_entry;
        w_mark_write    <= ~drop & (mark != MARK_NONE);
        w_mask          <= (mark == MARK_SET) ? mask_added : mask_removed;
        w_page          <= (mark == MARK_SET) ? page_added : page_removed;
        w_group         <= (mark == MARK_SET) ? group_added : group_removed;
        w_group_write   <= ~drop & (mark != MARK_NONE);
        w_ladder_was    <= d_ladder_any;
        w_head          <= head_now(d_side, d_head);
        w_push          <= ~drop & push;
        w_push_write    <= push_write;
        w_push_qty      <= push_qty;
        w_push_count    <= push_count;
        w_open          <= ~drop & open;
        w_open_modify   <= open_modify;
        w_delta         <= d_qty;
        w_change        <= d_change;
        w_close         <= close;
        w_merge         <= ~drop & merge;
        w_merge_slot    <= d_busy_slot;
        w_ladder_add    <= ~drop & ladder_add;
        w_ladder_remove <= ~drop & ladder_remove;
        w_head_take     <= ~drop & head_take;
        w_demote_set    <= ~drop & demote_set;
        w_demote_value  <= demote_value;
        w_demote_clear  <= ~drop & demote_clear;
        w_list_command  <= ~drop & list_command;
        w_list_op       <= list_op;
        w_list_price    <= d_price;
        w_list_qty      <= d_qty[32:0];
        w_list_change   <= {d_change[16], d_change[0]};
        w_list_count    <= (d_type == ITEM_DEMOTE) ? d_count : new_count;
        w_list_near     <= d_near;
        w_list_full     <= d_full;
        w_list_done     <= list_done;
        w_wait_set      <= ~drop & wait_set;
        w_wait_clear    <= ~drop & wait_clear;
        w_answer_empty  <= answer_empty;
        w_answer_price  <= answer_price;
        w_answer_qty    <= answer_qty;
        w_answer_count  <= answer_count;
        w_raise_error   <= ~drop & raise_error;
        w_raise_stale   <= ~drop & raise_stale;
        w_outside_up    <= ~drop & outside_up;
        w_outside_down  <= ~drop & outside_down;
        w_outside       <= d_outside;
    end

    // One-hot selects of the row edit. They are decoded in the write stage
    // from the registered edit, to keep the decode off the decide stage.
    reg [3:0] kept;
    reg [3:0] w_later;
    reg [3:0] w_earlier;
    reg [3:0] w_new;
    integer q;
    always @(*) begin
        kept      = 4'b1111;
        w_later   = 4'b0000;
        w_earlier = 4'b0000;
        w_new     = 4'b0000;
        for (q = 0; q < 4; q = q + 1)
            case (w_edit)
                EDIT_UPDATE:
                    if (q[1:0] == w_edit_index) begin
                        kept[q]  = 1'b0;
                        w_new[q] = 1'b1;
                    end
                EDIT_REMOVE:
                    if (q[1:0] >= w_edit_index) begin
                        kept[q] = 1'b0;
                        if (w_edit_append && q[2:0] == w_used_before - 3'd1)
                            w_new[q] = 1'b1;
                        else
                            w_later[q] = 1'b1;
                    end
                EDIT_INSERT:
                    if (q[2:0] == w_edit_slot) begin
                        kept[q]  = 1'b0;
                        w_new[q] = 1'b1;
                    end else if (q[2:0] > w_edit_slot) begin
                        kept[q]      = 1'b0;
                        w_earlier[q] = 1'b1;
                    end
                default: ;
            endcase
    end

    assign w_keep = kept & {4{w_row_live}};

    // An item of a side cleared in its own write cycle still writes. The
    // clear overrides every per-side register it touches, and a transaction
    // opened in that cycle is opened dead.
    assign w_act = w_valid & w_live;

    // ------------------------------------------------------------------------
    // Queue row after the edit
    // ------------------------------------------------------------------------
    // Each entry keeps its word, takes its neighbour's or takes the new
    // one, by one-hot selects set in the decide stage. An entry with no
    // select empties. A kept entry is not written, and every entry of a row
    // read while it was marked empty is written, so that no stale word of a
    // cleared side shows again.
    wire [3:0] w_filled;

    generate
        for (g = 0; g < 4; g = g + 1) begin : row_edit
            wire [ENTRY_W-1:0] later;
            wire [ENTRY_W-1:0] earlier;

            if (g == 3) begin : tail
                assign later = {ENTRY_W{1'b0}};
            end else begin : inner_later
                assign later = w_row_before[ENTRY_W * (g + 1) +: ENTRY_W];
            end

            if (g == 0) begin : head
                assign earlier = {ENTRY_W{1'b0}};
            end else begin : inner_earlier
                assign earlier = w_row_before[ENTRY_W * (g - 1) +: ENTRY_W];
            end

            always @(*)
                w_row[ENTRY_W * g +: ENTRY_W] =
                    ({ENTRY_W{w_later[g]}}   & later) |
                    ({ENTRY_W{w_earlier[g]}} & earlier) |
                    ({ENTRY_W{w_new[g]}}     & w_edit_entry);

            assign w_filled[g] = w_keep[g] ? w_row_before[ENTRY_W * g + 81]
                                           : w_row[ENTRY_W * g + 81];
        end
    endgenerate

    assign w_used = w_filled[3] ? 3'd4 : w_filled[2] ? 3'd3 : w_filled[1] ? 3'd2 :
                    w_filled[0] ? 3'd1 : 3'd0;

    wire [3:0] w_engine = w_side[4:1];

    // Ring entries and transactions keep their engine one-hot, so that a
    // clear finds them with an AND-OR.
    wire [ENGINES-1:0] w_engine_bit;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : engine_of
            assign w_engine_bit[g] = w_engine == g;
        end
    endgenerate

    always @(posedge clk)
        if (w_act & w_demote_set) begin
            demote_memory[w_side] <= w_demote_value[DEMOTE_W-1:15];
            demote_key[w_side]    <= {w_demote_value[16], w_demote_value[14:0]};
        end

    // ------------------------------------------------------------------------
    // Head search
    // ------------------------------------------------------------------------
    // A write stage that empties the head offers its side at once. Five
    // steps follow, one search in flight per step: the page summary read,
    // its lowest page registered, the tick mask read, its lowest tick
    // registered, and the head write. The search copies return the lowest
    // bits already encoded, so no logic follows the block RAM clock-to-out.
    // A ladder level added to the side by a write stage during the search
    // is merged into its result, and a level removed voids it, so the side
    // is searched again.
    reg  [4:1]  search_valid;
    reg  [4:0]  search_side  [1:4];
    reg  [4:0]  search_group [1:4];
    reg  [5:0]  search_page  [3:4];
    reg  [3:0]  search_tick;
    reg  [5:0]  search_page2;
    reg  [4:1]  search_void;
    reg  [4:1]  search_merge;
    reg  [14:0] search_rank  [1:4];
    reg  [4*SIDES-1:0] search_hot;

    wire [SIDES-1:0] search_mine;
    reg  [SIDES-1:0] search_running;
    integer m;
    integer n;
    always @(*) begin
        search_running = {SIDES{1'b0}};
        for (m = 1; m <= 4; m = m + 1)
            if (search_valid[m])
                search_running = search_running | search_hot[SIDES * (m - 1) +: SIDES];
    end

    wire [SIDES-1:0] search_wanted = ~head_valid & ladder_any & ~search_running & ~clear_side;

    reg              search_offer_valid;
    reg  [4:0]       search_offer_side;
    reg  [SIDES-1:0] search_offer_hot;
    wire [4:0]       search_side0  = search_offer_side;
    wire             search_start  = search_offer_valid & at_side(search_wanted, search_offer_hot);
    wire [SIDES-1:0] search_next   = lowest_hot(search_wanted & ~search_mine);
    wire [4:0]       search_group0 = lowest_group[search_side0];

    assign search_mine = {SIDES{search_start}} & search_offer_hot;

    assign page_search_address = {search_side0, search_group0};
    assign mask_search_address = {search_side[2], search_group[2], search_page2};

    // ladder changes of the write stage
    wire       w_adds    = w_act & w_ladder_add;
    wire       w_drops_head = w_act & head_valid[w_side] &
                              (w_head_take | (w_ladder_remove & (w_head == w_rank)));
    wire       w_removes = w_act & w_ladder_remove;
    wire       w_on0     = search_start & (w_side == search_side0);
    wire [4:1] w_on;
    wire [14:0] merged [1:4];
    generate
        for (g = 1; g <= 4; g = g + 1) begin : search_step
            assign w_on[g]   = search_valid[g] & (w_side == search_side[g]);
            assign merged[g] = (search_merge[g] & (search_rank[g] < w_rank)) ? search_rank[g]
                                                                             : w_rank;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            search_valid       <= 4'd0;
            search_offer_valid <= 1'b0;
        end else begin
            search_valid[1]    <= search_start;
            for (n = 2; n <= 4; n = n + 1)
                search_valid[n] <= search_valid[n-1] & ~clear_side[search_side[n-1]];
            search_offer_valid <= w_drops_head | ((search_wanted & ~search_mine) != {SIDES{1'b0}});
        end
        search_offer_side <= w_drops_head ? w_side : index_of(search_next);
        search_offer_hot  <= w_drops_head ? w_hot : search_next;

        search_side[1]  <= search_side0;
        search_hot      <= {search_hot[3 * SIDES - 1:0], search_offer_hot};
        search_group[1] <= search_group0;
        search_void[1]  <= w_removes & w_on0;
        search_merge[1] <= w_adds & w_on0;
        search_rank[1]  <= w_rank;
        for (n = 2; n <= 4; n = n + 1) begin
            search_side[n]  <= search_side[n-1];
            search_group[n] <= search_group[n-1];
            search_void[n]  <= search_void[n-1] | (w_removes & w_on[n-1]);
            search_merge[n] <= search_merge[n-1] | (w_adds & w_on[n-1]);
            search_rank[n]  <= (w_adds & w_on[n-1]) ? merged[n-1] : search_rank[n-1];
        end
        search_page2   <= page_found;
        search_page[3] <= search_page2;
        search_page[4] <= search_page[3];
        search_tick    <= tick_found;
    end

    wire [14:0] search_found = {search_group[4], search_page[4], search_tick};
    assign search_done_side = search_side[4];
    assign search_done      = search_valid[4] & ~clear_side[search_side[4]] & ~search_void[4] &
                              ~(w_removes & w_on[4]);
    wire        final_merge  = search_merge[4] | (w_adds & w_on[4]);
    wire [14:0] final_rank   = (w_adds & w_on[4]) ? merged[4] : search_rank[4];
    assign search_rank_out  = (final_merge & (final_rank < search_found)) ? final_rank
                                                                          : search_found;


    // ------------------------------------------------------------------------
    // Ladder heads
    // ------------------------------------------------------------------------
    // The search and the write stage can both set a head in one cycle, so
    // each writes its own LUT RAM, and head_by_write marks the sides whose
    // newest head came from the write stage. There are three copies, read
    // by the read stage, the request offer and the top-up offer.
    wire head_set = w_act & w_ladder_add & (head_valid[w_side] ? (w_rank < w_head) : ~w_ladder_was);

    wire [14:0] head_address = {topup_offer_side, offer_side, r_side};

    generate
        for (g = 0; g < 3; g = g + 1) begin : head_copy
            reg [14:0] searched [0:SIDES-1];
            reg [14:0] written  [0:SIDES-1];

            always @(posedge clk) begin
                if (~rst & search_done)
                    searched[search_done_side] <= search_rank_out;
                if (~rst & head_set)
                    written[w_side] <= w_rank;
            end

            assign searched_read[15 * g +: 15] = searched[head_address[5 * g +: 5]];
            assign written_read[15 * g +: 15]  = written[head_address[5 * g +: 5]];
        end
    endgenerate

    always @(posedge clk) begin
        if (~rst & search_done)
            head_by_write[search_done_side] <= 1'b0;
        if (~rst & head_set)
            head_by_write[w_side] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Per-side registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < SIDES; s = s + 1) begin
                base[s]          <= ladder_base[32 * s +: 32];
                queue_used[s]    <= 3'd0;
            end
            outside_live <= {SIDES{1'b0}};
            head_valid   <= {SIDES{1'b0}};
            ladder_any   <= {SIDES{1'b0}};
            row_live     <= {SIDES{1'b0}};
            waiting      <= {SIDES{1'b0}};
            demote_valid <= {SIDES{1'b0}};
            list_busy    <= {SIDES{1'b0}};
        end else begin
            if (search_done)
                head_valid[search_side[4]] <= 1'b1;

            if (w_act) begin
                if (w_row_write) begin
                    row_live[w_side]   <= 1'b1;
                    queue_used[w_side] <= w_used;
                end
                if (w_group_write)
                    ladder_any[w_side] <= w_group != 32'd0;

                if (w_ladder_add & ~head_valid[w_side] & ~w_ladder_was)
                    head_valid[w_side] <= 1'b1;
                if ((w_ladder_remove & (w_head == w_rank)) | w_head_take)
                    head_valid[w_side] <= 1'b0;

                if (w_demote_set) begin
                    demote_valid[w_side] <= 1'b1;
                end
                if (w_demote_clear)
                    demote_valid[w_side] <= 1'b0;

                if (w_list_command)
                    list_busy[w_side] <= 1'b1;
                if (w_list_done)
                    list_busy[w_side] <= 1'b0;

                if (w_wait_set)
                    waiting[w_side] <= 1'b1;
                if (w_wait_clear)
                    waiting[w_side] <= 1'b0;

                if (w_outside_up ^ w_outside_down)
                    outside_live[w_side] <= 1'b1;
            end

            for (s = 0; s < SIDES; s = s + 1)
                if (clear_side[s]) begin
                    base[s]          <= ladder_base[32 * s +: 32];
                    queue_used[s]    <= 3'd0;
                    outside_live[s]  <= 1'b0;
                    head_valid[s]    <= 1'b0;
                    ladder_any[s]    <= 1'b0;
                    row_live[s]      <= 1'b0;
                    waiting[s]       <= 1'b0;
                    demote_valid[s]  <= 1'b0;
                    list_busy[s]     <= 1'b0;
                end
        end
    end

    // Group summaries and out-of-window counts are LUT RAM without a reset.
    // A summary reads as zero while ladder_any is clear and a count while
    // outside_live is clear, so a clear or reset needs no write.
    wire [OUTSIDE_W-1:0] w_outside_next = w_outside_up ? w_outside + 1'b1 : w_outside - 1'b1;

    always @(posedge clk) begin
        if (~rst & w_act & w_group_write) begin
            group_summary[w_side] <= w_group;
            lowest_group[w_side]  <= w_lowest;
        end
        if (~rst & w_act & (w_outside_up ^ w_outside_down))
            outside[w_side] <= w_outside_next;
    end

    // A side is locked from its pick to the end of its write stage.
    always @(posedge clk) begin
        if (rst) begin
            side_busy <= {SIDES{1'b0}};
        end else begin
            for (s = 0; s < SIDES; s = s + 1)
                side_busy[s] <= (side_busy[s] & ~(w_valid & w_hot[s])) | (take_any & pick_hot[s]);
        end
    end

    // ------------------------------------------------------------------------
    // Request ring bookkeeping
    // ------------------------------------------------------------------------
    wire w_request    = w_valid & w_live & (w_type == ITEM_REQUEST);
    wire ring_advance = (ring_used != 4'd0) & ~ring_pending[ring_front] & ~ring_issued[ring_front];
    wire w_retry   = w_request & w_drop;

    always @(posedge clk) begin
        if (rst) begin
            ring_pending   <= 8'd0;
            ring_issued    <= 8'd0;
            ring_front     <= 3'd0;
            ring_back      <= 3'd0;
            ring_used      <= 4'd0;
            ring_room      <= 1'b1;
            mgr_ready      <= {ENGINES{1'b0}};
        end else begin
            mgr_ready <= intake_grant & {ENGINES{ring_room}};
            if (intake_take) begin
                ring_pending[ring_back] <= 1'b1;
                ring_side[5 * ring_back +: 5] <= intake_side;
                ring_engine[ring_back]  <= intake_grant;
                ring_back               <= ring_back + 3'd1;
            end

            if (take_request) begin
                ring_pending[offer_index] <= 1'b0;
                ring_issued[offer_index]  <= 1'b1;
            end

            if (w_request) begin
                ring_issued[w_ring] <= 1'b0;
                if (w_drop)
                    ring_pending[w_ring] <= 1'b1;
            end

            for (s = 0; s < 8; s = s + 1)
                if ((clear & ring_engine[s]) != {ENGINES{1'b0}}) begin
                    ring_pending[s] <= 1'b0;
                    ring_issued[s]  <= 1'b0;
                end

            if (ring_advance) begin
                ring_front <= ring_front + 3'd1;
                ring_used  <= ring_used + {3'd0, intake_take} - 4'd1;
            end else begin
                ring_used  <= ring_used + {3'd0, intake_take};
            end

            // The ring is full next cycle when it is full now and its front
            // stays, or when one entry is left and it is taken.
            ring_room <= ~(~ring_advance & ((ring_used == 4'd8) |
                                            ((ring_used == 4'd7) & intake_take)));
        end
    end

    // ------------------------------------------------------------------------
    // Room of the next cycle
    // ------------------------------------------------------------------------
    wire [3:0] pair_used_next  = pair_used + {3'd0, w_act & w_push} - {3'd0, pair_taken};
    wire [3:0] trans_used_next = trans_used + {3'd0, w_act & w_open} - {3'd0, w_valid & w_close};
    wire [4:0] pair_ahead      = {1'b0, pair_used_next} + {4'd0, r_valid} + {4'd0, d_valid};
    wire [4:0] trans_ahead     = {1'b0, trans_used_next} + {4'd0, r_valid & r_opens} +
                                 {4'd0, d_valid & d_opens};

    always @(posedge clk) begin
        if (rst) begin
            pair_room_picked  <= 1'b0;
            pair_room_idle    <= 1'b0;
            trans_room_picked <= 1'b0;
            trans_room_idle   <= 1'b0;
            r_opens           <= 1'b0;
            d_opens           <= 1'b0;
        end else begin
            pair_room_picked  <= pair_ahead <= 5'd6;
            pair_room_idle    <= pair_ahead <= 5'd7;
            trans_room_picked <= trans_ahead <= 5'd6;
            trans_room_idle   <= trans_ahead <= 5'd7;
            r_opens           <= take_topup | take_request;
            d_opens           <= r_valid & r_opens;
        end
    end

    // ------------------------------------------------------------------------
    // Pick offers
    // ------------------------------------------------------------------------
    // A side that a write stage or the head search may change in this
    // cycle is not offered a top-up, because its head may move. A side picked in this
    // cycle is busy in the next, where the pick checks it again.
    wire [SIDES-1:0] w_ends  = {SIDES{w_valid}} & w_hot;
    wire [SIDES-1:0] touched = w_ends |
                               ({SIDES{search_valid[4]}} & search_hot[4 * SIDES - 1 -: SIDES]);

    // busy state of the next cycle, apart from this cycle's pick
    wire [SIDES-1:0] busy_next = side_busy & ~w_ends;

    // The request offer is checked against the side state of the pick
    // cycle. A side cleared in the last cycle stays blocked for this one,
    // because the offer may still hold a request that the clear dropped.
    // side_blocked is side_busy | demote_valid | list_busy | clear_held,
    // registered from their next values, so that the check of the offer is
    // an AND-OR over its one-hot side.
    reg  [SIDES-1:0] clear_held;
    reg  [SIDES-1:0] side_blocked;
    reg  [SIDES-1:0] blocked_next;

    always @(*)
        for (s = 0; s < SIDES; s = s + 1)
            if (w_act & (w_side == s[4:0]))
                blocked_next[s] = ((demote_valid[s] | w_demote_set) & ~w_demote_clear) |
                                  ((list_busy[s] | w_list_command) & ~w_list_done);
            else
                blocked_next[s] = demote_valid[s] | list_busy[s];

    always @(posedge clk)
        if (rst) begin
            clear_held   <= {SIDES{1'b0}};
            side_blocked <= {SIDES{1'b0}};
        end else begin
            clear_held   <= clear_side;
            side_blocked <= blocked_next | busy_next | clear_side |
                            ({SIDES{take_any}} & pick_hot);
        end

    assign offer_blocked = at_side(side_blocked, offer_hot);

    // A waiting demote never changes, so its offer needs no such check.
    // Both offers leave out a side whose write stage ends in this cycle, one
    // cycle longer than needed, to keep the decode off this path.
    wire [SIDES-1:0] demote_wanted = demote_valid & ~side_busy;
    // The word read while no demote waits is unused, at side 16.
    wire [SIDES-1:0] demote_first  = lowest_hot(demote_wanted);
    wire [4:0]       demote_side   = (demote_wanted != {SIDES{1'b0}}) ?
                                     index_of(demote_first) : 5'd16;
    wire [SIDES-1:0] topup_wanted  = work & ~side_busy & ~demote_valid & ~list_busy & ~touched;
    wire [SIDES-1:0] topup_first   = lowest_hot(topup_wanted);
    wire [4:0]       topup_side    = index_of(topup_first);

    // demote word from block RAM, and its key from the LUT RAM copy
    always @(posedge clk) begin
        demote_offer_entry <= demote_memory[demote_side];
        demote_offer_key   <= demote_key[demote_side];
    end

    wire [2:0]  trans_after = next_slot + 3'd1;
    wire [19:0] next_tick   = tick_read[19:0];
    wire [19:0] after_tick  = tick_read[39:20];
    wire        got_next    = trans_got_qty[next_slot] & trans_got_count[next_slot];
    wire        got_after   = trans_got_qty[trans_after] & trans_got_count[trans_after];

    always @(posedge clk) begin
        if (rst) begin
            offer_valid        <= 1'b0;
            trans_offer_valid  <= 1'b0;
            demote_offer_valid <= 1'b0;
            topup_offer_valid  <= 1'b0;
        end else begin
            // The newest intake is offered at once when nothing older waits.
            // A retried request is older than the offer, so it withholds it.
            if (take_request) begin
                offer_valid <= ~w_retry & (later_any | intake_take);
                offer_index <= later_any ? ring_second : ring_back;
                offer_side  <= later_any ? ring_side[5 * ring_second +: 5] : intake_side;
                offer_hot   <= later_any ? ring_hot[SIDES * ring_second +: SIDES] : intake_hot;
                offer_key   <= later_any ? ring_key[18 * ring_second +: 18] : back_key;
            end else begin
                offer_valid <= ~w_retry & (ring_any | intake_take);
                offer_index <= ring_any ? ring_oldest : ring_back;
                offer_side  <= ring_any ? ring_side[5 * ring_oldest +: 5] : intake_side;
                offer_hot   <= ring_any ? ring_hot[SIDES * ring_oldest +: SIDES] : intake_hot;
                offer_key   <= ring_any ? ring_key[18 * ring_oldest +: 18] : back_key;
            end

            // offered once both words are in
            if (take_trans) begin
                trans_offer_valid   <= (trans_next + 4'd1 != trans_tail) & got_after;
                trans_offer_slot    <= trans_after;
                trans_offer_side    <= after_tick[19:15];
                trans_offer_hot     <= hot_read[2 * SIDES - 1 -: SIDES];
                trans_offer_rank    <= after_tick[14:0];
                trans_offer_modify  <= trans_modify[trans_after];
                trans_offer_blocked <= at_side(busy_next, hot_read[2 * SIDES - 1 -: SIDES]);
                trans_offer_dead    <= trans_dead[trans_after];
            end else begin
                trans_offer_valid   <= (trans_next != trans_tail) & got_next;
                trans_offer_slot    <= next_slot;
                trans_offer_side    <= next_tick[19:15];
                trans_offer_hot     <= hot_read[SIDES - 1:0];
                trans_offer_rank    <= next_tick[14:0];
                trans_offer_modify  <= trans_modify[next_slot];
                trans_offer_blocked <= at_side(busy_next, hot_read[SIDES - 1:0]);
                trans_offer_dead    <= trans_dead[next_slot];
            end

            demote_offer_valid <= demote_wanted != {SIDES{1'b0}};
            demote_offer_side  <= demote_side;
            demote_offer_hot   <= demote_first;

            topup_offer_valid  <= topup_wanted != {SIDES{1'b0}};
            topup_offer_side   <= topup_side;
            topup_offer_hot    <= topup_first;
            topup_offer_list   <= at_side(list_source, topup_first);
        end
    end

    // ------------------------------------------------------------------------
    // Transaction table bookkeeping
    // ------------------------------------------------------------------------
    wire       lane0_mine = ps_rsp_valid[0] & ~ps_rsp_tag[7];
    wire       lane1_mine = ps_rsp_valid[1] & ~ps_rsp_tag[15];
    wire [2:0] lane0_slot = ps_rsp_tag[3:1];
    wire [2:0] lane1_slot = ps_rsp_tag[11:9];

    // The manager's words come back in request order, each quantity word
    // followed by its count word, so a cycle carries at most one of each.
    wire        qty_on0     = lane0_mine & ~ps_rsp_tag[0];
    wire        qty_on1     = lane1_mine & ~ps_rsp_tag[8];
    wire        count_on0   = lane0_mine & ps_rsp_tag[0];
    wire        count_on1   = lane1_mine & ps_rsp_tag[8];
    wire        qty_in      = qty_on0 | qty_on1;
    wire        count_in    = count_on0 | count_on1;
    wire [2:0]  qty_slot    = qty_on0 ? lane0_slot : lane1_slot;
    wire [2:0]  count_slot  = count_on0 ? lane0_slot : lane1_slot;
    wire        word_error  = (lane0_mine & ps_rsp_error[0]) | (lane1_mine & ps_rsp_error[1]);
    wire [2:0]  error_slot  = (lane0_mine & ps_rsp_error[0]) ? lane0_slot : lane1_slot;

    always @(posedge clk) begin
        if (qty_in)
            trans_qty[qty_slot] <= qty_on0 ? ps_rsp_data[31:0] : ps_rsp_data[63:32];
        if (count_in)
            trans_count[count_slot] <= count_on0 ? ps_rsp_data[15:0] : ps_rsp_data[47:32];
    end

    always @(posedge clk) begin
        if (rst) begin
            trans_valid <= 8'd0;
            trans_tail  <= 4'd0;
            trans_next  <= 4'd0;
            trans_head  <= 4'd0;
            trans_used  <= 4'd0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                if (qty_in && qty_slot == s[2:0])
                    trans_got_qty[s] <= 1'b1;
                if (count_in && count_slot == s[2:0])
                    trans_got_count[s] <= 1'b1;
                if (word_error && error_slot == s[2:0])
                    trans_error[s] <= 1'b1;
                if ((clear & trans_engine[s]) != {ENGINES{1'b0}})
                    trans_dead[s] <= 1'b1;
            end

            if (take_trans)
                trans_next <= trans_next + 4'd1;

            if (w_valid & w_close) begin
                trans_valid[head_slot] <= 1'b0;
                trans_head              <= trans_head + 4'd1;
            end

            if (w_act & w_open) begin
                trans_valid[tail_slot]     <= 1'b1;
                trans_dead[tail_slot]      <= (clear & w_engine_bit) != {ENGINES{1'b0}};
                trans_modify[tail_slot]    <= w_open_modify;
                trans_got_qty[tail_slot]   <= 1'b0;
                trans_got_count[tail_slot] <= 1'b0;
                trans_error[tail_slot]     <= 1'b0;
                trans_side[tail_slot]      <= w_side;
                trans_engine[tail_slot]    <= w_engine_bit;
                trans_rank[tail_slot]      <= w_rank;
                trans_tail                  <= trans_tail + 4'd1;
            end

            trans_used <= trans_used + {3'd0, w_act & w_open} - {3'd0, w_valid & w_close};
        end
    end

    // The offers read the side, rank and one-hot side from LUT RAM copies,
    // and the busy tick search from the registers. The next and the
    // following slot have a copy each, because Yosys merges two reads of
    // one LUT RAM into one port behind a multiplexer on take_trans.
    wire [39:0]        tick_read;
    wire [2*SIDES-1:0] hot_read;
    wire [5:0]         tick_address = {trans_after, next_slot};

    generate
        for (g = 0; g < 2; g = g + 1) begin : trans_copy
            reg [19:0]      tick [0:7];
            reg [SIDES-1:0] hot  [0:7];

            always @(posedge clk)
                if (~rst & w_act & w_open) begin
                    tick[tail_slot] <= {w_side, w_rank};
                    hot[tail_slot]  <= w_hot;
                end

            assign tick_read[20 * g +: 20]      = tick[tick_address[3 * g +: 3]];
            assign hot_read[SIDES * g +: SIDES] = hot[tick_address[3 * g +: 3]];
        end
    endgenerate

    // The changes of a transaction are LUT RAM with one write port, shared
    // by the open and the merge, which never come from the same item.
    wire [52:0] merge_sum = trans_sum[w_merge_slot];

    always @(posedge clk)
        if (~rst & w_act & (w_open | w_merge))
            trans_sum[w_open ? tail_slot : w_merge_slot] <=
                w_open ? {w_change, w_delta}
                       : {merge_sum[52:36] + w_change, merge_sum[35:0] + w_delta};

    // ------------------------------------------------------------------------
    // Page-store request queue
    // ------------------------------------------------------------------------
    wire [14:0] w_tick = w_side[0] ? w_rank : ~w_rank;

    always @(posedge clk)
        if (w_act & w_push)
            pair_data[pair_back] <= {w_push_write, w_side, w_tick, w_push_qty, w_push_count,
                                     tail_slot};

    wire [PAIR_W-1:0] pair_head = pair_data[pair_front];
    wire              pair_any  = pair_used != 4'd0;

    wire        list_request;
    wire        list_write;
    wire [20:0] list_address;
    wire [31:0] list_wdata;
    wire [7:0]  list_tag;

    // The overflow list and the pairs share the port, alternating when both
    // have work.
    reg  list_turn;
    wire list_owns  = list_request & (~pair_any | list_turn);
    wire port_taken = ps_req_ready[0];
    wire list_taken = list_owns & port_taken;
    wire pair_taken = pair_any & ~list_owns & port_taken;

    wire [2:0] pair_slot = pair_head[2:0];

    assign ps_req_valid = {pair_any & ~list_owns & ps_req_ready[0], list_owns | pair_any};
    assign ps_req_write = {pair_head[PAIR_W-1], list_owns ? list_write : pair_head[PAIR_W-1]};
    assign ps_req_addr  = {pair_head[PAIR_W-2 -: 20], 1'b1,
                           list_owns ? list_address : {pair_head[PAIR_W-2 -: 20], 1'b0}};
    assign ps_req_wdata = {16'd0, pair_head[18:3], list_owns ? list_wdata : pair_head[50:19]};
    assign ps_req_tag   = {4'd0, pair_slot, 1'b1, list_owns ? list_tag : {4'd0, pair_slot, 1'b0}};

    always @(posedge clk) begin
        if (rst) begin
            pair_front <= 3'd0;
            pair_back  <= 3'd0;
            pair_used  <= 4'd0;
            list_turn  <= 1'b0;
        end else begin
            if (w_act & w_push)
                pair_back <= pair_back + 3'd1;
            if (pair_taken)
                pair_front <= pair_front + 3'd1;
            pair_used <= pair_used + {3'd0, w_act & w_push} - {3'd0, pair_taken};
            if (list_request & pair_any & port_taken)
                list_turn <= ~list_owns;
        end
    end

    // ------------------------------------------------------------------------
    // Overflow list
    // ------------------------------------------------------------------------
    spill_overflow #(
        .SIDES (SIDES),
        .LIMIT (OVERFLOW)
    ) overflow (
        .clk             (clk),
        .rst             (rst),
        .clear_side      (clear_side),
        .cmd_valid       (w_act & w_list_command),
        .cmd_ready       (list_ready),
        .cmd_op          (w_list_op),
        .cmd_side        (w_side),
        .cmd_near        (w_list_near),
        .cmd_price       (w_list_price),
        .cmd_qty         (w_list_qty),
        .cmd_count       (w_list_change),
        .cmd_level_count (w_list_count),
        .cmd_full        (w_list_full),
        .done_valid      (list_done_valid),
        .done_take       (take_list),
        .done_side       (list_done_side),
        .done_hot        (list_done_hot),
        .done_pop        (list_done_pop),
        .done_found      (list_done_found),
        .done_created    (list_done_created),
        .done_removed    (list_done_removed),
        .done_rejected   (list_done_rejected),
        .done_price      (list_done_price),
        .done_qty        (list_done_qty),
        .done_count      (list_done_count),
        .fault_error     (list_fault),
        .fault_engine    (list_fault_engine),
        .any_level       (list_any),
        .near_level      (list_near),
        .req_valid       (list_request),
        .req_taken       (list_taken),
        .req_write       (list_write),
        .req_addr        (list_address),
        .req_wdata       (list_wdata),
        .req_tag         (list_tag),
        .rsp_valid       ({ps_rsp_valid[1] & ps_rsp_tag[15], ps_rsp_valid[0] & ps_rsp_tag[7]}),
        .rsp_data        (ps_rsp_data),
        .rsp_word        ({ps_rsp_tag[9:8], ps_rsp_tag[1:0]})
    );

    // ========================================================================
    // Engine outputs
    // ========================================================================
    // The answers and error flags leave from the write-stage registers. The
    // answer's engine select is a register of its own, loaded with the write
    // stage, so the path into the engines starts at a flop. An engine cleared
    // in the write cycle ignores the answer itself, and the book path drops
    // its error flags, so no clear reaches these outputs.
    reg [ENGINES-1:0] answer_to;

    always @(posedge clk)
        if (rst)
            answer_to <= {ENGINES{1'b0}};
        else
            answer_to <= d_engine_hot & {ENGINES{d_valid & d_live & ~(|(clear & d_engine_hot)) &
                                                 ~drop & answer}};

    always @(*) begin
        refill_valid = answer_to;
        stale        = {ENGINES{1'b0}};
        deep_error   = {ENGINES{1'b0}};
        stale[w_engine]      = w_act & w_raise_stale;
        deep_error[w_engine] = w_act & w_raise_error;
        deep_error[list_fault_engine] = deep_error[list_fault_engine] | list_fault;
        refill_side  = w_side[0];
        refill_empty = w_answer_empty;
        refill_price = w_answer_price;
        refill_qty   = w_answer_qty;
        refill_count = w_answer_count;
    end

endmodule
