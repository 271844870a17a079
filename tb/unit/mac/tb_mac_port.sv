// ============================================================================
// tb_mac_port.sv    Port testbench: receive, transmit, loopback, resets
// ============================================================================
`timescale 1ps / 1fs

module tb_mac_port;

`include "tb_common.vh"

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    real rx_half = 4000.0;
    reg  phy_clk = 1'b0;
    reg  phy_run = 1'b1;
    reg  clk_tx  = 1'b0;
    reg  clk_book = 1'b0;

    always begin
        #(rx_half);
        if (phy_run)
            phy_clk = ~phy_clk;
    end

    always #4000 clk_tx   = ~clk_tx;
    always #6000 clk_book = ~clk_book;

    // PHY with internal delay: the clock trails the data by 2 ns
    wire rgmii_rxc;
    wire clk_tx90;
    assign #2000 rgmii_rxc = phy_clk;
    assign #2000 clk_tx90  = clk_tx;

    reg rst_book     = 1'b1;
    reg rst_tx       = 1'b1;
    reg rst_rx_async = 1'b1;

    // ========================================================================
    // Device
    // ========================================================================
    reg  [3:0]  rxd_pin    = 4'd0;
    reg         rx_ctl_pin = 1'b0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rx_clock_activity;
    wire        rx_reset_active;
    wire [17:0] rx_word;
    wire        rx_valid;
    reg         loopback   = 1'b0;
    reg  [17:0] tx_word    = 18'd0;
    reg         tx_valid   = 1'b0;
    wire        tx_ready;
    reg         reg_strobe = 1'b0;
    reg         reg_write  = 1'b0;
    reg  [4:0]  reg_addr   = 5'd0;
    reg  [31:0] reg_wdata  = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    mac_port #(.PORT(0)) dut (
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rx_ctl      (rx_ctl_pin),
        .rgmii_rxd         (rxd_pin),
        .rgmii_txc         (rgmii_txc),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_txd         (rgmii_txd),
        .clk_tx            (clk_tx),
        .clk_tx90          (clk_tx90),
        .rst_tx            (rst_tx),
        .clk_book          (clk_book),
        .rst_book          (rst_book),
        .rst_rx_async      (rst_rx_async),
        .rx_clock_activity (rx_clock_activity),
        .rx_reset_active   (rx_reset_active),
        .rx_word           (rx_word),
        .rx_valid          (rx_valid),
        .loopback          (loopback),
        .tx_word           (tx_word),
        .tx_valid          (tx_valid),
        .tx_ready          (tx_ready),
        .reg_strobe        (reg_strobe),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ack           (reg_ack)
    );

    localparam RX_FRAMES = 0, RX_FCS_ERRORS = 1, RX_ERRORS = 2, RX_BYTES = 3,
               RX_DROPPED = 4, TX_FRAMES = 5, TX_BYTES = 6, TX_UNDERRUNS = 7,
               TX_BUFFER = 8, TX_SEND = 9, TX_STATUS = 10, COUNTER_CLEAR = 31;

    // ========================================================================
    // Frame stores
    // ========================================================================
    // sent: frames driven into the receive pins, data without FCS
    reg [7:0] sent_mem [0:(1<<20)-1];
    integer   sent_start [0:1023];
    integer   sent_len   [0:1023];
    integer   sent_count = 0;
    integer   sent_ptr   = 0;

    // rxs: frames seen on the book-side receive stream
    reg [7:0] rxs_mem [0:(1<<20)-1];
    integer   rxs_start  [0:1023];
    integer   rxs_len    [0:1023];
    reg [15:0] rxs_status [0:1023];
    integer   rxs_mark   [0:1023];
    integer   rxs_marks  [0:1023];
    integer   cur_mark  = -1;
    integer   cur_marks = 0;
    integer   rxs_count = 0;
    integer   rxs_ptr   = 0;
    integer   rxs_cur   = 0;

    // txs: frames decoded from the transmit pins, data without FCS
    reg [7:0] txs_mem [0:(1<<20)-1];
    integer   txs_start  [0:1023];
    integer   txs_len    [0:1023];
    reg       txs_fcs_ok [0:1023];
    reg       txs_pre_ok [0:1023];
    integer   txs_gap    [0:1023];
    reg       txs_looped [0:1023];
    integer   txs_count = 0;
    integer   txs_ptr   = 0;

    // expected transmit data of host and publisher frames
    reg [7:0] exp_mem [0:65535];

    // ========================================================================
    // PHY receive driver
    // ========================================================================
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

    task automatic phy_idle(input integer cycles);
        integer i;
        for (i = 0; i < cycles; i = i + 1)
            phy_byte(8'h00, 1'b0, 1'b0);
    endtask

    integer preamble_error = -1;

    // Builds frame sent_count with random data and drives it with its FCS.
    // bad_fcs complements the FCS, error_at raises RX_ER on that data byte,
    // and stop_at ends the frame after that many data bytes. preamble_error
    // raises RX_ER on that byte of the preamble, 7 being the SFD.
    task automatic send_frame(input integer length, input integer bad_fcs,
                              input integer error_at, input integer gap);
        integer i;
        reg [31:0] c;
        reg [7:0]  value;
        begin
            sent_start[sent_count] = sent_ptr;
            sent_len[sent_count]   = length;
            c = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1) begin
                value = $random;
                sent_mem[sent_ptr + i] = value;
                c = crc_step(c, value);
            end
            c = ~c;
            if (bad_fcs)
                c = ~c;
            sent_ptr   = sent_ptr + length;
            sent_count = sent_count + 1;

            for (i = 0; i < 7; i = i + 1)
                phy_byte(8'h55, 1'b1, i == preamble_error);
            phy_byte(8'hD5, 1'b1, preamble_error == 7);
            for (i = 0; i < length; i = i + 1)
                phy_byte(sent_mem[sent_start[sent_count-1] + i], 1'b1, i == error_at);
            for (i = 0; i < 4; i = i + 1)
                phy_byte(c[8*i +: 8], 1'b1, 1'b0);
            phy_idle(gap);
        end
    endtask

    // ========================================================================
    // Receive stream monitor
    // ========================================================================
    // rxs_mark holds the data bytes ahead of a frame's first error marker,
    // -1 for none, and rxs_marks counts its markers.
    always @(posedge clk_book)
        if (rst_book) begin
            rxs_cur   = 0;
            cur_mark  = -1;
            cur_marks = 0;
        end else if (rx_valid) begin
            if (rxs_cur == 0)
                rxs_start[rxs_count] = rxs_ptr;
            case (rx_word[17:16])
                2'd0: begin
                    rxs_mem[rxs_ptr]     = rx_word[15:8];
                    rxs_mem[rxs_ptr + 1] = rx_word[7:0];
                    rxs_ptr = rxs_ptr + 2;
                    rxs_cur = rxs_cur + 2;
                end
                2'd1: begin
                    rxs_mem[rxs_ptr] = rx_word[15:8];
                    rxs_ptr = rxs_ptr + 1;
                    rxs_cur = rxs_cur + 1;
                end
                2'd2: begin
                    rxs_len[rxs_count]    = rxs_cur;
                    rxs_status[rxs_count] = rx_word[15:0];
                    rxs_mark[rxs_count]   = cur_mark;
                    rxs_marks[rxs_count]  = cur_marks;
                    rxs_count = rxs_count + 1;
                    rxs_cur   = 0;
                    cur_mark  = -1;
                    cur_marks = 0;
                end
                default: begin
                    if (rx_word[15:0] !== 16'd0)
                        fail("error marker with bits 15:0 set");
                    if (cur_marks == 0)
                        cur_mark = rxs_cur;
                    cur_marks = cur_marks + 1;
                end
            endcase
        end

    // ========================================================================
    // Transmit pin monitor
    // ========================================================================
    reg       tx_reset_window = 1'b0;
    reg [3:0] tx_low;
    reg       tx_ctl_rise;
    reg       tx_in_frame = 1'b0;
    integer   tx_bytes    = 0;
    integer   tx_idle     = 100;
    integer   short_gaps  = 0;
    reg [7:0] tx_frame [0:65535];
    time      tx_byte_time [0:2047];

    always @(posedge rgmii_txc) begin
        tx_low      = rgmii_txd;
        tx_ctl_rise = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin : decode
        reg [7:0] value;
        reg [31:0] c;
        integer i;
        value = {rgmii_txd, tx_low};
        if (tx_ctl_rise === 1'b1) begin
            if (rgmii_tx_ctl !== 1'b1 && !tx_reset_window)
                fail("TX_ER asserted");
            if (!tx_in_frame) begin
                txs_gap[txs_count]    = tx_idle;
                txs_looped[txs_count] = 1'b0;
                tx_in_frame = 1'b1;
                tx_bytes    = 0;
            end
            tx_frame[tx_bytes] = value;
            if (tx_bytes < 2048)
                tx_byte_time[tx_bytes] = $time;
            tx_bytes = tx_bytes + 1;
            tx_idle  = 0;
        end else begin
            tx_idle = tx_idle + 1;
            if (tx_in_frame) begin
                tx_in_frame = 1'b0;
                txs_start[txs_count]  = txs_ptr;
                txs_len[txs_count]    = tx_bytes - 12;
                txs_pre_ok[txs_count] = tx_bytes >= 12;
                for (i = 0; i < 7; i = i + 1)
                    if (tx_frame[i] !== 8'h55)
                        txs_pre_ok[txs_count] = 1'b0;
                if (tx_frame[7] !== 8'hD5)
                    txs_pre_ok[txs_count] = 1'b0;
                c = 32'hFFFFFFFF;
                for (i = 8; i < tx_bytes; i = i + 1)
                    c = crc_step(c, tx_frame[i]);
                txs_fcs_ok[txs_count] = (c == 32'hDEBB20E3) && tx_bytes >= 12;
                for (i = 8; i < tx_bytes - 4; i = i + 1)
                    txs_mem[txs_ptr + i - 8] = tx_frame[i];
                if (tx_bytes > 12)
                    txs_ptr = txs_ptr + tx_bytes - 12;
                txs_count = txs_count + 1;
            end
        end
    end

    // ========================================================================
    // Register and stream drivers
    // ========================================================================
    task automatic reg_access(input write, input [4:0] address, input [31:0] data,
                              output [31:0] result);
        begin
            @(posedge clk_book);
            #1;
            reg_strobe = 1'b1;
            reg_write  = write;
            reg_addr   = address;
            reg_wdata  = data;
            @(posedge clk_book);
            #1;
            reg_strobe = 1'b0;
            if (reg_ack !== 1'b1)
                fail("reg_ack missing one cycle after reg_strobe");
            result = reg_rdata;
            @(posedge clk_book);
            #1;
            if (reg_ack !== 1'b0)
                fail("reg_ack longer than one cycle");
        end
    endtask

    task automatic reg_write_word(input [4:0] address, input [31:0] data);
        reg [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic expect_reg(input [4:0] address, input [31:0] value, input [8*40-1:0] name);
        reg [31:0] result;
        begin
            reg_access(1'b0, address, 32'd0, result);
            if (result !== value) begin
                $display("       %0s read %0d, expected %0d", name, result, value);
                fail("register value");
            end
        end
    endtask

    task automatic clear_counters;
        reg_write_word(COUNTER_CLEAR, 32'd0);
    endtask

    // Loads exp_mem[0..length-1] with random bytes and writes them to the
    // host buffer.
    task automatic host_load(input integer length);
        integer i;
        reg [31:0] word;
        begin
            for (i = 0; i < length; i = i + 1)
                exp_mem[i] = $random;
            for (i = 0; i < length; i = i + 4) begin
                word = {exp_mem[i], exp_mem[i+1], exp_mem[i+2], exp_mem[i+3]};
                reg_write_word(TX_BUFFER, word);
            end
        end
    endtask

    // Publisher frame from exp_mem[base..], stalling for stall_cycles after
    // stall_word words.
    task automatic publish(input integer base, input integer length,
                           input integer stall_word, input integer stall_cycles);
        integer words, i, sent_words;
        begin
            words = (length + 1) / 2;
            sent_words = 0;
            @(posedge clk_book);
            #1;
            while (sent_words <= words) begin
                if (sent_words == stall_word && stall_cycles > 0) begin
                    tx_valid = 1'b0;
                    repeat (stall_cycles) @(posedge clk_book);
                    #1;
                    stall_cycles = 0;
                end
                i = base + 2 * sent_words;
                if (sent_words == words)
                    tx_word = {2'b10, 16'd0};
                else if (2 * sent_words + 1 == length)
                    tx_word = {2'b01, exp_mem[i], 8'd0};
                else
                    tx_word = {2'b00, exp_mem[i], exp_mem[i+1]};
                tx_valid = 1'b1;
                @(posedge clk_book);
                if (tx_ready === 1'b1)
                    sent_words = sent_words + 1;
                #1;
            end
            tx_valid = 1'b0;
        end
    endtask

    // ========================================================================
    // Checks
    // ========================================================================
    task automatic wait_tx_frames(input integer count, input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (txs_count < count && waited < limit_us * 10) begin
                #100000;
                waited = waited + 1;
            end
            if (txs_count < count)
                fail("transmit frame did not appear");
        end
    endtask

    task automatic wait_rx_frames(input integer count, input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (rxs_count < count && waited < limit_us * 10) begin
                #100000;
                waited = waited + 1;
            end
            if (rxs_count < count)
                fail("receive frame did not appear");
        end
    endtask

    // received stream frame against a sent frame
    task automatic check_rx(input integer stream, input integer frame, input [15:0] status);
        integer i;
        begin
            if (rxs_len[stream] != sent_len[frame]) begin
                $display("       stream frame %0d length %0d, sent %0d", stream,
                         rxs_len[stream], sent_len[frame]);
                fail("receive length");
            end else
                for (i = 0; i < sent_len[frame]; i = i + 1)
                    if (rxs_mem[rxs_start[stream] + i] !== sent_mem[sent_start[frame] + i]) begin
                        fail("receive data");
                        i = sent_len[frame];
                    end
            if (rxs_status[stream] !== status) begin
                $display("       stream frame %0d status %h, expected %h", stream,
                         rxs_status[stream], status);
                fail("receive status");
            end
            if (rxs_marks[stream] != 0 && !status[1])
                fail("error marker in a frame without RX_ER");
        end
    endtask

    // Stream frame of a sent frame with RX_ER on data byte error_at, or on
    // the preamble or SFD when error_at is negative. It arrives whole, with
    // one error marker ahead of the data word that holds the error byte.
    task automatic check_rx_error(input integer stream, input integer frame, input integer error_at,
                                  input [15:0] status);
        integer mark;
        begin
            mark = error_at < 0 ? 0 : error_at - error_at % 2;
            check_rx(stream, frame, status);
            if (rxs_marks[stream] != 1 || rxs_mark[stream] != mark) begin
                $display("       stream frame %0d: %0d markers, the first after %0d data bytes, expected one after %0d",
                         stream, rxs_marks[stream], rxs_mark[stream], mark);
                fail("receive error marker");
            end
        end
    endtask

    // transmitted frame against a sent frame (loopback)
    task automatic check_loop(input integer pin_frame, input integer frame, input fcs_ok);
        integer i;
        begin
            txs_looped[pin_frame] = 1'b1;
            if (!txs_pre_ok[pin_frame])
                fail("loopback preamble");
            if (txs_fcs_ok[pin_frame] !== fcs_ok)
                fail("loopback FCS state");
            if (txs_len[pin_frame] != sent_len[frame]) begin
                $display("       pin frame %0d length %0d, sent %0d", pin_frame,
                         txs_len[pin_frame], sent_len[frame]);
                fail("loopback length");
            end else
                for (i = 0; i < sent_len[frame]; i = i + 1)
                    if (txs_mem[txs_start[pin_frame] + i] !== sent_mem[sent_start[frame] + i]) begin
                        fail("loopback data");
                        i = sent_len[frame];
                    end
        end
    endtask

    // transmitted frame against exp_mem, padded to 60 bytes
    task automatic check_tx(input integer pin_frame, input integer base, input integer length,
                            input fcs_ok);
        integer i, padded;
        begin
            padded = length < 60 ? 60 : length;
            if (!txs_pre_ok[pin_frame])
                fail("transmit preamble");
            if (txs_fcs_ok[pin_frame] !== fcs_ok)
                fail("transmit FCS state");
            if (fcs_ok && txs_len[pin_frame] != padded) begin
                $display("       pin frame %0d length %0d, expected %0d", pin_frame,
                         txs_len[pin_frame], padded);
                fail("transmit length");
            end
            for (i = 0; i < padded && i < txs_len[pin_frame]; i = i + 1)
                if (txs_mem[txs_start[pin_frame] + i] !== (i < length ? exp_mem[base + i] : 8'h00)) begin
                    fail("transmit data");
                    i = padded;
                end
        end
    endtask

    // Frame pin_frame of the 40-byte test pattern in exp_mem[0..39], padded
    // to 60, whose byte cut_byte (preamble included) was the first launched
    // after a book reset, at decode time cut_time.
    task automatic check_cut(input integer pin_frame, input integer cut_byte, input time cut_time);
        integer    i;
        integer    data_end;
        integer    fcs_from;
        reg [31:0] c;
        reg [7:0]  wanted;
        begin
            data_end = cut_byte < 8 ? 8 : (cut_byte < 68 ? cut_byte : 68);
            fcs_from = cut_byte < 68 ? 0 : cut_byte - 68;
            if (txs_len[pin_frame] != data_end - 8) begin
                $display("       reset at byte %0d: %0d data bytes, expected %0d", cut_byte,
                         txs_len[pin_frame], data_end - 8);
                fail("data length of a frame cut by a book reset");
            end else begin
                c = 32'hFFFFFFFF;
                for (i = 8; i < data_end; i = i + 1) begin
                    wanted = (i - 8 < 40) ? exp_mem[i - 8] : 8'h00;
                    if (tx_frame[i] !== wanted)
                        fail("data of a frame cut by a book reset");
                    c = crc_step(c, wanted);
                end
                c = ~c;
                for (i = 0; i < 4; i = i + 1) begin
                    wanted = (cut_byte < 72 && i >= fcs_from) ? ~c[8*i +: 8] : c[8*i +: 8];
                    if (tx_frame[data_end + i] !== wanted) begin
                        $display("       reset at byte %0d: FCS byte %0d is %02h, expected %02h",
                                 cut_byte, i, tx_frame[data_end + i], wanted);
                        fail("FCS of a frame cut by a book reset");
                    end
                end
                if (cut_byte >= 8 && cut_byte < 72 && tx_byte_time[cut_byte] != cut_time) begin
                    $display("       reset at byte %0d: first cut byte decoded at %0t, expected %0t",
                             cut_byte, tx_byte_time[cut_byte], cut_time);
                    fail("cut point of a frame");
                end
            end
        end
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================
    task automatic pulse_book_reset(input integer cycles);
        begin
            #3000;
            rst_book = 1'b1;
            repeat (cycles) @(posedge clk_book);
            #1;
            rst_book = 1'b0;
        end
    endtask

    task automatic pulse_tx_reset(input integer cycles);
        begin
            #1700;
            rst_tx = 1'b1;
            repeat (cycles) @(posedge clk_tx);
            #1;
            rst_tx = 1'b0;
        end
    endtask

    // No transfer is accepted while the logic behind a port is in reset.
    always @(posedge clk_book) begin
        if ((rst_book || rst_tx) && tx_ready === 1'b1)
            fail("tx_ready while the transmit FIFO is in reset");
        if (rst_book && rx_valid === 1'b1)
            fail("rx_valid during book reset");
    end

    // The done data must be steady when the book side samples it.
    integer done_gap = 1000;
    always @(posedge clk_tx) begin
        done_gap = done_gap + 1;
        if (dut.tx_done) begin
            if (done_gap < 24)
                fail("tx done pulses closer than 24 cycles");
            done_gap = 0;
        end
    end

    // no unknown control output once the book and tx resets have ended
    always @(posedge clk_book)
        if (!rst_book && !rst_tx && $time > 3000000 &&
            ^{rx_valid, tx_ready, reg_ack, rgmii_tx_ctl, rgmii_txc, rx_clock_activity,
              rx_reset_active} === 1'bx)
            fail("unknown control output");

    // rx_clock_activity toggles every 16 receive cycles
    integer activity_edges = 0;
    always @(rx_clock_activity)
        activity_edges = activity_edges + 1;

    // ========================================================================
    // Test sequence
    // ========================================================================
    integer base_sent, base_rxs, base_txs, i, frame_len;
    time    launch;
    reg [31:0] value;
    reg bad;
    reg        rx_released;

    initial begin
        bad = $test$plusargs("bad");
        crc_init;
        crc_self_check;
        $timeformat(-9, 1, " ns", 12);

        #50000;
        rst_rx_async = 1'b0;
        @(posedge clk_tx); #1 rst_tx = 1'b0;
        @(posedge clk_book); #1 rst_book = 1'b0;
        #2000000;

        if (activity_edges < 10)
            fail("rx_clock_activity not toggling");

        // --------------------------------------------------------------------
        // Receive: good, odd, bad FCS, RX_ER in data, preamble and SFD
        // --------------------------------------------------------------------
        $display("receive frames");
        base_sent = sent_count;
        base_rxs  = rxs_count;
        send_frame(60, 0, -1, 12);
        send_frame(61, 0, -1, 12);
        send_frame(1514, 0, -1, 12);
        send_frame(333, 1, -1, 12);
        send_frame(200, 0, 20, 12);
        send_frame(64, 0, -1, 12);
        preamble_error = 3;
        send_frame(90, 0, -1, 12);
        preamble_error = 7;
        send_frame(90, 0, -1, 12);
        preamble_error = -1;
        if (bad)
            sent_mem[sent_start[base_sent] + 5] = ~sent_mem[sent_start[base_sent] + 5];
        wait_rx_frames(base_rxs + 8, 20);
        check_rx(base_rxs + 0, base_sent + 0, 16'h0001);
        check_rx(base_rxs + 1, base_sent + 1, 16'h0001);
        check_rx(base_rxs + 2, base_sent + 2, 16'h0001);
        check_rx(base_rxs + 3, base_sent + 3, 16'h0000);
        check_rx_error(base_rxs + 4, base_sent + 4, 20, 16'h0003);
        check_rx(base_rxs + 5, base_sent + 5, 16'h0001);
        check_rx_error(base_rxs + 6, base_sent + 6, -1, 16'h0003);
        check_rx_error(base_rxs + 7, base_sent + 7, -1, 16'h0003);
        expect_reg(RX_FRAMES,     4, "RX_FRAMES");
        expect_reg(RX_FCS_ERRORS, 1, "RX_FCS_ERRORS");
        expect_reg(RX_ERRORS,     3, "RX_ERRORS");
        expect_reg(RX_BYTES,      60 + 61 + 1514 + 64, "RX_BYTES");
        expect_reg(RX_DROPPED,    0, "RX_DROPPED");

        // --------------------------------------------------------------------
        // COUNTER_CLEAR in the cycle of a counter event
        // --------------------------------------------------------------------
        $display("counter clear against an event");
        fork
            send_frame(100, 0, -1, 12);
            begin
                @(negedge clk_book);
                while (!(rx_valid === 1'b1 && rx_word[17:16] == 2'b10))
                    @(negedge clk_book);
                reg_strobe = 1'b1;
                reg_write  = 1'b1;
                reg_addr   = COUNTER_CLEAR;
                @(posedge clk_book);
                #1;
                reg_strobe = 1'b0;
            end
        join
        expect_reg(RX_FRAMES, 1, "RX_FRAMES after clear");
        expect_reg(RX_BYTES, 100, "RX_BYTES after clear");
        expect_reg(RX_FCS_ERRORS, 0, "RX_FCS_ERRORS after clear");
        clear_counters;

        // --------------------------------------------------------------------
        // Host frames
        // --------------------------------------------------------------------
        $display("host frames");
        base_txs = txs_count;
        host_load(42);
        reg_write_word(TX_SEND, 42);
        expect_reg(TX_STATUS, 1, "TX_STATUS pending");
        reg_write_word(TX_SEND, 10);
        wait_tx_frames(base_txs + 1, 10);
        check_tx(base_txs, 0, 42, 1'b1);
        #2000000;
        expect_reg(TX_STATUS, 0, "TX_STATUS idle");
        if (txs_count != base_txs + 1)
            fail("TX_SEND while pending was not ignored");
        host_load(1514);
        reg_write_word(TX_SEND, 1514);
        wait_tx_frames(base_txs + 2, 30);
        check_tx(base_txs + 1, 0, 1514, 1'b1);
        host_load(101);
        reg_write_word(TX_SEND, 101);
        wait_tx_frames(base_txs + 3, 10);
        check_tx(base_txs + 2, 0, 101, 1'b1);
        reg_write_word(TX_SEND, 0);
        reg_write_word(TX_SEND, 1515);
        expect_reg(TX_STATUS, 0, "TX_STATUS after bad lengths");
        #1000000;
        expect_reg(TX_FRAMES, 3, "TX_FRAMES");
        expect_reg(TX_BYTES, 60 + 1514 + 101, "TX_BYTES");
        expect_reg(TX_UNDERRUNS, 0, "TX_UNDERRUNS");

        // --------------------------------------------------------------------
        // Publisher stream with an underrun
        // --------------------------------------------------------------------
        $display("publisher stream and underrun");
        clear_counters;
        base_txs = txs_count;
        for (i = 0; i < 4000; i = i + 1)
            exp_mem[i] = $random;
        publish(0, 300, -1, 0);
        publish(1000, 500, 40, 200);
        publish(2000, 77, -1, 0);
        wait_tx_frames(base_txs + 3, 20);
        check_tx(base_txs, 0, 300, 1'b1);
        check_tx(base_txs + 1, 1000, 500, 1'b0);
        check_tx(base_txs + 2, 2000, 77, 1'b1);
        #1000000;
        if (txs_count != base_txs + 3)
            fail("tail of the underrun frame was sent");
        expect_reg(TX_FRAMES, 3, "TX_FRAMES");
        expect_reg(TX_UNDERRUNS, 1, "TX_UNDERRUNS");

        // --------------------------------------------------------------------
        // Loopback at +100 ppm and -100 ppm
        // --------------------------------------------------------------------
        for (i = 0; i < 2; i = i + 1) begin
            rx_half = (i == 0) ? 4000.0 / 1.0001 : 4000.0 * 1.0001;
            $display("loopback, receive clock %0s100 ppm", i == 0 ? "+" : "-");
            clear_counters;
            loopback  = 1'b1;
            base_sent = sent_count;
            base_txs  = txs_count;
            send_frame(1514, 0, -1, 12);
            send_frame(1514, 0, -1, 12);
            send_frame(60, 0, -1, 12);
            send_frame(1514, 1, -1, 12);
            send_frame(1514, 0, -1, 12);
            send_frame(999, 0, 500, 12);
            send_frame(1514, 0, -1, 12);
            send_frame(64, 0, -1, 12);
            send_frame(1513, 0, -1, 12);
            send_frame(1514, 0, -1, 12);
            wait_tx_frames(base_txs + 10, 40);
            check_loop(base_txs + 0, base_sent + 0, 1'b1);
            check_loop(base_txs + 1, base_sent + 1, 1'b1);
            check_loop(base_txs + 2, base_sent + 2, 1'b1);
            check_loop(base_txs + 3, base_sent + 3, 1'b0);
            check_loop(base_txs + 4, base_sent + 4, 1'b1);
            check_loop(base_txs + 5, base_sent + 5, 1'b0);
            check_loop(base_txs + 6, base_sent + 6, 1'b1);
            check_loop(base_txs + 7, base_sent + 7, 1'b1);
            check_loop(base_txs + 8, base_sent + 8, 1'b1);
            check_loop(base_txs + 9, base_sent + 9, 1'b1);
            expect_reg(TX_UNDERRUNS, 0, "TX_UNDERRUNS in loopback");
            expect_reg(TX_FRAMES, 10, "TX_FRAMES in loopback");
            expect_reg(RX_FRAMES, 8, "RX_FRAMES in loopback");
        end
        rx_half = 4000.0;

        // --------------------------------------------------------------------
        // Host frame against loopback frame
        // --------------------------------------------------------------------
        $display("host and loopback order");
        for (i = 0; i < 8000; i = i + 1)
            exp_mem[i] = $random;

        // publisher busy, receive frame ready first, then TX_SEND
        base_sent = sent_count;
        base_txs  = txs_count;
        for (i = 0; i < 200; i = i + 4)
            reg_write_word(TX_BUFFER, {exp_mem[6000+i], exp_mem[6001+i], exp_mem[6002+i], exp_mem[6003+i]});
        fork
            publish(0, 1500, -1, 0);
            begin
                #300000;
                send_frame(300, 0, -1, 12);
            end
            begin
                #1000000;
                reg_write_word(TX_SEND, 200);
            end
        join
        wait_tx_frames(base_txs + 3, 40);
        check_tx(base_txs, 0, 1500, 1'b1);
        check_loop(base_txs + 1, base_sent, 1'b1);
        check_tx(base_txs + 2, 6000, 200, 1'b1);

        // publisher busy, TX_SEND first, then the receive frame
        base_sent = sent_count;
        base_txs  = txs_count;
        for (i = 0; i < 200; i = i + 4)
            reg_write_word(TX_BUFFER, {exp_mem[6000+i], exp_mem[6001+i], exp_mem[6002+i], exp_mem[6003+i]});
        fork
            publish(0, 1500, -1, 0);
            begin
                #300000;
                reg_write_word(TX_SEND, 200);
            end
            begin
                #500000;
                send_frame(300, 0, -1, 12);
            end
        join
        wait_tx_frames(base_txs + 3, 40);
        check_tx(base_txs, 0, 1500, 1'b1);
        check_tx(base_txs + 1, 6000, 200, 1'b1);
        check_loop(base_txs + 2, base_sent, 1'b1);
        // A gap shrinks to eight bytes only after a looped frame.
        for (i = 1; i < txs_count; i = i + 1)
            if (txs_gap[i] < 12) begin
                short_gaps = short_gaps + 1;
                if (txs_gap[i] < 8 || !txs_looped[i - 1]) begin
                    $display("       gap of %0d bytes before pin frame %0d", txs_gap[i], i);
                    fail("inter-frame gap too short");
                end
            end
        $display("%0d gaps shortened after looped frames", short_gaps);

        // --------------------------------------------------------------------
        // Receive reset in mid-frame, with loopback
        // --------------------------------------------------------------------
        $display("receive reset in mid-frame");
        clear_counters;
        base_sent = sent_count;
        base_rxs  = rxs_count;
        base_txs  = txs_count;
        fork
            send_frame(1000, 0, -1, 12);
            begin
                #3000000;
                rst_rx_async = 1'b1;
                #200000;
                rst_rx_async = 1'b0;
            end
        join
        send_frame(200, 0, -1, 12);
        wait_rx_frames(base_rxs + 2, 10);
        wait_tx_frames(base_txs + 2, 10);
        if (rxs_status[base_rxs] !== 16'h0008 || rxs_len[base_rxs] >= 1000)
            fail("receive reset did not close the frame");
        check_rx(base_rxs + 1, base_sent + 1, 16'h0001);
        if (txs_fcs_ok[base_txs] !== 1'b0)
            fail("looped frame cut by a receive reset had a good FCS");
        check_loop(base_txs + 1, base_sent + 1, 1'b1);
        expect_reg(RX_FRAMES, 1, "RX_FRAMES after receive reset");
        expect_reg(RX_DROPPED, 0, "RX_DROPPED after receive reset");
        loopback = 1'b0;

        // receive clock stopped for 1.5 us in mid-frame
        $display("receive clock loss in mid-frame");
        base_sent = sent_count;
        base_rxs  = rxs_count;
        fork
            send_frame(800, 0, -1, 12);
            begin
                #2000000;
                phy_run = 1'b0;
                #100000;
                rst_rx_async = 1'b1;
                #1400000;
                if (dut.rxf_reset !== 1'b1)
                    fail("book side of the receive FIFO left reset without a receive clock");
                if (rx_reset_active !== 1'b1)
                    fail("rx_reset_active low while the clock is stopped");
                phy_run = 1'b1;
            end
        join
        rst_rx_async = 1'b0;
        // first frame in the first receive cycle after the reset ends
        @(negedge rx_reset_active);
        send_frame(150, 0, -1, 12);
        wait_rx_frames(base_rxs + 2, 10);
        if (rxs_status[base_rxs] !== 16'h0008)
            fail("clock loss did not close the frame");
        check_rx(base_rxs + 1, base_sent + 1, 16'h0001);

        // --------------------------------------------------------------------
        // RX_DV high across the end of a receive reset
        // --------------------------------------------------------------------
        // The cut frame's bytes run up to the last edge of the reset. In the
        // first pass a whole preamble follows at the next edge and starts a
        // frame, in the second only three preamble bytes and an SFD do,
        // which must be skipped with the rest of the cut frame.
        for (i = 0; i < 2; i = i + 1) begin
            $display("RX_DV high across the end of a receive reset, %0s",
                     i == 0 ? "new frame" : "short preamble in the tail");
            clear_counters;
            base_sent   = sent_count;
            base_rxs    = rxs_count;
            rx_released = 1'b0;
            fork
                begin
                    repeat (7) phy_byte(8'h55, 1'b1, 1'b0);
                    phy_byte(8'hD5, 1'b1, 1'b0);
                    while (!rx_released) begin
                        value = $random;
                        phy_byte(value[7:0], 1'b1, 1'b0);
                    end
                    if (i == 1) begin
                        repeat (3) phy_byte(8'h55, 1'b1, 1'b0);
                        phy_byte(8'hD5, 1'b1, 1'b0);
                        repeat (100) begin
                            value = $random;
                            phy_byte(value[7:0], 1'b1, 1'b0);
                        end
                        phy_idle(12);
                    end
                    send_frame(120, 0, -1, 12);
                end
                begin
                    #2000000;
                    rst_rx_async = 1'b1;
                    #200000;
                    rst_rx_async = 1'b0;
                    @(negedge rx_reset_active);
                    rx_released = 1'b1;
                end
            join
            wait_rx_frames(base_rxs + 2, 10);
            #1000000;
            if (rxs_count != base_rxs + 2 || rxs_status[base_rxs] !== 16'h0008)
                fail("frames across the end of a receive reset");
            check_rx(base_rxs + 1, base_sent, 16'h0001);
            expect_reg(RX_FRAMES, 1, "RX_FRAMES across the end of a reset");
            expect_reg(RX_FCS_ERRORS, 0, "RX_FCS_ERRORS across the end of a reset");
            expect_reg(RX_ERRORS, 0, "RX_ERRORS across the end of a reset");
        end

        // --------------------------------------------------------------------
        // Transmit reset in mid-frame
        // --------------------------------------------------------------------
        $display("transmit reset in mid-frame");
        clear_counters;
        base_txs = txs_count;
        host_load(1000);
        reg_write_word(TX_SEND, 1000);
        #3000000;
        // TX_ER may show in the byte that the reset cuts
        tx_reset_window = 1'b1;
        pulse_tx_reset(4);
        #100000;
        tx_reset_window = 1'b0;
        wait_tx_frames(base_txs + 2, 30);
        if (txs_fcs_ok[base_txs] !== 1'b0)
            fail("frame cut by a transmit reset had a good FCS");
        check_tx(base_txs + 1, 0, 1000, 1'b1);
        expect_reg(TX_STATUS, 0, "TX_STATUS after transmit reset");
        expect_reg(TX_FRAMES, 1, "TX_FRAMES after transmit reset");

        // --------------------------------------------------------------------
        // Book reset in mid-frame
        // --------------------------------------------------------------------
        $display("book reset in mid-frame");
        base_txs  = txs_count;
        base_sent = sent_count;
        base_rxs  = rxs_count;
        host_load(1200);
        reg_write_word(TX_SEND, 1200);
        fork
            send_frame(900, 0, -1, 12);
            begin
                #4000000;
                pulse_book_reset(3);
                // access in the first book cycle after the reset
                #1;
                reg_strobe = 1'b1;
                reg_write  = 1'b0;
                reg_addr   = TX_FRAMES;
                @(posedge clk_book);
                #1;
                reg_strobe = 1'b0;
                if (reg_ack !== 1'b1 || reg_rdata !== 32'd0)
                    fail("first access after the book reset");
            end
        join
        send_frame(120, 0, -1, 12);
        wait_tx_frames(base_txs + 1, 20);
        wait_rx_frames(base_rxs + 1, 10);
        if (txs_fcs_ok[base_txs] !== 1'b0)
            fail("frame cut by a book reset had a good FCS");
        // the partial frame is never delivered after the reset
        check_rx(rxs_count - 1, base_sent + 1, 16'h0001);
        if (rxs_count != base_rxs + 1)
            fail("fragment of the reset frame delivered");
        host_load(80);
        reg_write_word(TX_SEND, 80);
        wait_tx_frames(base_txs + 2, 10);
        check_tx(base_txs + 1, 0, 80, 1'b1);
        #1000000;
        // a frame cut by a book reset is counted nowhere
        expect_reg(TX_FRAMES, 1, "TX_FRAMES after book reset");
        expect_reg(TX_BYTES, 80, "TX_BYTES after book reset");
        expect_reg(TX_UNDERRUNS, 0, "TX_UNDERRUNS after book reset");
        expect_reg(RX_FRAMES, 1, "RX_FRAMES after book reset");

        // --------------------------------------------------------------------
        // Book reset at every byte of a frame
        // --------------------------------------------------------------------
        // A 40-byte host frame, padded to 60, meets a three-cycle book reset
        // that rises 1 ns after the tx edge of each of its bytes, last byte
        // first. The
        // transmitter sees it at the next edge, and the byte launched there
        // reaches the pin decoder 14 ns later, as byte 0 does after tx_en. From that byte on the frame
        // carries only the complement of its FCS, a reset in the preamble
        // letting the preamble finish first, and it is counted nowhere.
        $display("book reset at every byte of a frame");
        for (i = 75; i >= 0; i = i - 1) begin
            base_txs = txs_count;
            host_load(40);
            reg_write_word(TX_SEND, 40);
            launch = $time;
            while (dut.tx_en !== 1'b1 && $time - launch < 20000000) begin
                @(posedge clk_tx);
                #1;
            end
            if (dut.tx_en !== 1'b1) begin
                $display("       reset at byte %0d: the next frame never started", i);
                fail("frame lost after a book reset");
                i = -1;
            end else begin
                launch = $time - 1;
                #(launch + i * 8000 + 1000 - $time);
                rst_book = 1'b1;
                repeat (3) @(posedge clk_book);
                #1;
                rst_book = 1'b0;
                wait_tx_frames(base_txs + 1, 10);
                #1000000;
                check_cut(base_txs, i + 1, launch + (i + 1) * 8000 + 14000);
                expect_reg(TX_FRAMES, 0, "TX_FRAMES after a cut");
                expect_reg(TX_BYTES, 0, "TX_BYTES after a cut");
                expect_reg(TX_UNDERRUNS, 0, "TX_UNDERRUNS after a cut");
            end
        end

        finish_test("tb_mac_port");
    end

    initial begin
        #2_000_000_000;
        fail("time-out");
        finish_test("tb_mac_port");
    end

endmodule
