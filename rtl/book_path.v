// ============================================================================
// book_path.v    Feed records to published books
// ============================================================================

module book_path #(
    parameter ENGINES = 10
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          reg_strobe,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire [31:0]   reg_rdata,
    output wire          reg_ack,

    input  wire [17:0]   a_rx_word,
    input  wire          a_rx_valid,
    input  wire          a_rx_reset_active,
    input  wire [17:0]   b_rx_word,
    input  wire          b_rx_valid,
    input  wire          b_rx_reset_active,

    output wire [17:0]   tx_word,
    output wire          tx_valid,
    input  wire          tx_ready,

    input  wire [63:0]   time_sample,

    output wire [1:0]    ot_req_valid,
    input  wire [1:0]    ot_req_ready,
    output wire [1:0]    ot_req_write,
    output wire [39:0]   ot_req_addr,
    output wire [127:0]  ot_req_wdata,
    output wire [15:0]   ot_req_tag,
    input  wire [1:0]    ot_rsp_valid,
    input  wire [127:0]  ot_rsp_data,
    input  wire [15:0]   ot_rsp_tag,
    input  wire [1:0]    ot_rsp_single,
    input  wire [1:0]    ot_rsp_double,

    output wire [1:0]    ps_req_valid,
    input  wire [1:0]    ps_req_ready,
    output wire [1:0]    ps_req_write,
    output wire [41:0]   ps_req_addr,
    output wire [63:0]   ps_req_wdata,
    output wire [15:0]   ps_req_tag,
    input  wire [1:0]    ps_rsp_valid,
    input  wire [63:0]   ps_rsp_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]   ps_rsp_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]    ps_rsp_double
);

    // ========================================================================
    // Local resets
    // ========================================================================
    // Every unit takes its own registered copy of the book reset, placed
    // beside it, so that no reset net has to cross the device in one cycle.
    // All copies have two stages, so every unit enters and leaves reset on
    // the same edge. Units that reset asynchronously and units that reset
    // synchronously never share a copy.
    wire               rst_regs;
    wire [1:0]         rst_parser;
    wire               rst_arbiter;
    wire               rst_decoder;
    wire               rst_faults;
    wire               rst_handle;
    wire [ENGINES-1:0] rst_engine;
    wire               rst_spill;
    wire [3:0]         rst_slice;
    wire               rst_ring;
    wire               rst_owner;
    wire               rst_publish;

    reset_copy regs_reset     (.clk(clk), .rst_in(rst), .rst_out(rst_regs));
    reset_copy parser_a_reset (.clk(clk), .rst_in(rst), .rst_out(rst_parser[0]));
    reset_copy parser_b_reset (.clk(clk), .rst_in(rst), .rst_out(rst_parser[1]));
    reset_copy arbiter_reset  (.clk(clk), .rst_in(rst), .rst_out(rst_arbiter));
    reset_copy decoder_reset  (.clk(clk), .rst_in(rst), .rst_out(rst_decoder));
    reset_copy faults_reset   (.clk(clk), .rst_in(rst), .rst_out(rst_faults));
    reset_copy handle_reset   (.clk(clk), .rst_in(rst), .rst_out(rst_handle));
    reset_copy spill_reset    (.clk(clk), .rst_in(rst), .rst_out(rst_spill));
    reset_copy ring_reset     (.clk(clk), .rst_in(rst), .rst_out(rst_ring));
    reset_copy owner_reset    (.clk(clk), .rst_in(rst), .rst_out(rst_owner));
    reset_copy publish_reset  (.clk(clk), .rst_in(rst), .rst_out(rst_publish));

    genvar r;
    generate
        for (r = 0; r < ENGINES; r = r + 1) begin : engine_reset
            reset_copy copy (.clk(clk), .rst_in(rst), .rst_out(rst_engine[r]));
        end
        for (r = 0; r < 4; r = r + 1) begin : slice_reset
            reset_copy copy (.clk(clk), .rst_in(rst), .rst_out(rst_slice[r]));
        end
    endgenerate

    // ========================================================================
    // SRAM responses
    // ========================================================================
    // The answers leave the controllers from sram flops, and every path from
    // an sram flop into the book domain is bounded by one sram period, so
    // they are registered here before any logic and the path from the
    // controller is routing only.
    wire         rst_answer;

    reg  [1:0]   table_rsp_valid;
    reg  [127:0] table_rsp_data;
    reg  [15:0]  table_rsp_tag;
    reg  [1:0]   table_rsp_single;
    reg  [1:0]   table_rsp_double;
    reg  [1:0]   store_rsp_valid;
    reg  [63:0]  store_rsp_data;
    reg  [1:0]   store_rsp_double;

    reset_copy answer_reset (.clk(clk), .rst_in(rst), .rst_out(rst_answer));

    always @(posedge clk) begin
        table_rsp_valid  <= rst_answer ? 2'b00 : ot_rsp_valid;
        table_rsp_data   <= ot_rsp_data;
        table_rsp_tag    <= ot_rsp_tag;
        table_rsp_single <= ot_rsp_single;
        table_rsp_double <= ot_rsp_double;
        store_rsp_valid  <= rst_answer ? 2'b00 : ps_rsp_valid;
        store_rsp_data   <= ps_rsp_data;
        store_rsp_double <= ps_rsp_double;
    end

    // ========================================================================
    // Registers
    // ========================================================================
    wire [31:0]           regs_rdata, decoder_rdata, manager_rdata, publisher_rdata;
    wire                  regs_ack, decoder_ack, manager_ack, publisher_ack;

    wire                  enable;
    wire [31:0]           gap_timeout;
    wire [31:0]           a_group, b_group;
    wire [15:0]           a_port, b_port;
    wire [64*ENGINES-1:0] ladder_base;
    wire [16*ENGINES-1:0] instrument;
    wire [6:0]            counter_clear;
    wire [63:0]           time_book;

    wire                  snap_valid, snap_ready, snap_dropped;
    wire [95:0]           snap_data;

    wire [15:0]           session;
    wire [63:0]           expected;
    wire [31:0]           a_records, b_records, a_crc_errors, b_crc_errors;
    wire [31:0]           duplicates, gaps_filled, gaps_lost;

    wire                  a_rec_valid, b_rec_valid;
    wire [279:0]          a_rec_data, b_rec_data;

    assign reg_rdata = regs_rdata | decoder_rdata | manager_rdata | publisher_rdata;
    assign reg_ack   = regs_ack | decoder_ack | manager_ack | publisher_ack;

    book_regs #(.ENGINES(ENGINES)) registers (
        .clk           (clk),
        .rst           (rst_regs),
        .reg_strobe    (reg_strobe),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (regs_rdata),
        .reg_ack       (regs_ack),
        .enable        (enable),
        .gap_timeout   (gap_timeout),
        .a_group       (a_group),
        .a_port        (a_port),
        .b_group       (b_group),
        .b_port        (b_port),
        .ladder_base   (ladder_base),
        .instrument    (instrument),
        .session       (session),
        .expected      (expected),
        .a_records     (a_records),
        .b_records     (b_records),
        .a_crc_errors  (a_crc_errors),
        .b_crc_errors  (b_crc_errors),
        .duplicates    (duplicates),
        .gaps_filled   (gaps_filled),
        .gaps_lost     (gaps_lost),
        .counter_clear (counter_clear),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_data     (snap_data),
        .snap_dropped  (snap_dropped),
        .a_rec_valid   (a_rec_valid),
        .a_rec_data    (a_rec_data),
        .b_rec_valid   (b_rec_valid),
        .b_rec_data    (b_rec_data),
        .time_sample   (time_sample),
        .time_book     (time_book)
    );

    // ========================================================================
    // Feed receive and arbitration
    // ========================================================================
    wire         a_end_valid, b_end_valid;
    wire         a_end_good, b_end_good;
    wire         a_beat_valid, b_beat_valid;

    wire [1:0]   feed_down;

    wire         arb_valid, arb_ready;
    wire [279:0] arb_data;
    wire         session_change, gap_lost;

    // A port's receive reset is its feed-down flag. It covers a stopped
    // receive clock, a PHY reset and a host reset of that port. It is set
    // and released in the receive domain, so it is synchronized here.
    sync_bit #(.WIDTH(2)) feed_down_sync (
        .clk (clk),
        .d   ({b_rx_reset_active, a_rx_reset_active}),
        .q   (feed_down)
    );

    // the frame number of a report is for readers of the records only
    /* verilator lint_off PINCONNECTEMPTY */
    feed_parser #(.FEED(0)) parser_a (
        .clk              (clk),
        .rst              (rst_parser[0]),
        .rx_word          (a_rx_word),
        .rx_valid         (a_rx_valid),
        .rx_reset_active  (feed_down[0]),
        .group            (a_group),
        .port             (a_port),
        .time_book        (time_book),
        .rec_valid        (a_rec_valid),
        .rec_data         (a_rec_data),
        .end_valid        (a_end_valid),
        .end_frame        (),
        .end_good         (a_end_good),
        .beat_valid       (a_beat_valid),
        .records_clear    (counter_clear[0]),
        .crc_errors_clear (counter_clear[2]),
        .records          (a_records),
        .crc_errors       (a_crc_errors)
    );

    feed_parser #(.FEED(1)) parser_b (
        .clk              (clk),
        .rst              (rst_parser[1]),
        .rx_word          (b_rx_word),
        .rx_valid         (b_rx_valid),
        .rx_reset_active  (feed_down[1]),
        .group            (b_group),
        .port             (b_port),
        .time_book        (time_book),
        .rec_valid        (b_rec_valid),
        .rec_data         (b_rec_data),
        .end_valid        (b_end_valid),
        .end_frame        (),
        .end_good         (b_end_good),
        .beat_valid       (b_beat_valid),
        .records_clear    (counter_clear[1]),
        .crc_errors_clear (counter_clear[3]),
        .records          (b_records),
        .crc_errors       (b_crc_errors)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The arbiter is held flushed while the order table clears after a
    // reset, so the records, headers and heartbeats of that time are
    // dropped before it and the first header after the clear sets the
    // session. Dropping them only in the handle manager would let the
    // arbiter adopt a session that the stale books then publish.
    wire table_clearing;
    reg  arbiter_enable;

    always @(posedge clk)
        arbiter_enable <= enable & ~table_clearing;

    feed_arbiter arbiter (
        .clk               (clk),
        .rst               (rst_arbiter),
        .enable            (arbiter_enable),
        .gap_timeout       (gap_timeout),
        .a_rec_valid       (a_rec_valid),
        .a_rec_data        (a_rec_data),
        .a_end_valid       (a_end_valid),
        .a_end_good        (a_end_good),
        .a_beat_valid      (a_beat_valid),
        .a_down            (feed_down[0]),
        .b_rec_valid       (b_rec_valid),
        .b_rec_data        (b_rec_data),
        .b_end_valid       (b_end_valid),
        .b_end_good        (b_end_good),
        .b_beat_valid      (b_beat_valid),
        .b_down            (feed_down[1]),
        .out_valid         (arb_valid),
        .out_ready         (arb_ready),
        .out_data          (arb_data),
        .session_change    (session_change),
        .gap_lost          (gap_lost),
        .session           (session),
        .expected          (expected),
        .duplicates_clear  (counter_clear[4]),
        .gaps_filled_clear (counter_clear[5]),
        .gaps_lost_clear   (counter_clear[6]),
        .duplicates        (duplicates),
        .gaps_filled       (gaps_filled),
        .gaps_lost         (gaps_lost)
    );

    // ========================================================================
    // Decoder and handle manager
    // ========================================================================
    wire               msg_valid, msg_ready;
    wire [3:0]         msg_engine;
    wire [1:0]         msg_event;
    wire [15:0]        msg_session;
    wire [258:0]       msg_data;
    wire               sub_change;
    wire [3:0]         sub_engine;
    wire [ENGINES-1:0] sub_enabled;

    msg_decoder #(.ENGINES(ENGINES)) decoder (
        .clk            (clk),
        .rst            (rst_decoder),
        .reg_strobe     (reg_strobe),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (decoder_rdata),
        .reg_ack        (decoder_ack),
        .in_valid       (arb_valid),
        .in_ready       (arb_ready),
        .in_data        (arb_data),
        .gap_lost       (gap_lost),
        .session_change (session_change),
        .session        (session),
        .out_valid      (msg_valid),
        .out_ready      (msg_ready),
        .out_engine     (msg_engine),
        .out_event      (msg_event),
        .out_session    (msg_session),
        .out_data       (msg_data),
        .sub_change     (sub_change),
        .sub_engine     (sub_engine),
        .sub_enabled    (sub_enabled)
    );

    wire [ENGINES-1:0]   engine_clear;
    wire [ENGINES-1:0]   op_valid, op_ready;
    wire                 op_side;
    wire [31:0]          op_price;
    wire signed [32:0]   op_qty_delta;
    wire [1:0]           op_count;
    wire                 op_last;
    wire [ENGINES-1:0]   touch;
    wire [ENGINES-1:0]   op_held;
    wire [ENGINES-1:0]   engine_error;
    wire [ENGINES-1:0]   deep_stale, deep_error;

    wire                 copy_hold;
    wire [ENGINES-1:0]   copy_req, copy_grant;
    wire [2*ENGINES-1:0] book_status;
    wire [3:0]           meta_engine;
    wire [63:0]          meta_feed_seq, meta_time;
    wire [31:0]          meta_inst_seq;
    wire [15:0]          meta_session;

    wire [1:0]           ring_req_valid, ring_req_ready, ring_req_write;
    wire [41:0]          ring_req_addr;
    wire [63:0]          ring_req_wdata;
    wire [15:0]          ring_req_tag;
    wire [1:0]           ring_rsp_valid;
    reg  [63:0]          answer_data;
    reg  [1:0]           answer_double;

    wire [1:0]           table_req_valid, table_req_ready, table_req_write;
    wire [39:0]          table_req_addr;
    wire [127:0]         table_req_wdata;
    wire [15:0]          table_req_tag;

    // Fault pulses on their way to the handle manager. The engines and page
    // caches see a clear one cycle after the manager raises it, so an error
    // that meets either copy of the clear belongs to the old book and is
    // dropped, as the engine itself drops one whose write cycle meets it.
    wire [ENGINES-1:0]   book_clear;
    wire [ENGINES-1:0]   clear_window = engine_clear | book_clear;

    reg  [ENGINES-1:0]   error_seen;
    reg  [ENGINES-1:0]   deep_fault;

    always @(posedge clk) begin
        error_seen <= rst_faults ? {ENGINES{1'b0}} : engine_error & ~clear_window;
        deep_fault <= rst_faults ? {ENGINES{1'b0}} : (deep_stale | deep_error) & ~clear_window;
    end

    // The spill manager has no page-store room output yet, so the handle
    // manager is held back only by the engines' op_ready.
    handle_manager #(.ENGINES(ENGINES)) manager (
        .clk           (clk),
        .rst           (rst_handle),
        .rec_valid     (msg_valid),
        .rec_ready     (msg_ready),
        .rec_engine    (msg_engine),
        .rec_event     (msg_event),
        .rec_session   (msg_session),
        .rec_data      (msg_data),
        .sub_enabled   (sub_enabled),
        .sub_change    (sub_change),
        .sub_engine    (sub_engine),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_data     (snap_data),
        .snap_dropped  (snap_dropped),
        .reg_strobe    (reg_strobe),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (manager_rdata),
        .reg_ack       (manager_ack),
        .ot_req_valid  (table_req_valid),
        .ot_req_ready  (table_req_ready),
        .ot_req_write  (table_req_write),
        .ot_req_addr   (table_req_addr),
        .ot_req_wdata  (table_req_wdata),
        .ot_req_tag    (table_req_tag),
        .ot_rsp_valid  (table_rsp_valid),
        .ot_rsp_data   (table_rsp_data),
        .ot_rsp_tag    (table_rsp_tag),
        .ot_rsp_single (table_rsp_single),
        .ot_rsp_double (table_rsp_double),
        .ps_room       (1'b1),
        .ps_req_valid  (ring_req_valid),
        .ps_req_ready  (ring_req_ready),
        .ps_req_write  (ring_req_write),
        .ps_req_addr   (ring_req_addr),
        .ps_req_wdata  (ring_req_wdata),
        .ps_req_tag    (ring_req_tag),
        .ps_rsp_valid  (ring_rsp_valid),
        .ps_rsp_data   (answer_data),
        .ps_rsp_double (answer_double),
        .engine_clear  (engine_clear),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .op_side       (op_side),
        .op_price      (op_price),
        .op_qty_delta  (op_qty_delta),
        .op_count      (op_count),
        .op_last       (op_last),
        .touch         (touch),
        .op_held       (op_held),
        .engine_error  (error_seen),
        .deep_fault    (deep_fault),
        .table_clearing(table_clearing),
        .copy_hold     (copy_hold),
        .copy_req      (copy_req),
        .copy_grant    (copy_grant),
        .book_status   (book_status),
        .meta_engine   (meta_engine),
        .meta_feed_seq (meta_feed_seq),
        .meta_inst_seq (meta_inst_seq),
        .meta_session  (meta_session),
        .meta_time     (meta_time)
    );

    // ========================================================================
    // Book engines
    // ========================================================================
    wire [ENGINES-1:0]    mgr_valid, mgr_ready, mgr_side;
    wire [2*ENGINES-1:0]  mgr_kind, mgr_count;
    wire [32*ENGINES-1:0] mgr_price;
    wire [33*ENGINES-1:0] mgr_qty;
    wire [16*ENGINES-1:0] mgr_level_count;

    wire [ENGINES-1:0]    refill_valid, refill_side, refill_empty;
    wire [32*ENGINES-1:0] refill_price, refill_qty;
    wire [16*ENGINES-1:0] refill_count;

    wire [ENGINES-1:0]    dirty, copy_valid, copy_done;
    wire [80*ENGINES-1:0] copy_level;

    // The engine holds a copy until its message boundary by itself, so the
    // boundary flag has no reader at this level.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [ENGINES-1:0]    boundary;
    /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
    integer check;
`endif

    // Every engine and its half of a page cache take the manager's outputs
    // from a register stage of their own, so the broadcast from the manager
    // ends on flip-flops beside them. The stage adds one cycle to the
    // operations, the clear and touch alike.
    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            wire               stage_touch, stage_valid, stage_ready;
            wire               stage_side, stage_last;
            wire [31:0]        stage_price;
            wire signed [32:0] stage_qty_delta;
            wire [1:0]         stage_count;
            wire               stage_copy_req, stage_copy_hold;

            op_slice stage (
                .clk              (clk),
                .rst              (rst_engine[e]),
                .in_clear         (engine_clear[e]),
                .in_touch         (touch[e]),
                .in_valid         (op_valid[e]),
                .in_ready         (op_ready[e]),
                .in_side          (op_side),
                .in_price         (op_price),
                .in_qty_delta     (op_qty_delta),
                .in_count         (op_count),
                .in_last          (op_last),
                .held             (op_held[e]),
                .clear            (book_clear[e]),
                .touch            (stage_touch),
                .op_valid         (stage_valid),
                .op_ready         (stage_ready),
                .op_side          (stage_side),
                .op_price         (stage_price),
                .op_qty_delta     (stage_qty_delta),
                .op_count         (stage_count),
                .op_last          (stage_last),
                .copy_req         (copy_req[e]),
                .copy_hold        (copy_hold),
                .copy_grant       (copy_grant[e]),
                .engine_copy_req  (stage_copy_req),
                .engine_copy_hold (stage_copy_hold)
            );

            book_engine book (
                .clk             (clk),
                .rst             (rst_engine[e]),
                .clear           (book_clear[e]),
                .op_valid        (stage_valid),
                .op_ready        (stage_ready),
                .op_side         (stage_side),
                .op_price        (stage_price),
                .op_qty_delta    (stage_qty_delta),
                .op_count        (stage_count),
                .op_last         (stage_last),
                .mgr_valid       (mgr_valid[e]),
                .mgr_ready       (mgr_ready[e]),
                .mgr_kind        (mgr_kind[2*e +: 2]),
                .mgr_side        (mgr_side[e]),
                .mgr_price       (mgr_price[32*e +: 32]),
                .mgr_qty         (mgr_qty[33*e +: 33]),
                .mgr_count       (mgr_count[2*e +: 2]),
                .mgr_level_count (mgr_level_count[16*e +: 16]),
                .refill_valid    (refill_valid[e]),
                .refill_side     (refill_side[e]),
                .refill_empty    (refill_empty[e]),
                .refill_price    (refill_price[32*e +: 32]),
                .refill_qty      (refill_qty[32*e +: 32]),
                .refill_count    (refill_count[16*e +: 16]),
                .touch           (stage_touch),
                .copy_req        (stage_copy_req),
                .copy_hold       (stage_copy_hold),
                .copy_grant      (copy_grant[e]),
                .copy_valid      (copy_valid[e]),
                .copy_level      (copy_level[80*e +: 80]),
                .copy_done       (copy_done[e]),
                .dirty           (dirty[e]),
                .boundary        (boundary[e]),
                .error           (engine_error[e])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // The publisher samples status, session and sequence numbers from the
    // first cycle of a grant, so a grant must never start while the handle
    // manager has an engine's view half written. A clear that meets a
    // granted copy would cut the publisher's frame.
    reg [ENGINES-1:0] grant_before;

    always @(posedge clk) begin
        grant_before <= copy_grant;
        for (check = 0; check < ENGINES; check = check + 1) begin
            if (!rst_publish && copy_req[check] && copy_grant[check] && !grant_before[check] &&
                manager.view_split[check])
                $display("ERROR: book_path engine %0d copy granted while its published view is split", check);
            if (!rst_publish && book_clear[check] && copy_grant[check])
                $display("ERROR: book_path engine %0d cleared while its copy is granted", check);
        end
    end
`endif

    // ========================================================================
    // Page caches
    // ========================================================================
    // One cache serves two adjacent engines, and an odd last engine has a
    // cache of its own. The store side is {engine within the pair, side}.
    localparam integer CACHES = (ENGINES + 1) / 2;

    wire [CACHES-1:0]    store_valid, store_ready, store_write;
    wire [2*CACHES-1:0]  store_side;
    wire [15*CACHES-1:0] store_tick;
    wire [32*CACHES-1:0] store_qty;
    wire [16*CACHES-1:0] store_count;
    wire [5*CACHES-1:0]  store_tag;

    wire [CACHES-1:0]    answer_valid;
    wire [4:0]           answer_tag;
    wire [31:0]          answer_qty;
    wire [15:0]          answer_count;
    wire                 answer_error;

    genvar c;
    generate
        for (c = 0; c < CACHES; c = c + 1) begin : cache
            if (2 * c + 1 < ENGINES) begin : pair
                page_cache #(.PAIRED(1)) deep (
                    .clk             (clk),
                    .rst             (rst_engine[2*c]),
                    .clear           (book_clear[2*c +: 2]),
                    .base            (ladder_base[128*c +: 128]),
                    .mgr_valid       (mgr_valid[2*c +: 2]),
                    .mgr_ready       (mgr_ready[2*c +: 2]),
                    .mgr_kind        (mgr_kind[4*c +: 4]),
                    .mgr_side        (mgr_side[2*c +: 2]),
                    .mgr_price       (mgr_price[64*c +: 64]),
                    .mgr_qty         (mgr_qty[66*c +: 66]),
                    .mgr_count       (mgr_count[4*c +: 4]),
                    .mgr_level_count (mgr_level_count[32*c +: 32]),
                    .refill_valid    (refill_valid[2*c +: 2]),
                    .refill_side     (refill_side[2*c +: 2]),
                    .refill_empty    (refill_empty[2*c +: 2]),
                    .refill_price    (refill_price[64*c +: 64]),
                    .refill_qty      (refill_qty[64*c +: 64]),
                    .refill_count    (refill_count[32*c +: 32]),
                    .stale           (deep_stale[2*c +: 2]),
                    .deep_error      (deep_error[2*c +: 2]),
                    .store_valid     (store_valid[c]),
                    .store_ready     (store_ready[c]),
                    .store_write     (store_write[c]),
                    .store_side      (store_side[2*c +: 2]),
                    .store_tick      (store_tick[15*c +: 15]),
                    .store_qty       (store_qty[32*c +: 32]),
                    .store_count     (store_count[16*c +: 16]),
                    .store_tag       (store_tag[5*c +: 5]),
                    .answer_valid    (answer_valid[c]),
                    .answer_tag      (answer_tag),
                    .answer_qty      (answer_qty),
                    .answer_count    (answer_count),
                    .answer_error    (answer_error)
                );
            end else begin : single
                page_cache #(.PAIRED(0)) deep (
                    .clk             (clk),
                    .rst             (rst_engine[2*c]),
                    .clear           (book_clear[2*c]),
                    .base            (ladder_base[128*c +: 64]),
                    .mgr_valid       (mgr_valid[2*c]),
                    .mgr_ready       (mgr_ready[2*c]),
                    .mgr_kind        (mgr_kind[4*c +: 2]),
                    .mgr_side        (mgr_side[2*c]),
                    .mgr_price       (mgr_price[64*c +: 32]),
                    .mgr_qty         (mgr_qty[66*c +: 33]),
                    .mgr_count       (mgr_count[4*c +: 2]),
                    .mgr_level_count (mgr_level_count[32*c +: 16]),
                    .refill_valid    (refill_valid[2*c]),
                    .refill_side     (refill_side[2*c]),
                    .refill_empty    (refill_empty[2*c]),
                    .refill_price    (refill_price[64*c +: 32]),
                    .refill_qty      (refill_qty[64*c +: 32]),
                    .refill_count    (refill_count[32*c +: 16]),
                    .stale           (deep_stale[2*c]),
                    .deep_error      (deep_error[2*c]),
                    .store_valid     (store_valid[c]),
                    .store_ready     (store_ready[c]),
                    .store_write     (store_write[c]),
                    .store_side      (store_side[2*c]),
                    .store_tick      (store_tick[15*c +: 15]),
                    .store_qty       (store_qty[32*c +: 32]),
                    .store_count     (store_count[16*c +: 16]),
                    .store_tag       (store_tag[5*c +: 5]),
                    .answer_valid    (answer_valid[c]),
                    .answer_tag      (answer_tag),
                    .answer_qty      (answer_qty),
                    .answer_count    (answer_count),
                    .answer_error    (answer_error)
                );
                assign store_side[2*c+1] = 1'b0;
            end
        end
    endgenerate

    // ========================================================================
    // Spill and refill manager
    // ========================================================================
    wire [1:0]  spill_req_valid, spill_req_ready, spill_req_write;
    wire [41:0] spill_req_addr;
    wire [63:0] spill_req_wdata;
    wire [15:0] spill_req_tag;
    wire [1:0]  spill_rsp_valid;
    wire [63:0] spill_rsp_data;
    wire [1:0]  spill_rsp_double;

    spill_manager #(.CACHES(CACHES)) spill (
        .clk          (clk),
        .rst          (rst_spill),
        .store_valid  (store_valid),
        .store_ready  (store_ready),
        .store_write  (store_write),
        .store_side   (store_side),
        .store_tick   (store_tick),
        .store_qty    (store_qty),
        .store_count  (store_count),
        .store_tag    (store_tag),
        .answer_valid (answer_valid),
        .answer_tag   (answer_tag),
        .answer_qty   (answer_qty),
        .answer_count (answer_count),
        .answer_error (answer_error),
        .ps_req_valid (spill_req_valid),
        .ps_req_ready (spill_req_ready),
        .ps_req_write (spill_req_write),
        .ps_req_addr  (spill_req_addr),
        .ps_req_wdata (spill_req_wdata),
        .ps_req_tag   (spill_req_tag),
        .ps_rsp_valid (spill_rsp_valid),
        .ps_rsp_data  (spill_rsp_data),
        .ps_rsp_error (spill_rsp_double)
    );

    // ========================================================================
    // Request slices
    // ========================================================================
    // Every SRAM request port leaves the book path from a register, because
    // the controller samples it in the middle of a book cycle and any logic
    // in front of that sample is timed on the sram period. A slice holds two
    // book cycles of requests in arrival order with lane 0 ahead of lane 1,
    // so a write that the handle manager sees taken still reaches the SRAM
    // ahead of every later read. Valid and room reset with rst, so nothing
    // is taken while the book domain is in reset.
    //
    // Slice 0 order table, 1 spill manager, 2 replay ring, 3 page store

    // order-table bundle: tag 16, data 128, address 40, write 2
    // page-store bundle:  tag 16, data 64, address 42, write 2
    localparam integer SLICE_W = 186;
    localparam integer PAGE_W  = 124;
    localparam integer GROUP_W = 24;
    localparam integer GROUPS  = (SLICE_W + GROUP_W - 1) / GROUP_W;

    wire [3:0]           slice_room;
    wire [7:0]           slice_in_valid;
    wire [4*SLICE_W-1:0] slice_in_data;
    wire [7:0]           slice_out_valid;
    wire [7:0]           slice_out_ready;

    // the page-store slices leave the top bits unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4*SLICE_W-1:0] slice_out_data;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar g;

    // The two slots are loaded only from the input side, and the port shows
    // the slot named by the read pointer. The ready from the controller
    // therefore reaches the pointer, valid and room flops only, never the
    // enables of the 186-bit bundle. The read pointer has one copy per group
    // of GROUP_W bits and one for the valid bits, so no pointer net spans the
    // whole bundle on its way into the sram domain. The write side stays in
    // the book domain, so one write pointer serves every group.
    generate
        for (e = 0; e < 4; e = e + 1) begin : slice
            reg [1:0]         valid_0;
            reg [1:0]         valid_1;
            reg [GROUPS:0]    read_slot;
            reg               write_slot;
            reg               room;
            reg               room_port;

            wire [1:0]         in_valid = slice_in_valid[2*e +: 2];
            wire [SLICE_W-1:0] in_data  = slice_in_data[SLICE_W*e +: SLICE_W];
            wire [1:0]         ready    = slice_out_ready[2*e +: 2];
            wire               take     = room & (|in_valid);

            // head and its lanes left after this cycle
            wire [1:0] head_valid = read_slot[GROUPS] ? valid_1 : valid_0;
            wire [1:0] head_left  = head_valid & ~ready;
            wire       pop        = (|head_valid) & ~(|head_left);
            wire       write_1    = write_slot;

            // Every pointer copy loads the same next value and the two room
            // flops share one term, so the copies cost flip-flops only.
            wire       read_next  = read_slot[GROUPS] ^ pop;

            reg [1:0] valid_0_next;
            reg [1:0] valid_1_next;
            wire      room_next = ~((|valid_0_next) & (|valid_1_next));

            always @(*) begin
                valid_0_next = valid_0;
                valid_1_next = valid_1;
                if (read_slot[GROUPS])
                    valid_1_next = head_left;
                else
                    valid_0_next = head_left;
                if (take & ~write_1)
                    valid_0_next = in_valid;
                if (take & write_1)
                    valid_1_next = in_valid;
            end

            // A slot is written only when it is empty, and an empty slot is
            // never the head with lanes left, so the two updates above never
            // meet on one slot.
            (* keep *)
            always @(posedge clk or posedge rst_slice[e])
                if (rst_slice[e]) begin
                    valid_0 <= 2'b00;
                    valid_1 <= 2'b00;
                end else begin
                    valid_0 <= valid_0_next;
                    valid_1 <= valid_1_next;
                end

            for (g = 0; g <= GROUPS; g = g + 1) begin : pointer
                (* keep *)
                always @(posedge clk or posedge rst_slice[e])
                    if (rst_slice[e])
                        read_slot[g] <= 1'b0;
                    else
                        read_slot[g] <= read_next;
            end

            (* keep *)
            always @(posedge clk or posedge rst_slice[e])
                if (rst_slice[e])
                    write_slot <= 1'b0;
                else if (take)
                    write_slot <= ~write_slot;

            (* keep *)
            always @(posedge clk or posedge rst_slice[e])
                if (rst_slice[e])
                    room <= 1'b0;
                else
                    room <= room_next;

            (* keep *)
            always @(posedge clk or posedge rst_slice[e])
                if (rst_slice[e])
                    room_port <= 1'b0;
                else
                    room_port <= room_next;

            // bundle slots and the port, group by group
            for (g = 0; g < GROUPS; g = g + 1) begin : group
                localparam integer LOW   = g * GROUP_W;
                localparam integer WIDTH = (SLICE_W - LOW < GROUP_W) ? SLICE_W - LOW : GROUP_W;

                reg [WIDTH-1:0] data_0;
                reg [WIDTH-1:0] data_1;

                always @(posedge clk) begin
                    if (take & ~write_1)
                        data_0 <= in_data[LOW +: WIDTH];
                    if (take & write_1)
                        data_1 <= in_data[LOW +: WIDTH];
                end

                assign slice_out_data[SLICE_W*e + LOW +: WIDTH] = read_slot[g] ? data_1 : data_0;
            end

            assign slice_room[e]             = room_port;
            assign slice_out_valid[2*e +: 2] = head_valid;
        end
    endgenerate

    // Order table
    assign table_req_ready            = {2{slice_room[0]}};
    assign slice_in_valid[1:0]        = table_req_valid;
    assign slice_in_data[SLICE_W-1:0] = {table_req_tag, table_req_wdata, table_req_addr,
                                         table_req_write};
    assign slice_out_ready[1:0]       = ot_req_ready;

    assign ot_req_valid = slice_out_valid[1:0];
    assign {ot_req_tag, ot_req_wdata, ot_req_addr, ot_req_write} = slice_out_data[SLICE_W-1:0];

    // Spill manager and replay ring
    assign spill_req_ready = {2{slice_room[1]}};
    assign ring_req_ready  = {2{slice_room[2]}};

    assign slice_in_valid[3:2] = spill_req_valid;
    assign slice_in_valid[5:4] = ring_req_valid;
    assign slice_in_data[SLICE_W +: SLICE_W]   = {{(SLICE_W - PAGE_W){1'b0}}, spill_req_tag,
                                                  spill_req_wdata, spill_req_addr, spill_req_write};
    assign slice_in_data[2*SLICE_W +: SLICE_W] = {{(SLICE_W - PAGE_W){1'b0}}, ring_req_tag,
                                                  ring_req_wdata, ring_req_addr, ring_req_write};

    // ========================================================================
    // Page-store sharing
    // ========================================================================
    // The spill manager and the replay ring take the whole port, both
    // lanes, for a book cycle, and alternate when both ask. Each user's
    // requests keep their own order, so the spill manager's reads of a
    // message still go out ahead of its writes. The owner of every request
    // travels with it in the top bit of slice 3.
    reg  ring_turn;

    wire spill_want = |slice_out_valid[3:2];
    wire ring_want  = |slice_out_valid[5:4];
    wire ring_owns  = ring_want & (~spill_want | ring_turn);

    assign slice_out_ready[3:2] = {2{slice_room[3] & ~ring_owns}};
    assign slice_out_ready[5:4] = {2{slice_room[3] & ring_owns}};

    assign slice_in_valid[7:6] = ring_owns ? slice_out_valid[5:4] : slice_out_valid[3:2];
    assign slice_in_data[3*SLICE_W +: SLICE_W] =
        {{(SLICE_W - PAGE_W - 1){1'b0}}, ring_owns,
         ring_owns ? slice_out_data[2*SLICE_W +: PAGE_W] : slice_out_data[SLICE_W +: PAGE_W]};

    always @(posedge clk or posedge rst_ring)
        if (rst_ring)
            ring_turn <= 1'b0;
        else if (spill_want & ring_want & slice_room[3])
            ring_turn <= ~ring_owns;

    wire ps_owner;

    assign slice_out_ready[7:6] = ps_req_ready;
    assign ps_req_valid         = slice_out_valid[7:6];
    assign {ps_owner, ps_req_tag, ps_req_wdata, ps_req_addr, ps_req_write} =
        slice_out_data[3*SLICE_W +: PAGE_W + 1];

    // Read data comes back in request order, but a deselect cycle in the
    // controller moves every later word to the other lane until its queue
    // runs empty. The ring also sends its time word alone on lane 0, so the
    // lanes do not stay paired. One owner bit per outstanding read word is
    // therefore kept in request order, lane 0 ahead of lane 1, and the
    // answers of a cycle take the next one or two of them.
    //
    // Consecutive words go to an even and an odd LUT RAM, so each takes at
    // most one write and one read a cycle. Their contents are not reset,
    // because only words written since the reset are ever answered.
    wire [1:0] read_sent = ps_req_valid & ps_req_ready & ~ps_req_write;
    wire [1:0] read_owner;

    reg  [5:0] owner_head;
    reg  [5:0] owner_tail;
    reg        owner_even [0:31];
    reg        owner_odd  [0:31];

    wire [5:0] tail_1    = owner_tail + {5'd0, read_sent[0]};
    wire [5:0] head_1    = owner_head + {5'd0, store_rsp_valid[0]};
    wire [4:0] even_next = owner_head[5:1] + 5'd1;

    // owner writes
    wire       even_write   = (read_sent[0] & ~owner_tail[0]) | (read_sent[1] & ~tail_1[0]);
    wire       odd_write    = (read_sent[0] & owner_tail[0]) | (read_sent[1] & tail_1[0]);
    wire [4:0] even_address = owner_tail[0] ? tail_1[5:1] : owner_tail[5:1];

    always @(posedge clk) begin
        if (even_write)
            owner_even[even_address] <= ps_owner;
        if (odd_write)
            owner_odd[owner_tail[5:1]] <= ps_owner;
    end

    always @(posedge clk or posedge rst_owner)
        if (rst_owner) begin
            owner_head <= 6'd0;
            owner_tail <= 6'd0;
        end else begin
            owner_tail <= tail_1 + {5'd0, read_sent[1]};
            owner_head <= head_1 + {5'd0, store_rsp_valid[1]};
        end

    // owners of the head word and the one after it
    wire even_owner = owner_even[owner_head[0] ? even_next : owner_head[5:1]];
    wire odd_owner  = owner_odd[owner_head[5:1]];
    wire head_owner = owner_head[0] ? odd_owner : even_owner;
    wire next_owner = owner_head[0] ? even_owner : odd_owner;

    assign read_owner = {store_rsp_valid[0] ? next_owner : head_owner, head_owner};

`ifndef SYNTHESIS
    wire [6:0] owner_count = {1'b0, owner_tail - owner_head};

    always @(posedge clk) begin
        if ({5'd0, store_rsp_valid[0]} + {5'd0, store_rsp_valid[1]} > owner_count)
            $display("ERROR: book_path page-store answer without a read");
        if (owner_count + {5'd0, read_sent[0]} + {5'd0, read_sent[1]} > 7'd63)
            $display("ERROR: book_path page-store owner queue full");
    end
`endif

    // The owner lookup goes through the queue's LUT RAM, so the answers are
    // registered again with their owners before the ring and the spill
    // manager see them.
    reg  [1:0]  ring_words;
    reg  [1:0]  spill_words;

    always @(posedge clk) begin
        ring_words    <= rst_answer ? 2'b00 : store_rsp_valid & read_owner;
        spill_words   <= rst_answer ? 2'b00 : store_rsp_valid & ~read_owner;
        answer_data   <= store_rsp_data;
        answer_double <= store_rsp_double;
    end

    assign ring_rsp_valid = ring_words;

    // The spill manager takes the quantity word of a pair on lane 0 and the
    // count word on lane 1, so its words are put back on the lane of their
    // request by their place in its own stream. The ring counts its words
    // itself and takes them as they come.
    reg        spill_second;

    always @(posedge clk)
        if (rst_answer)
            spill_second <= 1'b0;
        else
            spill_second <= spill_second ^ spill_words[0] ^ spill_words[1];

    wire count_on_0    = spill_words[0] & spill_second;
    wire count_on_1    = spill_words[1] & (spill_words[0] ^ spill_second);
    wire quantity_on_0 = spill_words[0] & ~spill_second;
    wire quantity_on_1 = spill_words[1] & ~(spill_words[0] ^ spill_second);

    assign spill_rsp_valid  = {count_on_0 | count_on_1, quantity_on_0 | quantity_on_1};
    assign spill_rsp_data   = {count_on_0 ? answer_data[31:0] : answer_data[63:32],
                               quantity_on_0 ? answer_data[31:0] : answer_data[63:32]};
    assign spill_rsp_double = {count_on_0 ? answer_double[0] : answer_double[1],
                               quantity_on_0 ? answer_double[0] : answer_double[1]};

    // ========================================================================
    // Publisher
    // ========================================================================
    publisher #(.ENGINES(ENGINES)) publish (
        .clk           (clk),
        .rst           (rst_publish),
        .reg_strobe    (reg_strobe),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (publisher_rdata),
        .reg_ack       (publisher_ack),
        .time_book     (time_book),
        .dirty         (dirty),
        .copy_req      (copy_req),
        .copy_grant    (copy_grant),
        .copy_valid    (copy_valid),
        .copy_level    (copy_level),
        .copy_done     (copy_done),
        .instrument    (instrument),
        .book_status   (book_status),
        .meta_engine   (meta_engine),
        .meta_feed_seq (meta_feed_seq),
        .meta_inst_seq (meta_inst_seq),
        .meta_session  (meta_session),
        .meta_time     (meta_time),
        .tx_word       (tx_word),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready)
    );

endmodule
