// ============================================================================
// book_engine.v    Top ten levels per side of one instrument
// ============================================================================

module book_engine #(
    parameter SLOTS = 10
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,

    input  wire               op_valid,
    output wire               op_ready,
    input  wire               op_side,
    input  wire [31:0]        op_price,
    input  wire signed [32:0] op_qty_delta,
    input  wire [1:0]         op_count,
    input  wire               op_last,

    output reg                mgr_valid,
    input  wire               mgr_ready,
    output reg  [1:0]         mgr_kind,
    output reg                mgr_side,
    output reg  [31:0]        mgr_price,
    output reg  signed [32:0] mgr_qty,
    output reg  [1:0]         mgr_count,
    output reg  [15:0]        mgr_level_count,

    input  wire               refill_valid,
    input  wire               refill_side,
    input  wire               refill_empty,
    input  wire [31:0]        refill_price,
    input  wire [31:0]        refill_qty,
    input  wire [15:0]        refill_count,

    input  wire               touch,

    input  wire               copy_req,
    input  wire               copy_hold,
    output reg                copy_grant,
    output reg                copy_valid,
    output reg  [79:0]        copy_level,
    output reg                copy_done,

    output reg                dirty,
    output reg                boundary,
    output reg                error
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    localparam [1:0] COUNT_NONE  = 2'b00;
    localparam [1:0] COUNT_PLUS  = 2'b01;
    localparam [1:0] COUNT_MINUS = 2'b11;

    localparam [1:0] KIND_DEEP   = 2'd0;
    localparam [1:0] KIND_SPILL  = 2'd1;
    localparam [1:0] KIND_REFILL = 2'd2;

    localparam [1:0] ACT_MATCH   = 2'd0;
    localparam [1:0] ACT_INSERT  = 2'd1;
    localparam [1:0] ACT_DEEP    = 2'd2;
    localparam [1:0] ACT_ERROR   = 2'd3;

    // ------------------------------------------------------------------------
    // Slot view, side 0 bid and side 1 ask, slot 0 best
    // ------------------------------------------------------------------------
    // A slot holds a valid bit and a pointer to the entry of its side that
    // holds its level. The pointers of a side always hold each of 0 to
    // SLOTS-1 once, valid slots or not, so slots and entries stay in step
    // and only the pointers move when the book shifts. An entry keeps its
    // price in a register and its quantity and count in the side's level
    // memory.
    wire [31:0] slot_price   [0:2*SLOTS-1];
    wire        slot_valid   [0:2*SLOTS-1];
    wire [3:0]  slot_pointer [0:2*SLOTS-1];

    wire [31:0] entry_price  [0:2*SLOTS-1];
    wire [31:0] entry_stored [0:2*SLOTS-1];
    wire        entry_valid  [0:2*SLOTS-1];

    // Level memory read ports, one per side
    reg  [3:0]  level_pointer;
    wire [47:0] level_read [0:1];

    // ------------------------------------------------------------------------
    // Operation registers
    // ------------------------------------------------------------------------
    reg               stage_compare;
    reg               stage_select;
    reg               stage_write;
    reg  [1:0]        refill_wait;
    reg               copy_pending;
    reg               granted;
    reg               mgr_full;

    reg               side_q;
    wire              side_next;
    reg [31:0]        price_q;
    reg signed [32:0] delta_q;
    reg [1:0]         count_q;
    reg               last_q;

    wire pipe_busy = stage_compare | stage_select | stage_write;

    // op_ready is a register decided a cycle ahead, before the side of the
    // next operation is known, so a refill in flight holds both sides. The
    // port and local copies are kept apart so that neither is pulled towards
    // the other's loads. The reset gate is applied after the register,
    // because no transfer may complete while the engine is in reset. A
    // refill request of the select stage is also applied after the register
    // (ask_port, ask_local), because its check of the matched word leaves
    // no time for the rest of the decision.
    reg  ready_port;
    reg  ready_local;
    reg  ask_port;
    reg  ask_local;
    wire ready_next;
    wire ask_next;

    assign op_ready = ready_port & ~ask_port & ~rst;

    wire accept = op_valid & ready_local & ~ask_local & ~rst;

    (* keep *)
    always @(posedge clk)
        ready_port <= ready_next;

    (* keep *)
    always @(posedge clk)
        ready_local <= ready_next;

    (* keep *)
    always @(posedge clk)
        ask_port <= ask_next;

    (* keep *)
    always @(posedge clk)
        ask_local <= ask_next;

    always @(posedge clk)
        if (accept) begin
            price_q <= op_price;
            delta_q <= op_qty_delta;
            count_q <= op_count;
            last_q  <= op_last;
        end

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------
    // An operation touches one side only, so each comparator serves entry
    // k of both sides and picks side_q's inside its carry chain. A bid is
    // better above the operation's price and an ask below it. The entries
    // are in no order, so the compare marks the levels ahead of the price
    // and the select stage counts them.
    wire        view_valid   [0:SLOTS-1];
    wire [3:0]  view_pointer [0:SLOTS-1];

    reg  [SLOTS-1:0] match_q;
    reg  [SLOTS-1:0] ahead_q;
    wire [SLOTS-1:0] matching;

    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : compare
            assign view_valid[k]   = side_q ? slot_valid[SLOTS + k]   : slot_valid[k];
            assign view_pointer[k] = side_q ? slot_pointer[SLOTS + k] : slot_pointer[k];

            // Each comparator has its own copy of side_q, which would
            // otherwise drive over three hundred multiplexers.
            reg side_copy;

            (* keep *)
            always @(posedge clk)
                side_copy <= side_next;

            wire ahead;

            price_compare comparator (
                .side           (side_copy),
                .price          (price_q),
                .bid_price      (entry_stored[k]),
                .bid_valid      (entry_valid[k]),
                .ask_complement (entry_stored[SLOTS + k]),
                .ask_valid      (entry_valid[SLOTS + k]),
                .ahead          (ahead),
                .match          (matching[k])
            );

            always @(posedge clk)
                if (stage_compare) begin
                    match_q[k] <= matching[k];
                    ahead_q[k] <= ahead;
                end
        end
    endgenerate

    reg full_q;

    always @(posedge clk)
        if (stage_compare)
            full_q <= view_valid[SLOTS - 1];

    // Matched pointer
    // The matched entry's number is registered, so the select stage starts
    // its memory read from a flop.
    reg [3:0] matched_pointer;
    integer   m;

    always @(*) begin
        matched_pointer = 4'd0;
        for (m = 0; m < SLOTS; m = m + 1)
            matched_pointer = matched_pointer | ({4{matching[m]}} & m[3:0]);
    end

    // ------------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------------
    // The word read for an operation without a match is forced to zero,
    // so that the sum and count below also give an inserted level's word.
    reg         blank_q;
    wire [47:0] side_word     = blank_q ? 48'd0 : side_q ? level_read[1] : level_read[0];
    wire [31:0] matched_qty   = side_word[47:16];
    wire [15:0] matched_count = side_word[15:0];

    wire any_match  = |match_q;
    wire any_better = ~(&ahead_q);

    // Shifted slots
    // The levels ahead of the price fill the slots before the insert or
    // the removed level, so their count marks the first slot that moves.
    reg [3:0]       ahead_count;
    reg [SLOTS-1:0] tail_q;

    always @(*) begin
        ahead_count = 4'd0;
        for (m = 0; m < SLOTS; m = m + 1)
            ahead_count = ahead_count + {3'd0, ahead_q[m]};
    end

    always @(posedge clk)
        if (stage_select)
            for (m = 0; m < SLOTS; m = m + 1)
                tail_q[m] <= m[3:0] >= ahead_count;

    // The memory is read through the matched pointer in the select cycle,
    // and in the write cycle of an update. Otherwise it is read through the
    // last slot's pointer, whose word an insert spills and then overwrites,
    // or through the first slot's pointer during a copy.
    reg read_matched;

    always @(posedge clk) begin
        if (stage_compare)
            level_pointer <= matched_pointer;
        read_matched <= stage_compare | (stage_select & any_match);
        blank_q      <= stage_compare & ~(|matching);
    end

    // No level may go negative or past 32 bits, and a remove must take the
    // level's whole quantity. These checks follow the memory read, so they
    // are registered and gate the write instead of steering the action. A
    // failing operation changes nothing.
    reg  [32:0]        taken_q;
    wire signed [33:0] qty_sum = $signed({2'b00, matched_qty}) + $signed({delta_q[32], delta_q});
    wire               new_bad = delta_q[32];

    always @(posedge clk)
        if (stage_compare)
            taken_q <= -delta_q;

    wire last_order = (count_q == COUNT_MINUS) & (matched_count == 16'd1);

    // emptied reaches op_ready in the same cycle, so each memory's word is
    // compared on its own with a registered negation, and the side is
    // picked after the compare.
    (* keep *) wire emptied_bid = {1'b0, level_read[0][47:16]} == taken_q;
    (* keep *) wire emptied_ask = {1'b0, level_read[1][47:16]} == taken_q;
    wire emptied     = side_q ? emptied_ask : emptied_bid;

    wire saturated  = (count_q == COUNT_PLUS) & (matched_count == 16'hFFFF);
    wire sum_bad    = qty_sum[33] | qty_sum[32];

    reg [1:0] action;

    always @(*) begin
        if (any_match)
            action = ACT_MATCH;
        else if (any_better)
            action = (count_q == COUNT_PLUS && !new_bad) ? ACT_INSERT : ACT_ERROR;
        else if (full_q)
            action = ACT_DEEP;
        else
            action = ACT_ERROR;
    end

    reg [1:0]  action_q;
    reg        remove_q;
    reg        emptied_q;
    reg        saturated_q;
    reg        sum_bad_q;
    reg [31:0] new_qty_q;
    reg [15:0] new_count_q;

    always @(posedge clk)
        if (stage_select) begin
            action_q    <= action;
            remove_q    <= last_order;
            emptied_q   <= emptied;
            saturated_q <= saturated;
            sum_bad_q   <= sum_bad;
            new_qty_q   <= qty_sum[31:0];
            new_count_q <= matched_count + {{15{count_q[1]}}, count_q[0]};
        end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------
    wire level_bad    = remove_q ? ~emptied_q : (saturated_q | sum_bad_q);
    wire write_level  = stage_write & (action_q == ACT_MATCH) & ~level_bad;
    wire write_update = write_level & ~remove_q;
    wire write_remove = write_level & remove_q;
    wire write_insert = stage_write & (action_q == ACT_INSERT);
    wire write_deep   = stage_write & (action_q == ACT_DEEP);
    // An answer that meets the engine's clear is dropped here, because the
    // manager's output register cannot see the clear of its own cycle.
    wire refill_write = refill_valid & refill_wait[refill_side] & ~refill_empty & ~clear;

    // The copy rotates one side up by one slot a cycle, last slot taking the
    // first, and reads the first slot. Ten rotations restore the side.
    reg [3:0] copy_step;
    reg       rotating;
    wire      copy_start;

    // A refill is answered only while no operation is in flight, so both
    // sides share one bus for the level they write.
    wire        take_refill = refill_write;
    wire [31:0] new_price   = take_refill ? refill_price : price_q;
    wire [31:0] new_qty     = take_refill ? refill_qty   : new_qty_q;
    wire [15:0] new_count   = take_refill ? refill_count : new_count_q;

    // ------------------------------------------------------------------------
    // Level memory
    // ------------------------------------------------------------------------
    // Sixteen words of quantity and count per side, in LUT RAM. An update
    // writes the matched level's word, an insert and a refill the word of
    // the last slot's pointer. A remove writes nothing, because its word
    // goes to the last slot with the pointer and is invalid there.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] slot_qty   [0:2*SLOTS-1];
    wire [15:0] slot_count [0:2*SLOTS-1];
    /* verilator lint_on UNUSEDSIGNAL */

    genvar n, v;
    generate
        for (n = 0; n < 2; n = n + 1) begin : level_memory
            localparam integer FIRST = n * SLOTS;
            localparam integer LAST  = n * SLOTS + SLOTS - 1;

            reg [47:0] level_word [0:15];

            wire       write         = (take_refill & (refill_side == n)) |
                                       ((write_insert | write_update) & (side_q == n));
            // The other read address is registered a cycle ahead, so that
            // the select stage's read, which reaches op_ready, passes one
            // multiplexer only.
            reg  [3:0] other_address;
            wire [3:0] next_first    = (rotating & (side_q == n)) ? slot_pointer[FIRST + 1] :
                                                                    slot_pointer[FIRST];
            wire [3:0] read_address  = read_matched ? level_pointer : other_address;

            always @(posedge clk)
                other_address <= (copy_start | rotating) ? next_first : slot_pointer[LAST];

            wire [3:0] write_address = (read_matched & ~take_refill) ? level_pointer : slot_pointer[LAST];

            always @(posedge clk)
                if (write)
                    level_word[write_address] <= {new_qty, new_count};

            assign level_read[n] = level_word[read_address];

            // Every slot's level as seen through its pointer, for simulation
            // probes only. Nothing reads these, so synthesis drops the ports.
            for (v = 0; v < SLOTS; v = v + 1) begin : view
                wire [47:0] word = level_word[slot_pointer[FIRST + v]];

                assign slot_qty[FIRST + v]   = word[47:16];
                assign slot_count[FIRST + v] = word[15:0];
                assign slot_price[FIRST + v] = entry_price[FIRST + {28'd0, slot_pointer[FIRST + v]}];
            end
        end
    endgenerate

    // Price memory
    // A copy of every entry's price in block RAM serves the copy and the
    // spill, which read one level at a time, so the price registers need
    // no read multiplexer. The read address is set a cycle ahead: the last
    // slot's pointer in the select stage for a spill, and the next first
    // slot during a copy.
    (* syn_ramstyle = "block_ram", no_rw_check *)
    reg  [31:0] price_word [0:31];
    reg  [31:0] price_read;
    reg  [4:0]  price_address;

    wire        write_side    = take_refill ? refill_side : side_q;
    wire [3:0]  write_pointer = write_side ? slot_pointer[2 * SLOTS - 1] : slot_pointer[SLOTS - 1];
    wire        price_write   = write_insert | take_refill;

    always @(*) begin
        if (copy_start)
            price_address = {1'b0, slot_pointer[0]};
        else if (rotating & (copy_step == SLOTS - 1) & ~side_q)
            price_address = {1'b1, slot_pointer[SLOTS]};
        else if (rotating)
            price_address = {side_q, view_pointer[1]};
        else
            price_address = {side_q, view_pointer[SLOTS - 1]};
    end

    always @(posedge clk) begin
        if (price_write)
            price_word[{write_side, write_pointer}] <= new_price;
        price_read <= price_word[price_address];
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    // A new level goes to the entry of the last slot's pointer, and a
    // removed level's entry is marked free. An ask entry holds its price
    // inverted, because the comparator's carry cells need the two sides in
    // opposite polarity (price_compare.v).
    genvar e;
    generate
        for (e = 0; e < 2 * SLOTS; e = e + 1) begin : entry
            localparam integer INDEX = e % SLOTS;
            localparam [0:0]   SIDE  = (e >= SLOTS) ? 1'b1 : 1'b0;

            reg [31:0] price_r;
            reg        valid_r;

            wire load = price_write & (write_side == SIDE) & (write_pointer == INDEX[3:0]);
            wire free = write_remove & (side_q == SIDE) & match_q[INDEX];

            always @(posedge clk)
                if (load)
                    price_r <= SIDE ? ~new_price : new_price;

            always @(posedge clk) begin
                if (rst | clear)
                    valid_r <= 1'b0;
                else if (load)
                    valid_r <= 1'b1;
                else if (free)
                    valid_r <= 1'b0;
            end

            assign entry_stored[e] = price_r;
            assign entry_price[e]  = SIDE ? ~price_r : price_r;
            assign entry_valid[e]  = valid_r;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // Only the slots of side_q move, for an operation or a copy, so the
    // next pointer and valid bit of each position are built once from the
    // side view and loaded by the slot of that side. A refill sets the
    // last slot valid, which does not depend on the view, so refill_side
    // need not match side_q.
    wire [SLOTS-1:0] move;
    wire             valid_next   [0:SLOTS-1];
    wire [3:0]       pointer_next [0:SLOTS-1];

    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : position
            localparam integer NEXT     = (i == SLOTS - 1) ? 0 : i + 1;
            localparam integer PREVIOUS = (i == 0) ? 0 : i - 1;

            wire remove        = write_remove & tail_q[i];
            wire insert        = write_insert & tail_q[i];
            wire take_next     = rotating | remove;
            wire take_previous = insert && (i != 0) && tail_q[PREVIOUS];

            // On a remove the last slot empties and takes the removed
            // level's pointer, instead of taking the first slot.
            wire wrap = (i == SLOTS - 1) && !rotating;

            assign move[i] = take_next | insert;

            assign valid_next[i] = take_next     ? (~wrap & view_valid[NEXT]) :
                                   take_previous ? view_valid[PREVIOUS] : 1'b1;

            // The new level of an insert takes the pointer pushed out of
            // the last slot.
            assign pointer_next[i] = take_next     ? (wrap ? level_pointer : view_pointer[NEXT]) :
                                     take_previous ? view_pointer[PREVIOUS] : view_pointer[SLOTS - 1];
        end
    endgenerate

    genvar j;
    generate
        for (j = 0; j < 2 * SLOTS; j = j + 1) begin : slot
            localparam integer POSITION = j % SLOTS;
            localparam [0:0]   SIDE     = (j >= SLOTS) ? 1'b1 : 1'b0;

            reg       valid_r;
            reg [3:0] pointer_r;

            // Price of the slot's level, for simulation probes only
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] price_r = slot_price[j];
            /* verilator lint_on UNUSEDSIGNAL */

            wire shift  = (side_q == SIDE) & move[POSITION];
            wire refill = (POSITION == SLOTS - 1) && refill_write && refill_side == SIDE;

            always @(posedge clk) begin
                if (rst | clear)
                    valid_r <= 1'b0;
                else if (shift | refill)
                    valid_r <= valid_next[POSITION];
            end

            always @(posedge clk) begin
                if (rst)
                    pointer_r <= POSITION[3:0];
                else if (shift)
                    pointer_r <= pointer_next[POSITION];
            end

            assign slot_valid[j]   = valid_r;
            assign slot_pointer[j] = pointer_r;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------
    wire spill_needed = write_insert & full_q;
    wire refill_ask   = write_remove & full_q;

    // An operation taken in the cycle of a clear is kept and meets the
    // empty book.
    reg [1:0] refill_wait_next;
    reg       boundary_next;

    always @(*) begin
        refill_wait_next = refill_wait;
        if (refill_valid)
            refill_wait_next[refill_side] = 1'b0;
        if (refill_ask)
            refill_wait_next[side_q] = 1'b1;

        boundary_next = boundary;
        if (accept)
            boundary_next = 1'b0;
        else if (stage_write & last_q)
            boundary_next = 1'b1;

        if (rst | clear) begin
            refill_wait_next = 2'b00;
            boundary_next    = ~accept;
        end
    end

    always @(posedge clk) begin
        stage_compare <= accept;
        refill_wait   <= refill_wait_next;
        boundary      <= boundary_next;
        if (rst | clear) begin
            stage_select <= 1'b0;
            stage_write  <= 1'b0;
            error        <= 1'b0;
        end else begin
            stage_select <= stage_compare;
            stage_write  <= stage_select;
            error        <= stage_write & ((action_q == ACT_ERROR) |
                                           ((action_q == ACT_MATCH) & level_bad));
        end
    end

    // ------------------------------------------------------------------------
    // Manager channel
    // ------------------------------------------------------------------------
    // A spill carries the level pushed out of the last slot. Its word is
    // read in the write cycle, where the memory still holds it, because the
    // insert overwrites that word only at the closing edge.
    wire [31:0] last_price = price_read;
    wire [31:0] last_qty   = side_word[47:16];
    wire [15:0] last_count = side_word[15:0];

    // A refill request leaves from the select stage, a cycle ahead of the
    // remove it answers, so that the answer is written a cycle sooner. Only
    // the valid bits wait for the matched word's check (ask_next). The
    // payload registers load on any match on a full side, which keeps that
    // check off their enables, and this is safe because a refill's payload
    // is fixed and the register it lands in holds nothing valid.
    wire refill_maybe = stage_select & ~blank_q & full_q;
    wire mgr_push     = spill_needed | write_deep | ask_next;
    wire mgr_load     = spill_needed | write_deep | refill_maybe;

    reg [1:0]         push_kind;
    reg [31:0]        push_price;
    reg signed [32:0] push_qty;
    reg [1:0]         push_count;
    reg [15:0]        push_level_count;

    always @(*) begin
        push_kind        = KIND_REFILL;
        push_price       = 32'd0;
        push_qty         = 33'sd0;
        push_count       = COUNT_NONE;
        push_level_count = 16'd0;
        if (spill_needed) begin
            push_kind        = KIND_SPILL;
            push_price       = last_price;
            push_qty         = {1'b0, last_qty};
            push_level_count = last_count;
        end else if (write_deep) begin
            push_kind  = KIND_DEEP;
            push_price = price_q;
            push_qty   = delta_q;
            push_count = count_q;
        end
    end

    // A second register behind the channel output lets an operation be
    // written while the manager holds the previous message. mgr_full is
    // the local copy of mgr_valid.
    reg               skid_valid;
    reg [1:0]         skid_kind;
    reg               skid_side;
    reg [31:0]        skid_price;
    reg signed [32:0] skid_qty;
    reg [1:0]         skid_count;
    reg [15:0]        skid_level_count;

    wire pop       = mgr_full & mgr_ready;
    wire head_free = ~skid_valid & (~mgr_full | pop);
    wire skid_free = ~skid_valid | pop;
    wire push_head = mgr_push & head_free;
    wire push_skid = mgr_push & ~head_free;
    wire load_head = mgr_load & head_free;
    wire load_skid = mgr_load & ~head_free & skid_free;

    reg mgr_valid_next;
    reg skid_valid_next;

    always @(*) begin
        mgr_valid_next  = mgr_full;
        skid_valid_next = skid_valid;
        if ((pop & skid_valid) | push_head)
            mgr_valid_next = 1'b1;
        else if (pop)
            mgr_valid_next = 1'b0;
        if (push_skid)
            skid_valid_next = 1'b1;
        else if (pop)
            skid_valid_next = 1'b0;
        if (rst | clear) begin
            mgr_valid_next  = 1'b0;
            skid_valid_next = 1'b0;
        end
    end

    (* keep *)
    always @(posedge clk)
        mgr_valid <= mgr_valid_next;

    (* keep *)
    always @(posedge clk)
        mgr_full <= mgr_valid_next;

    always @(posedge clk) begin
        skid_valid <= skid_valid_next;

        if (pop & skid_valid) begin
            mgr_kind        <= skid_kind;
            mgr_side        <= skid_side;
            mgr_price       <= skid_price;
            mgr_qty         <= skid_qty;
            mgr_count       <= skid_count;
            mgr_level_count <= skid_level_count;
        end else if (load_head) begin
            mgr_kind        <= push_kind;
            mgr_side        <= side_q;
            mgr_price       <= push_price;
            mgr_qty         <= push_qty;
            mgr_count       <= push_count;
            mgr_level_count <= push_level_count;
        end

        if (load_skid) begin
            skid_kind        <= push_kind;
            skid_side        <= side_q;
            skid_price       <= push_price;
            skid_qty         <= push_qty;
            skid_count       <= push_count;
            skid_level_count <= push_level_count;
        end
    end

    // ------------------------------------------------------------------------
    // Publisher copy and dirty flag
    // ------------------------------------------------------------------------
    // copy_req is registered on arrival. The copy is granted only between
    // messages with no refill in flight, so a frame never shows half of a
    // modify or a missing tenth level, and never under copy_hold, while the
    // handle manager rewrites the published status and sequence numbers.
    // granted is the local copy of copy_grant.
    reg request;

    always @(posedge clk)
        request <= copy_req & ~rst;

    wire copy_allowed = boundary & ~pipe_busy & ~(|refill_wait) & ~mgr_full & ~skid_valid &
                        ~copy_hold;
    assign copy_start   = copy_pending & copy_allowed & ~granted;
    wire copy_last    = rotating & (copy_step == SLOTS - 1) & side_q;
    wire granted_next = ~rst & ~clear & (copy_start | (granted & (rotating | request)));
    wire pending_next = ~rst & ~clear & request & ~granted & ~copy_start;

    (* keep *)
    always @(posedge clk)
        copy_grant <= granted_next;

    (* keep *)
    always @(posedge clk)
        granted <= granted_next;

    // A copy runs with the pipeline empty, so side_q names the side being
    // copied, bids first.
    assign side_next = accept                                 ? op_side :
                       copy_start                             ? 1'b0    :
                       (rotating & (copy_step == SLOTS - 1)) ? 1'b1    : side_q;

    always @(posedge clk)
        side_q <= side_next;

    always @(posedge clk) begin
        copy_pending <= pending_next;
        if (rst | clear) begin
            rotating   <= 1'b0;
            copy_done  <= 1'b0;
            copy_valid <= 1'b0;
            copy_step  <= 4'd0;
        end else begin
            copy_valid <= rotating;

            if (copy_start) begin
                rotating  <= 1'b1;
                copy_step <= 4'd0;
            end else if (rotating) begin
                copy_step <= (copy_step == SLOTS - 1) ? 4'd0 : copy_step + 4'd1;
                if (copy_last) begin
                    rotating  <= 1'b0;
                    copy_done <= 1'b1;
                end
            end else if (!request)
                copy_done <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Next ready
    // ------------------------------------------------------------------------
    // The write cycle's pushes are foreseen from the select stage, with
    // the same terms that set action_q, and the refill request is made
    // there. A refill request holds op_ready on its own, so it is left out
    // of the count of held messages.
    assign ask_next = stage_select & ~blank_q & last_order & emptied & full_q;

    wire spill_next = stage_select & (action == ACT_INSERT) & full_q;
    wire deep_next  = stage_select & (action == ACT_DEEP);
    wire push_next  = spill_next | deep_next;

    wire held_push = spill_needed | write_deep;
    wire held_head = ~rst & ~clear & ((pop & skid_valid) | (held_push & head_free) | (mgr_full & ~pop));
    wire held_skid = ~rst & ~clear & ((held_push & ~head_free) | (skid_valid & ~pop));

    wire [1:0] held_next = {1'b0, held_head} + {1'b0, held_skid} + {1'b0, push_next};

    // A pending copy stops new operations at a message boundary, so it is
    // never starved by back-to-back messages. The copy holds them until its
    // last rotation, so the first one is taken in the cycle that follows
    // it, while copy_grant still waits for the request to fall.
    wire copy_holds = copy_start | (rotating & ~copy_last);

    assign ready_next = ~rst & ~clear & ~accept & ~stage_compare &
                        ~(|refill_wait_next) & (held_next <= 2'd1) &
                        ~copy_holds &
                        ~(pending_next & (boundary_next | (stage_select & last_q)));

    always @(posedge clk) begin
        copy_level[79:48] <= price_read;
        copy_level[47:0]  <= side_word;
        if (!view_valid[0])
            copy_level <= 80'd0;
    end

    wire changed = clear | touch | write_insert | write_remove | write_update | refill_write |
                   (stage_write & last_q);

    always @(posedge clk) begin
        if (rst)
            dirty <= 1'b0;
        else if (changed)
            dirty <= 1'b1;
        else if (copy_start)
            dirty <= 1'b0;
    end

endmodule
