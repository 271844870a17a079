// ============================================================================
// handle_path.v    Decoder and handle manager for out-of-context timing
// ============================================================================

module handle_path #(
    parameter ENGINES = 10
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 reg_strobe,
    input  wire                 reg_write,
    input  wire [15:0]          reg_addr,
    input  wire [31:0]          reg_wdata,
    output wire [31:0]          reg_rdata,
    output wire                 reg_ack,

    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [279:0]         in_data,
    input  wire                 gap_lost,
    input  wire                 session_change,
    input  wire [15:0]          session,

    input  wire                 snap_valid,
    output wire                 snap_ready,
    input  wire [95:0]          snap_data,
    output wire                 snap_dropped,

    output wire [1:0]           ot_req_valid,
    input  wire [1:0]           ot_req_ready,
    output wire [1:0]           ot_req_write,
    output wire [39:0]          ot_req_addr,
    output wire [127:0]         ot_req_wdata,
    output wire [15:0]          ot_req_tag,
    input  wire [1:0]           ot_rsp_valid,
    input  wire [127:0]         ot_rsp_data,
    input  wire [15:0]          ot_rsp_tag,
    input  wire [1:0]           ot_rsp_single,
    input  wire [1:0]           ot_rsp_double,

    input  wire                 ps_room,
    output wire [1:0]           ps_req_valid,
    input  wire [1:0]           ps_req_ready,
    output wire [1:0]           ps_req_write,
    output wire [41:0]          ps_req_addr,
    output wire [63:0]          ps_req_wdata,
    output wire [15:0]          ps_req_tag,
    input  wire [1:0]           ps_rsp_valid,
    input  wire [63:0]          ps_rsp_data,
    input  wire [1:0]           ps_rsp_double,

    output wire [ENGINES-1:0]   engine_clear,
    output wire [ENGINES-1:0]   op_valid,
    input  wire [ENGINES-1:0]   op_ready,
    output wire                 op_side,
    output wire [31:0]          op_price,
    output wire [32:0]          op_qty_delta,
    output wire [1:0]           op_count,
    output wire                 op_last,
    output wire [ENGINES-1:0]   touch,
    input  wire [ENGINES-1:0]   op_held,
    input  wire [ENGINES-1:0]   engine_error,
    input  wire [ENGINES-1:0]   deep_fault,
    input  wire [ENGINES-1:0]   copy_req,
    input  wire [ENGINES-1:0]   copy_grant,

    output wire [2*ENGINES-1:0] book_status,
    input  wire [3:0]           meta_engine,
    output wire [63:0]          meta_feed_seq,
    output wire [31:0]          meta_inst_seq,
    output wire [15:0]          meta_session,
    output wire [63:0]          meta_time
);

    wire         record_valid, record_ready, sub_change;
    wire [3:0]   record_engine, sub_engine;
    wire [1:0]   record_event;
    wire [15:0]  record_session;
    wire [258:0] record_data;
    wire [ENGINES-1:0] sub_enabled;
    wire [31:0]  decoder_rdata, manager_rdata;
    wire         decoder_ack, manager_ack;

    assign reg_rdata = decoder_rdata | manager_rdata;
    assign reg_ack   = decoder_ack | manager_ack;

    msg_decoder #(.ENGINES(ENGINES)) decoder (
        .clk (clk), .rst (rst),
        .reg_strobe (reg_strobe), .reg_write (reg_write), .reg_addr (reg_addr),
        .reg_wdata (reg_wdata), .reg_rdata (decoder_rdata), .reg_ack (decoder_ack),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
        .gap_lost (gap_lost), .session_change (session_change), .session (session),
        .out_valid (record_valid), .out_ready (record_ready), .out_engine (record_engine),
        .out_event (record_event), .out_session (record_session), .out_data (record_data),
        .sub_change (sub_change), .sub_engine (sub_engine), .sub_enabled (sub_enabled)
    );

    handle_manager #(.ENGINES(ENGINES)) manager (
        .clk (clk), .rst (rst),
        .rec_valid (record_valid), .rec_ready (record_ready), .rec_engine (record_engine),
        .rec_event (record_event), .rec_session (record_session), .rec_data (record_data),
        .sub_enabled (sub_enabled), .sub_change (sub_change), .sub_engine (sub_engine),
        .snap_valid (snap_valid), .snap_ready (snap_ready), .snap_data (snap_data),
        .snap_dropped (snap_dropped),
        .reg_strobe (reg_strobe), .reg_write (reg_write), .reg_addr (reg_addr),
        .reg_wdata (reg_wdata), .reg_rdata (manager_rdata), .reg_ack (manager_ack),
        .ot_req_valid (ot_req_valid), .ot_req_ready (ot_req_ready), .ot_req_write (ot_req_write),
        .ot_req_addr (ot_req_addr), .ot_req_wdata (ot_req_wdata), .ot_req_tag (ot_req_tag),
        .ot_rsp_valid (ot_rsp_valid), .ot_rsp_data (ot_rsp_data), .ot_rsp_tag (ot_rsp_tag),
        .ot_rsp_single (ot_rsp_single), .ot_rsp_double (ot_rsp_double),
        .ps_room (ps_room), .ps_req_valid (ps_req_valid), .ps_req_ready (ps_req_ready),
        .ps_req_write (ps_req_write), .ps_req_addr (ps_req_addr), .ps_req_wdata (ps_req_wdata),
        .ps_req_tag (ps_req_tag), .ps_rsp_valid (ps_rsp_valid), .ps_rsp_data (ps_rsp_data),
        .ps_rsp_double (ps_rsp_double),
        .engine_clear (engine_clear), .op_valid (op_valid), .op_ready (op_ready),
        .op_side (op_side), .op_price (op_price), .op_qty_delta (op_qty_delta),
        .op_count (op_count), .op_last (op_last), .touch (touch), .op_held (op_held),
        .engine_error (engine_error), .deep_fault (deep_fault), .copy_req (copy_req),
        .copy_grant (copy_grant),
        .book_status (book_status), .meta_engine (meta_engine),
        .meta_feed_seq (meta_feed_seq), .meta_inst_seq (meta_inst_seq),
        .meta_session (meta_session), .meta_time (meta_time)
    );

endmodule
