// ============================================================================
// tb_mac_rx.sv    Receive MAC against a small FIFO
// ============================================================================
`timescale 1ps / 1fs

module tb_mac_rx;

`include "tb_common.vh"

    localparam LOG2 = 5;

    reg phy_clk  = 1'b0;
    reg clk_book = 1'b0;
    always #4000 phy_clk  = ~phy_clk;
    always #6000 clk_book = ~clk_book;

    wire rxc;
    assign #2000 rxc = phy_clk;

    reg rst_rx   = 1'b1;
    reg rst_book = 1'b1;

    reg  [3:0] rxd_pin    = 4'd0;
    reg        rx_ctl_pin = 1'b0;
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;

    rgmii_rx #(.RX_DATA_DELAY(0)) cells (
        .clk        (rxc),
        .rx_ctl_pin (rx_ctl_pin),
        .rxd_pin    (rxd_pin),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_data    (rx_data)
    );

    wire            fifo_write;
    wire [17:0]     fifo_data;
    wire [LOG2:0]   fifo_level;
    wire            fifo_reset;
    wire            fifo_full;

    mac_rx #(.DEPTH_LOG2(LOG2)) dut (
        .clk        (rxc),
        .rst        (rst_rx),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_data    (rx_data),
        .fifo_write (fifo_write),
        .fifo_data  (fifo_data),
        .fifo_level (fifo_level),
        .fifo_reset (fifo_reset)
    );

    reg         stall = 1'b0;
    wire        rd_empty;
    wire [17:0] rd_data;
    wire        rd_reset;
    wire [LOG2:0] rd_level;
    wire        rd_en = ~stall & ~rd_empty;

    async_fifo #(.WIDTH(18), .DEPTH_LOG2(LOG2)) fifo (
        .arst     (rst_rx | rst_book),
        .wr_clk   (rxc),
        .wr_en    (fifo_write),
        .wr_data  (fifo_data),
        .wr_full  (fifo_full),
        .wr_level (fifo_level),
        .wr_reset (fifo_reset),
        .rd_clk   (clk_book),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty),
        .rd_level (rd_level),
        .rd_reset (rd_reset)
    );

    // A write into a full FIFO would be lost without a trace.
    always @(posedge rxc)
        if (fifo_write && fifo_full && !fifo_reset)
            fail("mac_rx wrote into a full FIFO");

    // ========================================================================
    // Driver
    // ========================================================================
    reg [7:0] sent_mem [0:(1<<20)-1];
    integer   sent_start [0:4095];
    integer   sent_len   [0:4095];
    integer   sent_count = 0;
    integer   sent_ptr   = 0;

    task automatic phy_byte(input [7:0] value, input dv, input er);
        begin
            @(posedge phy_clk);
            rxd_pin    <= value[3:0];
            rx_ctl_pin <= dv;
            @(negedge phy_clk);
            rxd_pin    <= value[7:4];
            rx_ctl_pin <= dv ^ er;
        end
    endtask

    // RX_ER on one preamble byte (7 the SFD), which then carries error_value
    integer   preamble_error = -1;
    reg [7:0] error_value    = 8'h55;

    // Data bytes 0 and 1 carry the frame number. error_at counts from the
    // first data byte, and the FCS bytes follow the data.
    task automatic send_frame(input integer length, input integer bad_fcs,
                              input integer error_at, input integer preamble);
        integer i;
        reg [31:0] c;
        reg [7:0]  value;
        begin
            sent_start[sent_count] = sent_ptr;
            sent_len[sent_count]   = length;
            c = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1) begin
                value = (i == 0) ? sent_count[15:8] : (i == 1) ? sent_count[7:0] : $random;
                sent_mem[sent_ptr + i] = value;
                c = crc_step(c, value);
            end
            c = bad_fcs ? c : ~c;
            sent_ptr   = sent_ptr + length;
            sent_count = sent_count + 1;
            for (i = 0; i < preamble; i = i + 1)
                phy_byte(i == preamble_error ? error_value : 8'h55, 1'b1, i == preamble_error);
            phy_byte(8'hD5, 1'b1, preamble_error == preamble);
            for (i = 0; i < length; i = i + 1)
                phy_byte(sent_mem[sent_start[sent_count-1] + i], 1'b1, i == error_at);
            for (i = 0; i < 4; i = i + 1)
                phy_byte(c[8*i +: 8], 1'b1, length + i == error_at);
            for (i = 0; i < 12; i = i + 1)
                phy_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // ========================================================================
    // Reader
    // ========================================================================
    reg [7:0]  got_mem [0:(1<<20)-1];
    integer    got_start  [0:4095];
    integer    got_len    [0:4095];
    reg [15:0] got_status [0:4095];
    integer    got_mark   [0:4095];
    integer    got_marks  [0:4095];
    integer    got_count = 0;
    integer    got_ptr   = 0;
    integer    got_cur   = 0;
    integer    cur_mark  = -1;
    integer    cur_marks = 0;

    // got_mark holds the data bytes ahead of a frame's first error marker,
    // -1 for none, and got_marks counts its markers.
    always @(posedge clk_book)
        if (rd_reset) begin
            got_cur   = 0;
            cur_mark  = -1;
            cur_marks = 0;
        end else if (rd_en) begin
            if (got_cur == 0)
                got_start[got_count] = got_ptr;
            case (rd_data[17:16])
                2'd0: begin
                    got_mem[got_ptr] = rd_data[15:8];
                    got_mem[got_ptr+1] = rd_data[7:0];
                    got_ptr = got_ptr + 2;
                    got_cur = got_cur + 2;
                end
                2'd1: begin
                    got_mem[got_ptr] = rd_data[15:8];
                    got_ptr = got_ptr + 1;
                    got_cur = got_cur + 1;
                end
                2'd2: begin
                    got_len[got_count]    = got_cur;
                    got_status[got_count] = rd_data[15:0];
                    got_mark[got_count]   = cur_mark;
                    got_marks[got_count]  = cur_marks;
                    got_count = got_count + 1;
                    got_cur   = 0;
                    cur_mark  = -1;
                    cur_marks = 0;
                end
                default: begin
                    if (rd_data[15:0] !== 16'd0)
                        fail("error marker with bits 15:0 set");
                    if (cur_marks == 0)
                        cur_mark = got_cur;
                    cur_marks = cur_marks + 1;
                end
            endcase
        end

    task automatic wait_idle;
        begin
            #2000000;
        end
    endtask

    // received frame against a sent frame, prefix only when cut
    task automatic check_frame(input integer got, input integer frame, input [15:0] status);
        integer i, n;
        begin
            if (got_status[got] !== status) begin
                $display("       frame %0d status %h, expected %h", got, got_status[got], status);
                fail("status word");
            end
            n = got_len[got];
            if (status[2] ? n > sent_len[frame] : n != sent_len[frame]) begin
                $display("       frame %0d length %0d, sent %0d", got, n, sent_len[frame]);
                fail("frame length");
            end else
                for (i = 0; i < n; i = i + 1)
                    if (got_mem[got_start[got] + i] !== sent_mem[sent_start[frame] + i]) begin
                        fail("frame data");
                        i = n;
                    end
            if (got_marks[got] != 0 && !status[1])
                fail("error marker in a frame without RX_ER");
        end
    endtask

    // A frame with RX_ER on byte error_at, counted from the first data byte,
    // or on the preamble or SFD when error_at is negative, arrives whole with
    // one error marker ahead of the first data word that holds a byte with
    // RX_ER, word 0 for the preamble and SFD. RX_ER in the FCS of an even
    // frame leaves no data word to mark.
    task automatic check_error_frame(input integer got, input integer frame, input integer error_at,
                                     input [15:0] status);
        integer mark;
        begin
            mark = error_at < 0 ? 0 : error_at - error_at % 2;
            check_frame(got, frame, status);
            if (mark < sent_len[frame] ? got_marks[got] != 1 || got_mark[got] != mark : got_marks[got] != 0) begin
                $display("       frame %0d with RX_ER at %0d: %0d markers, the first after %0d data bytes, expected %0s %0d",
                         got, error_at, got_marks[got], got_mark[got],
                         mark < sent_len[frame] ? "one after" : "none,", mark);
                fail("error marker");
            end
        end
    endtask

    integer base_sent, base_got, i, expected_next, lost, bad;

    initial begin
        bad = $test$plusargs("bad");
        crc_init;
        crc_self_check;
        #30000;
        @(posedge rxc); #1 rst_rx = 1'b0;
        @(posedge clk_book); #1 rst_book = 1'b0;
        #200000;

        // --------------------------------------------------------------------
        // Plain frames
        // --------------------------------------------------------------------
        $display("plain frames");
        base_sent = sent_count;
        base_got  = got_count;
        send_frame(46, 0, -1, 7);
        send_frame(47, 0, -1, 7);
        send_frame(50, 1, -1, 7);
        send_frame(51, 0, 9, 7);
        send_frame(48, 0, -1, 0);
        send_frame(2, 0, -1, 7);
        wait_idle;
        if (got_count != base_got + 6)
            fail("frame count");
        check_frame(base_got + 0, base_sent + 0, 16'h0001);
        check_frame(base_got + 1, base_sent + 1, 16'h0001);
        check_frame(base_got + 2, base_sent + 2, 16'h0000);
        check_error_frame(base_got + 3, base_sent + 3, 9, 16'h0003);
        check_frame(base_got + 4, base_sent + 4, 16'h0001);
        check_frame(base_got + 5, base_sent + 5, 16'h0001);

        // --------------------------------------------------------------------
        // RX_ER ahead of the data
        // --------------------------------------------------------------------
        $display("RX_ER in the preamble and SFD");
        base_sent = sent_count;
        base_got  = got_count;
        preamble_error = 3;
        send_frame(90, 0, -1, 7);
        preamble_error = 0;
        send_frame(60, 0, -1, 7);
        preamble_error = 7;
        send_frame(61, 0, -1, 7);
        preamble_error = 1;
        error_value    = 8'hFF;
        send_frame(64, 1, -1, 7);
        preamble_error = -1;
        error_value    = 8'h55;
        send_frame(46, 0, -1, 7);
        wait_idle;
        if (got_count != base_got + 5)
            fail("frame count with RX_ER ahead of the data");
        check_error_frame(base_got + 0, base_sent + 0, -1, 16'h0003);
        check_error_frame(base_got + 1, base_sent + 1, -1, 16'h0003);
        check_error_frame(base_got + 2, base_sent + 2, -1, 16'h0003);
        check_error_frame(base_got + 3, base_sent + 3, -1, 16'h0002);
        check_frame(base_got + 4, base_sent + 4, 16'h0001);

        // --------------------------------------------------------------------
        // RX_ER position against the error marker
        // --------------------------------------------------------------------
        // Preamble byte 3, the SFD, data bytes 0, 1, 20, 21 and 45, the last
        // data byte of an odd frame (its one-byte word) and of an even
        // frame, and the FCS of an even frame, with a good FCS, then data
        // byte 30 with a bad one.
        $display("RX_ER position");
        base_sent = sent_count;
        base_got  = got_count;
        preamble_error = 3;
        send_frame(64, 0, -1, 7);
        preamble_error = 7;
        send_frame(64, 0, -1, 7);
        preamble_error = -1;
        send_frame(64, 0, 0, 7);
        send_frame(64, 0, 1, 7);
        send_frame(64, 0, 20, 7);
        send_frame(64, 0, 21, 7);
        send_frame(65, 0, 45, 7);
        send_frame(65, 0, 64, 7);
        send_frame(64, 0, 63, 7);
        send_frame(64, 0, 66, 7);
        send_frame(64, 1, 30, 7);
        send_frame(64, 0, -1, 7);
        wait_idle;
        if (got_count != base_got + 12)
            fail("frame count with RX_ER at each position");
        check_error_frame(base_got + 0,  base_sent + 0,  -1, 16'h0003);
        check_error_frame(base_got + 1,  base_sent + 1,  -1, 16'h0003);
        check_error_frame(base_got + 2,  base_sent + 2,  0,  16'h0003);
        check_error_frame(base_got + 3,  base_sent + 3,  1,  16'h0003);
        check_error_frame(base_got + 4,  base_sent + 4,  20, 16'h0003);
        check_error_frame(base_got + 5,  base_sent + 5,  21, 16'h0003);
        check_error_frame(base_got + 6,  base_sent + 6,  45, 16'h0003);
        check_error_frame(base_got + 7,  base_sent + 7,  64, 16'h0003);
        check_error_frame(base_got + 8,  base_sent + 8,  63, 16'h0003);
        check_error_frame(base_got + 9,  base_sent + 9,  66, 16'h0003);
        check_error_frame(base_got + 10, base_sent + 10, 30, 16'h0002);
        check_frame(base_got + 11, base_sent + 11, 16'h0001);

        // --------------------------------------------------------------------
        // Malformed starts: no SFD, a stray byte, a 3-byte runt
        // --------------------------------------------------------------------
        $display("malformed frames");
        base_got = got_count;
        for (i = 0; i < 8; i = i + 1)
            phy_byte(8'h55, 1'b1, 1'b0);
        for (i = 0; i < 12; i = i + 1)
            phy_byte(8'h00, 1'b0, 1'b0);
        phy_byte(8'h13, 1'b1, 1'b0);
        phy_byte(8'hD5, 1'b1, 1'b0);
        for (i = 0; i < 30; i = i + 1)
            phy_byte(8'hAB, 1'b1, 1'b0);
        for (i = 0; i < 12; i = i + 1)
            phy_byte(8'h00, 1'b0, 1'b0);
        for (i = 0; i < 7; i = i + 1)
            phy_byte(8'h55, 1'b1, 1'b0);
        phy_byte(8'hD5, 1'b1, 1'b0);
        for (i = 0; i < 3; i = i + 1)
            phy_byte(8'h01, 1'b1, 1'b0);
        for (i = 0; i < 12; i = i + 1)
            phy_byte(8'h00, 1'b0, 1'b0);
        wait_idle;
        if (got_count != base_got + 1 || got_len[base_got] != 0 || got_status[base_got] !== 16'h0000)
            fail("malformed frames");

        // --------------------------------------------------------------------
        // FIFO full: cut frames and lost frames
        // --------------------------------------------------------------------
        $display("FIFO full");
        base_sent = sent_count;
        base_got  = got_count;
        stall = 1'b1;
        for (i = 0; i < 6; i = i + 1)
            send_frame(40 + i, 0, -1, 7);
        if (bad)
            sent_mem[sent_start[base_sent + 1] + 3] = 8'h00;
        stall = 1'b0;
        wait_idle;
        send_frame(60, 0, -1, 7);
        wait_idle;
        // 32 RAM words, of which data may fill 30: the first frame's 20 data
        // words and status, two of them already read ahead out of the RAM,
        // then 11 data words and the status of a cut frame
        check_frame(base_got, base_sent, 16'h0001);
        check_frame(base_got + 1, base_sent + 1, 16'h0005);
        if (got_len[base_got + 1] != 22) begin
            $display("cut frame holds %0d bytes", got_len[base_got + 1]);
            fail("cut point");
        end
        if (got_count != base_got + 3)
            fail("frames after the full FIFO");
        check_frame(base_got + 2, base_sent + 6, 16'h0401);

        // saturating count of lost frames
        $display("lost count saturation");
        base_sent = sent_count;
        base_got  = got_count;
        stall = 1'b1;
        for (i = 0; i < 270; i = i + 1)
            send_frame(46, 0, -1, 7);
        stall = 1'b0;
        wait_idle;
        send_frame(46, 0, -1, 7);
        wait_idle;
        lost = 0;
        for (i = base_got; i < got_count; i = i + 1)
            lost = lost + got_status[i][15:8];
        if (got_status[got_count - 1] !== 16'hFF01)
            fail("lost count did not saturate at 255");
        // the cut frame carries no lost count, so 255 of the lost ones remain
        if (lost != 255)
            fail("lost total");

        // --------------------------------------------------------------------
        // FIFO reset from the read side in mid-frame
        // --------------------------------------------------------------------
        $display("FIFO reset in mid-frame");
        base_sent = sent_count;
        base_got  = got_count;
        fork
            send_frame(400, 0, -1, 7);
            begin
                #1500000;
                rst_book = 1'b1;
                #40000;
                @(posedge clk_book); #1 rst_book = 1'b0;
            end
        join
        send_frame(100, 0, -1, 7);
        wait_idle;
        if (got_count != base_got + 1)
            fail("tail of the frame cut by a FIFO reset was delivered");
        check_frame(got_count - 1, base_sent + 1, 16'h0001);

        // --------------------------------------------------------------------
        // Receive reset in mid-frame
        // --------------------------------------------------------------------
        $display("receive reset in mid-frame");
        base_sent = sent_count;
        base_got  = got_count;
        fork
            send_frame(400, 0, -1, 7);
            begin
                #1500000;
                rst_rx = 1'b1;
                #40000;
                @(posedge rxc); #1 rst_rx = 1'b0;
            end
        join
        send_frame(100, 0, -1, 7);
        wait_idle;
        if (got_count != base_got + 1)
            fail("frames after a receive reset");
        check_frame(got_count - 1, base_sent + 1, 16'h0001);

        finish_test("tb_mac_rx");
    end

    initial begin
        #1_000_000_000;
        fail("time-out");
        finish_test("tb_mac_rx");
    end

endmodule
