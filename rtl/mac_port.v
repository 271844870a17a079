// ============================================================================
// mac_port.v    One RGMII port with FIFOs, loopback and counters
// ============================================================================

// PORT only names the instance (A 0, B 1, C 2) for the top level.
/* verilator lint_off UNUSEDPARAM */
module mac_port #(
    parameter PORT          = 0,
    parameter RX_DATA_DELAY = 16,
    parameter FIFO_LOG2     = 11,
    parameter BACKLOG_WORDS = 16
) (
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        rst_tx,
    input  wire        clk_book,
    input  wire        rst_book,
    input  wire        rst_rx_async,
    output wire        rx_clock_activity,
    output wire        rx_reset_active,

    output reg  [17:0] rx_word,
    output reg         rx_valid,
    input  wire        loopback,

    input  wire [17:0] tx_word,
    input  wire        tx_valid,
    output wire        tx_ready,

    input  wire        reg_strobe,
    input  wire        reg_write,
    input  wire [4:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack
);
/* verilator lint_on UNUSEDPARAM */

    localparam [4:0] A_RX_FRAMES     = 5'h00,
                     A_RX_FCS_ERRORS = 5'h01,
                     A_RX_ERRORS     = 5'h02,
                     A_RX_BYTES      = 5'h03,
                     A_RX_DROPPED    = 5'h04,
                     A_TX_FRAMES     = 5'h05,
                     A_TX_BYTES      = 5'h06,
                     A_TX_UNDERRUNS  = 5'h07,
                     A_TX_BUFFER     = 5'h08,
                     A_TX_SEND       = 5'h09,
                     A_TX_STATUS     = 5'h0A,
                     A_CLEAR         = 5'h1F;

    localparam [10:0] HOST_MAX_BYTES = 11'd1514;
    localparam [8:0]  HOST_MAX_WORDS = 9'd379;

    localparam [17:0] WORD_SEND        = {2'b10, 16'd0};
    localparam [17:0] WORD_RESET_CUT   = {2'b10, 8'd0, 8'b0000_1000};

    // Bit 0 of an end word marks a relayed frame, after which the
    // transmitter may shorten the gap.
    localparam [17:0] WORD_RELAY_SEND  = {2'b10, 16'd1};
    localparam [17:0] WORD_RELAY_ABORT = {2'b11, 16'd1};

    // ========================================================================
    // Receive domain
    // ========================================================================
    wire clk_rx = rgmii_rxc;

    // rx reset release
    (* async_reg = "true" *) reg rx_hold;
    (* async_reg = "true" *) reg rst_rx;

    always @(posedge clk_rx or posedge rst_rx_async)
        if (rst_rx_async) begin
            rx_hold <= 1'b1;
            rst_rx  <= 1'b1;
        end else begin
            rx_hold <= 1'b0;
            rst_rx  <= rx_hold;
        end

    assign rx_reset_active = rst_rx;

    // The activity counter has no reset, because reset_gen holds this domain
    // in reset until it sees the counter toggle.
    reg [4:0] activity;

    initial activity = 5'd0;

    always @(posedge clk_rx)
        activity <= activity + 1'b1;

    assign rx_clock_activity = activity[4];

    // input cells and framing
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;

    rgmii_rx #(
        .RX_DATA_DELAY (RX_DATA_DELAY)
    ) rx_cells (
        .clk        (clk_rx),
        .rx_ctl_pin (rgmii_rx_ctl),
        .rxd_pin    (rgmii_rxd),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_data    (rx_data)
    );

    // The input cells and their output register still hold three samples
    // taken in reset when rst_rx falls. The receiver leaves reset three edges
    // later, so that its first sample is the first one taken after the reset
    // and it can tell a frame starting there from one already in progress.
    reg [2:0] receiver_hold;

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            receiver_hold <= 3'b111;
        else
            receiver_hold <= {receiver_hold[1:0], 1'b0};

    wire rst_receiver = receiver_hold[2];

    wire                 rxf_write;
    wire [17:0]          rxf_write_data;
    wire [FIFO_LOG2:0]   rxf_write_level;
    wire                 rxf_write_reset;

    mac_rx #(
        .DEPTH_LOG2 (FIFO_LOG2)
    ) receiver (
        .clk        (clk_rx),
        .rst        (rst_receiver),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_data    (rx_data),
        .fifo_write (rxf_write),
        .fifo_data  (rxf_write_data),
        .fifo_level (rxf_write_level),
        .fifo_reset (rxf_write_reset)
    );

    // ========================================================================
    // Receive FIFO
    // ========================================================================
    wire                 rxf_read;
    wire [17:0]          rxf_data;
    wire                 rxf_empty;
    wire                 rxf_reset;

    // Level and full outputs that this port does not need are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH      (18),
        .DEPTH_LOG2 (FIFO_LOG2)
    ) rx_fifo (
        .arst     (rst_rx | rst_book),
        .wr_clk   (clk_rx),
        .wr_en    (rxf_write),
        .wr_data  (rxf_write_data),
        .wr_full  (),
        .wr_level (rxf_write_level),
        .wr_reset (rxf_write_reset),
        .rd_clk   (clk_book),
        .rd_en    (rxf_read),
        .rd_data  (rxf_data),
        .rd_empty (rxf_empty),
        .rd_level (),
        .rd_reset (rxf_reset)
    );

    // ========================================================================
    // Transmit FIFO and transmitter
    // ========================================================================
    reg                  txf_write;
    reg  [17:0]          txf_data;
    wire                 txf_full;
    wire                 txf_reset;

    wire [17:0]          txf_read_data;
    wire                 txf_read;
    wire                 txf_empty;
    wire [FIFO_LOG2:0]   txf_read_level;
    wire                 txf_read_reset;

    async_fifo #(
        .WIDTH      (18),
        .DEPTH_LOG2 (FIFO_LOG2)
    ) tx_fifo (
        .arst     (rst_tx | rst_book),
        .wr_clk   (clk_book),
        .wr_en    (txf_write),
        .wr_data  (txf_data),
        .wr_full  (txf_full),
        .wr_level (),
        .wr_reset (txf_reset),
        .rd_clk   (clk_tx),
        .rd_en    (txf_read),
        .rd_data  (txf_read_data),
        .rd_empty (txf_empty),
        .rd_level (txf_read_level),
        .rd_reset (txf_read_reset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire        tx_en;
    wire [7:0]  tx_data;
    wire        tx_done;
    wire [15:0] tx_done_bytes;
    wire        tx_done_underrun;

    localparam [FIFO_LOG2:0] BACKLOG_MARK = BACKLOG_WORDS;

    mac_tx transmitter (
        .clk           (clk_tx),
        .rst           (rst_tx),
        .fifo_data     (txf_read_data),
        .fifo_empty    (txf_empty),
        .fifo_reset    (txf_read_reset),
        .fifo_backlog  (txf_read_level >= BACKLOG_MARK),
        .fifo_read     (txf_read),
        .tx_en         (tx_en),
        .tx_data       (tx_data),
        .done          (tx_done),
        .done_bytes    (tx_done_bytes),
        .done_underrun (tx_done_underrun)
    );

    rgmii_tx tx_cells (
        .clk_tx     (clk_tx),
        .clk_tx90   (clk_tx90),
        .rst        (rst_tx),
        .tx_en      (tx_en),
        .tx_er      (1'b0),
        .tx_data    (tx_data),
        .txc_pin    (rgmii_txc),
        .tx_ctl_pin (rgmii_tx_ctl),
        .txd_pin    (rgmii_txd)
    );

    // The byte count and underrun flag are held from the done pulse until
    // the next frame ends, at least 24 tx cycles later, while the book side
    // samples them about three book cycles after the pulse.
    wire tx_done_book;

    sync_pulse tx_done_sync (
        .src_clk   (clk_tx),
        .src_rst   (rst_tx),
        .src_pulse (tx_done),
        .dst_clk   (clk_book),
        .dst_rst   (rst_book),
        .dst_pulse (tx_done_book)
    );

    // ========================================================================
    // Book domain
    // ========================================================================
    localparam [2:0] M_IDLE          = 3'd0,
                     M_HOST          = 3'd1,
                     M_LOOP          = 3'd2,
                     M_LOOP_ABORT    = 3'd3,
                     M_PUBLISH       = 3'd4,
                     M_PUBLISH_DROP  = 3'd5;

    reg [2:0] mux_state;

    // ------------------------------------------------------------------------
    // Receive stream
    // ------------------------------------------------------------------------
    reg rx_in_frame;

    wire       rx_head_end  = rxf_data[17] & ~rxf_data[16];
    wire       rx_head_mark = rxf_data[17] &  rxf_data[16];
    wire       rx_head      = ~rxf_empty;
    wire       loop_ready   = loopback & rx_head & ~rx_in_frame & (mux_state != M_LOOP);
    wire       loop_pop     = (mux_state == M_LOOP) & rx_head & ~txf_full;
    wire       free_pop     = (mux_state != M_LOOP) & rx_head & (rx_in_frame | ~loopback);
    wire       rx_cut_reset = rxf_reset & rx_in_frame;

    assign rxf_read = loop_pop | free_pop;

    // A frame cut by a receive reset is closed with a status word of its
    // own, so the parser never joins it to the next frame.
    always @(posedge clk_book or posedge rst_book)
        if (rst_book) begin
            rx_in_frame <= 1'b0;
            rx_valid    <= 1'b0;
            rx_word     <= 18'd0;
        end else begin
            rx_valid <= rxf_read | rx_cut_reset;
            if (rx_cut_reset)
                rx_word <= WORD_RESET_CUT;
            else if (rxf_read)
                rx_word <= rxf_data;

            if (rxf_reset)
                rx_in_frame <= 1'b0;
            else if (rxf_read)
                rx_in_frame <= ~rx_head_end;
        end

    wire        status_good = rxf_data[0] & ~rxf_data[1] & ~rxf_data[2] & ~rxf_data[3];
    wire [17:0] loop_word   = ~rx_head_end ? rxf_data :
                              status_good      ? WORD_RELAY_SEND : WORD_RELAY_ABORT;

    // ------------------------------------------------------------------------
    // Host frame buffer
    // ------------------------------------------------------------------------
    reg [31:0] host_ram [0:511];
    reg [31:0] host_q;
    reg [8:0]  host_write_addr;
    reg [8:0]  host_read_addr;
    reg        host_half;
    reg [10:0] host_length;
    reg [10:0] host_remaining;
    reg        host_pending;
    reg        host_first;
    reg        loop_waiting;

    wire write_access = reg_strobe & reg_write;
    wire buffer_write = write_access & (reg_addr == A_TX_BUFFER) & ~host_pending &
                        (host_write_addr < HOST_MAX_WORDS);
    wire send_accept  = write_access & (reg_addr == A_TX_SEND) & ~host_pending &
                        (reg_wdata[10:0] != 11'd0) & (reg_wdata[10:0] <= HOST_MAX_BYTES);
    wire counter_clear = write_access & (reg_addr == A_CLEAR);

    wire        host_emit  = (mux_state == M_HOST) & ~txf_full;
    wire [15:0] host_pair  = host_half ? host_q[15:0] : host_q[31:16];
    wire [17:0] host_word  = (host_remaining == 11'd0) ? WORD_SEND :
                             (host_remaining == 11'd1) ? {2'b01, host_pair[15:8], 8'd0} :
                                                         {2'b00, host_pair};
    wire        host_step  = host_emit & host_half & (host_remaining != 11'd0);
    wire [8:0]  host_read_next = (mux_state == M_HOST) ? host_read_addr + {8'd0, host_step} : 9'd0;

    always @(posedge clk_book)
        if (buffer_write)
            host_ram[host_write_addr] <= reg_wdata;

    always @(posedge clk_book)
        host_q <= host_ram[host_read_next];

    // ------------------------------------------------------------------------
    // Transmit mux
    // ------------------------------------------------------------------------
    // Host and loopback frames go in the order they became ready, the host
    // frame first on a tie. The publisher gets the FIFO when neither waits.
    // Every frame is written whole.
    wire grant_host = host_pending & (host_first | ~loop_ready);

    assign tx_ready = ((mux_state == M_PUBLISH) & ~txf_full) |
                      ((mux_state == M_PUBLISH_DROP) & ~txf_reset);

    wire tx_accept = tx_valid & tx_ready;

    always @* begin
        txf_write = 1'b0;
        txf_data  = rxf_data;
        case (mux_state)
            M_HOST: begin
                txf_write = host_emit;
                txf_data  = host_word;
            end
            M_LOOP: begin
                txf_write = loop_pop & ~rx_head_mark;
                txf_data  = loop_word;
            end
            M_LOOP_ABORT: begin
                txf_write = ~txf_full;
                txf_data  = WORD_RELAY_ABORT;
            end
            M_PUBLISH: begin
                txf_write = tx_valid & ~txf_full;
                txf_data  = tx_word;
            end
            default: ;
        endcase
    end

    always @(posedge clk_book or posedge rst_book)
        if (rst_book) begin
            mux_state       <= M_IDLE;
            host_write_addr <= 9'd0;
            host_read_addr  <= 9'd0;
            host_half       <= 1'b0;
            host_length     <= 11'd0;
            host_remaining  <= 11'd0;
            host_pending    <= 1'b0;
            host_first      <= 1'b0;
            loop_waiting    <= 1'b0;
        end else begin
            loop_waiting   <= loop_ready;
            host_read_addr <= host_read_next;

            if (buffer_write)
                host_write_addr <= host_write_addr + 1'b1;

            if (send_accept) begin
                host_pending    <= 1'b1;
                host_length     <= reg_wdata[10:0];
                host_write_addr <= 9'd0;
                host_first      <= ~loop_waiting;
            end else if (loop_ready && !loop_waiting && host_pending)
                host_first <= 1'b1;

            case (mux_state)
                M_IDLE: begin
                    host_half      <= 1'b0;
                    host_remaining <= host_length;
                    if (!txf_reset) begin
                        if (grant_host)
                            mux_state <= M_HOST;
                        else if (loop_ready)
                            mux_state <= M_LOOP;
                        else if (tx_valid)
                            mux_state <= M_PUBLISH;
                    end
                end

                M_HOST:
                    if (txf_reset)
                        mux_state <= M_IDLE;
                    else if (host_emit) begin
                        host_half <= ~host_half;
                        if (host_remaining == 11'd0) begin
                            mux_state    <= M_IDLE;
                            host_pending <= 1'b0;
                        end else if (host_remaining == 11'd1)
                            host_remaining <= 11'd0;
                        else
                            host_remaining <= host_remaining - 11'd2;
                    end

                M_LOOP:
                    if (txf_reset)
                        mux_state <= M_IDLE;
                    else if (rxf_reset)
                        mux_state <= rx_in_frame ? M_LOOP_ABORT : M_IDLE;
                    else if (loop_pop && rx_head_end)
                        mux_state <= M_IDLE;

                M_LOOP_ABORT:
                    if (txf_reset || !txf_full)
                        mux_state <= M_IDLE;

                M_PUBLISH:
                    if (txf_reset)
                        mux_state <= M_PUBLISH_DROP;
                    else if (tx_accept && tx_word[17])
                        mux_state <= M_IDLE;

                default:
                    if (tx_accept && tx_word[17])
                        mux_state <= M_IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    reg [15:0] frame_bytes;
    reg [31:0] rx_frames;
    reg [31:0] rx_fcs_errors;
    reg [31:0] rx_errors;
    reg [31:0] rx_bytes;
    reg [31:0] rx_dropped;
    reg [31:0] tx_frames;
    reg [31:0] tx_bytes;
    reg [31:0] tx_underruns;

    wire rx_data_seen   = rx_valid & ~rx_word[17];
    wire rx_status_seen = rx_valid & (rx_word[17:16] == 2'b10);
    wire rx_counted     = rx_status_seen & ~rx_word[3] & ~rx_word[2];
    wire rx_good        = rx_counted & rx_word[0] & ~rx_word[1];
    wire rx_bad_fcs     = rx_counted & ~rx_word[0];
    wire rx_error       = rx_counted & rx_word[1];

    wire [8:0]  dropped_step = rx_status_seen ? {1'b0, rx_word[15:8]} + {8'd0, rx_word[2]} : 9'd0;
    wire [15:0] frame_step   = (rx_data_seen && frame_bytes != 16'hFFFF) ?
                               (rx_word[16] ? 16'd1 : 16'd2) : 16'd0;

    always @(posedge clk_book or posedge rst_book)
        if (rst_book) begin
            frame_bytes   <= 16'd0;
            rx_frames     <= 32'd0;
            rx_fcs_errors <= 32'd0;
            rx_errors     <= 32'd0;
            rx_bytes      <= 32'd0;
            rx_dropped    <= 32'd0;
            tx_frames     <= 32'd0;
            tx_bytes      <= 32'd0;
            tx_underruns  <= 32'd0;
        end else begin
            frame_bytes <= rx_status_seen ? 16'd0 : frame_bytes + frame_step;

            // an event in the clearing cycle is counted after the clear
            rx_frames     <= (counter_clear ? 32'd0 : rx_frames)     + {31'd0, rx_good};
            rx_fcs_errors <= (counter_clear ? 32'd0 : rx_fcs_errors) + {31'd0, rx_bad_fcs};
            rx_errors     <= (counter_clear ? 32'd0 : rx_errors)     + {31'd0, rx_error};
            rx_bytes      <= (counter_clear ? 32'd0 : rx_bytes)      +
                             (rx_good ? {16'd0, frame_bytes} : 32'd0);
            rx_dropped    <= (counter_clear ? 32'd0 : rx_dropped)    + {23'd0, dropped_step};
            tx_frames     <= (counter_clear ? 32'd0 : tx_frames)     + {31'd0, tx_done_book};
            tx_bytes      <= (counter_clear ? 32'd0 : tx_bytes)      +
                             (tx_done_book ? {16'd0, tx_done_bytes} : 32'd0);
            tx_underruns  <= (counter_clear ? 32'd0 : tx_underruns)  +
                             {31'd0, tx_done_book & tx_done_underrun};
        end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    always @(posedge clk_book or posedge rst_book)
        if (rst_book) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= reg_strobe;
            reg_rdata <= 32'd0;
            if (reg_strobe && !reg_write)
                case (reg_addr)
                    A_RX_FRAMES:     reg_rdata <= rx_frames;
                    A_RX_FCS_ERRORS: reg_rdata <= rx_fcs_errors;
                    A_RX_ERRORS:     reg_rdata <= rx_errors;
                    A_RX_BYTES:      reg_rdata <= rx_bytes;
                    A_RX_DROPPED:    reg_rdata <= rx_dropped;
                    A_TX_FRAMES:     reg_rdata <= tx_frames;
                    A_TX_BYTES:      reg_rdata <= tx_bytes;
                    A_TX_UNDERRUNS:  reg_rdata <= tx_underruns;
                    A_TX_STATUS:     reg_rdata <= {31'd0, host_pending};
                    default:         reg_rdata <= 32'd0;
                endcase
        end

endmodule
