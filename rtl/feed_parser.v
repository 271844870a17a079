// ============================================================================
// feed_parser.v    Feed frame checks and message records
// ============================================================================

module feed_parser #(
    parameter FEED = 0
) (
    input  wire         clk,
    // rst is a registered copy of the book reset. The counters and clears
    // take it synchronously so that they use the flip-flops' own reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire [17:0]  rx_word,
    input  wire         rx_valid,
    input  wire         rx_reset_active,

    input  wire [31:0]  group,
    input  wire [15:0]  port,
    input  wire [63:0]  time_book,

    output reg          rec_valid,
    output reg  [279:0] rec_data,

    output reg          end_valid,
    output reg  [3:0]   end_frame,
    output reg          end_good,

    output reg          beat_valid,

    input  wire         records_clear,
    input  wire         crc_errors_clear,
    output reg  [31:0]  records,
    output reg  [31:0]  crc_errors
);

    localparam [0:0] FEED_BIT = FEED;

    // ------------------------------------------------------------------------
    // Word positions
    // ------------------------------------------------------------------------
    // Word w of a frame holds bytes 2w and 2w + 1.
    localparam [10:0] W_MAC_1     = 11'd1,
                      W_MAC_2     = 11'd2,
                      W_ETHERTYPE = 11'd6,
                      W_IP_FIRST  = 11'd7,
                      W_PROTOCOL  = 11'd11,
                      W_DEST_HI   = 11'd15,
                      W_IP_LAST   = 11'd16,
                      W_IP_CHECK  = 11'd17,
                      W_UDP_PORT  = 11'd18,
                      W_UDP_LEN   = 11'd19,
                      W_SESSION   = 11'd21,
                      W_SEQ_0     = 11'd22,
                      W_SEQ_3     = 11'd25,
                      W_COUNT     = 11'd26,
                      W_VERSION   = 11'd27,
                      W_HEAD_CRC  = 11'd28;

    localparam [7:0] TYPE_ADD     = 8'h41,
                     TYPE_MODIFY  = 8'h4D,
                     TYPE_EXECUTE = 8'h45,
                     TYPE_DELETE  = 8'h44;

    function [15:0] crc_word(input [15:0] crc, input [15:0] data);
        integer i;
        reg [15:0] c;
        begin
            c = crc;
            for (i = 15; i >= 0; i = i - 1)
                c = (c[15] ^ data[i]) ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
            crc_word = c;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Word stream
    // ------------------------------------------------------------------------
    wire        data_word   = rx_valid & ~rx_word[17] & ~rx_reset_active;
    wire        odd_word    = rx_word[16];
    wire        status_word = rx_valid & (rx_word[17:16] == 2'b10) & ~rx_reset_active;
    wire        error_word  = rx_valid & (rx_word[17:16] == 2'b11) & ~rx_reset_active;
    wire        fcs_good    = rx_word[0] & ~rx_word[1] & ~rx_word[2] & ~rx_word[3];
    wire        reset_cut   = rx_word[3];
    wire [15:0] word        = rx_word[15:0];

    reg         in_frame;
    reg  [10:0] word_index;
    reg         frame_ok;
    reg  [19:0] ip_sum;
    reg  [10:0] udp_end;
    reg  [15:0] crc;
    reg  [3:0]  frame_number;
    reg         released_any;
    reg         errored;

    // packet header
    reg  [15:0] session;
    reg  [63:0] packet_seq;
    reg  [15:0] count;
    reg         version_ok;
    reg         heartbeat;

    // message cutting
    reg         cutting;
    reg  [3:0]  msg_word;
    reg  [3:0]  msg_last;
    reg  [15:0] msg_done;
    reg  [1:0]  msg_type;
    reg         side;
    reg  [15:0] instrument;
    reg  [31:0] inst_seq;
    reg  [23:0] handle;
    reg  [23:0] quantity;
    reg  [31:0] price;

    wire [16:0] ip_fold_1 = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    wire [15:0] ip_fold   = ip_fold_1[15:0] + {15'd0, ip_fold_1[16]};

    wire        first_word   = ~in_frame;
    wire [10:0] index_now    = first_word ? 11'd0 : word_index;

    // One-hot copy of word_index over the header, so that the header words
    // are decoded without comparators. at_now[i] is set while index_now is i.
    reg  [W_HEAD_CRC:1] word_at;
    wire [W_HEAD_CRC:1] at_now = first_word ? {W_HEAD_CRC{1'b0}} : word_at;

    always @(posedge clk)
        if (rst)
            word_at <= {W_HEAD_CRC{1'b0}};
        else if (data_word)
            word_at <= first_word ? {{(W_HEAD_CRC-1){1'b0}}, 1'b1} :
                                    {word_at[W_HEAD_CRC-1:1], 1'b0};
    wire        head_crc_ok  = (crc == word);
    wire        packet_good  = frame_ok & head_crc_ok & version_ok;

    // message type at its first word
    reg  [3:0]  type_last;
    reg  [1:0]  type_code;
    reg         type_known;

    always @* begin
        type_known = 1'b1;
        type_last  = 4'd7;
        type_code  = 2'd3;
        case (word[15:8])
            TYPE_ADD:     begin type_last = 4'd15; type_code = 2'd0; end
            TYPE_MODIFY:  begin type_last = 4'd11; type_code = 2'd1; end
            TYPE_EXECUTE: begin type_last = 4'd7;  type_code = 2'd2; end
            TYPE_DELETE:  begin type_last = 4'd7;  type_code = 2'd3; end
            default:      type_known = 1'b0;
        endcase
    end

    // A message may end only on a whole word inside the UDP payload.
    wire        msg_start   = cutting & (msg_word == 4'd0);
    wire        msg_end     = cutting & (msg_word != 4'd0) & (msg_word == msg_last);
    wire        inside_udp  = (word_index < udp_end) & ~odd_word;
    wire        msg_crc_ok  = (crc == word);

    // One CRC step serves the header and the messages, which never overlap.
    // Each message starts again from the initial value.
    wire [15:0] crc_next    = crc_word(msg_start ? 16'hFFFF : crc, word);

    wire        release_now = data_word & msg_end & inside_udp & msg_crc_ok;
    wire        crc_failed  = data_word & ~errored &
                              ((in_frame & word_at[W_HEAD_CRC[4:0]] & frame_ok & ~head_crc_ok) |
                               (msg_end & inside_udp & ~msg_crc_ok));

    wire        frame_close = in_frame & (status_word | rx_reset_active);
    wire        beat_now    = frame_close & status_word & fcs_good & heartbeat;
    wire        head_now    = data_word & in_frame & word_at[W_HEAD_CRC[4:0]] & packet_good & ~errored;

    // ------------------------------------------------------------------------
    // Header checks and cutting
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            in_frame     <= 1'b0;
            word_index   <= 11'd0;
            frame_ok     <= 1'b0;
            udp_end      <= 11'd0;
            crc          <= 16'hFFFF;
            frame_number <= 4'd0;
            released_any <= 1'b0;
            session      <= 16'd0;
            count        <= 16'd0;
            version_ok   <= 1'b0;
            heartbeat    <= 1'b0;
            cutting      <= 1'b0;
            msg_word     <= 4'd0;
            msg_last     <= 4'd0;
            msg_type     <= 2'd0;
            side         <= 1'b0;
            instrument   <= 16'd0;
            inst_seq     <= 32'd0;
            handle       <= 24'd0;
            quantity     <= 24'd0;
        end else begin
            if (frame_close) begin
                in_frame     <= 1'b0;
                cutting      <= 1'b0;
                    heartbeat    <= 1'b0;
                released_any <= 1'b0;
                frame_number <= frame_number + 1'b1;
            end else if (data_word) begin
                in_frame <= 1'b1;
                if (word_index != 11'h7FF || first_word)
                    word_index <= index_now + 1'b1;
                if (first_word) begin
                    frame_ok     <= (word == 16'h0100);
                    released_any <= 1'b0;
                end

                // frame checks
                if (at_now[W_MAC_1[4:0]] && word != {8'h5E, 1'b0, group[22:16]}) frame_ok <= 1'b0;
                if (at_now[W_MAC_2[4:0]] && word != group[15:0])                 frame_ok <= 1'b0;
                if (at_now[W_ETHERTYPE[4:0]] && word != 16'h0800)                frame_ok <= 1'b0;
                if (at_now[W_IP_FIRST[4:0]] && word[15:8] != 8'h45)              frame_ok <= 1'b0;
                if (at_now[W_PROTOCOL[4:0]] && word[7:0] != 8'd17)               frame_ok <= 1'b0;
                if (at_now[W_DEST_HI[4:0]] && word != group[31:16])              frame_ok <= 1'b0;
                if (at_now[W_IP_LAST[4:0]] && word != group[15:0])               frame_ok <= 1'b0;
                if (at_now[W_IP_CHECK[4:0]] && ip_fold != 16'hFFFF)              frame_ok <= 1'b0;
                if (at_now[W_UDP_PORT[4:0]] && word != port)                     frame_ok <= 1'b0;
                if (at_now[W_UDP_LEN[4:0]]) begin
                    if (word < 16'd24 || word > 16'd1480)                   frame_ok <= 1'b0;
                    udp_end <= 11'd17 + word[11:1];
                end

                // packet header
                if (at_now[W_SESSION[4:0]])
                    session <= word;
                if (at_now[W_COUNT[4:0]])
                    count <= word;
                if (at_now[W_VERSION[4:0]])
                    version_ok <= (word[15:8] == 8'd1);
                if (at_now[W_SESSION[4:0] - 5'd1])
                    crc <= 16'hFFFF;
                else if ((|at_now[W_HEAD_CRC[4:0]-5'd1:W_SESSION[4:0]]) || cutting)
                    crc <= crc_next;

                if (at_now[W_HEAD_CRC[4:0]]) begin
                    heartbeat <= packet_good & (count == 16'd0);
                    cutting   <= packet_good & ~errored & (count != 16'd0);
                    msg_word  <= 4'd0;
                end

                // messages
                if (cutting) begin
                    msg_word <= msg_word + 1'b1;

                    if (msg_start) begin
                        msg_last   <= type_last;
                        msg_type   <= type_code;
                        side       <= word[0];
                        if (!type_known || !inside_udp)
                            cutting <= 1'b0;
                    end

                    case (msg_word)
                        4'd1: instrument      <= word;
                        4'd2: inst_seq[31:16] <= word;
                        4'd3: inst_seq[15:0]  <= word;
                        4'd4: handle[23:8]    <= word;
                        4'd5: begin
                            handle[7:0]     <= word[15:8];
                            quantity[23:16] <= word[7:0];
                        end
                        4'd6: quantity[15:0]  <= word;
                        default: ;
                    endcase

                    if (msg_end) begin
                        msg_word <= 4'd0;
                        if (msg_done + 1'b1 == count || !inside_udp)
                            cutting <= 1'b0;
                        if (release_now)
                            released_any <= 1'b1;
                    end
                end
            end

            // A receive error marker comes ahead of the word that holds the
            // error byte, so no record of the rest of the frame is cut.
            if (error_word)
                cutting <= 1'b0;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            errored <= 1'b0;
        else if (error_word)
            errored <= 1'b1;
        else if (status_word || rx_reset_active)
            errored <= 1'b0;

    // Sums and counts cleared within a frame, on the flip-flops' own reset
    wire ip_step     = data_word & (|at_now[W_IP_LAST[4:0]:W_IP_FIRST[4:0]]);
    wire msg_clear   = data_word & at_now[W_HEAD_CRC[4:0]];
    wire price_clear = data_word & msg_start;
    wire price_high  = data_word & cutting & (msg_word == 4'd7) & ~msg_end;
    wire price_low   = data_word & cutting & (msg_word == 4'd8);

    always @(posedge clk)
        if (rst || (data_word && first_word))
            ip_sum <= 20'd0;
        else if (ip_step)
            ip_sum <= ip_sum + {4'd0, word};

    always @(posedge clk)
        if (rst || msg_clear)
            msg_done <= 16'd0;
        else if (data_word && msg_end)
            msg_done <= msg_done + 1'b1;

    always @(posedge clk)
        if (rst || price_clear)
            price <= 32'd0;
        else begin
            if (price_high)
                price[31:16] <= word;
            if (price_low)
                price[15:0] <= word;
        end

    // Packet sequence, shifted in from the header and stepped per message
    wire seq_load = data_word & (|at_now[W_SEQ_3[4:0]:W_SEQ_0[4:0]]);
    wire seq_step = data_word & ~frame_close & msg_end;

    always @(posedge clk or posedge rst)
        if (rst)
            packet_seq <= 64'd0;
        else if (seq_step | seq_load)
            packet_seq <= seq_step ? packet_seq + 1'b1 : {packet_seq[47:0], word};

    // ------------------------------------------------------------------------
    // Records and reports
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            rec_valid     <= 1'b0;
            rec_data      <= 280'd0;
            end_valid     <= 1'b0;
            end_frame     <= 4'd0;
            end_good      <= 1'b0;
            beat_valid    <= 1'b0;
        end else begin
            rec_valid  <= release_now;
            end_valid  <= frame_close & released_any;
            beat_valid <= beat_now | head_now;

            // A heartbeat or a checked packet header goes out on the record
            // bus with the beat strobe, where only its session and sequence
            // are meaningful. The side bit tells a header (1) from a
            // heartbeat (0), because the book path has no spare strobe.
            if (release_now)
                rec_data <= {FEED_BIT, frame_number, session, packet_seq, msg_type, side,
                             instrument, inst_seq, handle, quantity, price, time_book};
            else if (beat_now || head_now)
                rec_data <= {FEED_BIT, frame_number, session, packet_seq, msg_type, head_now,
                             instrument, inst_seq, handle, quantity, price, time_book};

            // A frame cut by a receive reset keeps its complete records,
            // which have passed their own CRC, so its end counts as good.
            if (frame_close) begin
                end_frame <= frame_number;
                end_good  <= ~status_word | fcs_good | reset_cut;
            end
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // A clear in the cycle of an event leaves the count at one. The clear
    // and the reset are synchronous, so they use the flip-flops' own reset
    // input rather than a multiplexer in front of the adder.
    always @(posedge clk)
        if (rst)
            records <= 32'd0;
        else if (records_clear)
            records <= {31'd0, release_now};
        else
            records <= records + {31'd0, release_now};

    always @(posedge clk)
        if (rst)
            crc_errors <= 32'd0;
        else if (crc_errors_clear)
            crc_errors <= {31'd0, crc_failed};
        else
            crc_errors <= crc_errors + {31'd0, crc_failed};

endmodule
