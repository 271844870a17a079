// ============================================================================
// r1_icarus.sv    Four-state run of release one
// ============================================================================
`timescale 1ps / 10fs

module r1_icarus;
    parameter ENGINES = 10;

    `include "r1_board.svh"
    `include "r1_taps.svh"
    `include "r1_clear.svh"

    // ========================================================================
    // Checks
    // ========================================================================
    integer passes = 0;
    integer fails  = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passes = passes + 1;
        end else begin
            fails = fails + 1;
            $display("FAIL %t %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------
    // Watched from the end of the first book and tx resets, or from time 0
    // with +watch_from_start to show the monitor failing. Only the first
    // ten are reported.
    bit     x_watch   = 1'b0;
    integer x_reports = 0;

    wire [26:0] control_outputs = {irq_n, led, a_txc, a_tx_ctl, b_txc, b_tx_ctl, c_txc, c_tx_ctl,
                                   mdc, phy_rst_n, o_clk, o_fb_out, o_ce_n, o_we_n, o_adv_ld_n,
                                   p_clk, p_fb_out, p_ce_n, p_we_n, p_adv_ld_n, qspi_cs_n, mdio};

    always @(control_outputs or x_watch)
        if (x_watch && (^control_outputs) === 1'bx && x_reports < 10) begin
            x_reports = x_reports + 1;
            check(1'b0, $sformatf("control output unknown: irq_n %b led %b txc/ctl %b%b %b%b %b%b mdc %b mdio %b phy_rst_n %b sram_o %b%b%b%b%b sram_p %b%b%b%b%b",
                                  irq_n, led, a_txc, a_tx_ctl, b_txc, b_tx_ctl, c_txc, c_tx_ctl,
                                  mdc, mdio, phy_rst_n, o_clk, o_fb_out, o_ce_n, o_we_n, o_adv_ld_n,
                                  p_clk, p_fb_out, p_ce_n, p_we_n, p_adv_ld_n));
        end

    // Port C data must be known in every frame, so each one ends with its
    // own FCS.
    integer frames_good = 0;

    always @(phy_c.captures) begin
        check(phy_c.capture_ending == 0,
              $sformatf("port C frame of %0d bytes ends with a bad FCS", phy_c.capture_length));
        if (phy_c.capture_ending == 0)
            frames_good = frames_good + 1;
    end

    // ========================================================================
    // Stimulus
    // ========================================================================
    // Records of the word list: 1 write (address, count, words), 2 frame
    // (time in ns, feed, length, FCS good, RX_ER byte, bytes), 0 end.
    localparam STIMULUS_WORDS = 1 << 18;

    reg [31:0] stimulus [0:STIMULUS_WORDS-1];
    integer    at = 0;

    task automatic read_stimulus(input string path);
        integer    file;
        integer    count;
        reg [31:0] word;
        begin
            count = 0;
            file  = $fopen(path, "r");
            if (file != 0) begin
                while (count < STIMULUS_WORDS && $fscanf(file, "%h\n", word) == 1) begin
                    stimulus[count] = word;
                    count = count + 1;
                end
                $fclose(file);
            end
            if (count == 0 || stimulus[0] !== 32'd1) begin
                check(1'b0, $sformatf("stimulus %s not read", path));
                finish_run();
            end
        end
    endtask

    function automatic [31:0] take();
        begin
            take = stimulus[at];
            at   = at + 1;
        end
    endfunction

    // ========================================================================
    // Run
    // ========================================================================
    real     origin_ps;
    real     timeout_us = 2_000.0;
    realtime last_frame = 0;

    initial begin
        #(timeout_us * 1.0e6);
        check(1'b0, $sformatf("watchdog: run still going after %0.0f us", timeout_us));
        finish_run();
    end

    task automatic finish_run();
        integer total_passes;
        integer total_fails;
        begin
            check(frames_good != 0, "no good frame on port C");
            total_passes = passes + phy_a.passes + phy_b.passes + phy_c.passes + sram_o.passes
                         + sram_p.passes + qspi.passes + management.passes;
            total_fails  = fails + phy_a.fails + phy_b.fails + phy_c.fails + sram_o.fails
                         + sram_p.fails + qspi.fails + management.fails;
            $display("port C: %0d good frames, sram: %0d and %0d reads, %0d words cleared by the bench",
                     frames_good, sram_o.reads, sram_p.reads, cleared_by_bench);
            $display("simulated %0.1f us", $realtime / 1.0e6);
            $display("%0d passed, %0d failed", total_passes, total_fails);
            $finish;
        end
    endtask

    initial begin : run
        string       path;
        integer      kind;
        integer      words;
        integer      k;
        reg   [15:0] address;
        reg   [31:0] due;
        integer      feed;
        integer      length;
        integer      good;
        integer      error_at;

        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("stimulus=%s", path)) begin
            check(1'b0, "no +stimulus= given");
            finish_run();
        end
        read_stimulus(path);
        x_watch = $test$plusargs("watch_from_start");

        phy_a.ppm = 100.0;
        phy_b.ppm = -100.0;
        phy_c.capture = 1'b1;
        qspi.four_state = 1'b1;
        sram_o.log_enable = 1'b0;
        sram_p.log_enable = 1'b0;

        #(2_000_000);
        rst_n = 1'b1;
        wait (!rst_book && !rst_tx);
        x_watch = 1'b1;
        fork
            shorten_clear();
        join_none

        // configuration, then the frames at their case times
        kind = take();
        while (kind == 1) begin
            address = take();
            words   = take();
            for (k = 0; k < words; k = k + 1)
                qspi.buffer[k] = take();
            qspi.write_burst(address, words);
            kind = take();
        end
        wait (!table_clearing);
        origin_ps = $realtime;

        while (kind == 2) begin
            due      = take();
            feed     = take();
            length   = take();
            good     = take();
            error_at = $signed(take());
            if (origin_ps + due * 1000.0 > $realtime)
                #(origin_ps + due * 1000.0 - $realtime);
            for (k = 0; k < length; k = k + 1)
                if (feed == 0)
                    phy_a.raw_bytes[k] = take();
                else
                    phy_b.raw_bytes[k] = take();
            if (feed == 0)
                phy_a.send_raw(length, good != 0, error_at < 0 ? -1 : error_at,
                               error_at < -1 ? -2 - error_at : -1, 12, -1);
            else
                phy_b.send_raw(length, good != 0, error_at < 0 ? -1 : error_at,
                               error_at < -1 ? -2 - error_at : -1, 12, -1);
            kind = take();
        end
        check(kind == 0, $sformatf("stimulus record of kind %0d", kind));

        // the last books leave port C within a few frames
        #(40_000_000);
        finish_run();
    end
endmodule
