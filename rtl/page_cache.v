// ============================================================================
// page_cache.v    Deep levels of one engine or an engine pair
// ============================================================================
module page_cache #(
    parameter PAIRED = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [PAIRED:0]         clear,
    input  wire [64*PAIRED+63:0]   base,

    input  wire [PAIRED:0]         mgr_valid,
    output wire [PAIRED:0]         mgr_ready,
    input  wire [2*PAIRED+1:0]     mgr_kind,
    input  wire [PAIRED:0]         mgr_side,
    input  wire [32*PAIRED+31:0]   mgr_price,
    input  wire [33*PAIRED+32:0]   mgr_qty,
    input  wire [2*PAIRED+1:0]     mgr_count,
    input  wire [16*PAIRED+15:0]   mgr_level_count,

    output wire [PAIRED:0]         refill_valid,
    output wire [PAIRED:0]         refill_side,
    output wire [PAIRED:0]         refill_empty,
    output wire [32*PAIRED+31:0]   refill_price,
    output wire [32*PAIRED+31:0]   refill_qty,
    output wire [16*PAIRED+15:0]   refill_count,
    output wire [PAIRED:0]         stale,
    output wire [PAIRED:0]         deep_error,

    output wire                    store_valid,
    input  wire                    store_ready,
    output wire                    store_write,
    output wire [PAIRED:0]         store_side,
    output wire [14:0]             store_tick,
    output wire [31:0]             store_qty,
    output wire [15:0]             store_count,
    output wire [4:0]              store_tag,
    input  wire                    answer_valid,
    input  wire [4:0]              answer_tag,
    input  wire [31:0]             answer_qty,
    input  wire [15:0]             answer_count,
    input  wire                    answer_error
);

    localparam ENGINES = PAIRED + 1;
    localparam SIDES   = 2 * ENGINES;
    localparam SB      = PAIRED + 1;

    localparam [1:0] KIND_DEEP   = 2'd0;
    localparam [1:0] KIND_SPILL  = 2'd1;
    localparam [1:0] KIND_REFILL = 2'd2;
    localparam [1:0] KIND_DEMOTE = 2'd3;

    localparam [4:0] S_IDLE           = 5'd0;
    localparam [4:0] S_LEVEL_WAIT     = 5'd1;
    localparam [4:0] S_LEVEL_DECIDE   = 5'd2;
    localparam [4:0] S_QUEUE_COMPARE  = 5'd3;
    localparam [4:0] S_QUEUE_DECIDE   = 5'd4;
    localparam [4:0] S_QUEUE_ADD      = 5'd5;
    localparam [4:0] S_QUEUE_UPDATE   = 5'd6;
    localparam [4:0] S_STORE          = 5'd7;
    localparam [4:0] S_COMPLETE       = 5'd9;
    localparam [4:0] S_REMOVE         = 5'd11;
    localparam [4:0] S_TOPUP_WAIT     = 5'd12;
    localparam [4:0] S_TOPUP_COMMIT   = 5'd13;
    localparam [4:0] S_TAKE_WAIT      = 5'd14;
    localparam [4:0] S_TAKE_COMMIT    = 5'd15;
    localparam [4:0] S_SEARCH_GROUP   = 5'd16;
    localparam [4:0] S_SEARCH_WAIT    = 5'd17;
    localparam [4:0] S_SEARCH_PAGE    = 5'd18;
    localparam [4:0] S_HEAD_WAIT      = 5'd19;
    localparam [4:0] S_HEAD_LOAD      = 5'd20;
    localparam [4:0] S_SEARCH_ADDRESS = 5'd21;
    localparam [4:0] S_HEAD_ADDRESS   = 5'd22;
    localparam [4:0] S_SEARCH_START   = 5'd23;
    localparam [4:0] S_TAKE_ADDRESS   = 5'd24;
    localparam [4:0] S_HEAD_FOLLOW    = 5'd25;


    localparam [1:0] PHASE_SEARCH = 2'd0;
    localparam [1:0] PHASE_UP     = 2'd1;
    localparam [1:0] PHASE_DOWN   = 2'd2;
    localparam [1:0] PHASE_SKIP   = 2'd3;

    // ========================================================================
    // Helpers
    // ========================================================================
    // Lowest set bit as {any, index}, built as a tree of four-bit groups.
    // A loop over the bits mapped to a chain of twelve LUTs.
    function [2:0] lowest4;
        input [3:0] value;
        begin
            lowest4 = {|value, ~value[0] & ~value[1],
                       ~value[0] & (value[1] | (~value[2] & value[3]))};
        end
    endfunction

    function [4:0] lowest16;
        input [15:0] value;
        reg   [2:0]  low0, low1, low2, low3;
        reg   [2:0]  group;
        begin
            low0  = lowest4(value[3:0]);
            low1  = lowest4(value[7:4]);
            low2  = lowest4(value[11:8]);
            low3  = lowest4(value[15:12]);
            group = lowest4({low3[2], low2[2], low1[2], low0[2]});
            lowest16 = {group, low0[2] ? low0[1:0] : low1[2] ? low1[1:0] :
                               low2[2] ? low2[1:0] : low3[1:0]};
        end
    endfunction

    function [5:0] lowest32;
        input [31:0] value;
        reg   [4:0]  low;
        reg   [4:0]  high;
        begin
            low  = lowest16(value[15:0]);
            high = lowest16(value[31:16]);
            lowest32 = low[4] ? {2'b10, low[3:0]} : {high[4], 1'b1, high[3:0]};
        end
    endfunction

    // order list of four slots, position 0 the best
    function [7:0] order_insert;
        input [7:0] order;
        input [2:0] position;
        input [1:0] slot;
        integer i;
        begin
            order_insert[1:0] = position == 3'd0 ? slot : order[1:0];
            for (i = 1; i < 4; i = i + 1)
                if (i < position)
                    order_insert[2*i +: 2] = order[2*i +: 2];
                else if (position == i[2:0])
                    order_insert[2*i +: 2] = slot;
                else
                    order_insert[2*i +: 2] = order[2*(i-1) +: 2];
        end
    endfunction

    function [7:0] order_remove;
        input [7:0] order;
        input [1:0] position;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                if (i < position)
                    order_remove[2*i +: 2] = order[2*i +: 2];
                else if (i < 3)
                    order_remove[2*i +: 2] = order[2*i+2 +: 2];
                else
                    order_remove[2*i +: 2] = order[7:6];
        end
    endfunction

    function [3:0] order_used;
        input [7:0] order;
        input [2:0] count;
        integer i;
        begin
            order_used = 4'd0;
            for (i = 0; i < 4; i = i + 1)
                if (i < count)
                    order_used[order[2*i +: 2]] = 1'b1;
        end
    endfunction

    // ========================================================================
    // Local reset
    // ========================================================================
    wire reset;

    reset_copy reset_local (
        .clk     (clk),
        .rst_in  (rst),
        .rst_out (reset)
    );

    // ========================================================================
    // Per-side state
    // ========================================================================
    wire [32*SIDES-1:0] base_q;
    wire [SIDES-1:0]    head_valid;
    wire [15*SIDES-1:0] head_rank;
    wire [4*SIDES-1:0]  group_flags;
    wire [3*SIDES-1:0]  queue_count;
    wire [8*SIDES-1:0]  queue_order;
    wire [4*SIDES-1:0]  queue_landing;
    wire [4*SIDES-1:0]  queue_outside;
    wire [4*SIDES-1:0]  queue_ahead;
    wire [7*SIDES-1:0]  store_count_q;
    wire [7*SIDES-1:0]  store_ahead;
    wire [7*SIDES-1:0]  outside_count;
    wire [SIDES-1:0]    store_any;
    wire [SIDES-1:0]    store_any_ahead;
    reg  [2*ENGINES-1:0] clear_count;

    wire [SIDES-1:0] side_clear;
    genvar gs;
    generate
        for (gs = 0; gs < SIDES; gs = gs + 1) begin : side_map
            assign side_clear[gs] = clear[gs / 2];
        end
    endgenerate

    // ========================================================================
    // Memories
    // ========================================================================
    // Tick masks and page summaries. Both are read through the RAM output
    // and a flop, and a word read under a clear summary or group bit counts
    // as zero, so a clear only has to drop the group flags.
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [15:0] mask_ram    [0:SIDES*2048-1];
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [31:0] summary_ram [0:SIDES*64-1];
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [79:0] store_ram   [0:SIDES*64-1];
    (* syn_ramstyle = "block_ram", no_rw_check *) reg [31:0] queue_price_out [0:SIDES*4-1];

    (* syn_ramstyle = "distributed" *) reg [15:0] group_ram       [0:SIDES*4-1];
    (* syn_ramstyle = "distributed" *) reg [31:0] queue_price_seq [0:SIDES*4-1];
    (* syn_ramstyle = "distributed" *) reg [47:0] queue_words     [0:SIDES*4-1];
    (* syn_ramstyle = "distributed" *) reg [14:0] queue_rank      [0:SIDES*4-1];
    (* syn_ramstyle = "distributed" *) reg [57:0] table_sum       [0:7];
    (* syn_ramstyle = "distributed" *) reg [48:0] table_answer    [0:7];
    (* syn_ramstyle = "distributed" *) reg [14+SB:0] table_key    [0:7];

    // ========================================================================
    // Engine channels
    // ========================================================================
    reg [ENGINES-1:0]    channel_valid;
    reg [ENGINES-1:0]    channel_ready;
    reg [2*ENGINES-1:0]  channel_kind;
    reg [ENGINES-1:0]    channel_side;
    reg [32*ENGINES-1:0] channel_price;
    reg [33*ENGINES-1:0] channel_qty;
    reg [2*ENGINES-1:0]  channel_change;
    reg [16*ENGINES-1:0] channel_level;
    reg [ENGINES-1:0]    channel_inside;
    reg [ENGINES-1:0]    channel_ahead;
    reg [15*ENGINES-1:0] channel_rank;
    reg [ENGINES-1:0]    channel_request;
    reg [ENGINES-1:0]    channel_refill;

    wire [ENGINES-1:0] consume_request;
    wire [ENGINES-1:0] consume_refill;
    wire [ENGINES-1:0] consume_next;
    wire [ENGINES-1:0] update_now;

    assign mgr_ready = channel_ready & {ENGINES{~reset}};

    genvar ge;
    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : channel
            wire [31:0] price     = mgr_price[32*ge +: 32];
            wire [31:0] side_base = mgr_side[ge] ? base_q[64*ge+32 +: 32] : base_q[64*ge +: 32];
            wire [32:0] offset    = {1'b0, price} - {1'b0, side_base};
            wire        below     = offset[32];
            wire        above     = ~offset[32] & (|offset[31:15]);
            wire        accept    = mgr_valid[ge] & channel_ready[ge] & ~clear[ge];

            wire valid_next = ~clear[ge] & (accept | (channel_valid[ge] & ~consume_request[ge] &
                                                     ~consume_refill[ge]));
            wire [1:0] kind_next = accept ? mgr_kind[2*ge +: 2] : channel_kind[2*ge +: 2];

            always @(posedge clk) begin
                if (reset) begin
                    channel_valid[ge]   <= 1'b0;
                    channel_ready[ge]   <= 1'b0;
                    channel_request[ge] <= 1'b0;
                    channel_refill[ge]  <= 1'b0;
                end else begin
                    channel_valid[ge]   <= valid_next;
                    channel_ready[ge]   <= ~valid_next | consume_next[ge];
                    channel_request[ge] <= valid_next & (kind_next != KIND_REFILL);
                    channel_refill[ge]  <= valid_next & (kind_next == KIND_REFILL) &
                                           ~(accept & update_now[ge]);
                end

                if (accept) begin
                    channel_kind[2*ge +: 2]    <= mgr_kind[2*ge +: 2];
                    channel_side[ge]           <= mgr_side[ge];
                    channel_price[32*ge +: 32] <= price;
                    channel_qty[33*ge +: 33]   <= mgr_qty[33*ge +: 33];
                    channel_change[2*ge +: 2]  <= mgr_count[2*ge +: 2];
                    channel_level[16*ge +: 16] <= mgr_level_count[16*ge +: 16];
                    channel_rank[15*ge +: 15]  <= mgr_side[ge] ? offset[14:0] : ~offset[14:0];
                    channel_inside[ge]         <= ~below & ~above;
                    // better than the window: below the ask base or above the bid window
                    channel_ahead[ge]          <= mgr_side[ge] ? below : above;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Transaction table
    // ========================================================================
    wire [7:0]       table_valid;
    wire [7:0]       table_arrived;
    wire [7:0]       table_landing;
    wire [7:0]       table_void;
    wire [8*SB-1:0]  table_side;
    wire [8*15-1:0]  table_rank;
    reg [2:0]        table_head;
    reg [2:0]        table_tail;

    // open entries, counted so that the full flag comes from a flop
    reg [3:0]        table_used;
    reg              table_full;

    // The head's side and rank are read from a LUT RAM copy of the
    // entries' fields rather than through a select over the eight entries.
    wire [SB-1:0] head_side;
    wire [14:0]   head_key_rank;
    assign {head_side, head_key_rank} = table_key[table_head];
    // The completion and the fill read the head entry's answer straight
    // from its LUT RAM, and the completion its sum from the sum port, which
    // points at the head in every idle cycle. The head's registered state is
    // a cycle old after the head moves, so neither a completion nor a fill
    // acts then.
    wire [48:0]   head_answer = table_answer[table_head];
    reg           head_moved;
    wire [48:0]   answer_word = {answer_error, answer_count, answer_qty};
    always @(posedge clk)
        if (answer_valid)
            table_answer[answer_tag[2:0]] <= answer_word;

    // ========================================================================
    // Page-store requests
    // ========================================================================
    // Two registered entries. An item that can send a request is picked only
    // while at most one is held, so its own request always finds room.
    reg [1:0]        fifo_count;
    reg [68+SB:0]    fifo_first;
    reg [68+SB:0]    fifo_second;

    wire             fifo_room = ~fifo_count[1];
    reg              push_valid;
    reg  [68+SB:0]   push_entry;

    assign store_valid = fifo_count != 2'd0 && !reset;
    assign {store_write, store_side, store_tick, store_count, store_qty, store_tag} = fifo_first;

    // The entries take the offered request whenever they may, and only the
    // count waits on the decision, so push_valid drives two flops.
    wire             fifo_pop = store_valid & store_ready;
    always @(posedge clk) begin
        if (fifo_pop || fifo_count == 2'd0)
            fifo_first <= fifo_pop && fifo_count == 2'd2 ? fifo_second : push_entry;
        if (!(fifo_count == 2'd2 && !fifo_pop))
            fifo_second <= push_entry;

        if (reset)
            fifo_count <= 2'd0;
        else
            fifo_count <= fifo_count + {1'b0, push_valid} - {1'b0, fifo_pop};
    end

    // ========================================================================
    // Sequencer registers
    // ========================================================================
    reg [31:0]    at;
    reg [SB-1:0]  current;
    reg [14:0]    rank_q;
    reg [1:0]     level_kind;
    reg [31:0]    level_price;
    reg [32:0]    level_qty;
    reg [1:0]     level_change;
    reg [15:0]    level_count;
    reg           level_inside;
    reg           level_ahead;
    reg           compare_better;
    reg           compare_equal;
    reg           hit;
    reg           beyond_queue;

    // route of a level item, from flags set in its wait cycle
    reg           plan_deep;
    reg           plan_spill;
    reg           plan_queue;
    reg           plan_empty;
    reg           plan_tail_landing;
    reg           plan_outside_block;
    reg           plan_new_ok;
    reg           plan_fast;
    reg           plan_match;
    reg           plan_place;
    reg           topup_clear;
    reg           head_here;
    reg           head_beaten;
    wire          route_head   = plan_spill & plan_queue & ~plan_fast & ~beyond_queue &
                                 compare_better;
    wire          route_scan   = plan_queue & ~plan_fast & ~beyond_queue & ~route_head &
                                 (plan_spill | compare_better | compare_equal);
    wire          route_fast   = plan_match | plan_place;
    wire          route_append = ~route_head & ~route_scan & ~route_fast & plan_empty;
    reg [2:0]     hit_index;
    reg [2:0]     position;
    reg [40:0]    result_qty;
    reg [18:0]    result_count;
    reg           result_parity;
    reg [31:0]    topup_price;
    reg [6:0]     take_index;

    // The demoted level, at most one in the whole cache, waits in the
    // level registers. Only completions, which leave them alone, may be
    // picked before it.
    reg           demote_valid;
    reg [SB-1:0]  demote_side;
    reg [14:0]    demote_rank;

    wire          current_ask    = current[0];
    // Items carry their rank, and the tick of a request, demote or top-up
    // is formed from it wherever a tick is needed.
    wire [14:0]   level_tick     = current_ask ? rank_q : ~rank_q;
    wire          current_engine = (PAIRED != 0) & current[SB-1];

    wire [31:0]   current_base     = base_q[32*current +: 32];
    wire [2:0]    current_qcount   = queue_count[3*current +: 3];
    wire [1:0]    current_first    = queue_order[8*current +: 2];
    wire [1:0]    current_last     = queue_order[8*current + 6 +: 2];
    wire [3:0]    current_landing  = queue_landing[4*current +: 4];
    wire [3:0]    current_outside  = queue_outside[4*current +: 4];
    wire [3:0]    current_ahead_q  = queue_ahead[4*current +: 4];
    wire [3:0]    current_gflags   = group_flags[4*current +: 4];
    wire [6:0]    current_stored   = store_count_q[7*current +: 7];
    wire [6:0]    current_outcount = outside_count[7*current +: 7];
    wire          current_hvalid   = head_valid[current];
    wire [14:0]   current_hrank    = head_rank[15*current +: 15];
    wire          current_clear    = side_clear[current];

    // Registered views of the current side, valid from the second cycle
    // of an item. The order and count follow the side's own next state, so
    // they include a pop or a fill of the cycle before. The landing flags
    // are the side's own registers.
    reg  [7:0]    view_order;
    reg  [2:0]    view_count;
    wire [3:0]    view_landing = current_landing;
    reg  [3:0]    view_gflags;
    reg  [6:0]    view_stored;
    reg  [6:0]    view_store_ahead;
    always @(posedge clk) begin
        view_gflags      <= current_gflags;
        view_stored      <= current_stored;
        view_store_ahead <= store_ahead[7*current +: 7];
    end
    wire          view_full   = view_count == 3'd4;
    reg           view_ahead;
    always @(posedge clk)
        view_ahead <= store_any_ahead[current];

    // a take from the store must still be the better source
    wire          take_ok = at[S_TAKE_COMMIT] && !current_clear && !view_full &&
                            view_stored != 7'd0 && (view_ahead || view_gflags == 4'd0);

    // ========================================================================
    // Pick
    // ========================================================================
    reg           request_turn;
    reg [1:0]     side_turn;

    // The head entry's state is registered like its answer, so the pick
    // starts from flops. It is one cycle old only after the head moves,
    // and a completion is held off in that cycle.
    reg           complete_armed;
    reg  [SB-1:0] fill_side;
    reg  [14:0]   head_rank_q;
    always @(posedge clk) begin
        complete_armed <= table_valid[table_head] & ~table_landing[table_head] &
                          (table_arrived[table_head] | (answer_valid && answer_tag[2:0] == table_head)) &
                          ~table_void[table_head] &
                          ~side_clear[head_side];
        head_rank_q    <= head_key_rank;
    end

    wire          complete_ready = complete_armed & ~head_moved & ~side_clear[fill_side] & fifo_room;
    wire          demote_ready   = demote_valid & ~side_clear[demote_side] & fifo_room;

    wire [ENGINES-1:0] request_ready;
    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : request_check
            assign request_ready[ge] = channel_request[ge] & ~clear[ge] & fifo_room & ~demote_valid;
        end
    endgenerate

    wire          request_engine = (PAIRED != 0) &&
                                   (request_ready[ENGINES-1] && (request_turn || !request_ready[0]));

    wire          refill_engine;
    wire [SB-1:0] request_side;
    wire [SB-1:0] refill_slot_side;
    generate
        if (PAIRED != 0) begin : pair_sides
            assign request_side     = {request_engine, channel_side[request_engine]};
            assign refill_slot_side = {refill_engine, channel_side[refill_engine]};
        end else begin : single_sides
            assign request_side     = channel_side[0];
            assign refill_slot_side = channel_side[0];
        end
    endgenerate

    // A search or top-up is picked without looking at the table, the
    // request queue or a clear of its side, to keep the pick short. Each
    // checks its own conditions again before it writes and is dropped
    // otherwise. The candidate flags are registered from each side's next
    // state, so they are exact in the cycle of the pick.
    wire [SIDES-1:0] search_ready;
    wire [SIDES-1:0] topup_ready;
    wire [SIDES-1:0] topup_store;

    // One-hot grant of the first ready side at or after the turn, so that
    // an open head cannot hold off the others. The grants select the
    // side's values with and-or terms, which keeps the pick shallow.
    function [3:0] rotate_grant;
        input [3:0] ready;
        input [1:0] turn;
        integer i;
        integer k;
        reg     ahead;
        reg [1:0] distance_i;
        reg [1:0] distance_k;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                ahead      = 1'b0;
                distance_i = i[1:0] - turn;
                for (k = 0; k < 4; k = k + 1) begin
                    distance_k = k[1:0] - turn;
                    if (distance_k < distance_i)
                        ahead = ahead | ready[k];
                end
                rotate_grant[i] = ready[i] & ~ahead;
            end
        end
    endfunction

    wire [3:0] search_wide  = {{(4-SIDES){1'b0}}, search_ready};
    wire [3:0] topup_wide   = {{(4-SIDES){1'b0}}, topup_ready};
    wire [3:0] search_grant = rotate_grant(search_wide, side_turn);
    wire [3:0] topup_grant  = rotate_grant(topup_wide, side_turn);
    wire       search_any   = |search_ready;
    wire       topup_any    = |topup_ready;

    reg  [SB-1:0] search_side;
    reg  [SB-1:0] topup_side;
    reg  [14:0]   topup_rank;
    reg           topup_take;
    integer g;
    always @(*) begin
        search_side = {SB{1'b0}};
        topup_side  = {SB{1'b0}};
        topup_rank  = 15'd0;
        topup_take  = 1'b0;
        for (g = 0; g < SIDES; g = g + 1) begin
            search_side = search_side | ({SB{search_grant[g]}} & g[SB-1:0]);
            topup_side  = topup_side | ({SB{topup_grant[g]}} & g[SB-1:0]);
            topup_rank  = topup_rank | ({15{topup_grant[g]}} & head_rank[15*g +: 15]);
            topup_take  = topup_take | (topup_grant[g] & topup_store[g]);
        end
    end

    // ========================================================================
    // Shared datapath
    // ========================================================================
    // requested actions, applied in the clocked block of the sequencer
    reg           do_insert;
    reg  [2:0]    insert_position;
    reg           do_new_level;
    reg           do_remove_level;
    reg           do_merge;
    reg           do_open;
    reg           do_error;
    reg           do_stale;
    reg           do_consume;
    reg  [31:0]   next_at;

    // transaction close, assigned with the transaction entries
    wire          table_close;

    // Queue slot for the comparator and the word reads. The slot register
    // holds the first compare's slot from the idle cycle, then the compared
    // or matched entry. Its select is registered from the next step, so the
    // word read into the update adder passes one select. Other steps read
    // the worst entry, for a demote.
    reg  [1:0]  position_slot;
    reg         slot_select;
    wire [1:0]  compare_slot = slot_select ? position_slot : view_order[7:6];

    // The first compare is with the head for a spill and the frontier for
    // anything else. No refill of that engine can move the queue meanwhile.
    wire [7:0]  wait_order = queue_order[8*request_side +: 8];
    wire [1:0]  wait_last  = queue_count[3*request_side +: 2] - 2'd1;
    wire [1:0]  wait_slot  = channel_kind[2*request_engine +: 2] == KIND_SPILL ? wait_order[1:0] :
                                                                               wait_order[2*wait_last +: 2];

    // the slots in use on the waiting request's side, for the rank compare
    reg  [3:0]  wait_used;
    always @(posedge clk)
        wait_used <= order_used(wait_order, queue_count[3*request_side +: 3]);

    // Prices have a copy for the sequencer and one for the refill port, so
    // the compare's read address passes through no select. The words are
    // read by the sequencer only in steps that hold the refill port off,
    // so they have one read port, turned to the refill port otherwise.
    reg  [SB+1:0] words_address;
    wire [47:0] words_read    = queue_words[words_address];
    wire [31:0] slot_price    = queue_price_seq[{current, compare_slot}];
    wire [47:0] slot_words    = words_read;
    wire [14:0] slot_rank     = queue_rank[{current, compare_slot}];

    // store scan data, one register after the RAM output
    reg  [79:0] store_data;
    // Both orders are compared as subtractions on their own carry chains,
    // and equality is taken from the two. Written as comparisons, they were
    // merged into one subtraction with a wide zero test behind it.
    wire [32:0] below_slot    = {1'b0, level_price} - {1'b0, slot_price};
    wire [32:0] above_slot    = {1'b0, slot_price} - {1'b0, level_price};
    wire        compare_less  = below_slot[32];
    wire        compare_more  = above_slot[32];
    wire        compare_same  = ~compare_less & ~compare_more;
    wire        better_now    = current_ask ? compare_less : compare_more;

    // The store scan has its own comparators. Sharing the queue's through
    // a select on the price put the select on the compare path behind the
    // LUT RAM read, which missed 111.1 MHz on seed 1.
    wire [32:0] below_entry   = {1'b0, level_price} - {1'b0, store_data[79:48]};
    wire [32:0] above_entry   = {1'b0, store_data[79:48]} - {1'b0, level_price};
    wire        scan_less     = below_entry[32];
    wire        scan_more     = above_entry[32];
    wire        scan_equal    = ~scan_less & ~scan_more;

    // Table compare on the current item's tick. A tick has at most one open
    // read-modify-write, so the match is encoded by or terms. Encoded by
    // priority, the compares were rebuilt into each index bit.
    wire [7:0] table_match;
    genvar gm;
    generate
        for (gm = 0; gm < 8; gm = gm + 1) begin : table_compare
            assign table_match[gm] = table_valid[gm] & ~table_landing[gm] & ~table_void[gm] &
                                     table_side[SB*gm +: SB] == current &&
                                     table_rank[15*gm +: 15] == rank_q;
        end
    endgenerate

    wire [2:0] match_index = {|(table_match & 8'hf0), |(table_match & 8'hcc),
                              |(table_match & 8'haa)};

    // Queue compare by rank. Each slot keeps the side's ranks in its own
    // LUT RAM, so a request inside the window is placed against all four
    // entries in its wait cycle. An entry outside the window is ordered by
    // its flags, and a request outside the window walks the prices from
    // the head.
    wire [59:0] entry_ranks;

    // The request's rank comes from its channel entry, which holds until
    // the item writes, so the comparators do not load rank_q.
    wire [14:0] request_rank = channel_rank[15*current_engine +: 15];
    reg  [3:0]  entry_better;
    reg  [3:0]  entry_equal;
    integer q;
    always @(*)
        for (q = 0; q < 4; q = q + 1) begin
            entry_better[q] = current_outside[q] ? current_ahead_q[q] :
                              entry_ranks[15*q +: 15] < request_rank;
            entry_equal[q]  = level_inside & ~current_outside[q] &
                              (entry_ranks[15*q +: 15] == request_rank);
        end

    wire [3:0] ahead_used   = entry_better & wait_used;
    wire [3:0] equal_used   = entry_equal & wait_used;
    wire [2:0] fast_position = {2'b00, ahead_used[0]} + {2'b00, ahead_used[1]} +
                               {2'b00, ahead_used[2]} + {2'b00, ahead_used[3]};
    wire [1:0] equal_slot   = {equal_used[3] | equal_used[2], equal_used[3] | equal_used[1]};
    wire       fast_now     = level_kind != KIND_DEMOTE && wait_used != 4'd0 && level_inside;

    // a level with a negative or oversized quantity, count out of range, or
    // a quantity with no orders is refused
    function sum_refused;
        input [40:0] qty;
        input [18:0] count;
        begin
            sum_refused = qty[40] | (|qty[39:32]) | count[18] | (|count[17:16]) |
                          ((|qty[31:0]) & ~(|count[15:0]));
        end
    endfunction

    // Adders. Merges, the store scan, queue updates and the top-up price
    // each have their own, so no operand select sits in front of a check.
    reg  [2:0]  sum_index;
    wire [57:0] hit_sum     = table_sum[sum_index];
    wire [18:0] change_wide = {{17{level_change[1]}}, level_change};
    wire [40:0] level_wide  = {{8{level_qty[32]}}, level_qty};

    wire [39:0] add_qty     = level_wide[39:0] + hit_sum[57:18];
    wire [17:0] add_count   = change_wide[17:0] + hit_sum[17:0];

    wire [40:0] scan_add_qty   = level_wide + {9'd0, store_data[31:0]};
    wire [18:0] scan_add_count = change_wide + {3'd0, store_data[47:32]};

    // A queue update adds its change to the entry's words as they are read
    // and checks the sum from these registers in its write cycle.
    reg  [33:0] update_qty;
    reg  [17:0] update_count;
    always @(posedge clk) begin
        update_qty   <= level_wide[33:0] + {2'd0, slot_words[31:0]};
        update_count <= change_wide[17:0] + {2'd0, slot_words[47:32]};
    end
    wire        update_error = sum_refused({{7{update_qty[33]}}, update_qty},
                                           {update_count[17], update_count});

    wire [31:0] topup_sum   = current_base + {17'd0, level_tick};

    // head moved, held through the deciding cycle of a level
    always @(posedge clk)
        head_moved <= table_close | (head_moved & at[S_LEVEL_DECIDE]);

    wire [40:0] complete_qty     = {9'd0, head_answer[31:0]} + {hit_sum[57], hit_sum[57:18]};
    wire [18:0] complete_count   = {3'd0, head_answer[47:32]} + {hit_sum[17], hit_sum[17:0]};
    // The completion's checks are taken from the result registers in its
    // own cycle, because the sum and answer come from LUT RAM reads.
    wire        result_error     = result_parity | sum_refused(result_qty, result_count);

    // ========================================================================
    // Block RAM reads
    // ========================================================================
    reg  [SB-1:0] ram_side;
    reg  [14:4]   mask_rank;
    reg  [14:9]   summary_rank;
    reg  [15:0]   mask_read;
    reg  [31:0]   summary_read;
    reg  [15:0]   mask_data;
    reg  [31:0]   summary_data;
    reg  [79:0]   store_read;
    reg  [SB+5:0] store_address;

    always @(posedge clk) begin
        mask_read    <= mask_ram[{ram_side, mask_rank}];
        summary_read <= summary_ram[{ram_side, summary_rank}];
        store_read   <= store_ram[store_address];
        mask_data    <= mask_read;
        summary_data <= summary_read;
        store_data   <= store_read;
    end

    // Effective words at the current rank are zero under a clear bit above.
    // The group word is read at the item's rank as soon as the item starts
    // and registered, so the deciding cycle sees it from a flop.
    wire [2:0]  search_word    = lowest4(current_gflags);
    wire [15:0] group_word     = group_ram[{current, rank_q[14:13]}];
    reg  [15:0] group_valid;
    reg         group_live;
    reg  [4:0]  group_next;
    reg         group_bit;

    // A search's group step and the wait cycle of a top-up or removal
    // share one encoder, and only the latter leaves out the level's group.
    wire [15:0] group_other    = group_word & ~({16{~at[S_SEARCH_GROUP]}} & (16'd1 << rank_q[12:9]));
    wire [4:0]  group_lowest   = lowest16(group_other);
    always @(posedge clk) begin
        group_valid <= current_gflags[rank_q[14:13]] ? group_word : 16'd0;
        group_bit   <= current_gflags[rank_q[14:13]] & group_word[rank_q[12:9]];
        group_live  <= current_gflags[rank_q[14:13]];
        group_next  <= group_lowest;
    end

    // The page and tick bits are decoded from rank_q a cycle after it is
    // loaded, and every item reads them two cycles after its pick or later.
    reg  [15:0] bit_of_tick;
    reg  [31:0] bit_of_page;
    always @(posedge clk) begin
        bit_of_tick <= 16'd1 << rank_q[3:0];
        bit_of_page <= 32'd1 << rank_q[8:4];
    end

    // The level's own page and tick bits are also taken from the RAM
    // outputs in the cycle after the pick, so the decisions start from flops.
    // The EBR output arrives about 4.3 ns after the clock, so only these
    // short selects and zero tests are taken from it.
    reg         page_hit;
    reg         tick_hit;
    reg         tick_alone;
    reg         page_alone;
    always @(posedge clk) begin
        page_hit   <= summary_read[rank_q[8:4]];
        tick_hit   <= mask_read[rank_q[3:0]];
        tick_alone <= (mask_read & ~(16'd1 << rank_q[3:0])) == 16'd0;
        page_alone <= (summary_read & ~(32'd1 << rank_q[8:4])) == 32'd0;
    end

    wire        page_bit       = group_bit & page_hit;
    wire        tick_present   = page_bit & tick_hit;
    wire [31:0] summary_valid  = group_bit ? summary_data : 32'd0;
    wire [15:0] mask_valid     = page_bit ? mask_data : 16'd0;

    wire [15:0] bit_of_group   = 16'd1 << rank_q[12:9];

    wire [15:0] mask_added     = mask_valid | bit_of_tick;
    wire [31:0] summary_added  = summary_valid | bit_of_page;
    wire [15:0] group_added    = group_valid | bit_of_group;
    wire [15:0] group_removed  = group_valid & ~bit_of_group;

    // The removal's next tick and page share their encoders with the
    // search's page and head steps, which take the whole word instead.
    wire [15:0] mask_removed   = mask_data & (at[S_HEAD_LOAD] ? 16'hffff :
                                              {16{page_bit}} & ~bit_of_tick);
    wire [31:0] summary_removed = summary_data & (at[S_SEARCH_PAGE] ? 32'hffffffff :
                                                  {32{group_bit}} & ~bit_of_page);
    wire [4:0]  next_tick      = lowest16(mask_removed);
    wire [5:0]  next_page      = lowest32(summary_removed);
    wire [3:0]  other_words    = current_gflags & ~(4'd1 << rank_q[14:13]);
    wire        group_emptied  = ~group_bit | page_alone;
    wire        group_kept     = group_live & group_next[4];

    // When the head's level leaves and its group empties, the next group of
    // the same group word is known from the wait cycle, so the step reads
    // its summary word at once and goes on as a search from its page step.
    // When only the page empties, the head moves to the next page of the
    // group, or to a search over the group words, in a follow step. The
    // follow step is chained so that a sparse ladder pays no extra pick.
    wire        page_emptied   = ~page_bit | tick_alone;
    wire        group_jump     = page_emptied & group_emptied & group_kept;
    wire [14:0] jump_rank      = {rank_q[14:13], group_next[3:0], 9'd0};
    reg  [5:0]  follow_page;
    reg         follow_search;
    wire [14:0] follow_rank    = {rank_q[14:9], follow_page[4:0], 4'd0};

    // search
    wire [4:0]  search_group   = group_lowest;
    wire [5:0]  search_page    = next_page;
    wire [4:0]  head_bit       = next_tick;

    // ========================================================================
    // Refill port and landing fill
    // ========================================================================
    // steps that write the queue or read its words, a flop set with the step
    reg  queue_busy;

    reg              refill_turn;
    wire [ENGINES-1:0] refill_ask;
    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : refill_check
            assign refill_ask[ge] = channel_refill[ge] & ~clear[ge];
        end
    endgenerate

    assign        refill_engine = (PAIRED != 0) &&
                                  (refill_ask[ENGINES-1] && (refill_turn || !refill_ask[0]));
    // Each side's answer is prepared a cycle ahead. Nothing but the refill
    // itself pops a side or puts a new head in front while its engine waits,
    // so a flag can only be late, which holds the refill a cycle.
    reg  [SIDES-1:0] side_takes;
    reg  [SIDES-1:0] side_empty;
    genvar gr;
    generate
        for (gr = 0; gr < SIDES; gr = gr + 1) begin : refill_ready
            wire [1:0] head_slot = queue_order[8*gr +: 2];
            always @(posedge clk) begin
                side_takes[gr] <= queue_count[3*gr +: 3] != 3'd0 && !queue_landing[4*gr + head_slot];
                side_empty[gr] <= queue_count[3*gr +: 3] == 3'd0 &&
                                  group_flags[4*gr +: 4] == 4'd0 &&
                                  !store_any[gr] &&
                                  !(demote_valid && demote_side == gr);
            end
        end
    endgenerate

    // Each engine's head slot is selected before the engine is, which keeps
    // the refill address, shared with the sequencer's word reads, short.
    wire [1:0]    refill_head;
    generate
        if (PAIRED != 0) begin : pair_heads
            wire [1:0] head_low  = queue_order[8*{1'b0, channel_side[0]} +: 2];
            wire [1:0] head_high = queue_order[8*{1'b1, channel_side[1]} +: 2];
            assign refill_head = refill_engine ? head_high : head_low;
        end else begin : single_head
            assign refill_head = queue_order[8*channel_side[0] +: 2];
        end
    endgenerate
    wire          refill_none   = side_empty[refill_slot_side];
    wire          refill_act    = |consume_refill;

    // each side's pop, formed from the engine's own request and flags
    wire [SIDES-1:0] side_popped;
    generate
        for (gr = 0; gr < SIDES; gr = gr + 1) begin : refill_pop
            localparam E = gr / 2;
            wire engine_here = gr >= 2 ? refill_engine : !refill_engine;
            wire side_here   = gr % 2 == 1 ? channel_side[E] : !channel_side[E];
            assign side_popped[gr] = !queue_busy && refill_ask[E] && engine_here && side_here &&
                                     side_takes[gr];
        end
    endgenerate
    wire [47:0]   refill_words_read = words_read;
    always @(*)
        words_address = queue_busy ? {current, compare_slot} : {refill_slot_side, refill_head};

    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : refill_consume
            wire engine_here = ge == 1 ? refill_engine : !refill_engine;
            wire serve_high  = side_takes[2*ge + 1] | side_empty[2*ge + 1];
            wire serve_low   = side_takes[2*ge] | side_empty[2*ge];
            assign consume_refill[ge] = !queue_busy && refill_ask[ge] && engine_here &&
                                        (channel_side[ge] ? serve_high : serve_low);
        end
    endgenerate

    // Landing fill, beside the sequencer. The first landing slot of the
    // head entry's side is found a cycle ahead. A side just filled skips a
    // cycle, because its slot is then one fill behind.
    reg  [1:0]         fill_slot;
    reg  [SIDES-1:0]   just_filled;
    wire [7:0]         head_order   = queue_order[8*head_side +: 8];
    wire [3:0]         head_landing = queue_landing[4*head_side +: 4];
    always @(posedge clk)
        fill_slot <= head_landing[head_order[1:0]] ? head_order[1:0] :
                     head_landing[head_order[3:2]] ? head_order[3:2] :
                     head_landing[head_order[5:4]] ? head_order[5:4] : head_order[7:6];

    // The head entry's side and state are registered like its answer, with
    // a clear of the same cycle passed straight in.
    reg           fill_ready;
    reg           fill_void;
    always @(posedge clk) begin
        fill_side  <= head_side;
        fill_void  <= table_void[table_head] | (table_valid[table_head] & side_clear[head_side]);
        fill_ready <= table_valid[table_head] &
                      (table_arrived[table_head] | (answer_valid && answer_tag[2:0] == table_head)) &
                      (table_landing[table_head] | table_void[table_head] | side_clear[head_side]);
    end

    wire          fill_act    = fill_ready && !queue_busy && !just_filled[fill_side] && !head_moved;
    wire          fill_write  = fill_act && !fill_void && !side_clear[fill_side];
    wire          fill_engine = (PAIRED != 0) & fill_side[SB-1];

    // ========================================================================
    // Sequencer
    // ========================================================================
    // one-hot pick, in an idle cycle
    wire          pick_request  = ~complete_ready & (demote_ready | (|request_ready));
    wire          pick_complete = at[S_IDLE] & complete_ready;
    wire          pick_level    = at[S_IDLE] & pick_request;
    wire          pick_other    = ~complete_ready & ~demote_ready & ~(|request_ready);
    wire          pick_search   = at[S_IDLE] & pick_other & ~demote_valid & search_any;
    wire          pick_topup    = at[S_IDLE] & pick_other & ~demote_valid & ~search_any & topup_any;
    wire          pick_take     = topup_take;
    wire          pick_store    = pick_topup & pick_take;
    wire          pick_ladder   = pick_topup & ~pick_take;
    wire          pick_valid    = pick_complete | pick_level | pick_search | pick_topup;

    // Chained top-up. A head load goes on to the top-up of its side without
    // the idle cycle of a pick while nothing else waits, so that a top-up
    // that empties its group takes 7 cycles, as the engine's refill loop
    // does, and not 8. The load cycle already reads the page and group words
    // at rank_q, and a top-up reads none of the level registers. The choice
    // is registered in the head's wait cycle to keep it off the pick and the
    // step decisions. A load that finds no level leaves the head invalid, so
    // the top-up drops itself. An item that turns up in the load cycle waits
    // for the chained top-up, as it would behind any other item.
    wire [3:0]    current_bit = 4'd1 << current;
    reg           chain_armed;
    always @(posedge clk)
        chain_armed <= at[S_HEAD_WAIT] & ~current_clear & ~complete_armed & ~demote_valid &
                       ~(|channel_request) & ~(|((search_wide | topup_wide) & ~current_bit)) &
                       ~view_full & ~view_ahead;
    wire          chain_topup = chain_armed & ~current_clear;

    // A search needs no rank, so it shares the top-up's term.
    wire          select_complete = complete_ready;
    wire          select_demote   = ~complete_ready & demote_ready;
    wire          select_request  = ~complete_ready & ~demote_ready & (|request_ready);
    wire          select_search   = pick_other & search_any;
    wire          select_topup    = pick_other & ~search_any;
    wire [SB-1:0] pick_side = ({SB{select_complete}} & fill_side) |
                              ({SB{select_demote}} & demote_side) |
                              ({SB{select_request}} & request_side) |
                              ({SB{select_search}} & search_side) |
                              ({SB{select_topup}} & topup_side);
    wire [14:0]   pick_rank = ({15{select_complete}} & head_rank_q) |
                              ({15{select_demote}} & demote_rank) |
                              ({15{select_request}} & channel_rank[15*request_engine +: 15]) |
                              ({15{pick_other}} & topup_rank);

    // Block RAM addresses, from the pick in an idle cycle. A page follow
    // reads only a mask word and a group jump only a summary word, so each
    // RAM has one registered choice besides the pick.
    always @(*) begin
        ram_side = at[S_IDLE] ? pick_side : current;
        mask_rank    = at[S_IDLE] ? pick_rank[14:4] :
                       at[S_HEAD_FOLLOW] ? follow_rank[14:4] : rank_q[14:4];
        summary_rank = at[S_IDLE] ? pick_rank[14:9] :
                       at[S_TOPUP_COMMIT] | at[S_REMOVE] ? jump_rank[14:9] : rank_q[14:9];

        if (at[S_STORE])
            store_address = {current, take_index[5:0]};
        else
            store_address = {current, current_stored[5:0] - 6'd1};
    end

    // ------------------------------------------------------------------------
    // Item decisions
    // ------------------------------------------------------------------------
    // The store is kept worst first, so its best level is the last entry.
    // A scan reads one entry a cycle from the worst end. Each entry is
    // compared and added to the change as it leaves the RAM, and acted on
    // from those registers one cycle later. Entries that move, up after an
    // insert or down after a removal, are written from scan_carry a cycle
    // after they pass, so both moves take their data from one register.
    reg  [2:0]    scan_valid;
    reg  [19:0]   scan_index;
    reg  [1:0]    scan_phase;
    reg  [79:0]   scan_carry;
    reg  [79:0]   scan_entry;
    reg           scan_better;
    reg           scan_same;
    reg  [31:0]   scan_qty;
    reg  [15:0]   scan_count;
    reg           scan_refused;
    reg           scan_empty;
    wire [5:0]    scan_at      = scan_index[19:14];
    reg           scan_end;
    wire          scan_here    = at[S_STORE] && scan_valid[2];

    wire          level_new_ok = level_kind != KIND_DEEP ||
                                 (level_change == 2'b01 && !level_qty[32]);
    wire [47:0]   level_words  = level_kind == KIND_DEEP ? {16'd1, level_qty[31:0]}
                                                         : {level_count, level_qty[31:0]};
    wire          outside_full = current_outcount[6];
    reg           view_outside_full;
    always @(posedge clk)
        view_outside_full <= outside_full;
    wire          counts_new   = level_kind != KIND_DEMOTE;

    wire [3:0]    used_slots = order_used(view_order, view_count);
    wire [2:0]    free_pick  = lowest4(~used_slots);
    wire [1:0]    free_slot  = view_full ? view_order[7:6] : free_pick[1:0];

    // Each step's outcome is formed on its own and the results are joined
    // by the one-hot step bits, so that no consumer waits on the decisions
    // of steps that are not running.
    wire          stop          = ~at[S_IDLE] & current_clear;

    // placed against the queue in the wait cycle
    wire          fd_landing    = view_landing[position_slot];
    wire          fd_update     = plan_match & ~plan_spill & ~fd_landing;
    wire          fd_insert     = plan_place & plan_new_ok & ~plan_tail_landing;
    wire          fd_error      = (plan_match & plan_spill) | (plan_place & ~plan_new_ok);
    wire          fd_consume    = (plan_match & plan_spill) |
                                  (plan_place & ~(plan_new_ok & plan_tail_landing));

    // level decision
    wire          ladder_route  = ~route_head & ~route_scan & ~route_fast & ~route_append;
    wire          ld_ladder     = ladder_route & level_inside;
    wire          ld_to_store   = ladder_route & ~level_inside;
    wire          ld_head_go    = route_head & ~plan_tail_landing;
    wire          ld_insert     = (ld_head_go | (route_append & plan_new_ok)) & ~plan_outside_block |
                                  fd_insert;
    wire          ld_stale      = (ld_head_go | (route_append & plan_new_ok)) & plan_outside_block;
    wire          ld_error      = (route_append & ~plan_new_ok) | fd_error |
                                  (ld_ladder & (tick_present ? ~plan_deep : ~plan_new_ok));
    wire          ld_merge      = ld_ladder & tick_present & plan_deep & hit;
    wire          ld_open       = ld_ladder & tick_present & plan_deep & ~hit & ~table_full;
    wire          ld_new        = ld_ladder & ~tick_present & plan_new_ok;
    wire          ld_consume    = ld_head_go | route_append | fd_consume |
                                  (ld_ladder & (~tick_present | ~plan_deep | hit | ~table_full));
    wire          ld_done       = ~route_scan & ~ld_to_store & ~fd_update;

    // queue scan decision
    // Landing flags for the scan decision, registered in the compare cycle.
    // A fill can only clear them, so a flag a cycle old can only hold an
    // item back, and the item is offered again.
    reg           position_landing;
    reg           full_landing;
    always @(posedge clk) begin
        position_landing <= view_landing[position_slot];
        full_landing     <= view_full && view_landing[view_order[7:6]];
    end
    wire          qd_equal      = compare_equal;
    wire          qd_better     = ~compare_equal & compare_better;
    wire          qd_last       = position + 3'd1 == view_count;
    wire          qd_to_add     = qd_equal & ~plan_spill & ~position_landing;
    wire          qd_to_level   = ~compare_equal & ~compare_better & qd_last;
    wire          qd_to_compare = ~compare_equal & ~compare_better & ~qd_last;
    wire          qd_placed     = qd_better & plan_new_ok & ~full_landing;
    wire          qd_insert     = qd_placed & (level_inside | ~view_outside_full);
    wire          qd_stale      = qd_placed & ~level_inside & view_outside_full;
    wire          qd_error      = (qd_equal & plan_spill) | (qd_better & ~plan_new_ok);
    wire          qd_consume    = (qd_equal & plan_spill) | (qd_better & ~(plan_new_ok & full_landing));
    wire          qd_done       = qd_equal & (plan_spill | position_landing) | qd_better;

    // store scan decision
    reg           st_error;
    reg           st_stale;
    reg           st_consume;
    reg           st_done;
    always @(*) begin
        st_error   = 1'b0;
        st_stale   = 1'b0;
        st_consume = 1'b0;
        st_done    = 1'b0;
        if (scan_valid[2])
            case (scan_phase)
                PHASE_SEARCH:
                    if (scan_end || scan_better) begin
                        if (level_kind == KIND_DEEP && !plan_new_ok) begin
                            st_error   = 1'b1;
                            st_consume = 1'b1;
                            st_done    = 1'b1;
                        end else if (counts_new && view_outside_full) begin
                            st_stale   = 1'b1;
                            st_consume = 1'b1;
                            st_done    = 1'b1;
                        end else if (scan_end) begin
                            st_consume = counts_new;
                            st_done    = 1'b1;
                        end
                    end else if (scan_same) begin
                        if (level_kind != KIND_DEEP) begin
                            st_error   = 1'b1;
                            st_consume = counts_new;
                            st_done    = 1'b1;
                        end else if (scan_refused) begin
                            st_error   = 1'b1;
                            st_consume = 1'b1;
                            st_done    = 1'b1;
                        end else if (!scan_empty) begin
                            st_consume = 1'b1;
                            st_done    = 1'b1;
                        end
                    end
                PHASE_UP:
                    if (scan_end) begin
                        st_consume = counts_new;
                        st_done    = 1'b1;
                    end
                default:
                    if (scan_end) begin
                        st_consume = 1'b1;
                        st_done    = 1'b1;
                    end
            endcase
    end

    // completion, removal and top-up decisions
    wire          cp_kept       = result_count[15:0] != 16'd0;
    // an error or a kept level, so any set bit of the result
    wire          cp_done       = result_parity | (|result_qty) | (|result_count);
    wire          rm_follow     = head_here & page_emptied;
    wire          tc_go         = topup_clear & ~view_full & fifo_count != 2'd2;
    wire          ss_done       = current_gflags == 4'd0 || current_hvalid;
    wire          level_open    = ~stop & at[S_LEVEL_DECIDE] & ld_open;
    wire          topup_go      = ~stop & at[S_TOPUP_COMMIT] & tc_go;

    always @(*) begin
        do_insert       = ~stop & ((at[S_LEVEL_DECIDE] & ld_insert) | (at[S_QUEUE_DECIDE] & qd_insert));
        insert_position = at[S_QUEUE_DECIDE] | plan_fast ? position : route_head ? 3'd0 : view_count;
        do_new_level    = ~stop & at[S_LEVEL_DECIDE] & ld_new;
        do_remove_level = ~stop & (at[S_REMOVE] | (at[S_TOPUP_COMMIT] & tc_go));
        do_merge        = ~stop & at[S_LEVEL_DECIDE] & ld_merge;
        do_open         = level_open | topup_go;
        do_error        = ~stop & ((at[S_LEVEL_DECIDE] & ld_error) | (at[S_QUEUE_DECIDE] & qd_error) |
                                   (at[S_QUEUE_UPDATE] & update_error) | (at[S_COMPLETE] & result_error) |
                                   (at[S_STORE] & st_error));
        do_stale        = ~stop & ((at[S_LEVEL_DECIDE] & ld_stale) | (at[S_QUEUE_DECIDE] & qd_stale) |
                                   (at[S_STORE] & st_stale));
        do_consume      = ~stop & ((at[S_LEVEL_DECIDE] & ld_consume) |
                                   (at[S_QUEUE_DECIDE] & qd_consume) | at[S_QUEUE_UPDATE] |
                                   (at[S_STORE] & st_consume));

        push_valid = ~stop & ((at[S_LEVEL_DECIDE] & (ld_open | ld_new)) |
                              (at[S_COMPLETE] & ~result_error & cp_kept) |
                              (at[S_TOPUP_COMMIT] & tc_go));
        if (at[S_COMPLETE])
            push_entry = {1'b1, current, level_tick, result_count[15:0], result_qty[31:0], 5'd0};
        else
            push_entry = {at[S_LEVEL_DECIDE] & ~tick_present, current, level_tick, level_words,
                          clear_count[2*current_engine +: 2], table_tail};

        next_at = 32'd0;
        next_at[S_IDLE]           = (at[S_IDLE] & ~pick_valid) | stop |
                                    (at[S_LEVEL_DECIDE] & ld_done) |
                                    (at[S_QUEUE_DECIDE] & qd_done) |
                                    at[S_QUEUE_UPDATE] | (at[S_STORE] & st_done) |
                                    (at[S_COMPLETE] & cp_done) | (at[S_REMOVE] & ~rm_follow) |
                                    (at[S_TOPUP_COMMIT] & ~(tc_go & page_emptied)) |
                                    at[S_TAKE_COMMIT] | (at[S_SEARCH_START] & ss_done) |
                                    (at[S_HEAD_FOLLOW] & ~follow_page[5] & ~follow_search) |
                                    (at[S_HEAD_LOAD] & ~chain_armed);
        next_at[S_LEVEL_WAIT]     = pick_level;
        next_at[S_COMPLETE]       = pick_complete;
        next_at[S_TOPUP_WAIT]     = pick_ladder | chain_topup;
        next_at[S_TAKE_ADDRESS]   = pick_store;
        next_at[S_SEARCH_START]   = pick_search | (~stop & at[S_HEAD_FOLLOW] & ~follow_page[5] &
                                                   follow_search);
        next_at[S_LEVEL_DECIDE]   = ~stop & (at[S_LEVEL_WAIT] | (at[S_QUEUE_DECIDE] & qd_to_level));
        next_at[S_QUEUE_COMPARE]  = ~stop & ((at[S_LEVEL_DECIDE] & route_scan) |
                                             (at[S_QUEUE_DECIDE] & qd_to_compare));
        next_at[S_QUEUE_DECIDE]   = ~stop & at[S_QUEUE_COMPARE];
        next_at[S_QUEUE_ADD]      = ~stop & at[S_QUEUE_DECIDE] & qd_to_add;
        next_at[S_QUEUE_UPDATE]   = ~stop & ((at[S_LEVEL_DECIDE] & fd_update) | at[S_QUEUE_ADD]);
        next_at[S_STORE]          = ~stop & ((at[S_LEVEL_DECIDE] & ld_to_store) |
                                             (at[S_STORE] & ~st_done));
        next_at[S_REMOVE]         = ~stop & at[S_COMPLETE] & ~cp_done;
        next_at[S_TOPUP_COMMIT]   = ~stop & at[S_TOPUP_WAIT];
        next_at[S_TAKE_WAIT]      = ~stop & at[S_TAKE_ADDRESS];
        next_at[S_TAKE_COMMIT]    = ~stop & at[S_TAKE_WAIT];
        next_at[S_SEARCH_GROUP]   = ~stop & at[S_SEARCH_START] & ~ss_done;
        next_at[S_SEARCH_ADDRESS] = ~stop & at[S_SEARCH_GROUP];
        next_at[S_SEARCH_WAIT]    = ~stop & (at[S_SEARCH_ADDRESS] |
                                             (((at[S_REMOVE] & head_here) |
                                               (at[S_TOPUP_COMMIT] & tc_go)) & group_jump));
        next_at[S_SEARCH_PAGE]    = ~stop & at[S_SEARCH_WAIT];
        next_at[S_HEAD_FOLLOW]    = ~stop & ~group_jump & ((at[S_REMOVE] & rm_follow) |
                                                           (at[S_TOPUP_COMMIT] & tc_go & page_emptied));
        next_at[S_HEAD_ADDRESS]   = ~stop & at[S_SEARCH_PAGE];
        next_at[S_HEAD_WAIT]      = ~stop & (at[S_HEAD_ADDRESS] | (at[S_HEAD_FOLLOW] & follow_page[5]));
        next_at[S_HEAD_LOAD]      = ~stop & at[S_HEAD_WAIT];
    end

    // A queue update always takes its request in its write cycle, so the
    // channel is offered to the engine in that cycle and the next request
    // can be picked in the following idle cycle. A refill taken in that
    // cycle is shown to the refill port a cycle later, because the side's
    // prepared flags still show the queue from before the write.
    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : request_consume
            assign consume_request[ge] = do_consume && level_kind != KIND_DEMOTE &&
                                         current_engine == ge;
            assign consume_next[ge]    = next_at[S_QUEUE_UPDATE] && current_engine == ge;
            assign update_now[ge]      = at[S_QUEUE_UPDATE] && current_engine == ge;
        end
    endgenerate

    // store scan writes
    wire          store_fits  = level_new_ok && !(counts_new && view_outside_full);
    reg           store_write_enable;
    reg  [5:0]    store_write_index;
    reg  [79:0]   store_write_data;

    // Data are chosen by phase alone, and only the enable waits on the
    // decision. Both writes of the search phase carry the level's price.
    wire          scan_placed = scan_end || scan_better;
    always @(*) begin
        store_write_enable = 1'b0;
        store_write_index  = scan_phase == PHASE_DOWN ? scan_at[5:0] - 6'd2 : scan_at[5:0];
        if (scan_phase != PHASE_SEARCH)
            store_write_data = scan_carry;
        else
            store_write_data = {level_price, scan_placed ? level_words : {scan_count, scan_qty}};
        if (scan_here && !current_clear)
            case (scan_phase)
                PHASE_SEARCH:
                    store_write_enable = scan_placed ? store_fits :
                                         scan_same && level_kind == KIND_DEEP &&
                                         !scan_refused && !scan_empty;
                PHASE_UP, PHASE_DOWN:
                    store_write_enable = 1'b1;
                default: ;
            endcase
    end

    always @(posedge clk)
        if (store_write_enable)
            store_ram[{current, store_write_index}] <= store_write_data;

    // ------------------------------------------------------------------------
    // Block RAM and LUT RAM writes
    // ------------------------------------------------------------------------
    reg        mask_write_enable;
    reg [15:0] mask_write_data;
    reg [31:0] summary_write_data;
    reg        group_write_enable;
    reg [15:0] group_write_data;

    always @(*) begin
        mask_write_enable  = do_new_level | do_remove_level;
        mask_write_data    = at[S_LEVEL_DECIDE] ? mask_added : mask_removed;
        summary_write_data = at[S_LEVEL_DECIDE] ? summary_added :
                             (page_emptied ? summary_removed : summary_valid);
        group_write_enable = do_new_level | (do_remove_level && page_emptied &&
                                             group_emptied);
        group_write_data   = at[S_LEVEL_DECIDE] ? group_added : group_removed;
    end

    always @(posedge clk) begin
        if (mask_write_enable) begin
            mask_ram[{current, rank_q[14:4]}]    <= mask_write_data;
            summary_ram[{current, rank_q[14:9]}] <= summary_write_data;
        end
        if (group_write_enable)
            group_ram[{current, rank_q[14:13]}] <= group_write_data;
    end

    // queue entry writes
    reg        queue_write_enable;
    reg [1:0]  queue_write_slot;
    reg [SB-1:0] queue_write_side;
    reg [31:0] queue_write_value;
    reg [47:0] queue_write_words;

    // Data are chosen by step, because the fill runs only outside the
    // steps that write the queue, and only the enables wait on decisions.
    wire queue_update = at[S_QUEUE_UPDATE] && !update_error && !current_clear;
    always @(*) begin
        queue_write_enable = do_insert | queue_update | topup_go | take_ok | fill_write;
        queue_write_side   = queue_busy ? current : fill_side;
        queue_write_slot   = at[S_QUEUE_UPDATE] ? position_slot : queue_busy ? free_slot : fill_slot;
        queue_write_value  = at[S_TOPUP_COMMIT] ? topup_price :
                             at[S_TAKE_COMMIT] ? store_data[79:48] : level_price;
        queue_write_words  = at[S_QUEUE_UPDATE] ? {update_count[15:0], update_qty[31:0]} :
                             at[S_TAKE_COMMIT] ? store_data[47:0] :
                             queue_busy ? level_words : head_answer[47:0];
    end

    wire queue_write_price = do_insert || topup_go || take_ok;

    genvar gq;
    generate
        for (gq = 0; gq < 4; gq = gq + 1) begin : rank_copy
            (* syn_ramstyle = "distributed" *) reg [14:0] ranks [0:SIDES-1];
            always @(posedge clk)
                if (queue_write_price && queue_write_slot == gq)
                    ranks[queue_write_side] <= rank_q;
            assign entry_ranks[15*gq +: 15] = ranks[current];
        end
    endgenerate

    always @(posedge clk) begin
        if (queue_write_enable) begin
            queue_words[{queue_write_side, queue_write_slot}] <= queue_write_words;
        end
        if (queue_write_price) begin
            queue_price_seq[{queue_write_side, queue_write_slot}] <= queue_write_value;
            queue_price_out[{queue_write_side, queue_write_slot}] <= queue_write_value;
            queue_rank[{queue_write_side, queue_write_slot}]      <= rank_q;
        end
    end

    // table sums
    always @(posedge clk) begin
        if (level_open)
            table_sum[table_tail] <= {{7{level_qty[32]}}, level_qty, {16{level_change[1]}}, level_change};
        else if (do_merge)
            table_sum[hit_index] <= {add_qty[39:0], add_count[17:0]};
    end

    // ------------------------------------------------------------------------
    // Clocked state
    // ------------------------------------------------------------------------
    wire [ENGINES-1:0] stale_event;
    reg  [2*ENGINES-1:0] error_pending;
    reg  [ENGINES-1:0] error_out;
    reg  [ENGINES-1:0] stale_out;
    wire fill_parity = fill_write && head_answer[48];

    generate
        for (ge = 0; ge < ENGINES; ge = ge + 1) begin : pulses
            wire from_sequencer = do_error && current_engine == ge;
            wire from_fill      = fill_parity && fill_engine == ge;
            wire [2:0] total    = error_pending[2*ge +: 2] + from_sequencer + from_fill;
            assign stale_event[ge] = do_stale && current_engine == ge;
            always @(posedge clk) begin
                if (reset || clear[ge]) begin
                    error_pending[2*ge +: 2] <= 2'd0;
                    error_out[ge]            <= 1'b0;
                    stale_out[ge]            <= 1'b0;
                end else begin
                    error_pending[2*ge +: 2] <= total == 3'd0 ? 2'd0 : total[1:0] - 2'd1;
                    error_out[ge]            <= |total;
                    stale_out[ge]            <= stale_event[ge];
                end
            end
        end
    endgenerate

    assign deep_error = error_out & {ENGINES{~reset}};
    assign stale      = stale_out & {ENGINES{~reset}};

    integer s;
    always @(posedge clk) begin
        if (refill_act)
            refill_turn <= ~refill_engine;

        // sequencer
        at <= next_at;
        queue_busy <= next_at[S_LEVEL_DECIDE] | next_at[S_QUEUE_DECIDE] | next_at[S_QUEUE_ADD] |
                      next_at[S_QUEUE_UPDATE] | next_at[S_TOPUP_COMMIT] | next_at[S_TAKE_COMMIT];
        head_here   <= current_hvalid && current_hrank == rank_q;
        head_beaten <= current_gflags == 4'd0 || (current_hvalid && rank_q < current_hrank);
        // loaded in every idle cycle, because no step reads them before an
        // item has been picked
        if (at[S_IDLE]) begin
            current <= pick_side;
            rank_q  <= pick_rank;
            hit     <= 1'b0;
        end
        if (pick_complete) begin
            result_qty   <= complete_qty;
            result_count <= complete_count;
            result_parity <= head_answer[48];
        end

        // The wide fields of a request are loaded in every idle cycle
        // without a demote, because no other item reads them.
        if (at[S_IDLE] && !demote_valid) begin
            level_price <= channel_price[32*request_engine +: 32];
            level_qty   <= channel_qty[33*request_engine +: 33];
            level_count <= channel_level[16*request_engine +: 16];
        end
        if (pick_level && !demote_ready) begin
            level_kind   <= channel_kind[2*request_engine +: 2];
            level_change <= channel_change[2*request_engine +: 2];
            level_inside <= channel_inside[request_engine];
            level_ahead  <= channel_ahead[request_engine];
            request_turn <= ~request_engine;
        end
        if (pick_search | pick_topup) begin
            level_kind   <= KIND_DEMOTE;
            level_change <= 2'b00;
            level_inside <= 1'b1;
            level_ahead  <= 1'b0;
            side_turn    <= side_turn + 2'd1;
        end

        if (at[S_LEVEL_WAIT]) begin
            compare_better <= better_now;
            compare_equal  <= compare_same;
            hit            <= |table_match;
            hit_index      <= match_index;
            plan_deep          <= level_kind == KIND_DEEP;
            plan_spill         <= level_kind == KIND_SPILL;
            plan_queue         <= level_kind != KIND_DEMOTE && current_qcount != 3'd0;
            plan_empty         <= level_kind != KIND_DEMOTE && current_gflags == 4'd0 &&
                                  current_stored == 7'd0 && current_qcount != 3'd4;
            plan_tail_landing  <= current_qcount == 3'd4 && current_landing[current_last];
            plan_outside_block <= !level_inside && outside_full;
            plan_new_ok        <= level_new_ok;
            plan_fast          <= fast_now;
            plan_match         <= fast_now && equal_used != 4'd0;
            plan_place         <= fast_now && equal_used == 4'd0 && fast_position != current_qcount;
            position       <= fast_now ? fast_position : 3'd0;
            position_slot  <= equal_used != 4'd0 ? equal_slot : current_first;
            beyond_queue   <= 1'b0;
        end
        if (at[S_IDLE])
            position_slot <= wait_slot;
        slot_select <= next_at[S_LEVEL_WAIT] | next_at[S_QUEUE_COMPARE] | next_at[S_QUEUE_ADD] |
                       (at[S_LEVEL_WAIT] & fast_now & equal_used != 4'd0);
        if (at[S_QUEUE_DECIDE] && qd_to_level)
            beyond_queue <= 1'b1;
        if (at[S_QUEUE_COMPARE]) begin
            compare_better <= better_now;
            compare_equal  <= compare_same;
        end
        if (at[S_QUEUE_DECIDE] && qd_to_compare) begin
            position      <= position + 3'd1;
            position_slot <= view_order[2*(position[1:0] + 2'd1) +: 2];
        end
        // A top-up's table and head checks are taken in its wait cycle. An
        // entry closed in that cycle only makes it drop and come again.
        topup_clear <= ~(|table_match) & ~table_full & current_hvalid & current_hrank == rank_q &
                       ~store_any_ahead[current];
        if (at[S_TOPUP_WAIT])
            topup_price <= topup_sum;
        if (at[S_SEARCH_START])
            rank_q <= {search_word[1:0], 13'd0};
        if (at[S_SEARCH_GROUP])
            rank_q <= {rank_q[14:13], search_group[3:0], 9'd0};
        if (at[S_SEARCH_PAGE])
            rank_q <= {rank_q[14:9], search_page[4:0], 4'd0};
        if (at[S_TOPUP_COMMIT] || at[S_REMOVE]) begin
            follow_page   <= next_page;
            follow_search <= other_words != 4'd0;
            if (group_jump)
                rank_q <= jump_rank;
        end
        if (at[S_HEAD_FOLLOW])
            rank_q <= follow_rank;
        // head tick, for a chained top-up
        if (at[S_HEAD_LOAD])
            rank_q[3:0] <= head_bit[3:0];

        // store scan
        scan_entry   <= store_data;
        scan_carry   <= scan_entry;
        scan_better  <= current_ask ? scan_more : scan_less;
        scan_same    <= scan_equal;
        scan_qty     <= scan_add_qty[31:0];
        scan_count   <= scan_add_count[15:0];
        scan_refused <= sum_refused(scan_add_qty, scan_add_count);
        scan_empty   <= ~(|scan_add_qty[31:0]) & ~(|scan_add_count[15:0]);
        if (!at[S_STORE]) begin
            scan_valid <= 3'd0;
            take_index <= 7'd0;
            scan_phase <= PHASE_SEARCH;
        end else begin
            take_index <= take_index + 7'd1;
            scan_valid <= {scan_valid[1:0], take_index <= view_stored};
            scan_index <= {scan_index[12:0], take_index};
            scan_end   <= scan_index[13:7] == view_stored;
            if (scan_valid[2]) begin
                case (scan_phase)
                    PHASE_SEARCH:
                        if (!scan_end && scan_better) begin
                            scan_phase <= PHASE_UP;
                        end else if (!scan_end && scan_same && level_kind == KIND_DEEP &&
                                     !scan_refused && scan_empty)
                            scan_phase <= PHASE_SKIP;
                    PHASE_SKIP:
                        scan_phase <= PHASE_DOWN;
                    default: ;
                endcase
            end
        end

        // demote
        if (level_kind == KIND_DEMOTE && !stop &&
            ((at[S_LEVEL_DECIDE] && ld_done) || (at[S_STORE] && st_done)))
            demote_valid <= 1'b0;
        if (do_insert && view_full) begin
            demote_valid <= 1'b1;
            demote_side  <= current;
            level_kind   <= KIND_DEMOTE;
            level_price  <= slot_price;
            level_qty    <= {1'b0, slot_words[31:0]};
            level_count  <= slot_words[47:32];
            level_change <= 2'b00;
            demote_rank  <= slot_rank;
            level_inside <= ~current_outside[view_order[7:6]];
            level_ahead  <= current_ahead_q[view_order[7:6]];
        end
        if (demote_valid && side_clear[demote_side])
            demote_valid <= 1'b0;

        // transaction table pointers, and the sum entry read in the next cycle
        sum_index <= next_at[S_LEVEL_DECIDE] ? (at[S_LEVEL_WAIT] ? match_index : hit_index) :
                     table_close ? table_head + 3'd1 : table_head;
        if (do_open)
            table_tail <= table_tail + 3'd1;
        if (table_close) begin
            table_head  <= table_head + 3'd1;
        end
        case ({do_open, table_close})
            2'b10: begin
                table_used <= table_used + 4'd1;
                table_full <= table_used == 4'd7;
            end
            2'b01: begin
                table_used <= table_used - 4'd1;
                table_full <= 1'b0;
            end
            default: ;
        endcase

        // clear counts
        for (s = 0; s < ENGINES; s = s + 1)
            if (clear[s])
                clear_count[2*s +: 2] <= clear_count[2*s +: 2] + 2'd1;

        if (reset) begin
            at            <= 32'd1;
            queue_busy    <= 1'b0;
            demote_valid  <= 1'b0;
            clear_count   <= {2*ENGINES{1'b0}};
            table_head    <= 3'd0;
            table_tail    <= 3'd0;
            table_used    <= 4'd0;
            sum_index     <= 3'd0;
            table_full    <= 1'b0;
            request_turn  <= 1'b0;
            refill_turn   <= 1'b0;
            side_turn     <= 2'd0;
        end
    end

    // ========================================================================
    // Side state
    // ========================================================================
    // The current item's changes are formed once here and each side takes
    // them under its own select, beside the refill port's pop and the fill.
    wire       queue_remove  = at[S_QUEUE_UPDATE] && !update_error && !current_clear &&
                               update_count[15:0] == 16'd0;
    wire       topup_append  = topup_go;
    wire       take_append   = take_ok;
    // The store grows when a scan ends after a new level was placed or
    // while the entries move up, and shrinks when one ends moving them down.
    wire       store_ends    = at[S_STORE] && scan_valid[2] && scan_end && !current_clear;
    wire       store_grow    = store_ends &&
                               (scan_phase == PHASE_UP || (scan_phase == PHASE_SEARCH && store_fits));
    wire       store_shrink  = store_ends && scan_phase[1];
    wire [2:0] append_at     = do_insert ? insert_position : view_count;
    wire       queue_change  = do_insert | queue_remove | topup_append | take_append;
    wire [7:0] order_next    = queue_remove ? order_remove(view_order, position[1:0])
                                            : order_insert(view_order, append_at, free_slot);
    wire [2:0] count_next    = queue_remove ? view_count - 3'd1 :
                               view_full ? 3'd4 : view_count + 3'd1;
    wire       room_next     = queue_remove || view_count < 3'd3;
    wire       slot_change   = do_insert | topup_append | take_append;
    wire       slot_outside  = take_append | (do_insert & ~level_inside);
    wire       slot_ahead    = take_append ? view_ahead : do_insert & level_ahead;

    wire       stored_change = take_append | store_grow | store_shrink;
    wire [6:0] stored_next   = store_grow ? view_stored + 7'd1 : view_stored - 7'd1;
    wire       ahead_change  = (take_append & view_ahead) |
                               ((store_grow | store_shrink) & level_ahead);
    wire [6:0] ahead_next    = store_grow ? view_store_ahead + 7'd1 : view_store_ahead - 7'd1;

    wire       outside_up    = (do_insert && counts_new && !level_inside) ||
                               (scan_here && counts_new && !current_clear &&
                                scan_phase == PHASE_SEARCH && store_write_enable &&
                                (scan_end || scan_better));
    wire       outside_down  = store_shrink ||
                               (queue_remove && current_outside[position_slot]);

    // The outside counts move a cycle after the change. The next item reads
    // them two cycles after its pick at the earliest, and a pop can only
    // lower them.
    reg          outside_up_q;
    reg          outside_down_q;
    reg [SB-1:0] outside_side_q;
    always @(posedge clk) begin
        outside_up_q   <= outside_up & ~reset;
        outside_down_q <= outside_down & ~reset;
        outside_side_q <= current;
    end

    reg        head_change;
    reg        head_valid_next;
    reg [14:0] head_rank_next;
    always @(*) begin
        head_change     = 1'b0;
        head_valid_next = 1'b1;
        head_rank_next  = rank_q;
        if (do_new_level) begin
            head_change = head_beaten;
        end else if (do_remove_level) begin
            head_change     = head_here;
            head_valid_next = ~page_emptied;
            head_rank_next  = {rank_q[14:4], next_tick[3:0]};
        end else if (at[S_HEAD_LOAD] && !current_clear) begin
            head_change     = 1'b1;
            head_valid_next = head_bit[4];
            head_rank_next  = {rank_q[14:4], head_bit[3:0]};
        end
    end

    wire       view_popped = side_popped[current];
    wire [7:0] current_order = queue_order[8*current +: 8];

    always @(posedge clk) begin
        view_order   <= queue_change ? order_next :
                        view_popped ? {current_order[7:6], current_order[7:2]} : current_order;
        view_count   <= reset || current_clear ? 3'd0 : queue_change ? count_next :
                        view_popped ? current_qcount - 3'd1 : current_qcount;
    end

    wire       flag_change = do_new_level | (do_remove_level & group_write_enable);
    wire       flag_next   = do_new_level | group_kept;
    wire       flag_after  = do_new_level | group_kept | (other_words != 4'd0);

    generate
        for (gs = 0; gs < SIDES; gs = gs + 1) begin : side_state
            wire       here   = current == gs;
            wire       popped = side_popped[gs];
            wire       filled = fill_write && fill_side == gs;
            wire       counted_here = outside_side_q == gs;
            reg        popped_outside;

            // Change of the outside count, -2 to +1 on one adder. A level
            // never enters and leaves the count in the same item.
            wire       outside_more = outside_up_q & counted_here;
            wire       outside_drop = outside_down_q & counted_here;
            wire       outside_less = (outside_drop | popped_outside) & ~outside_more;
            wire       outside_odd  = outside_more ^ outside_drop ^ popped_outside;

            reg [31:0] side_base;
            reg        valid;
            reg [14:0] rank;
            reg [3:0]  flags;
            reg [2:0]  count;
            reg [7:0]  order;
            reg [3:0]  landing;
            reg [3:0]  outside;
            reg [3:0]  ahead;
            reg [6:0]  stored;
            reg [6:0]  stored_ahead;
            reg        stored_any;
            reg        ahead_any;
            reg [6:0]  outside_levels;

            wire       emptied = reset || side_clear[gs];
            wire [7:0] order_d = here && queue_change ? order_next :
                                 popped ? {order[7:6], order[7:2]} : order;
            wire [2:0] count_d = emptied ? 3'd0 : here && queue_change ? count_next :
                                 popped ? count - 3'd1 : count;
            wire       room_d  = emptied || (here && queue_change ? room_next :
                                             popped || count != 3'd4);
            reg  [3:0] landing_d;
            always @(*) begin
                landing_d = landing;
                if (here && slot_change)
                    landing_d[free_slot] = topup_append;
                if (filled)
                    landing_d[fill_slot] = 1'b0;
                if (emptied)
                    landing_d = 4'd0;
            end

            wire       valid_d      = emptied ? 1'b0 : here && head_change ? head_valid_next : valid;
            wire       stored_any_d = emptied ? 1'b0 : here && stored_change ?
                                      store_grow | (view_stored != 7'd1) : stored_any;
            wire       ahead_any_d  = emptied ? 1'b0 : here && ahead_change ?
                                      store_grow | (view_store_ahead != 7'd1) : ahead_any;
            wire       flags_any_d  = emptied ? 1'b0 : here && flag_change ? flag_after : |flags;
            reg  [3:0] flags_d;
            always @(*) begin
                flags_d = flags;
                if (here && flag_change)
                    flags_d[rank_q[14:13]] = flag_next;
                if (emptied)
                    flags_d = 4'd0;
            end

            // the pick's candidate flags, registered from the next state
            reg        topup_ready_q;
            reg        topup_store_q;
            reg        search_ready_q;
            always @(posedge clk) begin
                topup_ready_q  <= room_d && (ahead_any_d || stored_any_d || valid_d);
                topup_store_q  <= ahead_any_d || (!flags_any_d && stored_any_d);
                search_ready_q <= !valid_d && flags_any_d;
            end

            always @(posedge clk) begin
                order      <= order_d;
                count      <= count_d;
                landing    <= landing_d;
                valid      <= valid_d;
                flags      <= flags_d;
                stored_any <= stored_any_d;
                ahead_any  <= ahead_any_d;
                if (here && slot_change) begin
                    outside[free_slot] <= slot_outside;
                    ahead[free_slot]   <= slot_ahead;
                end

                if (here && stored_change)
                    stored <= stored_next;
                if (here && ahead_change)
                    stored_ahead <= ahead_next;
                popped_outside <= popped & outside[order[1:0]];
                outside_levels <= outside_levels + {{6{outside_less}}, outside_odd};

                if (here && head_change)
                    rank <= head_rank_next;

                if (reset || side_clear[gs]) begin
                    side_base      <= base[32*gs +: 32];
                    stored         <= 7'd0;
                    stored_ahead   <= 7'd0;
                    outside_levels <= 7'd0;
                    popped_outside <= 1'b0;
                end
            end

            assign base_q[32*gs +: 32]       = side_base;
            assign head_valid[gs]            = valid;
            assign head_rank[15*gs +: 15]    = rank;
            assign group_flags[4*gs +: 4]    = flags;
            assign queue_count[3*gs +: 3]    = count;
            assign queue_order[8*gs +: 8]    = order;

            assign queue_landing[4*gs +: 4]  = landing;
            assign queue_outside[4*gs +: 4]  = outside;
            assign queue_ahead[4*gs +: 4]    = ahead;
            assign store_count_q[7*gs +: 7]  = stored;
            assign store_ahead[7*gs +: 7]    = stored_ahead;
            assign store_any[gs]             = stored_any;
            assign store_any_ahead[gs]       = ahead_any;
            assign topup_ready[gs]           = topup_ready_q;
            assign topup_store[gs]           = topup_store_q;
            assign search_ready[gs]          = search_ready_q;
            assign outside_count[7*gs +: 7]  = outside_levels;
        end
    endgenerate

    // ========================================================================
    // Transaction entries
    // ========================================================================
    assign table_close = fill_act || (~stop & ((at[S_COMPLETE] & cp_done) | at[S_REMOVE]));

    genvar gf;
    generate
        for (gf = 0; gf < SIDES; gf = gf + 1) begin : fill_mark
            always @(posedge clk)
                just_filled[gf] <= fill_write && fill_side == gf;
        end
    endgenerate

    // An entry's flags are cleared when it closes. Its fields are written
    // in every step that can open it while the tail entry is free, so only
    // the valid flag waits on the decision.
    wire entry_load = (at[S_LEVEL_DECIDE] | at[S_TOPUP_COMMIT]) & ~table_full;

    always @(posedge clk)
        if (entry_load)
            table_key[table_tail] <= {current, rank_q};

    genvar gt;
    generate
        for (gt = 0; gt < 8; gt = gt + 1) begin : entry_state
            reg          valid;
            reg          arrived;
            reg          landing;
            reg          void;
            reg [SB-1:0] side;
            reg [14:0]   rank;

            always @(posedge clk) begin
                if (answer_valid && answer_tag[2:0] == gt)
                    arrived <= 1'b1;
                if (valid && side_clear[side])
                    void <= 1'b1;
                if (table_close && table_head == gt) begin
                    valid   <= 1'b0;
                    arrived <= 1'b0;
                    void    <= 1'b0;
                end
                if (do_open && table_tail == gt)
                    valid <= 1'b1;
                if (entry_load && table_tail == gt) begin
                    landing <= at[S_TOPUP_COMMIT];
                    side    <= current;
                    rank    <= rank_q;
                end
                if (reset) begin
                    valid   <= 1'b0;
                    arrived <= 1'b0;
                    void    <= 1'b0;
                end
            end

            assign table_valid[gt]          = valid;
            assign table_arrived[gt]        = arrived;
            assign table_landing[gt]        = landing;
            assign table_void[gt]           = void;
            assign table_side[SB*gt +: SB]  = side;
            assign table_rank[15*gt +: 15]  = rank;
        end
    endgenerate

    // ========================================================================
    // Refill answers
    // ========================================================================
    // One answer register serves both engines, whose buses carry the same
    // answer, because the refill port serves one engine a cycle.
    reg [ENGINES-1:0] served_valid;
    reg               served_side;
    reg               served_empty;
    reg [31:0]        served_price;
    reg [31:0]        served_qty;
    reg [15:0]        served_count;

    always @(posedge clk) begin
        served_valid <= consume_refill & {ENGINES{~reset}};
        if (refill_act) begin
            served_side  <= refill_slot_side[0];
            served_empty <= refill_none;
            served_price <= queue_price_out[{refill_slot_side, refill_head}];
            served_qty   <= refill_words_read[31:0];
            served_count <= refill_words_read[47:32];
        end
    end

    assign refill_valid = served_valid & {ENGINES{~reset}};
    assign refill_side  = {ENGINES{served_side}};
    assign refill_empty = {ENGINES{served_empty}};
    assign refill_price = {ENGINES{served_price}};
    assign refill_qty   = {ENGINES{served_qty}};
    assign refill_count = {ENGINES{served_count}};

    wire unused = &{1'b0, answer_tag[4:3], result_qty[40:32], result_count[18:16],
                    current_outcount[5:0], search_word[2], next_tick[4],
                    search_group[4], search_page[5], free_pick[2],
                    below_slot[31:0], above_slot[31:0], below_entry[31:0], above_entry[31:0]};

endmodule
