// ============================================================================
// handle_manager.v    Order table pipeline, book status and recovery
// ============================================================================

module handle_manager #(
    parameter ENGINES    = 10,
    parameter TABLE_BITS = 20,
    parameter SLOT_BITS  = 2,
    parameter RING_BITS  = 17
) (
    input  wire                      clk,
    input  wire                      rst,

    // decoded records and arbiter events
    input  wire                      rec_valid,
    output wire                      rec_ready,
    input  wire [3:0]                rec_engine,
    input  wire [1:0]                rec_event,
    input  wire [15:0]               rec_session,
    input  wire [258:0]              rec_data,

    input  wire [ENGINES-1:0]        sub_enabled,
    input  wire                      sub_change,
    input  wire [3:0]                sub_engine,

    // snapshot adds, three words each
    input  wire                      snap_valid,
    output wire                      snap_ready,
    input  wire [95:0]               snap_data,
    output reg                       snap_dropped,

    // register bus
    input  wire                      reg_strobe,
    input  wire                      reg_write,
    input  wire [15:0]               reg_addr,
    input  wire [31:0]               reg_wdata,
    output reg  [31:0]               reg_rdata,
    output reg                       reg_ack,

    // order-table request port, lane 0 in the low bits
    output wire [1:0]                ot_req_valid,
    input  wire [1:0]                ot_req_ready,
    output wire [1:0]                ot_req_write,
    output wire [39:0]               ot_req_addr,
    output wire [127:0]              ot_req_wdata,
    output wire [15:0]               ot_req_tag,
    input  wire [1:0]                ot_rsp_valid,
    input  wire [127:0]              ot_rsp_data,
    input  wire [15:0]               ot_rsp_tag,
    input  wire [1:0]                ot_rsp_single,
    input  wire [1:0]                ot_rsp_double,

    // page-store request port for the replay ring
    input  wire                      ps_room,
    output wire [1:0]                ps_req_valid,
    input  wire [1:0]                ps_req_ready,
    output wire [1:0]                ps_req_write,
    output wire [41:0]               ps_req_addr,
    output wire [63:0]               ps_req_wdata,
    output wire [15:0]               ps_req_tag,
    input  wire [1:0]                ps_rsp_valid,
    input  wire [63:0]               ps_rsp_data,
    input  wire [1:0]                ps_rsp_double,

    // engines
    output reg  [ENGINES-1:0]        engine_clear,
    output wire [ENGINES-1:0]        op_valid,
    input  wire [ENGINES-1:0]        op_ready,
    output wire                      op_side,
    output wire [31:0]               op_price,
    output wire signed [32:0]        op_qty_delta,
    output wire [1:0]                op_count,
    output wire                      op_last,
    output reg  [ENGINES-1:0]        touch,
    input  wire [ENGINES-1:0]        op_held,
    input  wire [ENGINES-1:0]        engine_error,
    input  wire [ENGINES-1:0]        deep_fault,

    // arbiter
    output wire                      table_clearing,

    // publisher
    output reg                       copy_hold,
    input  wire [ENGINES-1:0]        copy_req,
    input  wire [ENGINES-1:0]        copy_grant,
    output wire [2*ENGINES-1:0]      book_status,
    input  wire [3:0]                meta_engine,
    output reg  [63:0]               meta_feed_seq,
    output reg  [31:0]               meta_inst_seq,
    output reg  [15:0]               meta_session,
    output reg  [63:0]               meta_time
);

    // ========================================================================
    // Encodings and sizes
    // ========================================================================
    localparam [1:0] LIVE       = 2'd0;
    localparam [1:0] SUSPECT    = 2'd1;
    localparam [1:0] STALE      = 2'd2;
    localparam [1:0] RECOVERING = 2'd3;

    localparam [1:0] KIND_LIVE   = 2'd0;
    localparam [1:0] KIND_REPLAY = 2'd1;
    localparam [1:0] KIND_SNAP   = 2'd2;

    localparam [1:0] MSG_ADD     = 2'd0;
    localparam [1:0] MSG_MODIFY  = 2'd1;
    localparam [1:0] MSG_EXECUTE = 2'd2;
    localparam [1:0] MSG_DELETE  = 2'd3;

    localparam [1:0] COUNT_NONE  = 2'b00;
    localparam [1:0] COUNT_PLUS  = 2'b01;
    localparam [1:0] COUNT_MINUS = 2'b11;

    localparam [63:0] FREE_ENTRY = 64'h00000000_000000F0;

    localparam        SLOTS      = 1 << SLOT_BITS;
    localparam        BLOCK_BITS = 6;
    localparam        BLOCK      = 1 << BLOCK_BITS;
    localparam [20:0] TABLE_SIZE = 21'd1 << TABLE_BITS;
    localparam [4:0]  ENGINE_COUNT = ENGINES[4:0];
    localparam [3:0]  LAST_ENGINE  = ENGINE_COUNT[3:0] - 4'd1;
    localparam [20:0] LAST_PAIR  = TABLE_SIZE - 21'd2;
    localparam [14:0] LAST_BLOCK = TABLE_SIZE[20:BLOCK_BITS] - 15'd1;
    localparam [19:BLOCK_BITS] BLOCK_MASK = LAST_BLOCK[19-BLOCK_BITS:0];
    localparam [20:0] RING_BASE  = 21'd1572864;
    localparam [20:0] TIME_BASE  = 21'd1441792;

    // ========================================================================
    // Book status
    // ========================================================================
    reg  [1:0]          status      [0:ENGINES-1];
    reg  [1:0]          pub_status  [0:ENGINES-1];
    reg  [2:0]          generation  [0:ENGINES-1];
    reg  [ENGINES-1:0]  gap_noted;
    reg  [ENGINES-1:0]  floor_valid;
    reg  [31:0]         last_inst_seq [0:ENGINES-1];

    // Snapshot sequence words are read only while an event runs, one engine
    // a cycle, and are never written then. They are block RAM, read a cycle
    // ahead of the engine that the event reaches.
    (* ram_style = "block", no_rw_check *)
    reg  [31:0]         snap_seq      [0:15];
    reg  [31:0]         snap_word;

    // The status passes one more register on its way to the publisher, so
    // that a commit's status reaches it in the same cycle as the session and
    // sequence numbers that the commit writes through meta_mem.
    reg  [2*ENGINES-1:0] status_view;

    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : published
            always @(posedge clk)
                status_view[2*g +: 2] <= pub_status[g];
        end
    endgenerate

    assign book_status = status_view;

    // recovery state
    reg                 recovery_active;
    reg                 replay_active;
    reg  [ENGINES-1:0]  recovery_set;
    reg  [63:0]         floor_n;
    reg  [63:0]         recovery_n;
    reg  [63:0]         end_n;
    reg  [15:0]         session_id;
    reg                 session_known;

    // ========================================================================
    // Events
    // ========================================================================
    // Events change status for many engines, so each waits until no item is
    // in flight and is then applied one engine a cycle.
    localparam [2:0] EV_RESET    = 3'd0;
    localparam [2:0] EV_SESSION  = 3'd1;
    localparam [2:0] EV_OVERFLOW = 3'd2;
    localparam [2:0] EV_SUB      = 3'd3;
    localparam [2:0] EV_GAP      = 3'd4;
    localparam [2:0] EV_BEGIN    = 3'd5;
    localparam [2:0] EV_END      = 3'd6;
    localparam [2:0] EV_DRAIN    = 3'd7;

    reg                 pend_reset;
    reg                 pend_session;
    reg                 pend_overflow;
    reg  [ENGINES-1:0]  pend_sub;
    reg                 pend_gap;
    reg                 pend_begin;
    reg                 pend_end;
    reg  [10:0]         begin_mask;

    reg                 ev_run;
    reg                 ev_go;
    reg  [2:0]          ev_kind;
    reg  [3:0]          ev_index;

    wire                drain_ready;
    wire                drained;
    wire                clearing;


    // ========================================================================
    // Issue candidate
    // ========================================================================
    // Records go first, then snapshot adds, then the replay ring.
    wire [15:0] live_session  = rec_data[258:243];
    wire [63:0] live_sequence = rec_data[242:179];
    wire [1:0]  live_type     = rec_data[178:177];
    wire        live_side     = rec_data[176];
    wire [31:0] live_inst_seq = rec_data[175:144];
    wire [23:0] live_handle   = rec_data[143:120];
    wire [23:0] live_quantity = rec_data[119:96];
    wire [31:0] live_price    = rec_data[95:64];
    wire [63:0] live_time     = rec_data[63:0];

    wire [3:0]  snap_engine   = snap_data[95:92];
    wire        snap_is_seq   = snap_data[91];
    wire        snap_side     = snap_data[88];
    wire [23:0] snap_handle   = snap_data[87:64];
    wire [31:0] snap_price    = snap_data[63:32];
    wire [23:0] snap_quantity = snap_data[23:0];
    wire        unused_snap   = &{1'b0, snap_data[90:89], snap_data[31:24]};
    wire        unused_tags   = &{1'b0, ot_rsp_tag[6], ot_rsp_tag[14]};

    // replay buffer head (ring record words 0 to 3 and the arrival time)
    wire         replay_valid;
    wire [127:0] replay_record;
    wire [63:0]  replay_time;
    wire         replay_bad;
    wire [63:0]  ring_base_seq;

    wire replay_flush;

    wire pick_live   = rec_valid;
    wire pick_snap   = ~rec_valid & snap_valid;
    wire pick_replay = ~rec_valid & ~snap_valid & replay_valid;

    // A snapshot add takes the place of a ring record, so that snapshot adds
    // and replayed records share one path into the slots. It has no sequence
    // numbers of its own, and nothing reads them for it, so those fields come
    // from the replay buffer alone.
    wire        snap_range    = snap_handle[23:20] != 4'd0;

    wire [3:0]  ring_engine   = pick_snap ? snap_engine       : replay_record[127:124];
    wire [1:0]  ring_type     = pick_snap ? MSG_ADD           : replay_record[123:122];
    wire        ring_side     = pick_snap ? snap_side         : replay_record[121];
    wire        ring_range    = pick_snap ? snap_range        : replay_record[120];
    wire [19:0] ring_handle   = pick_snap ? snap_handle[19:0] : replay_record[115:96];
    wire [31:0] ring_price    = pick_snap ? snap_price        : replay_record[63:32];
    wire [23:0] ring_quantity = pick_snap ? snap_quantity     : replay_record[23:0];
    wire [15:0] ring_inst_seq = {replay_record[119:116], replay_record[95:92], replay_record[31:24]};
    wire [27:0] ring_offset   = replay_record[91:64];
    wire [63:0] ring_sequence = ring_base_seq + {36'd0, ring_offset};

    // ------------------------------------------------------------------------
    // Staging register
    // ------------------------------------------------------------------------
    // The issue decision works on a registered candidate, so that the ring
    // sequence sum and the floor compare stay out of its path. A staged
    // item is held one cycle before it may issue, while the floor compare
    // settles.
    reg         st_valid;
    reg         st_fresh;
    reg         src_live;
    reg         src_snap;
    reg         src_replay;
    reg  [1:0]  st_event;
    reg         st_seqword;
    reg         st_bad;

    reg  [1:0]  cand_kind;
    reg  [3:0]  cand_engine;
    reg  [1:0]  cand_type;
    reg         cand_side;
    reg  [23:0] cand_handle;
    reg  [23:0] cand_quantity;
    reg  [31:0] cand_price;
    reg  [31:0] cand_inst_seq;
    reg  [63:0] cand_sequence;
    reg  [15:0] cand_session;
    reg  [63:0] cand_time;
    reg         cand_range;

    wire stage_load = ~st_valid & (pick_live | pick_snap | pick_replay);
    wire stage_pop;

    always @(posedge clk) begin
        if (rst) begin
            st_valid   <= 1'b0;
            st_fresh   <= 1'b0;
            src_live   <= 1'b0;
            src_snap   <= 1'b0;
            src_replay <= 1'b0;
        end else begin
            st_fresh <= stage_load;
            if (stage_load) begin
                st_valid   <= ~(pick_replay & replay_flush);
                src_live   <= pick_live;
                src_snap   <= pick_snap;
                src_replay <= pick_replay;
            end else if (stage_pop || (replay_flush && src_replay))
                st_valid <= 1'b0;
        end

        if (stage_load) begin
            st_event   <= pick_live ? rec_event : 2'b00;
            st_seqword <= pick_snap & snap_is_seq;
            st_bad     <= pick_replay & replay_bad;
            if (pick_live) begin
                cand_kind     <= KIND_LIVE;
                cand_engine   <= rec_engine;
                cand_type     <= live_type;
                cand_side     <= live_side;
                cand_handle   <= live_handle;
                cand_quantity <= live_quantity;
                cand_price    <= live_price;
                cand_inst_seq <= live_inst_seq;
                cand_sequence <= live_sequence;
                cand_session  <= (|rec_event) ? rec_session : live_session;
                cand_time     <= live_time;
                cand_range    <= {1'b0, live_handle} >= {4'd0, TABLE_SIZE};
            end else begin
                cand_kind     <= pick_snap ? KIND_SNAP : KIND_REPLAY;
                cand_engine   <= ring_engine;
                cand_type     <= ring_type;
                cand_side     <= ring_side;
                cand_handle   <= {4'd0, ring_handle};
                cand_quantity <= ring_quantity;
                cand_price    <= ring_price;
                cand_inst_seq <= {16'd0, ring_inst_seq};
                cand_sequence <= ring_sequence;
                cand_session  <= session_id;
                cand_time     <= pick_snap ? 64'd0 : replay_time;
                // the ring record keeps only a flag for handles past 20 bits
                cand_range    <= ring_range | ({1'b0, ring_handle} >= TABLE_SIZE);
            end
        end
    end

    wire       st_ready    = st_valid & ~st_fresh;
    wire       cand_known  = {1'b0, cand_engine} < ENGINE_COUNT;
    wire [1:0] cand_status = cand_known ? status[cand_engine] : STALE;
    wire       below_floor = cand_sequence <= floor_n;
    wire       cand_floor  = cand_known && floor_valid[cand_engine] && below_floor;

    // events hold every new item
    wire pend_other = pend_reset | pend_session | pend_overflow | (|pend_sub) | pend_gap |
                      pend_begin | drain_ready;
    wire end_ready  = pend_end & ~snap_valid & ~(st_valid & src_snap);
    wire hold_now   = ev_run | pend_other | end_ready;

    // The hold is registered to keep it off the issue path. It may come a
    // cycle after its event, which is safe because an item staged behind an
    // in-band event is held one cycle anyway, and events start only when
    // nothing issues.
    reg  hold;
    always @(posedge clk)
        hold <= rst | hold_now;

    wire quiesce = hold | ev_run;

    // ------------------------------------------------------------------------
    // Disposition
    // ------------------------------------------------------------------------
    // The disposition of the staged item is registered, so it rests on the
    // state of the cycle before. Events cannot slip in between, because the
    // hold outlasts every event by a cycle. A commit that makes a book stale
    // in that cycle costs at most one needless read, which the evaluation
    // then ignores, or one ring record, which the replay drops.
    wire live_marker  = st_valid & src_live & (|st_event);
    wire sweep_window;
    wire [19:BLOCK_BITS] sweep_block;
    (* keep *) wire [6:0] cand_block_pairs;
    genvar r;
    generate
        for (r = 0; r < 7; r = r + 1) begin : cand_block_bits
            assign cand_block_pairs[r] = cand_handle[BLOCK_BITS + 2*r +: 2] ==
                                         sweep_block[BLOCK_BITS + 2*r +: 2];
        end
    endgenerate

    wire cand_on_block = ~cand_range & (&cand_block_pairs);

    reg  keep_drop;
    reg  keep_append;
    reg  keep_snap_drop;
    reg  keep_replay_drop;
    reg  keep_window;

    always @(posedge clk) begin
        keep_drop        <= (cand_status == STALE) | cand_floor;
        keep_append      <= (cand_status == RECOVERING) & ~cand_floor;
        keep_snap_drop   <= ~recovery_active | ~cand_known | (cand_status != RECOVERING);
        keep_replay_drop <= st_bad | ~replay_active | (cand_status != RECOVERING) | below_floor;
        keep_window      <= sweep_window & cand_on_block;
    end

    wire live_drop    = st_ready & src_live & ~live_marker & keep_drop;
    wire live_append  = st_ready & src_live & ~live_marker & keep_append;
    wire snap_seqword = st_ready & src_snap & st_seqword;
    wire snap_drop    = st_ready & src_snap & ~st_seqword & keep_snap_drop;
    wire replay_drop  = st_ready & src_replay & keep_replay_drop;

    wire cand_alloc = st_ready & ((src_live & ~live_marker & ~keep_drop & ~keep_append) |
                                  (src_snap & ~st_seqword & ~keep_snap_drop) |
                                  (src_replay & ~keep_replay_drop));

    // ========================================================================
    // In-flight slots
    // ========================================================================
    localparam PAYLOAD = 2 + 4 + 2 + 1 + 1 + 20 + 24 + 32 + 32;
    localparam STAMP   = 64 + 16 + 64;

    reg  [SLOTS-1:0]       slot_busy;
    reg  [SLOTS-1:0]       slot_have;
    reg  [SLOTS-1:0]       slot_fwd;
    reg  [SLOTS-1:0]       slot_lane;
    reg  [SLOTS-1:0]       slot_single;
    reg  [SLOTS-1:0]       slot_double;
    reg  [SLOT_BITS-1:0]   slot_source  [0:SLOTS-1];

    // read data by response lane, and the bypass table of committed entries
    reg  [63:0]            lane0_entry  [0:SLOTS-1];
    reg  [63:0]            lane1_entry  [0:SLOTS-1];
    reg  [63:0]            bypass_entry [0:SLOTS-1];
    reg  [SLOT_BITS-1:0]   bypass_next;
    reg  [19:0]            slot_handle  [0:SLOTS-1];
    reg  [3:0]             slot_engine  [0:SLOTS-1];

    // The item fields of a slot are block RAM, read a cycle ahead at the slot
    // that will be the head. A staged item is written once, in the first
    // cycle that its tail slot is free. An item that reaches the head in the
    // cycle after it issues was therefore written a cycle before its issue,
    // and every other item waits at least a cycle for its read answer, so no
    // read that is used meets a write.
    (* ram_style = "block", no_rw_check *)
    reg  [PAYLOAD-1:0]     slot_payload [0:SLOTS-1];
    reg                    payload_written;

    // The feed sequence, session and arrival time of a slot reach only the
    // publisher view, so they are kept in block RAM and read as the head item
    // is loaded. The head slot is busy then, so its word is never written in
    // that cycle and the read-write collision check is waived.
    (* ram_style = "block", no_rw_check *)
    reg  [STAMP-1:0]       slot_stamp   [0:SLOTS-1];
    reg  [SLOT_BITS-1:0]   head;
    reg  [SLOT_BITS-1:0]   tail;

    wire [19:0] cand_index = cand_handle[19:0];

    // items wait while the sweep works on their block
    wire window_hit = keep_window;

    wire issue_ok   = cand_alloc & ~quiesce & ~clearing & ~slot_busy[tail] & ps_room & ~window_hit;
    wire issue_read = issue_ok & ~cand_range;
    wire read_grant;
    wire issue_fire = issue_ok & (cand_range | read_grant);

    // ========================================================================
    // Ring append
    // ========================================================================
    // Ring record, four page-store words at RING_BASE + 4 r:
    //   0  engine 31:28, type 27:26, side 25, out of range 24,
    //      instrument sequence 15:12 in 23:20, handle 19:0
    //   1  instrument sequence 11:8 in 31:28, feed sequence offset 27:0
    //   2  price
    //   3  instrument sequence 7:0 in 31:24, quantity 23:0
    // and arrival time bits 31:0 alone at TIME_BASE + r.
    // The feed sequence is kept as an offset from the first record of the
    // recovery and the instrument sequence by its low 16 bits, which the
    // replay extends from the engine's own count.
    //
    // The arrival time is kept by its low word and rebuilt from a time
    // origin 2^20 ns before the first record of the recovery. A record
    // outside the 2^32 ns that follow the origin cannot be rebuilt, so it
    // counts as a ring overflow instead of replaying with a wrong time. The
    // margin covers records held behind a gap and small steps of the clock.
    reg  [RING_BITS:0]  ring_write;
    reg  [RING_BITS:0]  ring_read;
    reg                 ring_based;
    reg  [63:0]         ring_base;
    reg  [63:0]         time_origin;
    reg  [31:0]         origin_next;
    reg  [1:0]          append_step;

    localparam [63:0] TIME_MARGIN = 64'd1048576;

    // a record goes out as two pairs of words and the time word on lane 0
    localparam [1:0] LAST_STEP = 2'd2;

    wire append_first = append_step == 2'd0;

    assign ring_base_seq = ring_base;

    // Offset and room are registered. A staged item waits a cycle before it
    // may append, the write pointer moves only by its own appends, and a
    // read that ends in this cycle is counted at once, so neither figure is
    // stale when used.
    wire [63:0] offset_now = cand_sequence - ring_base;
    wire [63:0] age_now    = cand_time - time_origin;
    wire        unused_age = &{1'b0, age_now[31:0]};
    reg  [27:0] offset_q;
    reg         far_q;
    reg         late_q;
    reg         full_q;


    wire [27:0] append_offset = ring_based ? offset_q : 28'd0;
    wire        ring_full     = full_q;
    wire        ring_far      = ring_based & (far_q | late_q);
    wire        append_over   = live_append & append_first & (ring_full | ring_far) &
                                ~quiesce & ~clearing;
    wire        append_want   = live_append & ~append_over & (~append_first | (~quiesce & ~clearing));
    wire        ps_pair       = ps_req_ready[0] & ps_req_ready[1];
    wire        append_fire   = append_want & ps_pair;
    wire        append_done   = append_fire & (append_step == LAST_STEP);

    wire [31:0] ring_word0 = {cand_engine, cand_type, cand_side, cand_handle[23:20] != 4'd0,
                              cand_inst_seq[15:12], cand_handle[19:0]};
    wire [31:0] ring_word1 = {cand_inst_seq[11:8], append_offset[27:0]};
    wire [31:0] ring_word2 = cand_price;
    wire [31:0] ring_word3 = {cand_inst_seq[7:0], cand_quantity};
    wire [31:0] ring_word4 = cand_time[31:0];

    // ========================================================================
    // Replay read
    // ========================================================================
    reg  [1:0]          read_step;
    reg  [1:0]          replay_reserved;
    reg  [1:0]          replay_count;
    reg  [1:0]          replay_outstanding;
    reg  [2:0]          word_index;
    reg                 fill_slot;
    reg                 fill_bad;
    reg  [1:0]          record_bad;
    reg                 replay_head;

    // one small memory per record word, two records deep, kept in flops
    // because a two-deep LUT RAM costs more than the read multiplexer
    (* ram_style = "logic" *)
    reg  [31:0]         word0_buffer [0:1];
    (* ram_style = "logic" *)
    reg  [31:0]         word1_buffer [0:1];
    (* ram_style = "logic" *)
    reg  [31:0]         word2_buffer [0:1];
    (* ram_style = "logic" *)
    reg  [31:0]         word3_buffer [0:1];
    (* ram_style = "logic" *)
    reg  [31:0]         word4_buffer [0:1];

    wire read_first = read_step == 2'd0;
    wire read_last  = read_step == LAST_STEP;

    wire [RING_BITS:0] ring_count = ring_write - ring_read;
    localparam RING_PAIRS = (RING_BITS + 2) / 2;

    wire [2*RING_PAIRS-1:0] write_count = {{(2*RING_PAIRS - RING_BITS - 1){1'b0}}, ring_write};
    wire [2*RING_PAIRS-1:0] read_count  = {{(2*RING_PAIRS - RING_BITS - 1){1'b0}}, ring_read};

    (* keep *) wire [RING_PAIRS-1:0] ring_pairs;
    generate
        for (r = 0; r < RING_PAIRS; r = r + 1) begin : ring_bits
            assign ring_pairs[r] = write_count[2*r +: 2] == read_count[2*r +: 2];
        end
    endgenerate

    wire ring_empty  = &ring_pairs;
    wire read_start  = replay_active & ~ring_empty & (replay_reserved < 2'd2) & ~quiesce;
    wire read_want   = ~append_want & (~read_first | read_start);
    wire read_fire   = read_want & ps_pair;

    always @(posedge clk) begin
        offset_q    <= offset_now[27:0];
        far_q       <= offset_now[63:28] != 36'd0;
        late_q      <= age_now[63:32] != 32'd0;
        full_q      <= ring_count[RING_BITS] & ~(read_fire & read_last);
        origin_next <= time_origin[63:32] + 32'd1;
    end

    // Both bases are aligned to the ring's size, so the index is ORed in,
    // and a pair, which starts on an even word, has bit 0 set in its second.
    wire [20:0] append_address = (append_step == LAST_STEP) ?
                                 TIME_BASE | {{(21 - RING_BITS){1'b0}}, ring_write[RING_BITS-1:0]} :
                                 RING_BASE | {{(19 - RING_BITS){1'b0}}, ring_write[RING_BITS-1:0],
                                              append_step[0], 1'b0};
    wire [20:0] ring_address   = read_last ?
                                 TIME_BASE | {{(21 - RING_BITS){1'b0}}, ring_read[RING_BITS-1:0]} :
                                 RING_BASE | {{(19 - RING_BITS){1'b0}}, ring_read[RING_BITS-1:0],
                                              read_step[0], 1'b0};
    wire [20:0] ps_address     = append_want ? append_address : ring_address;
    wire        ps_single      = append_want ? (append_step == LAST_STEP) : read_last;

    assign ps_req_valid = {(append_want | read_want) & ~ps_single, append_want | read_want};
    assign ps_req_write = {2{append_want}};
    assign ps_req_addr  = {ps_address[20:1], 1'b1, ps_address};
    assign ps_req_wdata = (append_step == 2'd0) ? {ring_word1, ring_word0} :
                          (append_step == 2'd1) ? {ring_word3, ring_word2} : {32'd0, ring_word4};
    assign ps_req_tag   = {8'h81, 8'h80};

    wire [31:0] replay_low = word4_buffer[replay_head];

    assign replay_valid  = replay_count != 2'd0;
    assign replay_record = {word0_buffer[replay_head], word1_buffer[replay_head],
                            word2_buffer[replay_head], word3_buffer[replay_head]};
    assign replay_time   = {replay_low < time_origin[31:0] ? origin_next : time_origin[63:32],
                            replay_low};
    assign replay_bad    = record_bad[replay_head];

    // Response words arrive in order, at most two a cycle. The word on lane
    // 1 belongs to the next record when lane 0 carried word 4.
    localparam [2:0] LAST_WORD = 3'd4;

    wire        word0_last = ps_rsp_valid[0] & (word_index == LAST_WORD);
    wire [2:0]  index1     = word0_last ? 3'd0 : word_index + {2'd0, ps_rsp_valid[0]};
    wire        word1_last = ps_rsp_valid[1] & (index1 == LAST_WORD);
    wire        record_in  = word0_last | word1_last;
    wire        in_slot    = fill_slot;
    wire [2:0]  words_in   = {2'd0, ps_rsp_valid[0]} + {2'd0, ps_rsp_valid[1]};
    wire [2:0]  index_next = word1_last ? 3'd0 : word0_last ? {2'd0, ps_rsp_valid[1]} :
                             word_index + words_in;
    wire        slot1      = word0_last ? ~fill_slot : fill_slot;
    wire        bad0       = ps_rsp_valid[0] & ps_rsp_double[0];
    wire        bad1       = ps_rsp_valid[1] & ps_rsp_double[1];
    wire        record_err = fill_bad | bad0 | (word1_last & bad1);
    wire        fill_next  = word0_last ? bad1 : word1_last ? 1'b0 : (fill_bad | bad0 | bad1);

    function lane_word(input [2:0] w, input [2:0] index, input valid);
        lane_word = valid && index == w;
    endfunction

    always @(posedge clk) begin
        if (lane_word(3'd0, word_index, ps_rsp_valid[0]))   word0_buffer[fill_slot] <= ps_rsp_data[31:0];
        else if (lane_word(3'd0, index1, ps_rsp_valid[1]))  word0_buffer[slot1]     <= ps_rsp_data[63:32];
        if (lane_word(3'd1, word_index, ps_rsp_valid[0]))   word1_buffer[fill_slot] <= ps_rsp_data[31:0];
        else if (lane_word(3'd1, index1, ps_rsp_valid[1]))  word1_buffer[slot1]     <= ps_rsp_data[63:32];
        if (lane_word(3'd2, word_index, ps_rsp_valid[0]))   word2_buffer[fill_slot] <= ps_rsp_data[31:0];
        else if (lane_word(3'd2, index1, ps_rsp_valid[1]))  word2_buffer[slot1]     <= ps_rsp_data[63:32];
        if (lane_word(3'd3, word_index, ps_rsp_valid[0]))   word3_buffer[fill_slot] <= ps_rsp_data[31:0];
        else if (lane_word(3'd3, index1, ps_rsp_valid[1]))  word3_buffer[slot1]     <= ps_rsp_data[63:32];
        if (lane_word(3'd4, word_index, ps_rsp_valid[0]))   word4_buffer[fill_slot] <= ps_rsp_data[31:0];
        else if (lane_word(3'd4, index1, ps_rsp_valid[1]))  word4_buffer[slot1]     <= ps_rsp_data[63:32];
    end

    // ========================================================================
    // Head sequencer
    // ========================================================================
    localparam [1:0] H_WAIT  = 2'd0;
    localparam [1:0] H_EVAL  = 2'd1;
    localparam [1:0] H_WRITE = 2'd2;
    localparam [1:0] H_OPS   = 2'd3;

    reg  [1:0]            head_state;

    // item at the head
    reg  [1:0]            w_kind;
    reg  [3:0]            w_engine;
    reg  [1:0]            w_type;
    reg                   w_side;
    reg                   w_range;
    reg  [19:0]           w_handle;
    reg  [23:0]           w_quantity;
    reg  [31:0]           w_price;
    reg  [31:0]           w_inst_seq;
    reg  [63:0]           w_sequence;
    reg  [15:0]           w_session;
    reg  [63:0]           w_time;
    reg  [63:0]           w_entry;
    reg                   w_single;
    reg                   w_double;

    reg  [PAYLOAD-1:0] head_payload;

    // Compares that need only the head item and its entry are made as the
    // item is loaded, so the evaluation cycle only selects.
    // the engine is also kept in LUT RAM, because the block RAM output is
    // too late for the engine's status and sequence lookups
    wire [3:0]  head_engine   = slot_engine[head];
    wire [23:0] head_quantity = head_payload[PAYLOAD-31 -: 24];
    wire [31:0] head_price    = head_payload[PAYLOAD-55 -: 32];
    reg                 head_fwd;
    reg                 head_lane;
    reg  [SLOT_BITS-1:0] head_source;

    wire [63:0] head_entry    = head_fwd  ? bypass_entry[head_source] :
                                head_lane ? lane1_entry[head] : lane0_entry[head];
    wire [3:0]  head_owner    = head_entry[7:4];
    wire        head_known    = {1'b0, head_owner} < ENGINE_COUNT;

    (* keep *) wire [11:0] quantity_pairs;
    (* keep *) wire [15:0] price_pairs;
    generate
        for (g = 0; g < 16; g = g + 1) begin : head_compare
            if (g < 12) begin : quantity_bits
                assign quantity_pairs[g] = head_quantity[2*g +: 2] == head_entry[8 + 2*g +: 2];
            end
            assign price_pairs[g] = head_price[2*g +: 2] == head_entry[32 + 2*g +: 2];
        end
    endgenerate

    reg  [ENGINES-1:0] generation_hit;
    integer           q;
    always @(*)
        for (q = 0; q < ENGINES; q = q + 1)
            generation_hit[q] = head_entry[2:0] == generation[q];

    reg         w_current;
    reg  [1:0]  w_owner_status;
    reg  [1:0]  w_item_status;
    reg  [31:0] w_expect;
    reg         w_qty_equal;
    reg         w_price_equal;
    wire head_ready = slot_busy[head] & slot_have[head];

    // ------------------------------------------------------------------------
    // Evaluation
    // ------------------------------------------------------------------------
    wire [31:0] entry_price   = w_entry[63:32];
    wire [23:0] entry_qty     = w_entry[31:8];
    wire [3:0]  entry_engine  = w_entry[7:4];
    wire        entry_side    = w_entry[3];

    wire        entry_current = w_current;
    wire [1:0]  owner_status  = w_owner_status;
    wire        own_entry     = entry_current && entry_engine == w_engine;
    wire        other_entry   = entry_current && entry_engine != w_engine;

    wire [1:0]  item_status   = w_item_status;
    wire [31:0] expect_seq    = w_expect;
    wire        seq_ok        = (w_kind == KIND_REPLAY) ? (w_inst_seq[15:0] == expect_seq[15:0]) :
                                                          (w_inst_seq == expect_seq);

    wire [63:0] new_entry  = {w_price, w_quantity, w_engine, w_side, generation[w_engine]};

    reg         d_ignore, d_fault, d_apply, d_owner_stale, d_scrub;
    reg  [31:0] d_inst_seq;
    reg         d_write;
    reg         d_op_a, d_op_b;
    reg         price_from_entry;
    reg  [32:0] d_a_delta, d_b_delta;
    reg  [1:0]  d_b_count;


    // ------------------------------------------------------------------------
    // Values, by message type alone
    // ------------------------------------------------------------------------
    // The written entry and the operations depend only on the type and the
    // compares, so they stay out of the decision below. Operation A always
    // removes the entry's order from its own engine.
    wire is_modify  = w_type == MSG_MODIFY;
    wire is_execute = w_type == MSG_EXECUTE;
    wire is_delete  = w_type == MSG_DELETE;

    // an execute larger than the order borrows
    wire [24:0] remaining = {1'b0, entry_qty} - {1'b0, w_quantity};
    wire        qty_over  = remaining[24];

    wire        b_price_from_entry = is_execute | is_delete;

    // The written entry depends only on the item and its entry, which stay
    // loaded until the commit, so it is formed on the lane in the write
    // cycle rather than registered. A scrub and an execute keep the entry's
    // price and low byte, and only the quantity differs between them.
    wire        entry_free  = ~d_scrub & (w_double | is_delete | (is_execute & w_qty_equal));
    wire        entry_kept  = d_scrub | is_execute;
    wire [23:0] kept_qty    = d_scrub ? entry_qty : remaining[23:0];

    // Every quantity change of operation B is one difference, so a single
    // subtractor serves all message types.
    wire        from_entry = is_delete | (is_modify & w_price_equal);
    wire [24:0] minuend    = (is_delete | is_execute) ? 25'd0 : {1'b0, w_quantity};
    wire [24:0] subtrahend = from_entry ? {1'b0, entry_qty} :
                             is_execute ? {1'b0, w_quantity} : 25'd0;
    wire [24:0] qty_change = minuend - subtrahend;
    wire [32:0] e_b_delta  = {{8{qty_change[24]}}, qty_change};

    // operation A removes the whole entry
    wire [24:0] entry_removed = -{1'b0, entry_qty};
    wire [1:0]  e_b_count = is_delete                   ? COUNT_MINUS :
                            is_execute                  ? (w_qty_equal ? COUNT_MINUS : COUNT_NONE) :
                            (is_modify & w_price_equal) ? COUNT_NONE : COUNT_PLUS;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    reg         e_ignore, e_fault, e_apply, e_owner_stale, e_write;
    reg         e_op_a, e_op_b;

    always @(*) begin
        e_ignore      = 1'b0;
        e_fault       = 1'b0;
        e_owner_stale = 1'b0;
        e_write       = 1'b0;
        e_op_a        = 1'b0;
        e_op_b        = 1'b0;

        if ((w_kind == KIND_LIVE) ? (item_status[1] == 1'b1) : (item_status != RECOVERING))
            e_ignore = 1'b1;
        else if (w_kind != KIND_SNAP && !seq_ok)
            e_fault = 1'b1;
        else if (w_range)
            e_fault = 1'b1;
        else if (w_double) begin
            e_fault = 1'b1;
            e_write = 1'b1;
        end else if (w_type == MSG_ADD) begin
            if (own_entry)
                e_fault = 1'b1;
            else if (other_entry && w_kind != KIND_LIVE && owner_status == LIVE) begin
                // the handle was freed and reused after N, so this add is skipped
            end else begin
                // Any other owner still holds the handle only because its
                // delete was lost, so it goes stale. A recovering owner that
                // is being rebuilt gives the order up instead.
                e_op_a        = other_entry && w_kind != KIND_REPLAY && owner_status == RECOVERING;
                e_owner_stale = other_entry &&
                                ((w_kind == KIND_LIVE)   ? (owner_status[1] == 1'b0) :
                                 (w_kind == KIND_SNAP)   ? (owner_status == SUSPECT) :
                                                           (owner_status != STALE));
                e_op_b        = 1'b1;
                e_write       = 1'b1;
            end
        end else if (!own_entry) begin
            // a replayed record on a freed or reused handle is skipped
            if (w_kind == KIND_LIVE)
                e_fault = 1'b1;
        end else if (entry_side != w_side)
            e_fault = 1'b1;
        else if (is_execute && qty_over)
            e_fault = 1'b1;
        else begin
            e_write = 1'b1;
            e_op_b  = 1'b1;
            e_op_a  = is_modify && !w_price_equal;
        end

        e_apply = !e_ignore && !e_fault && w_kind != KIND_SNAP;
    end

    // a corrected entry is written back even when the item changes nothing
    wire e_scrub = w_single && !w_double && !e_write && !e_ignore;

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------
    wire write_grant;
    wire commit_fire = (head_state == H_WRITE) & (~d_write | write_grant);
    wire has_ops     = d_op_a | d_op_b;

    // Operation A takes its engine and price straight from the entry, which
    // stays loaded until the operation has been taken.
    wire [3:0] op_engine    = d_op_a ? entry_engine : w_engine;
    wire       op_take      = |(op_valid & op_ready);
    wire       ops_finished = op_take & ~d_op_a;

    // The engine of the presented operation is held one-hot in a register,
    // so the engines' op_ready passes only an AND-OR on its way to op_take.
    reg  [ENGINES-1:0] op_lanes;
    reg  [ENGINES-1:0] first_lane;
    reg  [ENGINES-1:0] last_lane;
    integer n;
    always @(*)
        for (n = 0; n < ENGINES; n = n + 1) begin
            first_lane[n] = op_engine == n[3:0];
            last_lane[n]  = w_engine == n[3:0];
        end

    always @(posedge clk)
        if (rst)
            op_lanes <= {ENGINES{1'b0}};
        else if (commit_fire)
            op_lanes <= has_ops ? first_lane : {ENGINES{1'b0}};
        else if (op_take)
            op_lanes <= d_op_a ? last_lane : {ENGINES{1'b0}};

    assign op_valid = op_lanes;

    assign op_side      = d_op_a ? entry_side : w_side;
    assign op_price     = price_from_entry ? entry_price : w_price;
    assign op_qty_delta = d_op_a ? d_a_delta : d_b_delta;
    assign op_count     = d_op_a ? COUNT_MINUS : d_b_count;
    assign op_last      = ~d_op_a | (entry_engine != w_engine);

    // sequence numbers reach the publisher with the message's last operation
    wire        msg_meta   = d_apply & ((commit_fire & ~has_ops) | ops_finished);

    always @(posedge clk) begin
        if (rst) begin
            head_state <= H_WAIT;
            head       <= {SLOT_BITS{1'b0}};
        end else begin
            case (head_state)
                H_WAIT:
                    if (head_ready)
                        head_state <= H_EVAL;
                H_EVAL:
                    head_state <= H_WRITE;
                H_WRITE:
                    if (commit_fire) begin
                        head       <= head + 1'b1;
                        head_state <= has_ops ? H_OPS : H_WAIT;
                    end
                default:
                    if (op_take) begin
                        if (d_op_a) begin
                            d_op_a           <= 1'b0;
                            price_from_entry <= b_price_from_entry;
                        end else
                            head_state <= H_WAIT;
                    end
            endcase
        end

        if (head_state == H_WAIT && head_ready) begin
            {w_kind, w_engine, w_type, w_side, w_range, w_handle, w_quantity, w_price,
             w_inst_seq} <= head_payload;
            {w_sequence, w_session, w_time} <= slot_stamp[head];
            w_entry  <= head_entry;

            w_current      <= head_known && generation_hit[head_owner];
            w_owner_status <= head_known ? status[head_owner] : STALE;
            w_item_status  <= status[head_engine];
            w_expect       <= last_inst_seq[head_engine] + 32'd1;
            w_qty_equal    <= &quantity_pairs;
            w_price_equal  <= &price_pairs;
            w_single <= slot_single[head] & ~slot_fwd[head];
            w_double <= slot_double[head] & ~slot_fwd[head];
        end

        if (head_state == H_EVAL) begin
            d_ignore      <= e_ignore;
            // A replayed record is applied only when its low half matches the
            // expected number, so only the high half is taken from that number.
            d_inst_seq    <= {(w_kind == KIND_REPLAY) ? expect_seq[31:16] : w_inst_seq[31:16],
                              w_inst_seq[15:0]};
            d_fault       <= e_fault;
            d_apply       <= e_apply;
            d_owner_stale <= e_owner_stale;
            d_write       <= e_write | e_scrub;
            d_scrub       <= e_scrub;
            d_op_a        <= e_op_a;
            d_op_b        <= e_op_b;
            d_a_delta     <= {{8{entry_removed[24]}}, entry_removed};
            d_b_delta     <= e_b_delta;
            d_b_count     <= e_b_count;

            // Both operations take their price from the entry or from the
            // message, so one select flop replaces the price registers.
            price_from_entry <= e_op_a | b_price_from_entry;
        end
    end

    // ========================================================================
    // Slot bookkeeping
    // ========================================================================
    // A committed entry goes into the bypass table, and every younger item
    // on the same handle points at it. A later commit on the handle points
    // them at the newer one. The table has a place per slot, and at most
    // SLOTS - 2 commits come between a bypass and its use, so no place is
    // reused while an item still points at it.
    //
    // A bypassed item still waits for its own read response, so that a late
    // response never lands in a slot that a newer item has taken.
    wire [SLOT_BITS-1:0] rsp_slot0 = ot_rsp_tag[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0] rsp_slot1 = ot_rsp_tag[SLOT_BITS+7:8];
    wire                 rsp_main0 = ot_rsp_valid[0] & ~ot_rsp_tag[7];
    wire                 rsp_main1 = ot_rsp_valid[1] & ~ot_rsp_tag[15];
    wire                 bypassing = commit_fire & d_write;
    wire [SLOT_BITS-1:0] head_next = head + 1'b1;

    // In-flight slots on the head item's handle and on the sweep block.
    // Each compare is built from two-bit equalities kept as nets, because
    // the mapper otherwise spends about half as many LUTs again on it.
    wire [SLOTS-1:0]     slot_on_handle;
    wire [SLOTS-1:0]     slot_on_block;

    genvar c;
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : slot_compare
            (* keep *) wire [9:0] handle_pairs;
            (* keep *) wire [6:0] block_pairs;
            for (c = 0; c < 10; c = c + 1) begin : handle_bits
                assign handle_pairs[c] = slot_handle[g][2*c +: 2] == w_handle[2*c +: 2];
            end
            for (c = 0; c < 7; c = c + 1) begin : block_bits
                assign block_pairs[c] = slot_handle[g][BLOCK_BITS + 2*c +: 2] ==
                                        sweep_block[BLOCK_BITS + 2*c +: 2];
            end
            assign slot_on_handle[g] = &handle_pairs;
            assign slot_on_block[g]  = &block_pairs;
        end
    endgenerate

    wire [SLOTS-1:0]     handle_match = slot_busy & slot_on_handle;

    wire                 next_match = handle_match[head_next];

    wire                 payload_write = ~slot_busy[tail] & ~payload_written;
    wire [SLOT_BITS-1:0] payload_read  = commit_fire ? head_next : head;

    always @(posedge clk) begin
        if (rst || stage_load)
            payload_written <= 1'b0;
        else if (payload_write)
            payload_written <= 1'b1;

        if (payload_write)
            slot_payload[tail] <= {cand_kind, cand_engine, cand_type, cand_side, cand_range,
                                   cand_index, cand_quantity, cand_price, cand_inst_seq};
        head_payload <= slot_payload[payload_read];
    end

    always @(posedge clk) begin
        if (rsp_main0)
            lane0_entry[rsp_slot0] <= ot_rsp_data[63:0];
        if (rsp_main1)
            lane1_entry[rsp_slot1] <= ot_rsp_data[127:64];
        // A commit writes on lane 0, and the table clear runs only while no
        // item is in flight, so the lane carries the committed value.
        if (bypassing)
            bypass_entry[bypass_next] <= ot_req_wdata[63:0];
    end

    integer s;
    always @(posedge clk) begin
        if (rst) begin
            slot_busy   <= {SLOTS{1'b0}};
            slot_have   <= {SLOTS{1'b0}};
            slot_fwd    <= {SLOTS{1'b0}};
            tail        <= {SLOT_BITS{1'b0}};
            bypass_next <= {SLOT_BITS{1'b0}};
            head_fwd    <= 1'b0;
            head_lane   <= 1'b0;
            head_source <= {SLOT_BITS{1'b0}};
        end else begin
            // a free tail slot is written every cycle, so that only the
            // busy flag waits for the issue decision
            if (!slot_busy[tail]) begin
                slot_handle[tail]  <= cand_index;
                slot_engine[tail]  <= cand_engine;
                slot_stamp[tail]   <= {cand_sequence, cand_session, cand_time};
            end

            if (issue_fire) begin
                slot_busy[tail]    <= 1'b1;
                slot_have[tail]    <= cand_range;
                slot_fwd[tail]     <= 1'b0;
                slot_single[tail]  <= 1'b0;
                slot_double[tail]  <= 1'b0;
                tail <= tail + 1'b1;
            end

            if (rsp_main0) begin
                slot_have[rsp_slot0]   <= 1'b1;
                slot_lane[rsp_slot0]   <= 1'b0;
                slot_single[rsp_slot0] <= ot_rsp_single[0];
                slot_double[rsp_slot0] <= ot_rsp_double[0];
            end
            if (rsp_main1) begin
                slot_have[rsp_slot1]   <= 1'b1;
                slot_lane[rsp_slot1]   <= 1'b1;
                slot_single[rsp_slot1] <= ot_rsp_single[1];
                slot_double[rsp_slot1] <= ot_rsp_double[1];
            end

            // selectors of the head slot, kept in registers to shorten the
            // path into the evaluation
            if (commit_fire) begin
                head_fwd    <= (slot_busy[head_next] & slot_fwd[head_next]) | (bypassing & next_match);
                head_source <= (bypassing & next_match) ? bypass_next : slot_source[head_next];
                head_lane   <= (rsp_main1 && rsp_slot1 == head_next) ? 1'b1 :
                               (rsp_main0 && rsp_slot0 == head_next) ? 1'b0 : slot_lane[head_next];
            end else begin
                if (issue_fire && tail == head)
                    head_fwd <= 1'b0;
                if (rsp_main0 && rsp_slot0 == head)
                    head_lane <= 1'b0;
                if (rsp_main1 && rsp_slot1 == head)
                    head_lane <= 1'b1;
            end

            if (bypassing) begin
                bypass_next <= bypass_next + 1'b1;
                for (s = 0; s < SLOTS; s = s + 1)
                    if (handle_match[s] && s[SLOT_BITS-1:0] != head) begin
                        slot_fwd[s]    <= 1'b1;
                        slot_source[s] <= bypass_next;
                    end
            end

            if (commit_fire)
                slot_busy[head] <= 1'b0;
        end
    end

    // ========================================================================
    // Table clear and generation sweep
    // ========================================================================
    // The sweep reads one block of the table, marks every entry whose
    // generation is no longer its engine's, then frees the marked ones.
    // Items on the block wait, and the block starts only when no item in
    // flight is on it, so no free ever overwrites an entry that an item
    // has read or is about to write.
    //
    // A lap starts at the block where the last one ended and runs once
    // round the table. A session change during a lap restarts the current
    // block and moves the end of the lap to it, so that every block is read
    // after the change and none waits for more than one lap.
    localparam [2:0] SW_IDLE  = 3'd0;
    localparam [2:0] SW_START = 3'd1;
    localparam [2:0] SW_READ  = 3'd2;
    localparam [2:0] SW_WAIT  = 3'd3;
    localparam [2:0] SW_WRITE = 3'd4;

    reg                   clear_run;
    reg                   clear_pending;
    reg  [20:0]           clear_address;

    reg  [2:0]            sweep_state;
    reg                   sweep_request;
    reg                   sweep_restart;
    reg  [19:BLOCK_BITS]  sweep_base;
    reg  [19:BLOCK_BITS]  sweep_stop;
    reg  [BLOCK_BITS:0]   sweep_issued;
    reg  [BLOCK_BITS:0]   sweep_answered;
    reg  [BLOCK_BITS:0]   mark_in;
    reg  [BLOCK_BITS:0]   mark_out;

    assign clearing       = clear_run | clear_pending;
    assign table_clearing = clearing;
    assign sweep_window = sweep_state != SW_IDLE;
    assign sweep_block  = sweep_base;

    wire sweep_busy = sweep_window | sweep_request;

    // A session adopted right after the clear finds every entry free, so it
    // needs neither a generation advance nor a sweep.
    reg table_used;
    always @(posedge clk)
        if (rst || clear_run)
            table_used <= 1'b0;
        else if (bypassing)
            table_used <= 1'b1;

    // The block may start once no item in flight is on it. A staged item
    // on the block that the window does not hold yet also stops the start,
    // whether it issues or not, which keeps the order-table and page-store
    // grants out of this decision.
    reg block_taken;
    integer b;
    always @(*) begin
        block_taken = cand_alloc & ~window_hit & cand_on_block;
        for (b = 0; b < SLOTS; b = b + 1)
            if (slot_busy[b] && slot_on_block[b])
                block_taken = 1'b1;
    end

    // Marked entries are kept as a list of offsets in the order of their
    // answers. Sweep reads are issued and answered in offset order, so the
    // list is sorted and its head is the lowest marked entry. Two answers can
    // arrive in a cycle, so the list alternates between two tables.
    //
    // Both tables are block RAM. A table write is registered, so it lands a
    // cycle after its answer, and the first read of a block comes two
    // cycles after its last answer, so no read meets a write.
    localparam HALF = BLOCK / 2;

    (* ram_style = "block", no_rw_check *)
    reg  [BLOCK_BITS-1:0] mark_even [0:HALF-1];
    (* ram_style = "block", no_rw_check *)
    reg  [BLOCK_BITS-1:0] mark_odd  [0:HALF-1];

    wire [BLOCK_BITS-2:0] head_row   = mark_out[BLOCK_BITS-1:1];
    wire                  marks_left = mark_in != mark_out;

    wire sweep_reading = (sweep_state == SW_READ) & ~sweep_issued[BLOCK_BITS];
    // the next entry to free is taken out of the marks a cycle ahead
    reg                   free_valid;
    reg                   free_odd;
    reg  [BLOCK_BITS-1:0] free_even_offset;
    reg  [BLOCK_BITS-1:0] free_odd_offset;
    wire                  free_take = (sweep_state == SW_WRITE) & ~free_valid & marks_left;
    wire [BLOCK_BITS-1:0] free_offset = free_odd ? free_odd_offset : free_even_offset;

    always @(posedge clk)
        if (free_take) begin
            free_odd         <= mark_out[0];
            free_even_offset <= mark_even[head_row];
            free_odd_offset  <= mark_odd[head_row];
        end
    wire                  sweep_freeing = (sweep_state == SW_WRITE) & free_valid;
    wire [BLOCK_BITS-1:0] sweep_offset = sweep_issued[BLOCK_BITS-1:0];

    // Both next counts are formed ahead, so that the lane grants, which come
    // late in the cycle, only select between them.
    wire [BLOCK_BITS:0]   issued_one   = sweep_issued + 1'b1;
    wire [BLOCK_BITS:0]   issued_two   = sweep_issued + {{(BLOCK_BITS - 1){1'b0}}, 2'd2};

    // ========================================================================
    // Order-table lanes
    // ========================================================================
    // Order within a book cycle: commit write, issue read, sweep. The write
    // goes first so that a read of the same handle in the same cycle sees it.
    wire want_write = (head_state == H_WRITE) & d_write;

    // lane 0 data, an entry written by a commit or a free
    wire        entry_made  = want_write & ~clear_run & ~entry_free;
    wire [63:0] write_value = ~entry_made ? FREE_ENTRY :
                              entry_kept  ? {entry_price, kept_qty, w_entry[7:0]} : new_entry;
    wire lane0_ok   = ot_req_ready[0];
    wire lane1_ok   = ot_req_ready[0] & ot_req_ready[1];

    assign write_grant = lane0_ok;
    assign read_grant  = want_write ? lane1_ok : lane0_ok;

    wire [1:0] main_used = {1'b0, want_write} + {1'b0, issue_read};
    wire       sweep_lane0 = main_used == 2'd0;
    wire       sweep_lane1 = main_used != 2'd2;

    wire sweep_second  = sweep_reading & sweep_lane0 & (sweep_issued[BLOCK_BITS-1:0] != {BLOCK_BITS{1'b1}});
    wire sweep_any     = (sweep_reading | sweep_freeing) & sweep_lane1;

    wire [19:0] sweep_address = {sweep_block, sweep_freeing ? free_offset : sweep_offset};
    wire [19:0] sweep_next    = {sweep_block, issued_one[BLOCK_BITS-1:0]};

    reg  [1:0]   lane_valid;
    reg  [1:0]   lane_write;
    reg  [39:0]  lane_addr;
    reg  [127:0] lane_wdata;
    reg  [15:0]  lane_tag;

    wire [19:0] write_address = w_handle;
    wire [19:0] read_address  = cand_index;
    wire [19:0] sweep_a20     = sweep_address;
    wire [19:0] sweep_n20     = sweep_next;
    wire [19:0] clear_a20     = clear_address[19:0];
    wire [7:0]  read_tag      = {{(8 - SLOT_BITS){1'b0}}, tail};
    wire [7:0]  sweep_tag     = {2'b10, sweep_offset};
    wire [7:0]  sweep_tag2    = {2'b10, issued_one[BLOCK_BITS-1:0]};

    always @(*) begin
        lane_valid = 2'b00;
        lane_write = 2'b00;
        lane_addr  = {sweep_n20, sweep_a20};
        lane_wdata = {FREE_ENTRY, write_value};
        lane_tag   = {sweep_tag2, sweep_tag};
        if (clear_run) begin
            lane_valid = 2'b11;
            lane_write = 2'b11;
            // the clear address is always even
            lane_addr  = {clear_a20[19:1], 1'b1, clear_a20};
        end else begin
            if (want_write) begin
                lane_valid[0]      = 1'b1;
                lane_write[0]      = 1'b1;
                lane_addr[19:0]    = write_address;
                lane_tag[7:0]      = 8'h40;
                if (issue_read) begin
                    lane_valid[1]    = 1'b1;
                    lane_addr[39:20] = read_address;
                    lane_tag[15:8]   = read_tag;
                end else if (sweep_any) begin
                    lane_valid[1]    = 1'b1;
                    lane_write[1]    = sweep_freeing;
                    lane_addr[39:20] = sweep_a20;
                    lane_tag[15:8]   = sweep_tag;
                end
            end else if (issue_read) begin
                lane_valid[0]    = 1'b1;
                lane_addr[19:0]  = read_address;
                lane_tag[7:0]    = read_tag;
                if (sweep_any) begin
                    lane_valid[1]    = 1'b1;
                    lane_write[1]    = sweep_freeing;
                    lane_addr[39:20] = sweep_a20;
                    lane_tag[15:8]   = sweep_tag;
                end
            end else if (sweep_any) begin
                lane_valid[0] = 1'b1;
                lane_write[0] = sweep_freeing;
                lane_valid[1] = sweep_second;
            end
        end
    end

    assign ot_req_valid = lane_valid;
    assign ot_req_write = lane_write;
    assign ot_req_addr  = lane_addr;
    assign ot_req_wdata = lane_wdata;
    assign ot_req_tag   = lane_tag;

    // sweep progress this cycle
    wire sweep_lane0_fire = sweep_any & (main_used == 2'd0) & lane0_ok;
    wire sweep_lane1_fire = sweep_any & (main_used == 2'd1) & lane1_ok;
    wire sweep_fire       = sweep_lane0_fire | sweep_lane1_fire;
    wire sweep_fire2      = sweep_second & sweep_lane0_fire & lane1_ok;

    // answers to sweep reads
    reg  [1:0] lane_mark;
    reg  [1:0] answers;
    integer l;
    always @(*) begin
        lane_mark = 2'b00;
        answers   = 2'd0;
        for (l = 0; l < 2; l = l + 1)
            if (ot_rsp_valid[l] && ot_rsp_tag[8 * l + 7]) begin
                answers = answers + 2'd1;
                if (ot_rsp_data[64 * l + 7 -: 4] != 4'hF && !ot_rsp_double[l] &&
                    ({1'b0, ot_rsp_data[64 * l + 7 -: 4]} >= ENGINE_COUNT ||
                     ot_rsp_data[64 * l +: 3] != generation[ot_rsp_data[64 * l + 7 -: 4]]))
                    lane_mark[l] = 1'b1;
            end
    end

    // list append, lane 0 first
    wire [BLOCK_BITS-1:0] lane0_offset = ot_rsp_tag[BLOCK_BITS-1:0];
    wire [BLOCK_BITS-1:0] lane1_offset = ot_rsp_tag[8 +: BLOCK_BITS];
    wire [BLOCK_BITS-1:0] first_mark   = lane_mark[0] ? lane0_offset : lane1_offset;
    wire [BLOCK_BITS-2:0] tail_row     = mark_in[BLOCK_BITS-1:1];
    wire                  one_mark     = lane_mark[0] ^ lane_mark[1];
    wire                  two_marks    = lane_mark[0] & lane_mark[1];

    reg                   even_write;
    reg                   odd_write;
    reg  [BLOCK_BITS-2:0] even_row;
    reg  [BLOCK_BITS-2:0] odd_row;
    reg  [BLOCK_BITS-1:0] even_mark;
    reg  [BLOCK_BITS-1:0] odd_mark;

    always @(posedge clk) begin
        even_write <= mark_in[0] ? two_marks : (one_mark | two_marks);
        odd_write  <= mark_in[0] ? (one_mark | two_marks) : two_marks;
        even_row   <= mark_in[0] ? tail_row + 1'b1 : tail_row;
        odd_row    <= tail_row;
        even_mark  <= mark_in[0] ? lane1_offset : first_mark;
        odd_mark   <= mark_in[0] ? first_mark : lane1_offset;
    end

    always @(posedge clk) begin
        if (even_write)
            mark_even[even_row] <= even_mark;
        if (odd_write)
            mark_odd[odd_row] <= odd_mark;
    end

    // the table has a power-of-two number of blocks, so the lap wraps by a mask
    wire [19:BLOCK_BITS] sweep_following = (sweep_base + 1'b1) & BLOCK_MASK;
    wire                 sweep_begin      = (sweep_state == SW_IDLE) & (sweep_request | sweep_restart) & ~clearing;

    (* keep *) wire [6:0] lap_pairs;
    generate
        for (r = 0; r < 7; r = r + 1) begin : lap_bits
            assign lap_pairs[r] = sweep_following[BLOCK_BITS + 2*r +: 2] ==
                                  sweep_stop[BLOCK_BITS + 2*r +: 2];
        end
    endgenerate

    wire                 lap_done = &lap_pairs;

    always @(posedge clk) begin
        if (rst) begin
            clear_run     <= 1'b0;
            clear_address <= 21'd0;
            sweep_state   <= SW_IDLE;
            sweep_base    <= {(20 - BLOCK_BITS){1'b0}};
            sweep_stop    <= {(20 - BLOCK_BITS){1'b0}};
            mark_in       <= {(BLOCK_BITS + 1){1'b0}};
            mark_out      <= {(BLOCK_BITS + 1){1'b0}};
            free_valid    <= 1'b0;
        end else begin
            // table clear, two entries a cycle
            if (clear_pending && !clear_run && sweep_state == SW_IDLE) begin
                clear_run     <= 1'b1;
                clear_address <= 21'd0;
            end else if (clear_run && lane1_ok) begin
                clear_address <= clear_address + 21'd2;
                if (clear_address == LAST_PAIR)
                    clear_run <= 1'b0;
            end

            mark_in <= mark_in + {{(BLOCK_BITS - 1){1'b0}}, two_marks, one_mark};
            if (free_take) begin
                mark_out    <= mark_out + 1'b1;
                free_valid  <= 1'b1;
            end else if (sweep_freeing && sweep_fire)
                free_valid <= 1'b0;
            sweep_answered <= sweep_answered + {{(BLOCK_BITS - 1){1'b0}}, answers};

            // The block's counts and mark list are cleared in every start
            // cycle rather than at the move to SW_READ, so these flops depend
            // on the state alone and not on block_taken. Nothing is issued
            // or answered while the state is SW_START.
            if (sweep_state == SW_START) begin
                sweep_issued   <= {(BLOCK_BITS + 1){1'b0}};
                sweep_answered <= {(BLOCK_BITS + 1){1'b0}};
                mark_in        <= {(BLOCK_BITS + 1){1'b0}};
                mark_out       <= {(BLOCK_BITS + 1){1'b0}};
            end

            case (sweep_state)
                SW_IDLE:
                    if (sweep_begin) begin
                        sweep_state <= SW_START;
                        sweep_stop  <= sweep_base;
                    end
                SW_START:
                    if (sweep_restart)
                        sweep_stop <= sweep_base;
                    else if (!block_taken)
                        sweep_state <= SW_READ;
                SW_READ:
                    if (sweep_issued[BLOCK_BITS] || sweep_restart)
                        sweep_state <= SW_WAIT;
                    else
                        sweep_issued <= sweep_fire2 ? issued_two :
                                        sweep_fire  ? issued_one : sweep_issued;
                SW_WAIT:
                    if (sweep_answered == sweep_issued)
                        sweep_state <= sweep_restart ? SW_START : SW_WRITE;
                default:
                    if (sweep_restart) begin
                        sweep_state <= SW_START;
                        free_valid  <= 1'b0;
                    end else if (!marks_left && !free_valid) begin
                        sweep_base  <= sweep_following;
                        sweep_state <= lap_done ? SW_IDLE : SW_START;
                    end
            endcase
        end
    end

    // ========================================================================
    // Ring and replay state
    // ========================================================================
    always @(posedge clk) begin
        if (rst || replay_flush) begin
            append_step        <= 2'd0;
            read_step          <= 2'd0;
            replay_reserved    <= 2'd0;
            replay_count       <= 2'd0;
            replay_outstanding <= 2'd0;
            word_index         <= 3'd0;
            fill_slot          <= 1'b0;
            fill_bad           <= 1'b0;
            record_bad         <= 2'b00;
            replay_head        <= 1'b0;
        end else begin
            if (append_fire)
                append_step <= (append_step == LAST_STEP) ? 2'd0 : append_step + 2'd1;

            if (read_fire)
                read_step <= read_last ? 2'd0 : read_step + 2'd1;

            word_index <= index_next;
            fill_bad   <= fill_next;
            if (record_in) begin
                record_bad[in_slot] <= record_err;
                fill_slot <= ~fill_slot;
            end

            replay_reserved <= replay_reserved + {1'b0, read_fire & read_first} -
                               {1'b0, stage_load & pick_replay};
            replay_count    <= replay_count + {1'b0, record_in} - {1'b0, stage_load & pick_replay};
            replay_outstanding <= replay_outstanding + {1'b0, read_fire & read_first} -
                                  {1'b0, record_in};
            if (stage_load & pick_replay)
                replay_head <= ~replay_head;
        end
    end

    assign drain_ready = replay_active & ring_empty & (replay_reserved == 2'd0) & read_first &
                         ~(st_valid & src_replay);

    // ========================================================================
    // Input handshakes
    // ========================================================================
    wire marker_take = live_marker & ~ev_run & ~ev_go;

    // Records that reach the manager during the table clear are dropped
    // rather than held, because the books are stale then and holding them
    // would back the gap buffer up for the whole clear. book_path also
    // holds the arbiter flushed for the clear, so that it adopts no session
    // from them.
    wire clear_drop = st_ready & src_live & ~live_marker & append_first & clearing;

    assign stage_pop  = marker_take | append_done | append_over | issue_fire | clear_drop |
                        ((live_drop | snap_seqword | snap_drop | replay_drop) & ~quiesce & ~clearing);
    assign rec_ready  = ~st_valid;
    assign snap_ready = ~st_valid & ~rec_valid;

    // An engine raises error four cycles after it takes an operation, and
    // the book path registers it once more. Events wait out that time after
    // the last operation, so the statuses they read already hold the error.
    // A taken operation can still wait in the register stage in front of
    // its engine, so the wait also restarts while any stage holds one. That
    // flag is registered here, because it comes from beside every engine.
    localparam [2:0] ERROR_WAIT = 3'd4;

    reg       op_waiting;
    reg [2:0] error_wait;

    always @(posedge clk)
        op_waiting <= |op_held;

    always @(posedge clk)
        if (rst)
            error_wait <= 3'd0;
        else if (op_take | op_waiting)
            error_wait <= ERROR_WAIT;
        else if (error_wait != 3'd0)
            error_wait <= error_wait - 3'd1;

    assign drained = ~(|slot_busy) & (head_state == H_WAIT) & append_first & read_first &
                     (replay_outstanding == 2'd0) & ~clear_run & (error_wait == 3'd0);

    // ========================================================================
    // Registers
    // ========================================================================
    localparam [15:0] RECOVERY_CMD    = 16'h0810;
    localparam [15:0] RECOVERY_N_LO   = 16'h0811;
    localparam [15:0] RECOVERY_N_HI   = 16'h0812;
    localparam [15:0] RECOVERY_STATUS = 16'h0813;
    localparam [15:0] ENGINE_STATUS   = 16'h0860;

    wire recovery_busy = recovery_active | pend_begin | sweep_busy | clearing;

    // the status table starts on a 32-word boundary
    wire [4:0]  status_offset = reg_addr[4:0];
    wire        status_hit    = reg_addr[15:5] == ENGINE_STATUS[15:5] && status_offset < ENGINE_COUNT;
    wire [3:0]  status_index  = status_offset[3:0];
    wire        own_hit       = (reg_addr == RECOVERY_CMD) | (reg_addr == RECOVERY_N_LO) |
                                (reg_addr == RECOVERY_N_HI) | (reg_addr == RECOVERY_STATUS) |
                                status_hit;

    wire host_cmd   = reg_strobe & reg_write & (reg_addr == RECOVERY_CMD);
    wire host_begin = host_cmd & (reg_wdata[31:30] == 2'b01);
    wire host_end   = host_cmd & (reg_wdata[31:30] == 2'b10);

    reg [10:0] set_bits;
    integer    t;
    always @(*) begin
        set_bits = 11'd0;
        for (t = 0; t < ENGINES; t = t + 1)
            set_bits[t] = recovery_set[t];
    end

    // read data, an AND-OR of the addressed register
    wire read_n_lo  = reg_strobe & (reg_addr == RECOVERY_N_LO);
    wire read_n_hi  = reg_strobe & (reg_addr == RECOVERY_N_HI);
    wire read_state = reg_strobe & (reg_addr == RECOVERY_STATUS);
    wire read_table = reg_strobe & status_hit;

    wire [31:0] read_value = ({32{read_n_lo}}  & recovery_n[31:0]) |
                             ({32{read_n_hi}}  & recovery_n[63:32]) |
                             ({32{read_state}} & {5'd0, set_bits, 14'd0, sweep_busy, recovery_busy}) |
                             ({32{read_table}} & {29'd0, gap_noted[status_index], pub_status[status_index]});

    always @(posedge clk) begin
        if (rst) begin
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
            recovery_n <= 64'd0;
        end else begin
            reg_ack   <= reg_strobe & own_hit;
            reg_rdata <= read_value;
            if (reg_strobe && reg_write && reg_addr == RECOVERY_N_LO)
                recovery_n[31:0] <= reg_wdata;
            if (reg_strobe && reg_write && reg_addr == RECOVERY_N_HI)
                recovery_n[63:32] <= reg_wdata;
        end
    end

    // ========================================================================
    // Event application
    // ========================================================================
    // The hold has been up for a cycle when an event starts, so no item
    // issues or appends in that cycle.
    reg [2:0] next_kind;
    always @(*) begin
        if (pend_reset)          next_kind = EV_RESET;
        else if (pend_session)   next_kind = EV_SESSION;
        else if (pend_overflow)  next_kind = EV_OVERFLOW;
        else if (|pend_sub)      next_kind = EV_SUB;
        else if (pend_gap)       next_kind = EV_GAP;
        else if (pend_begin)     next_kind = EV_BEGIN;
        else if (end_ready)      next_kind = EV_END;
        else                     next_kind = EV_DRAIN;
    end

    // An event changes the status and clears the book of every engine at
    // once, but writes their session and sequence numbers one engine a
    // cycle. No copy may start in between, so the engines are held from the
    // cycle after the event is ready until the last of those words can be
    // read. The hold comes up only once nothing is in flight, so an engine
    // that waits with a pending copy never holds back an operation that the
    // event waits for.
    wire ev_ready = ~ev_run & ~ev_go & hold & drained & (pend_other | end_ready);

    reg hold_before;

    always @(posedge clk)
        if (rst) begin
            copy_hold   <= 1'b0;
            hold_before <= 1'b0;
        end else begin
            copy_hold   <= ev_ready | ev_go | ev_run;
            hold_before <= copy_hold;
        end

    // A copy granted before the hold must read its last level before the
    // clear, and its grant falls only after the publisher has dropped the
    // request, so no copy is left latched either. The grants come from
    // beside every engine and are registered here. A copy can start in the
    // cycle before the engines see the hold, so the grants are trusted only
    // once the hold has been up for two cycles, or once the publisher has
    // asked no copy for long enough that no engine can start one. The
    // second case keeps an event that meets no copy as early as before.
    reg       grant_seen;
    reg [2:0] request_seen;

    always @(posedge clk) begin
        grant_seen   <= |copy_grant;
        request_seen <= {request_seen[1:0], |copy_req};
    end

    wire copy_settled = (copy_hold & hold_before) | ~(request_seen[1] | request_seen[2]);

    // The start is decided a cycle ahead. Nothing moves in between, because
    // the hold is up and the pipeline is empty, and a pending event is only
    // cleared by its own start.
    reg [2:0] start_kind;

    wire ev_go_next = ev_ready & copy_settled & ~grant_seen;

    always @(posedge clk) begin
        if (rst)
            ev_go <= 1'b0;
        else
            ev_go <= ev_go_next;
        start_kind <= next_kind;
    end

    wire ev_start = ev_go;

    // buffered ring records of an ended recovery must never replay
    assign replay_flush = ev_start & ((start_kind == EV_SESSION) | (start_kind == EV_OVERFLOW) |
                                      (start_kind == EV_BEGIN));

    // ------------------------------------------------------------------------
    // Status changes of an event, every engine at once
    // ------------------------------------------------------------------------
    reg  [ENGINES-1:0] ev_status_we;
    reg  [2*ENGINES-1:0] ev_status_to;
    reg  [ENGINES-1:0] ev_gap_we;
    reg  [ENGINES-1:0] ev_gap_to;
    reg  [ENGINES-1:0] ev_clear;
    reg  [ENGINES-1:0] ev_join;
    reg  [ENGINES-1:0] ev_ending;
    reg  [ENGINES-1:0] meta_next;
    integer v;

    always @(*) begin
        for (v = 0; v < ENGINES; v = v + 1) begin
            ev_status_we[v]       = 1'b0;
            ev_status_to[2*v +: 2] = STALE;
            ev_gap_we[v]          = 1'b0;
            ev_gap_to[v]          = 1'b0;
            ev_clear[v]           = 1'b0;
            meta_next[v]          = 1'b0;
            ev_join[v]   = sub_enabled[v] & ((status[v] == SUSPECT) | (status[v] == STALE) |
                                             begin_mask[v]);
            ev_ending[v] = recovery_active & ~replay_active & recovery_set[v] &
                           (status[v] == RECOVERING);
            case (start_kind)
                EV_RESET: begin
                    ev_status_we[v] = 1'b1;
                    ev_gap_we[v]    = 1'b1;
                    meta_next[v]    = 1'b1;
                end
                EV_SESSION: begin
                    ev_status_we[v]        = 1'b1;
                    ev_status_to[2*v +: 2] = sub_enabled[v] ? LIVE : STALE;
                    ev_gap_we[v]           = 1'b1;
                    ev_clear[v]            = 1'b1;
                    meta_next[v]           = 1'b1;
                end
                EV_OVERFLOW: begin
                    ev_status_we[v] = recovery_set[v];
                    ev_gap_we[v]    = recovery_set[v];
                end
                EV_SUB: begin
                    ev_status_we[v] = pend_sub[v];
                    ev_gap_we[v]    = pend_sub[v];
                    ev_clear[v]     = pend_sub[v];
                    meta_next[v]    = pend_sub[v];
                end
                EV_GAP: begin
                    ev_status_we[v]        = sub_enabled[v] & (status[v] == LIVE);
                    ev_status_to[2*v +: 2] = SUSPECT;
                    ev_gap_we[v]           = sub_enabled[v] & (status[v] == RECOVERING);
                    ev_gap_to[v]           = 1'b1;
                end
                EV_BEGIN: begin
                    ev_status_we[v]        = ev_join[v];
                    ev_status_to[2*v +: 2] = RECOVERING;
                    ev_gap_we[v]           = ev_join[v];
                    ev_clear[v]            = ev_join[v];
                end
                EV_END:
                    meta_next[v] = ev_ending[v];
                default: begin
                    ev_status_we[v]        = recovery_set[v] & (status[v] == RECOVERING);
                    ev_status_to[2*v +: 2] = gap_noted[v] ? SUSPECT : LIVE;
                    ev_gap_we[v]           = recovery_set[v] & (status[v] == RECOVERING);
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Publisher view of an event, one engine a cycle
    // ------------------------------------------------------------------------
    reg  [ENGINES-1:0] meta_mask;
    reg  [ENGINES-1:0] snap_known;

    wire [3:0]  x           = ev_index;
    wire        x_meta_we   = ev_run & meta_mask[x];
    wire [63:0] x_meta_seq  = (ev_kind == EV_END) ? end_n : 64'd0;
    wire [31:0] x_meta_inst = (ev_kind == EV_END && snap_known[x]) ? snap_word : 32'd0;
    wire [3:0]  x_ahead     = ev_start ? 4'd0 : ev_run ? ev_index + 1'b1 : ev_index;

    wire ev_last = ev_index == LAST_ENGINE;

    always @(posedge clk) begin
        if (rst) begin
            pend_reset      <= 1'b1;
            pend_session    <= 1'b0;
            pend_overflow   <= 1'b0;
            pend_sub        <= {ENGINES{1'b0}};
            pend_gap        <= 1'b0;
            pend_begin      <= 1'b0;
            pend_end        <= 1'b0;
            begin_mask      <= 11'd0;
            ev_run          <= 1'b0;
            ev_kind         <= EV_RESET;
            ev_index        <= 4'd0;
            recovery_active <= 1'b0;
            replay_active   <= 1'b0;
            recovery_set    <= {ENGINES{1'b0}};
            floor_n         <= 64'd0;
            end_n           <= 64'd0;
            session_id      <= 16'd0;
            session_known   <= 1'b0;
            clear_pending   <= 1'b1;
            sweep_request   <= 1'b0;
            sweep_restart     <= 1'b0;
            ring_write      <= {(RING_BITS + 1){1'b0}};
            ring_read       <= {(RING_BITS + 1){1'b0}};
            ring_based      <= 1'b0;
            ring_base       <= 64'd0;
            time_origin     <= 64'd0;
            snap_dropped    <= 1'b0;
        end else begin
            // arrivals
            if (marker_take && st_event[0])
                pend_gap <= 1'b1;
            if (marker_take && st_event[1]) begin
                pend_session  <= 1'b1;
                session_id    <= cand_session;
                session_known <= 1'b1;
            end

            // A session adopted above sequence 1 sends no marker, so it is
            // taken from the first live record after a reset. Every later
            // change comes with a marker, so a record of another session
            // without one leaves the current session alone.
            if (stage_load && pick_live && rec_event == 2'b00 && !session_known) begin
                session_id    <= live_session;
                session_known <= 1'b1;
            end

            if (sub_change)
                pend_sub[sub_engine] <= 1'b1;
            if (append_over)
                pend_overflow <= 1'b1;
            if (replay_drop && st_bad && recovery_active && !quiesce && !clearing)
                pend_overflow <= 1'b1;
            if (host_begin && !recovery_busy) begin
                pend_begin <= 1'b1;
                begin_mask <= reg_wdata[10:0];
            end
            if (host_end && (recovery_active || pend_begin) && !replay_active) begin
                pend_end <= 1'b1;
                end_n    <= recovery_n;
            end

            snap_dropped <= snap_drop & ~quiesce & ~clearing;

            // ring pointers
            if (append_done) begin
                ring_write <= ring_write + 1'b1;
                if (!ring_based) begin
                    ring_based  <= 1'b1;
                    ring_base   <= cand_sequence;
                    time_origin <= cand_time - TIME_MARGIN;
                end
            end
            if (read_fire && read_last)
                ring_read <= ring_read + 1'b1;

            if (clear_run)
                clear_pending <= 1'b0;
            if (sweep_begin)
                sweep_request <= 1'b0;
            if (sweep_begin || sweep_state == SW_START)
                sweep_restart <= 1'b0;

            // event start and end
            if (ev_start) begin
                ev_run   <= 1'b1;
                ev_kind  <= start_kind;
                ev_index <= 4'd0;
                case (start_kind)
                    EV_RESET:    pend_reset <= 1'b0;
                    EV_SESSION: begin
                        pend_session    <= 1'b0;
                        pend_overflow   <= 1'b0;
                        pend_end        <= 1'b0;
                        recovery_active <= 1'b0;
                        replay_active   <= 1'b0;
                        recovery_set    <= {ENGINES{1'b0}};
                        ring_write      <= {(RING_BITS + 1){1'b0}};
                        ring_read       <= {(RING_BITS + 1){1'b0}};
                        ring_based      <= 1'b0;
                        sweep_request   <= sweep_request | (table_used & ~sweep_window);
                        sweep_restart     <= sweep_window;
                    end
                    EV_OVERFLOW: begin
                        pend_overflow   <= 1'b0;
                        pend_end        <= 1'b0;
                        recovery_active <= 1'b0;
                        replay_active   <= 1'b0;
                        ring_write      <= {(RING_BITS + 1){1'b0}};
                        ring_read       <= {(RING_BITS + 1){1'b0}};
                        ring_based      <= 1'b0;
                    end
                    EV_SUB: begin
                        pend_sub      <= {ENGINES{1'b0}};
                        recovery_set  <= recovery_set & ~pend_sub;
                    end
                    EV_GAP:      pend_gap <= 1'b0;
                    EV_BEGIN: begin
                        pend_begin      <= 1'b0;
                        recovery_active <= 1'b1;
                        replay_active   <= 1'b0;
                        recovery_set    <= ev_join;
                        ring_write      <= {(RING_BITS + 1){1'b0}};
                        ring_read       <= {(RING_BITS + 1){1'b0}};
                        ring_based      <= 1'b0;
                        sweep_request   <= 1'b1;
                    end
                    EV_END: begin
                        pend_end <= 1'b0;
                        if (recovery_active)
                            floor_n <= end_n;
                    end
                    default:     recovery_active <= 1'b0;
                endcase
            end else if (ev_run) begin
                ev_index <= ev_index + 1'b1;
                if (ev_last) begin
                    ev_run <= 1'b0;
                    if (ev_kind == EV_END && recovery_active)
                        replay_active <= 1'b1;
                    if (ev_kind == EV_DRAIN) begin
                        replay_active <= 1'b0;
                        recovery_set  <= {ENGINES{1'b0}};
                    end
                end
            end

            // arrivals in the start cycle of their own kind are kept
            if (sub_change)
                pend_sub[sub_engine] <= 1'b1;
            if (host_end && (recovery_active || pend_begin) && !replay_active)
                pend_end <= 1'b1;

        end
    end

    // ========================================================================
    // Per-engine state
    // ========================================================================
    // A commit's own status change is decided per engine, so that no
    // engine mux lies on the path into the status flops.
    wire commit_any    = commit_fire & ~d_ignore;
    wire live_apply    = d_apply & (w_kind == KIND_LIVE);
    wire [1:0] self_to = d_fault ? STALE : LIVE;
    wire self_pub      = d_fault | ~has_ops;
    wire sequence_we   = commit_fire & d_apply;
    wire snap_seq_we   = snap_seqword & recovery_active & cand_known & ~quiesce & ~clearing;

    // Fault pulses pass one register in the book path, so one that arrives
    // in the cycle of a clear or the cycle after was raised before the
    // engine and its page cache saw the clear. It belongs to the emptied
    // book and is dropped. The book path drops those of the two cycles after
    // that, while the clear passes the engine's register stage.
    wire [ENGINES-1:0] fault_old = engine_clear | ({ENGINES{ev_start}} & ev_clear);
    wire [ENGINES-1:0] fault     = (engine_error | deep_fault) & ~fault_old;

    integer k;
    always @(posedge clk) begin
        if (rst) begin
            gap_noted    <= {ENGINES{1'b0}};
            floor_valid  <= {ENGINES{1'b0}};
            engine_clear <= {ENGINES{1'b0}};
            touch        <= {ENGINES{1'b0}};
            for (k = 0; k < ENGINES; k = k + 1) begin
                status[k]     <= STALE;
                pub_status[k] <= STALE;
                generation[k] <= 3'd0;
            end
        end else begin
            engine_clear <= {ENGINES{1'b0}};
            touch        <= {ENGINES{1'b0}};
            for (k = 0; k < ENGINES; k = k + 1) begin
                if (commit_any && w_engine == k[3:0] &&
                    (d_fault || (live_apply && status[k] == SUSPECT))) begin
                    status[k] <= self_to;
                    if (self_pub)
                        pub_status[k] <= self_to;
                    if (d_fault)
                        gap_noted[k] <= 1'b0;
                    touch[k] <= 1'b1;
                end
                if (commit_fire && d_owner_stale && entry_engine == k[3:0]) begin
                    status[k]     <= STALE;
                    pub_status[k] <= STALE;
                    gap_noted[k]  <= 1'b0;
                    touch[k]      <= 1'b1;
                end
                if (msg_meta && w_engine == k[3:0]) begin
                    pub_status[k] <= status[k];
                    touch[k]      <= 1'b1;
                end
                if (ev_start) begin
                    if (ev_status_we[k]) begin
                        status[k]     <= ev_status_to[2*k +: 2];
                        pub_status[k] <= ev_status_to[2*k +: 2];
                    end
                    if (ev_gap_we[k])
                        gap_noted[k] <= ev_gap_to[k];
                    if (ev_clear[k]) begin
                        floor_valid[k] <= 1'b0;
                        if (start_kind != EV_SESSION || table_used)
                            generation[k] <= generation[k] + 3'd1;
                    end
                    if (start_kind == EV_END && ev_ending[k])
                        floor_valid[k] <= 1'b1;
                    engine_clear[k] <= ev_clear[k];
                    touch[k]        <= ev_status_we[k] | ev_clear[k];
                end

                // a fault outlasts an event that leaves its book in place
                if (fault[k]) begin
                    status[k]     <= STALE;
                    pub_status[k] <= STALE;
                    gap_noted[k]  <= 1'b0;
                    touch[k]      <= 1'b1;
                end
                if (x_meta_we && x == k[3:0])
                    touch[k] <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // A commit without operations that changes its own status would have
    // that status overwritten in the view by the one from before. Every
    // message that lifts a suspect book sends an operation, so this must
    // never print.
    always @(posedge clk)
        if (!rst && commit_any && msg_meta &&
            (d_fault || (live_apply && status[w_engine] == SUSPECT)))
            $display("ERROR: handle_manager engine %0d status change lost from the view", w_engine);
`endif

    // Instrument sequence of the last applied message. It shares its data
    // with the publisher view, because no commit comes while an event runs.
    wire [31:0] inst_word = ev_run ? x_meta_inst : d_inst_seq;
    wire [3:0]  meta_index = ev_run ? x : w_engine;

    always @(posedge clk)
        if (x_meta_we || sequence_we)
            last_inst_seq[meta_index] <= inst_word;

    always @(posedge clk) begin
        if (snap_seq_we)
            snap_seq[cand_engine] <= cand_price;
        snap_word <= snap_seq[x_ahead];
    end

    always @(posedge clk) begin
        if (rst)
            snap_known <= {ENGINES{1'b0}};
        else if (ev_start && start_kind == EV_BEGIN)
            snap_known <= {ENGINES{1'b0}};
        else if (snap_seq_we)
            snap_known[cand_engine] <= 1'b1;

        if (ev_start)
            meta_mask <= meta_next;
    end

    // ========================================================================
    // Publisher view
    // ========================================================================
    // The publisher takes these words at a copy grant, which comes at least
    // five cycles after the last write of the engine, so a read that meets
    // a write in block RAM is never used and the collision check is waived.
    (* ram_style = "block", no_rw_check *)
    reg  [175:0] meta_mem [0:15];

    wire         meta_we    = msg_meta | x_meta_we;
    wire [175:0] meta_word  = ev_run ? {x_meta_seq, inst_word, session_id, 64'd0} :
                                       {w_sequence, inst_word, w_session, w_time};

    // The write is registered. Its enable comes from the engines' op_ready
    // and the order table's req_ready, which reached the 44 RAM cells too
    // late at full size. An engine grants a copy at least five cycles after
    // it takes an operation, so no frame shows a book ahead of its sequence
    // numbers.
    reg          meta_write;
    reg  [3:0]   meta_write_index;
    reg  [175:0] meta_write_word;

    always @(posedge clk) begin
        if (rst)
            meta_write <= 1'b0;
        else
            meta_write <= meta_we;
        meta_write_index <= meta_index;
        meta_write_word  <= meta_word;
    end

    always @(posedge clk) begin
        if (meta_write)
            meta_mem[meta_write_index] <= meta_write_word;
        {meta_feed_seq, meta_inst_seq, meta_session, meta_time} <= meta_mem[meta_engine];
    end

`ifndef SYNTHESIS
    // An engine's published view is split from the start of an event that
    // changes its status or clears it and rewrites its numbers, until the
    // new numbers are in meta_mem. book_path reports a copy granted then,
    // reading the flags by hierarchical name, so the module never reads them.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [ENGINES-1:0] view_split;
    /* verilator lint_on UNUSEDSIGNAL */
    integer           view_engine;

    always @(posedge clk)
        for (view_engine = 0; view_engine < ENGINES; view_engine = view_engine + 1)
            if (rst)
                view_split[view_engine] <= 1'b0;
            else if (ev_start && meta_next[view_engine] &&
                     (ev_status_we[view_engine] || ev_clear[view_engine]))
                view_split[view_engine] <= 1'b1;
            else if (meta_write && meta_write_index == view_engine[3:0])
                view_split[view_engine] <= 1'b0;
`endif

endmodule
