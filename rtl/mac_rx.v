// ============================================================================
// mac_rx.v    Receive framing, FCS check, FIFO words
// ============================================================================

module mac_rx #(
    parameter DEPTH_LOG2 = 11
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                rx_dv,
    input  wire                rx_er,
    input  wire [7:0]          rx_data,

    output reg                 fifo_write,
    output reg  [17:0]         fifo_data,
    input  wire [DEPTH_LOG2:0] fifo_level,
    input  wire                fifo_reset
);

    localparam [DEPTH_LOG2:0] ROOM_LIMIT = (1 << DEPTH_LOG2) - 2;
    localparam [31:0]         RESIDUE    = 32'hDEBB20E3;
    localparam [7:0]          SFD        = 8'hD5;
    localparam [7:0]          PREAMBLE   = 8'h55;
    localparam [17:0]         WORD_ERROR = {2'b11, 16'd0};

    localparam [2:0] S_SKIP     = 3'd0,
                     S_IDLE     = 3'd1,
                     S_PREAMBLE = 3'd2,
                     S_DATA     = 3'd3,
                     S_START    = 3'd4,
                     S_RESUME   = 3'd5;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_byte = c;
        end
    endfunction

    reg [2:0]  state;
    reg [31:0] crc;
    reg [31:0] delay_line;
    reg [2:0]  delay_count;
    reg [7:0]  half_byte;
    reg        half_valid;
    reg        cut;
    reg        error_seen;
    reg [3:0]  error_line;
    reg        error_due;
    reg        error_marked;
    reg [7:0]  lost_count;
    reg        status_pending;
    reg [17:0] status_word;

    // A data word is written only if a free place remains for the status.
    // room is registered, so it also counts the word on its way into the
    // FIFO and one more that may be decided in the cycle it is formed.
    reg  room_flag;
    wire room = ~fifo_reset & room_flag;

    // RX_DV of the last sample taken in reset
    reg dv_before;

    always @(posedge clk)
        dv_before <= rx_dv;

    // A frame that was on the wire when the reset ended can resume with
    // bytes that look like a preamble, so after such a reset the SFD is only
    // taken behind seven preamble bytes, counted in delay_count.
    wire       resuming    = (state == S_RESUME) | ((state == S_START) & dv_before);
    wire       frame_start = rx_dv & (rx_data == SFD) &
                             ((state == S_IDLE) | (state == S_PREAMBLE) |
                              ((state == S_START) & ~dv_before) |
                              ((state == S_RESUME) & (delay_count == 3'd7)));
    wire [7:0] out_byte    = delay_line[31:24];
    wire       pair_error  = error_due | error_line[3] | error_line[2];
    wire       out_valid   = (state == S_DATA) & rx_dv & (delay_count == 3'd4);
    wire       fcs_good    = (crc == RESIDUE) & (delay_count == 3'd4);

    // A byte with RX_ER ahead of the SFD can carry any value, so it is taken
    // as a preamble byte, except while a resumed frame counts its preamble.
    wire preamble_byte = (rx_data == PREAMBLE) | (rx_er & ~resuming);

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_START;
            crc            <= 32'hFFFFFFFF;
            delay_line     <= 32'd0;
            delay_count    <= 3'd0;
            half_byte      <= 8'd0;
            half_valid     <= 1'b0;
            cut            <= 1'b0;
            error_seen     <= 1'b0;
            error_line     <= 4'd0;
            error_due      <= 1'b0;
            error_marked   <= 1'b0;
            lost_count     <= 8'd0;
            status_pending <= 1'b0;
            status_word    <= 18'd0;
            fifo_write     <= 1'b0;
            fifo_data      <= 18'd0;
            room_flag      <= 1'b0;
        end else begin
            fifo_write <= 1'b0;
            room_flag  <= fifo_write ? (fifo_level < ROOM_LIMIT - 1'b1)
                                     : (fifo_level < ROOM_LIMIT);

            // status word of the last frame
            if (status_pending) begin
                status_pending <= 1'b0;
                if (!fifo_reset) begin
                    fifo_write <= 1'b1;
                    fifo_data  <= status_word;
                end
            end

            case (state)
                S_SKIP:
                    if (!rx_dv) begin
                        state      <= S_IDLE;
                        error_seen <= 1'b0;
                    end

                // RX_ER counts from the first preamble byte on
                S_IDLE, S_PREAMBLE, S_START, S_RESUME:
                    if (!rx_dv) begin
                        state      <= S_IDLE;
                        error_seen <= 1'b0;
                    end else if (frame_start) begin
                        crc          <= 32'hFFFFFFFF;
                        delay_count  <= 3'd0;
                        half_valid   <= 1'b0;
                        cut          <= 1'b0;
                        error_seen   <= error_seen | rx_er;
                        error_line   <= 4'd0;
                        error_due    <= error_seen | rx_er;
                        error_marked <= 1'b0;
                        if (fifo_reset)
                            state <= S_SKIP;
                        else if (!room) begin
                            state <= S_SKIP;
                            if (lost_count != 8'hFF)
                                lost_count <= lost_count + 1'b1;
                        end else
                            state <= S_DATA;
                    end else begin
                        if (rx_er)
                            error_seen <= 1'b1;
                        if (rx_data == PREAMBLE && resuming) begin
                            state <= S_RESUME;
                            if (delay_count != 3'd7)
                                delay_count <= delay_count + 1'b1;
                        end else if (preamble_byte)
                            state <= S_PREAMBLE;
                        else
                            state <= S_SKIP;
                    end

                S_DATA:
                    if (fifo_reset)
                        state <= S_SKIP;
                    else if (rx_dv) begin
                        crc        <= crc_byte(crc, rx_data);
                        delay_line <= {delay_line[23:0], rx_data};
                        error_line <= {error_line[2:0], rx_er};
                        if (delay_count != 3'd4)
                            delay_count <= delay_count + 1'b1;
                        if (rx_er)
                            error_seen <= 1'b1;

                        // pair the bytes leaving the FCS delay line
                        // The error flags travel with their bytes. A marker
                        // word goes ahead of the first word that holds a byte
                        // with RX_ER, in a cycle that writes no data word, so
                        // the parser releases no record ending at or after it.
                        if (out_valid) begin
                            half_valid <= ~half_valid;
                            half_byte  <= out_byte;
                            if (!half_valid && pair_error && !error_marked) begin
                                error_marked <= 1'b1;
                                if (room && !cut) begin
                                    fifo_write <= 1'b1;
                                    fifo_data  <= WORD_ERROR;
                                end else
                                    cut <= 1'b1;
                            end
                            if (half_valid) begin
                                if (room && !cut) begin
                                    fifo_write <= 1'b1;
                                    fifo_data  <= {2'b00, half_byte, out_byte};
                                end else
                                    cut <= 1'b1;
                            end
                        end
                    end else begin
                        state          <= S_IDLE;
                        error_seen     <= 1'b0;
                        status_pending <= 1'b1;
                        lost_count     <= 8'd0;
                        status_word    <= {2'b10, lost_count, 5'd0,
                                           cut | (half_valid & ~room),
                                           error_seen, fcs_good};
                        if (half_valid && room && !cut) begin
                            fifo_write <= 1'b1;
                            fifo_data  <= {2'b01, half_byte, 8'd0};
                        end
                    end

                default:
                    state <= S_SKIP;
            endcase

            // a frame whose start went into a FIFO reset is dropped whole
            if (fifo_reset) begin
                lost_count     <= 8'd0;
                status_pending <= 1'b0;
            end
        end

endmodule
