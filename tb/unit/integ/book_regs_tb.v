// ============================================================================
// book_regs_tb.v    Self-checking testbench of the book path registers
// ============================================================================

`timescale 1ns/1ps

module book_regs_tb;

    localparam ENGINES = 10;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #6 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg          reg_strobe = 1'b0;
    reg          reg_write  = 1'b0;
    reg  [15:0]  reg_addr   = 16'd0;
    reg  [31:0]  reg_wdata  = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;

    wire         enable;
    wire [31:0]  gap_timeout;
    wire [31:0]  a_group, b_group;
    wire [15:0]  a_port, b_port;
    wire [64*ENGINES-1:0] ladder_base;
    wire [16*ENGINES-1:0] instrument;
    wire [6:0]   counter_clear;

    reg  [15:0]  session  = 16'h0007;
    reg  [63:0]  expected = 64'h0123_4567_89AB_CDEF;
    reg  [31:0]  counters [0:6];

    wire         snap_valid;
    reg          snap_ready   = 1'b0;
    wire [95:0]  snap_data;
    reg          snap_dropped = 1'b0;

    reg          a_rec_valid = 1'b0;
    reg  [279:0] a_rec_data  = 280'd0;
    reg          b_rec_valid = 1'b0;
    reg  [279:0] b_rec_data  = 280'd0;

    reg  [63:0]  time_sample = 64'd0;
    wire [63:0]  time_book;

    book_regs #(.ENGINES(ENGINES)) dut (
        .clk           (clk),
        .rst           (rst),
        .reg_strobe    (reg_strobe),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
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
        .a_records     (counters[0]),
        .b_records     (counters[1]),
        .a_crc_errors  (counters[2]),
        .b_crc_errors  (counters[3]),
        .duplicates    (counters[4]),
        .gaps_filled   (counters[5]),
        .gaps_lost     (counters[6]),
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

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    reg [31:0] read_data;
    reg        clear_seen;

    task write_reg(input [15:0] addr, input [31:0] data);
        begin
            @(negedge clk);
            reg_strobe = 1'b1;
            reg_write  = 1'b1;
            reg_addr   = addr;
            reg_wdata  = data;
            @(negedge clk);
            reg_strobe = 1'b0;
            check(reg_ack === 1'b1, "write acknowledged next cycle");
        end
    endtask

    task read_reg(input [15:0] addr);
        begin
            @(negedge clk);
            reg_strobe = 1'b1;
            reg_write  = 1'b0;
            reg_addr   = addr;
            @(negedge clk);
            reg_strobe = 1'b0;
            check(reg_ack === 1'b1, "read acknowledged next cycle");
            read_data = reg_rdata;
        end
    endtask

    task expect_reg(input [15:0] addr, input [31:0] value, input [8*48-1:0] name);
        begin
            read_reg(addr);
            check(read_data === value, name);
            if (read_data !== value)
                $display("     0x%04h read 0x%08h, expected 0x%08h", addr, read_data, value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Feed records
    // ------------------------------------------------------------------------
    function [279:0] record(input feed, input [15:0] inst, input [63:0] sequence,
                            input [1:0] kind, input [23:0] handle, input [63:0] stamp);
        begin
            record = {feed, 4'd5, 16'h0007, sequence, kind, 1'b1, inst, 32'h0000_0100 + sequence[31:0],
                      handle, 24'h00_0064, 32'h0001_86A0, stamp};
        end
    endfunction

    function [31:0] entry_word(input [279:0] rec, input [2:0] word);
        begin
            case (word)
                3'd0: entry_word = {rec[194:193], rec[192], rec[279], 4'd0, rec[143:120]};
                3'd1: entry_word = rec[63:32];
                3'd2: entry_word = rec[31:0];
                3'd3: entry_word = rec[258:227];
                3'd4: entry_word = rec[226:195];
                3'd5: entry_word = rec[175:144];
                3'd6: entry_word = rec[95:64];
                default: entry_word = {8'd0, rec[119:96]};
            endcase
        end
    endfunction

    reg [279:0] captured [0:3];

    // ------------------------------------------------------------------------
    // Snapshot FIFO reader
    // ------------------------------------------------------------------------
    reg [95:0] popped;

    task pop_snapshot;
        begin
            while (snap_valid !== 1'b1)
                @(negedge clk);
            popped     = snap_data;
            snap_ready = 1'b1;
            @(negedge clk);
            snap_ready = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Read-back table
    // ------------------------------------------------------------------------
    // Every writable register that the block RAM copy serves, and
    // GAP_TIMEOUT, with two sets of non-zero values as they read back.
    localparam COPIES = 6 + 3 * ENGINES;

    reg [15:0] copy_address [0:COPIES-1];
    reg [31:0] copy_reset   [0:COPIES-1];
    reg [31:0] copy_first   [0:COPIES-1];
    reg [31:0] copy_second  [0:COPIES-1];
    integer    slot;

    task fill_copies;
        begin
            for (slot = 0; slot < 6; slot = slot + 1) begin
                copy_address[slot] = 16'h0800 + slot;
                copy_reset[slot]   = 32'd0;
            end
            copy_reset[1]  = 32'd583;
            copy_first[0]  = 32'h0042_0003;
            copy_second[0] = 32'hA5A5_0002;
            copy_first[1]  = 32'd100;
            copy_second[1] = 32'd620;
            copy_first[2]  = 32'hEF11_2233;
            copy_second[2] = 32'hEF44_5566;
            copy_first[3]  = 32'h0000_4E21;
            copy_second[3] = 32'h0000_B1DE;
            copy_first[4]  = 32'hEF11_2244;
            copy_second[4] = 32'hEF44_5577;
            copy_first[5]  = 32'h0000_4E22;
            copy_second[5] = 32'h0000_B1DF;

            // ladder bases
            for (slot = 0; slot < 2 * ENGINES; slot = slot + 1) begin
                copy_address[6 + slot] = 16'h0840 + slot;
                copy_reset[6 + slot]   = 32'd0;
                copy_first[6 + slot]   = 32'h0001_8000 + 32'h0101 * slot;
                copy_second[6 + slot]  = 32'hFFFE_0000 - 32'h0033 * slot;
            end

            // instrument sequence numbers at N
            for (slot = 0; slot < ENGINES; slot = slot + 1) begin
                copy_address[6 + 2*ENGINES + slot] = 16'h08A0 + slot;
                copy_reset[6 + 2*ENGINES + slot]   = 32'd0;
                copy_first[6 + 2*ENGINES + slot]   = 32'h5000_0001 + slot;
                copy_second[6 + 2*ENGINES + slot]  = 32'h0000_9000 + 32'h0010_0000 * slot;
            end
        end
    endtask

    // Reads go out one a cycle from the current falling edge, so the first
    // one lands in the first cycle after a reset released at that edge.
    // Mode 0 expects the reset values, 1 the first set and 2 the second.
    integer burst_errors;

    task read_burst(input [1:0] mode);
        reg [31:0] wanted;
        begin
            burst_errors = 0;
            reg_strobe   = 1'b1;
            reg_write    = 1'b0;
            reg_addr     = copy_address[0];
            for (slot = 0; slot < COPIES; slot = slot + 1) begin
                @(negedge clk);
                wanted = (mode == 2'd0) ? copy_reset[slot] :
                         (mode == 2'd1) ? copy_first[slot] : copy_second[slot];
                if (reg_ack !== 1'b1 || reg_rdata !== wanted) begin
                    burst_errors = burst_errors + 1;
                    $display("     0x%04h read 0x%08h ack %b, expected 0x%08h",
                             copy_address[slot], reg_rdata, reg_ack, wanted);
                end
                if (slot + 1 < COPIES)
                    reg_addr = copy_address[slot + 1];
                else
                    reg_strobe = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer k;
    integer n;
    reg [63:0] book_then;

    initial begin
        for (k = 0; k < 7; k = k + 1)
            counters[k] = 32'h1000 + k;

        repeat (4) @(negedge clk);
        rst = 1'b0;

        // reset values and clamp
        expect_reg(16'h0801, 32'd583, "GAP_TIMEOUT reset value");
        check(gap_timeout == 32'd583, "gap timeout output at reset");
        expect_reg(16'h0800, 32'd0, "BOOK_CONTROL reset value");
        write_reg(16'h0801, 32'd1000);
        expect_reg(16'h0801, 32'd620, "GAP_TIMEOUT clamped at 620");
        check(gap_timeout == 32'd620, "gap timeout output clamped");
        write_reg(16'h0801, 32'd621);
        expect_reg(16'h0801, 32'd620, "GAP_TIMEOUT 621 clamped");
        write_reg(16'h0801, 32'd620);
        expect_reg(16'h0801, 32'd620, "GAP_TIMEOUT 620 kept");
        write_reg(16'h0801, 32'd600);
        expect_reg(16'h0801, 32'd600, "GAP_TIMEOUT 600 kept");
        write_reg(16'h0801, 32'h8000_0005);
        expect_reg(16'h0801, 32'd620, "GAP_TIMEOUT large value clamped");

        // control and feed addresses
        write_reg(16'h0800, 32'hFFFF_FFFF);
        expect_reg(16'h0800, 32'hFFFF_0003, "BOOK_CONTROL reserved bits");
        check(enable === 1'b1, "enable follows bit 0");
        write_reg(16'h0800, 32'd0);
        check(enable === 1'b0, "enable cleared");
        write_reg(16'h0802, 32'hEF01_0203);
        write_reg(16'h0803, 32'h0001_3039);
        write_reg(16'h0804, 32'hEF01_0204);
        write_reg(16'h0805, 32'hFFFF_303A);
        expect_reg(16'h0803, 32'h0000_3039, "FEED_A_PORT");
        expect_reg(16'h0805, 32'h0000_303A, "FEED_B_PORT 16 bits");
        check(a_group == 32'hEF01_0203 && b_group == 32'hEF01_0204, "feed groups");
        check(a_port == 16'h3039 && b_port == 16'h303A, "feed ports");
        expect_reg(16'h0814, 32'h0000_0007, "SESSION");
        expect_reg(16'h0815, 32'h89AB_CDEF, "EXPECTED_LO");
        expect_reg(16'h0816, 32'h0123_4567, "EXPECTED_HI");

        // ladder bases, side s of engine e
        write_reg(16'h0840 + 2*3 + 1, 32'hAAAA_0031);
        write_reg(16'h0840 + 2*9,     32'hBBBB_0090);
        check(ladder_base[64*3 + 32 +: 32] == 32'hAAAA_0031, "ladder base engine 3 ask");
        check(ladder_base[64*9 +: 32] == 32'hBBBB_0090, "ladder base engine 9 bid");
        expect_reg(16'h0847, 32'hAAAA_0031, "LADDER_BASE read");
        expect_reg(16'h0840 + 2*ENGINES, 32'd0, "LADDER_BASE beyond engines");

        // subscription numbers for the publisher
        write_reg(16'h0823, 32'h8000_1234);
        check(instrument[16*3 +: 16] == 16'h1234, "instrument copy engine 3");
        expect_reg(16'h0823, 32'd0, "SUBSCRIBE left to the decoder");
        write_reg(16'h0820 + ENGINES, 32'h8000_5555);
        check(instrument[16*(ENGINES-1) +: 16] == 16'h0000, "no copy beyond engines");

        // counters and their clears
        expect_reg(16'h0880, 32'h1000, "RECORDS_A");
        expect_reg(16'h0886, 32'h1006, "GAPS_LOST");
        clear_seen = 1'b0;
        fork
            write_reg(16'h0884, 32'hDEAD_BEEF);
            begin
                @(posedge clk);
                @(posedge clk);
                #1 clear_seen = counter_clear == 7'b001_0000;
            end
        join
        check(clear_seen, "DUPLICATES clear pulse");
        @(negedge clk);
        check(counter_clear == 7'd0, "clear pulse one cycle");

        // snapshot adds
        write_reg(16'h0400, 32'h3F12_3456);
        write_reg(16'h0400, 32'h0001_86A0);
        check(snap_valid === 1'b0, "no entry before the third word");
        write_reg(16'h0400, 32'hFF00_00C8);
        @(negedge clk);
        check(snap_valid === 1'b1, "entry after the third word");
        check(snap_data == {32'h3112_3456, 32'h0001_86A0, 32'hFF00_00C8}, "snapshot add and reserved bits");
        pop_snapshot;
        @(negedge clk);
        check(snap_valid === 1'b0, "FIFO empty after pop");

        write_reg(16'h08A0 + 4, 32'd777);
        @(negedge clk);
        check(snap_data == {4'd4, 4'b1000, 24'd0, 32'd777, 32'd0}, "sequence entry");
        expect_reg(16'h08A4, 32'd777, "SNAPSHOT_SEQ read");
        pop_snapshot;

        // a recovery command restarts the word count
        write_reg(16'h0400, 32'h1000_0001);
        write_reg(16'h0810, 32'h4000_0000);
        write_reg(16'h0400, 32'h2000_0002);
        write_reg(16'h0400, 32'h0000_0010);
        write_reg(16'h0400, 32'h0000_0020);
        @(negedge clk);
        check(snap_data == {32'h2000_0002, 32'h0000_0010, 32'h0000_0020}, "phase restart");
        pop_snapshot;

        // fill the 512 words and the output register, overflow by one, then
        // drain in order
        for (n = 0; n < 514; n = n + 1) begin
            write_reg(16'h0400, 32'h0000_0000 + n);
            write_reg(16'h0400, 32'h0001_0000 + n);
            write_reg(16'h0400, 32'h0002_0000 + n);
        end
        expect_reg(16'h0888, 32'd1, "one add dropped on a full FIFO");
        k = 0;
        for (n = 0; n < 513; n = n + 1) begin
            pop_snapshot;
            if (popped != {32'h0000_0000 + n, 32'h0001_0000 + n, 32'h0002_0000 + n})
                k = k + 1;
        end
        check(k == 0, "FIFO order over 513 adds");
        repeat (3) @(negedge clk);
        check(snap_valid === 1'b0, "FIFO empty after 513");

        // drop counter, a clear meeting an event reads one
        @(negedge clk);
        snap_dropped = 1'b1;
        @(negedge clk);
        snap_dropped = 1'b0;
        expect_reg(16'h0888, 32'd2, "handle manager drop counted");
        @(negedge clk);
        reg_strobe   = 1'b1;
        reg_write    = 1'b1;
        reg_addr     = 16'h0888;
        snap_dropped = 1'b1;
        @(negedge clk);
        reg_strobe   = 1'b0;
        snap_dropped = 1'b0;
        expect_reg(16'h0888, 32'd1, "clear meets drop");

        // capture of one instrument, both feeds in one cycle
        captured[0] = record(1'b0, 16'h0042, 64'h0000_0001_0000_0010, 2'd0, 24'h00_0101, 64'h11);
        captured[1] = record(1'b1, 16'h0042, 64'h0000_0001_0000_0011, 2'd3, 24'h0F_0102, 64'h22);
        captured[2] = record(1'b0, 16'h0043, 64'h0000_0001_0000_0012, 2'd1, 24'h00_0103, 64'h33);
        expect_reg(16'h0401, 32'd0, "CAPTURE_HEAD at reset");
        @(negedge clk);
        a_rec_data  = captured[0];
        b_rec_data  = captured[1];
        a_rec_valid = 1'b1;
        b_rec_valid = 1'b1;
        @(negedge clk);
        a_rec_valid = 1'b0;
        b_rec_valid = 1'b0;
        repeat (3) @(negedge clk);
        expect_reg(16'h0401, 32'd0, "no capture while disabled");

        write_reg(16'h0800, 32'h0042_0002);
        @(negedge clk);
        a_rec_valid = 1'b1;
        b_rec_valid = 1'b1;
        @(negedge clk);
        a_rec_valid = 1'b0;
        b_rec_valid = 1'b0;
        repeat (8) @(negedge clk);
        a_rec_data  = captured[2];
        a_rec_valid = 1'b1;
        @(negedge clk);
        a_rec_valid = 1'b0;
        repeat (3) @(negedge clk);
        expect_reg(16'h0401, 32'd16, "two entries captured");
        k = 0;
        for (n = 0; n < 16; n = n + 1) begin
            read_reg(16'h1000 + n);
            if (read_data !== entry_word(captured[n / 8], n % 8)) begin
                k = k + 1;
                $display("     capture word %0d read 0x%08h, expected 0x%08h",
                         n, read_data, entry_word(captured[n / 8], n % 8));
            end
        end
        check(k == 0, "capture words in order, feed A first");
        expect_reg(16'h0402, 32'd0, "unlisted FIFO window address");

        // book-domain time
        @(negedge clk);
        time_sample = 64'd1_000_000;
        @(negedge clk);
        check(time_book == 64'd1_000_012, "new sample plus one period");
        @(negedge clk);
        check(time_book == 64'd1_000_024, "copy runs on between samples");
        repeat (20) @(negedge clk);
        check(time_book == 64'd1_000_000 + 12 * 16, "copy stops after 16 cycles");
        book_then   = time_book;
        time_sample = 64'd1_000_240;
        @(negedge clk);
        check(time_book == 64'd1_000_252, "next sample taken");
        check(time_book > book_then, "time moves on");

        // a reset returns every register to its reset value
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        expect_reg(16'h0801, 32'd583, "GAP_TIMEOUT after reset");
        expect_reg(16'h0401, 32'd0, "CAPTURE_HEAD after reset");
        expect_reg(16'h0888, 32'd0, "drop counter after reset");

        // read-back copy across a reset in mid-run
        fill_copies;
        for (n = 0; n < COPIES; n = n + 1)
            write_reg(copy_address[n], copy_first[n]);
        @(negedge clk);
        read_burst(2'd1);
        check(burst_errors == 0, "first values read back");
        check(snap_valid === 1'b1, "sequence entries queued before the reset");

        // Writes are strobed through the reset and must be discarded, and
        // the first read is strobed in the cycle the reset ends.
        @(negedge clk);
        rst        = 1'b1;
        reg_strobe = 1'b1;
        reg_write  = 1'b1;
        reg_addr   = 16'h0847;
        reg_wdata  = 32'h7777_7777;
        @(negedge clk);
        reg_addr   = 16'h08A3;
        @(negedge clk);
        reg_addr   = 16'h0800;
        @(negedge clk);
        rst        = 1'b0;
        read_burst(2'd0);
        check(burst_errors == 0, "reset values from the first cycle");
        if (burst_errors != 0)
            $display("     %0d of %0d registers kept a value through the reset",
                     burst_errors, COPIES);
        check(snap_valid === 1'b0, "snapshot FIFO empty after reset");
        check(enable === 1'b0 && gap_timeout == 32'd583 && a_group == 32'd0 &&
              b_port == 16'd0 && ladder_base == {64*ENGINES{1'b0}}, "outputs at reset values");

        // written again after the reset
        for (n = 0; n < COPIES; n = n + 1)
            write_reg(copy_address[n], copy_second[n]);
        @(negedge clk);
        read_burst(2'd2);
        check(burst_errors == 0, "second values read back");
        check(gap_timeout == 32'd620 && a_group == 32'hEF44_5566 && b_port == 16'hB1DF,
              "outputs follow the second values");
        k = 0;
        for (n = 0; n < ENGINES; n = n + 1) begin
            pop_snapshot;
            if (popped != {n[3:0], 4'b1000, 24'd0, copy_second[6 + 2*ENGINES + n], 32'd0})
                k = k + 1;
        end
        check(k == 0, "only the second sequence entries queued");
        repeat (3) @(negedge clk);
        check(snap_valid === 1'b0, "FIFO empty after the sequence entries");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("PASS book_regs_tb");
        else
            $display("FAIL book_regs_tb");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL book_regs_tb time-out");
        $finish;
    end

endmodule
