// ============================================================================
// tb_async_fifo.sv    Dual-clock FIFO order, levels and resets
// ============================================================================
`timescale 1ps / 1fs

module tb_async_fifo;

`include "tb_common.vh"

    localparam LOG2  = 4;
    localparam DEPTH = 1 << LOG2;

    real wr_half = 3960.0;
    real rd_half = 6000.0;
    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;
    reg  wr_stopped = 1'b0;
    always #(wr_half) wr_clk = ~wr_clk & ~wr_stopped;
    always #(rd_half) rd_clk = ~rd_clk;

    reg             arst = 1'b1;
    reg             wr_want = 1'b0;
    reg  [17:0]     wr_data = 18'd0;
    wire            wr_full;
    wire [LOG2:0]   wr_level;
    wire            wr_reset;
    reg             rd_want = 1'b0;
    wire [17:0]     rd_data;
    wire            rd_empty;
    wire [LOG2:0]   rd_level;
    wire            rd_reset;

    async_fifo #(.WIDTH(18), .DEPTH_LOG2(LOG2)) dut (
        .arst     (arst),
        .wr_clk   (wr_clk),
        .wr_en    (wr_want),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (wr_level),
        .wr_reset (wr_reset),
        .rd_clk   (rd_clk),
        .rd_en    (rd_want),
        .rd_data  (rd_data),
        .rd_empty (rd_empty),
        .rd_level (rd_level),
        .rd_reset (rd_reset)
    );

    // ========================================================================
    // Scoreboard
    // ========================================================================
    reg [17:0] expected [0:(1<<20)-1];
    integer    written = 0;
    integer    taken   = 0;
    integer    words_read = 0;
    integer    bad     = 0;
    integer    wr_rate = 50;
    integer    rd_rate = 50;

    // both sides are cleared the moment arst rises
    always @(posedge arst)
        taken = written;

    always @(posedge wr_clk) begin
        if (wr_reset && !wr_full)
            fail("write side accepts during reset");
        // Up to two words have left the RAM for the read side's registers
        // and no longer count on the write side.
        if (!wr_reset && wr_level + 2 < written - taken)
            fail("wr_level below the words held");
        if (wr_want && !wr_full) begin
            expected[written] = wr_data;
            written = written + 1;
        end
        if (written - taken > DEPTH + 2)
            fail("more words accepted than the FIFO holds");
        #1;
        wr_want = ($random & 32'h7FFF) % 100 < wr_rate;
        wr_data = $random;
    end

    always @(posedge rd_clk) begin
        if (rd_reset && !rd_empty)
            fail("read side offers data during reset");
        if (!rd_reset && rd_level > written - taken)
            fail("rd_level above the words held");
        if (rd_want && !rd_empty) begin
            if (taken >= written)
                fail("read from an empty FIFO");
            else if (rd_data !== (expected[taken] ^ (bad && words_read == 100)))
                fail("read data out of order");
            taken = taken + 1;
            words_read = words_read + 1;
        end
        #1;
        rd_want = ($random & 32'h7FFF) % 100 < rd_rate;
    end

    // Gray pointers change one bit per cycle
    reg [LOG2:0] last_wr_gray = 0;
    reg [LOG2:0] last_rd_gray = 0;
    function automatic integer ones(input [LOG2:0] value);
        integer i;
        begin
            ones = 0;
            for (i = 0; i <= LOG2; i = i + 1)
                ones = ones + value[i];
        end
    endfunction
    always @(posedge wr_clk) begin
        if (!wr_reset && ones(dut.wr_gray ^ last_wr_gray) > 1)
            fail("write pointer moved more than one Gray bit");
        last_wr_gray = dut.wr_gray;
    end
    always @(posedge rd_clk) begin
        if (!rd_reset && ones(dut.rd_gray ^ last_rd_gray) > 1)
            fail("read pointer moved more than one Gray bit");
        last_rd_gray = dut.rd_gray;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    integer round;

    task automatic run_for(input integer ns);
        #(ns * 1000);
    endtask

    initial begin
        bad = $test$plusargs("bad");
        #50000 arst = 1'b0;

        for (round = 0; round < 2; round = round + 1) begin
            if (round == 1) begin
                wr_half = 6000.0;
                rd_half = 3960.0;
            end
            $display("round %0d: balanced, writer heavy, reader heavy", round);
            wr_rate = 50; rd_rate = 50; run_for(20000);
            wr_rate = 90; rd_rate = 20; run_for(20000);
            if (written == taken)
                fail("no traffic");
            wr_rate = 20; rd_rate = 90; run_for(20000);

            // reset pulses in mid-traffic at unrelated times
            $display("round %0d: resets in mid-traffic", round);
            wr_rate = 80; rd_rate = 60;
            repeat (20) begin
                run_for(1000 + ($random & 32'h3FF));
                #(($random & 32'hFFF));
                arst = 1'b1;
                #(1000 + ($random & 32'h3FFF));
                arst = 1'b0;
            end

            // The write clock stops just after an accepted write and the
            // reset follows, as when a receive clock is lost in mid-frame.
            // Every word the read side shows in the gap must be one that
            // was written.
            $display("round %0d: write clock stopped after a write", round);
            wr_rate = 80; rd_rate = 60;
            repeat (20) begin
                run_for(1000 + ($random & 32'h3FF));
                @(posedge wr_clk);
                while (!(wr_want && !wr_full))
                    @(posedge wr_clk);
                #1 wr_stopped = 1'b1;
                run_for(1000);
                arst = 1'b1;
                run_for(500);
                wr_stopped = 1'b0;
                run_for(500);
                arst = 1'b0;
            end

            // one side held in reset while the other clock keeps running
            $display("round %0d: long reset", round);
            arst = 1'b1;
            run_for(2000);
            if (!wr_reset || !rd_reset || !wr_full || !rd_empty)
                fail("a side left reset while arst is high");
            arst = 1'b0;
            run_for(20000);
        end

        // drain
        wr_rate = 0; rd_rate = 100;
        run_for(2000);
        if (written != taken)
            fail("words left in the FIFO");
        $display("%0d words through", words_read);
        finish_test("tb_async_fifo");
    end

endmodule
