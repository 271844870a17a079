// ============================================================================
// r1_run.svh    Case runner, power-up to summary
// ============================================================================

    localparam FLAG_SETUP      = 1;
    localparam FLAG_BOOK_RESET = 2;

    localparam FEED_FRAME  = 1;
    localparam FEED_LINK   = 2;
    localparam FEED_CLOCK  = 3;
    localparam FEED_ECC    = 4;
    localparam FEED_PARITY = 5;

    // ========================================================================
    // Case time
    // ========================================================================
    real origin_ps = 0.0;

    task automatic wait_case(input longint due_ns);
        real target;
        begin
            target = origin_ps + due_ns * 1000.0;
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    // ========================================================================
    // Feed pins and memory faults
    // ========================================================================
    bit feeds_done = 1'b0;

    task automatic feed_process();
        longint due;
        integer kind, feed, length, fcs_good, error_at, preamble_error, value, tag;
        integer k;
        begin
            while (r1_feed_next(due, kind, feed, length, fcs_good, error_at, preamble_error, value, tag) != 0) begin
                wait_case(due);
                case (kind)
                    FEED_FRAME:
                        if (feed == 0) begin
                            for (k = 0; k < length; k = k + 1)
                                phy_a.raw_bytes[k] = 8'(r1_frame_byte(k));
                            phy_a.send_raw(length, fcs_good != 0, error_at, preamble_error, 12, tag);
                        end else begin
                            for (k = 0; k < length; k = k + 1)
                                phy_b.raw_bytes[k] = 8'(r1_frame_byte(k));
                            phy_b.send_raw(length, fcs_good != 0, error_at, preamble_error, 12, tag);
                        end
                    FEED_LINK:
                        if (value == 0) begin
                            if (feed == 0)
                                phy_a.cut_wire();
                            else
                                phy_b.cut_wire();
                        end
                    FEED_CLOCK:
                        if (feed == 0)
                            phy_a.clock_run = value != 0;
                        else
                            phy_b.clock_run = value != 0;
                    FEED_ECC:
                        sram_o.flip(value, length >= 2 ? 72'h1_0000_0001 : 72'h1);
                    FEED_PARITY:
                        sram_p.flip(value, 36'h1);
                    default:
                        r1_note_fail($sformatf("feed event of kind %0d", kind), $realtime);
                endcase
            end
            feeds_done = 1'b1;
        end
    endtask

    // ========================================================================
    // Host
    // ========================================================================
    bit     host_done  = 1'b0;
    bit     host_ready = 1'b0;
    longint host_due;
    integer host_flags;
    integer host_transfers;

    task automatic host_event();
        real target;
        begin
            target = origin_ps + host_due * 1000.0 - event_lead_ps(host_transfers);
            if (target > $realtime)
                #(target - $realtime);
            run_transfers(host_transfers);
            if (host_flags & FLAG_BOOK_RESET) begin
                wait (rst_book);
                wait (!rst_book);
                #(1_000_000);
            end
            host_ready = 1'b0;
        end
    endtask

    task automatic host_process();
        begin
            forever begin
                if (!host_ready)
                    host_ready = r1_host_next(host_due, host_flags, host_transfers) != 0;
                if (!host_ready)
                    break;
                host_event();
            end
            host_done = 1'b1;
        end
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================
    real timeout_us = 20_000.0;

    initial begin
        void'($value$plusargs("timeout_us=%f", timeout_us));
        #(timeout_us * 1.0e6);
        r1_note_fail($sformatf("watchdog: run still going after %0.0f us", timeout_us), $realtime);
        finish_run();
    end

    // ========================================================================
    // Summary
    // ========================================================================
    task automatic finish_run();
        integer model_passes;
        integer model_fails;
        integer total_passes;
        integer total_fails;
        begin
            r1_check(sram_o.unwritten_reads == 0,
                     $sformatf("%0d order-table reads of words never written", sram_o.unwritten_reads),
                     $realtime);
            r1_finish($realtime);
            model_passes = phy_a.passes + phy_b.passes + phy_c.passes + sram_o.passes + sram_p.passes
                         + qspi.passes + management.passes;
            model_fails  = phy_a.fails + phy_b.fails + phy_c.fails + sram_o.fails + sram_p.fails
                         + qspi.fails + management.fails;
            total_passes = r1_passes() + model_passes;
            total_fails  = r1_fails() + model_fails;
            $display("pin models: phy %0d/%0d %0d/%0d %0d/%0d, sram %0d/%0d %0d/%0d, qspi %0d/%0d, mdio %0d/%0d (passed/failed)",
                     phy_a.passes, phy_a.fails, phy_b.passes, phy_b.fails, phy_c.passes, phy_c.fails,
                     sram_o.passes, sram_o.fails, sram_p.passes, sram_p.fails,
                     qspi.passes, qspi.fails, management.passes, management.fails);
            $display("sram accesses: order table %0d reads %0d writes, page store %0d reads %0d writes, %0d words cleared by the bench",
                     sram_o.reads, sram_o.writes, sram_p.reads, sram_p.writes, cleared_by_bench);
            sram_o.report();
            sram_p.report();
            $display("simulated %0.1f us", $realtime / 1.0e6);
            $display("%0d passed, %0d failed", total_passes, total_fails);
            // The coverage run ends normally so that its data is written, and
            // its make target judges the summary line instead.
            if (total_fails != 0 && !$test$plusargs("no_fatal"))
                $fatal(1, "testbench found %0d failures", total_fails);
            $finish;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin : run
        string case_path;
        real   ppm_a;
        real   ppm_b;
        real   pps_us;
        integer drained;

        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("case=%s", case_path)) begin
            r1_note_fail("no +case= given", $realtime);
            finish_run();
        end

        // receive clocks drift by up to 100 ppm either way
        ppm_a = 100.0;
        ppm_b = -100.0;
        void'($value$plusargs("ppm_a=%f", ppm_a));
        void'($value$plusargs("ppm_b=%f", ppm_b));
        phy_a.ppm = ppm_a;
        phy_b.ppm = ppm_b;
        phy_c.ppm = 0.0;
        phy_c.capture = 1'b1;
        sram_o.log_enable = 1'b0;
        sram_p.log_enable = 1'b0;

        if (r1_open(case_path, ENGINES) == 0)
            finish_run();

        // power-up
        #(2_000_000);
        rst_n = 1'b1;
        wait (!rst_book && !rst_tx);
        probes_on = 1'b1;
        if (!$test$plusargs("full_clear"))
            fork
                shorten_clear();
            join_none

        // configuration and the case's time-zero host lines, before time zero
        forever begin
            host_ready = r1_host_next(host_due, host_flags, host_transfers) != 0;
            if (!host_ready || !(host_flags & FLAG_SETUP))
                break;
            run_transfers(host_transfers);
            host_ready = 1'b0;
        end
        wait (!table_clearing);
        origin_ps = $realtime;
        r1_origin(origin_ps);

        // one PPS edge per run
        pps_us = 5.0;
        void'($value$plusargs("pps_us=%f", pps_us));
        fork
            begin
                #(pps_us * 1.0e6);
                pps = 1'b1;
                #(1_000_000);
                pps = 1'b0;
            end
        join_none

        fork
            host_scenario();
        join_none
        fork
            feed_process();
            host_process();
        join
        wait (scenario_done);

        // drain, then the final register reads
        drained = 0;
        while (drained == 0) begin
            #(1_000_000);
            drained = r1_drained($realtime);
        end
        host_ready = 1'b0;
        host_done  = 1'b0;
        host_process();
        finish_run();
    end
