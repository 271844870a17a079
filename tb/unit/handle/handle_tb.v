// ============================================================================
// handle_tb.v    Decoder, handle manager and engines at the port level
// ============================================================================
`timescale 1ns / 1ps

module handle_tb;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    // The order table is cut to 256 handles and the ring to eight records so
    // that clears, sweeps and overflows finish in a short run.
    localparam ENGINES    = 4;
    localparam TABLE_BITS = 8;
    localparam TABLE_SIZE = 1 << TABLE_BITS;
    localparam RING_BITS  = 3;
    localparam RING_WORDS = 4 << RING_BITS;
    localparam RING_BASE  = 1572864;
    localparam TIME_WORDS = 1 << RING_BITS;
    localparam TIME_BASE  = 1441792;

    localparam [1:0] LIVE = 0, SUSPECT = 1, STALE = 2, RECOVERING = 3;
    localparam [1:0] ADD = 0, MODIFY = 1, EXECUTE = 2, DELETE = 3;
    localparam [63:0] FREE_ENTRY = 64'h00000000_000000F0;

    // ------------------------------------------------------------------------
    // Clock, reset and checks
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    integer passed = 0;
    integer failed = 0;
    reg [8*48-1:0] test_name;

    // With +stop_on_fail the run ends at its first failure, for planted
    // faults that would otherwise hang the run until its time-out.
    reg stop_on_fail = 1'b0;
    initial stop_on_fail = $test$plusargs("stop_on_fail");

    task check(input ok, input [8*64-1:0] what);
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s (cycle %0d)", test_name, what, cycle);
                if (stop_on_fail) begin
                    $display("%0d passed, %0d failed", passed, failed);
                    $finish;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Record source
    // ------------------------------------------------------------------------
    localparam [2:0] Q_RECORD = 0, Q_GAP = 1, Q_SESSION = 2, Q_GAP_HELD = 3, Q_PAUSE = 4;

    reg  [279:0] queue_data [0:1023];
    reg  [2:0]   queue_kind [0:1023];
    integer      queue_write = 0;
    integer      queue_read  = 0;
    reg  [63:0]  next_sequence = 1;
    reg  [15:0]  arbiter_session = 16'd0;
    reg  [15:0]  record_session  = 16'd0;
    reg          gap_lost = 1'b0;
    reg          session_change = 1'b0;
    reg          held_pulsed = 1'b0;
    reg          pause = 1'b0;
    integer      gaps_held = 0;
    integer      pause_left = -1;

    // The arbiter registers its event pulses, so a record behind an event is
    // never offered before the cycle after the pulse.
    wire         in_valid = (queue_read != queue_write) && queue_kind[queue_read % 1024] == Q_RECORD &&
                            !pause;
    wire [279:0] in_data  = queue_data[queue_read % 1024];
    wire         in_ready;

    wire next_is_held = (queue_read + 1 != queue_write) &&
                        queue_kind[(queue_read + 1) % 1024] == Q_GAP_HELD;

    always @(posedge clk) begin
        gap_lost       <= 1'b0;
        session_change <= 1'b0;
        pause          <= gap_lost | session_change;
        if (!rst && queue_read != queue_write && !pause) begin
            case (queue_kind[queue_read % 1024])
                Q_RECORD:
                    if (in_ready) begin
                        queue_read  <= queue_read + (held_pulsed ? 2 : 1);
                        held_pulsed <= 1'b0;
                    end else if (next_is_held && !held_pulsed) begin
                        // the arbiter still offers this older record as it
                        // declares the gap
                        gap_lost    <= 1'b1;
                        held_pulsed <= 1'b1;
                        gaps_held   <= gaps_held + 1;
                    end
                Q_GAP: begin
                    gap_lost   <= 1'b1;
                    pause      <= 1'b1;
                    queue_read <= queue_read + 1;
                end
                Q_SESSION: begin
                    session_change  <= 1'b1;
                    pause           <= 1'b1;
                    arbiter_session <= queue_data[queue_read % 1024][15:0];
                    queue_read      <= queue_read + 1;
                end
                Q_PAUSE:
                    if (pause_left < 0)
                        pause_left <= queue_data[queue_read % 1024][15:0];
                    else if (pause_left <= 1) begin
                        pause_left <= -1;
                        queue_read <= queue_read + 1;
                    end else
                        pause_left <= pause_left - 1;
                default:
                    queue_read <= queue_read + 1;
            endcase
        end
    end

    task push(input [2:0] kind, input [279:0] data);
        begin
            queue_kind[queue_write % 1024] = kind;
            queue_data[queue_write % 1024] = data;
            queue_write = queue_write + 1;
        end
    endtask

    task msg(input [15:0] instrument, input [1:0] kind, input side, input [31:0] inst_seq,
             input [23:0] handle, input [23:0] quantity, input [31:0] price);
        begin
            push(Q_RECORD, {1'b0, 4'd0, record_session, next_sequence, kind, side, instrument,
                            inst_seq, handle, quantity, price, 32'd0, next_sequence[31:0] + 32'd1000});
            next_sequence = next_sequence + 1;
        end
    endtask

    task add(input [15:0] i, input [31:0] s, input [23:0] h, input side, input [31:0] p,
             input [23:0] q);
        msg(i, ADD, side, s, h, q, p);
    endtask

    task modify(input [15:0] i, input [31:0] s, input [23:0] h, input side, input [31:0] p,
                input [23:0] q);
        msg(i, MODIFY, side, s, h, q, p);
    endtask

    task execute(input [15:0] i, input [31:0] s, input [23:0] h, input side, input [23:0] q);
        msg(i, EXECUTE, side, s, h, q, 32'd0);
    endtask

    task remove(input [15:0] i, input [31:0] s, input [23:0] h, input side);
        msg(i, DELETE, side, s, h, 24'd0, 32'd0);
    endtask

    // idle cycles between two records
    task idle(input integer cycles);
        push(Q_PAUSE, cycles);
    endtask

    // a packet of count messages lost on both feeds
    task lose(input integer count);
        begin
            next_sequence = next_sequence + count;
            push(Q_GAP, 280'd0);
        end
    endtask

    task session(input [15:0] value);
        begin
            push(Q_SESSION, {264'd0, value});
            record_session = value;
            next_sequence  = 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Snapshot FIFO
    // ------------------------------------------------------------------------
    reg  [95:0] snap_fifo [0:255];
    integer     snap_write = 0;
    integer     snap_read  = 0;
    wire        snap_valid = snap_read != snap_write;
    wire        snap_ready;
    wire        snap_dropped;
    integer     snap_drops = 0;

    always @(posedge clk) begin
        if (snap_valid && snap_ready)
            snap_read <= snap_read + 1;
        if (snap_dropped)
            snap_drops <= snap_drops + 1;
    end

    task snap_add(input [3:0] engine, input [23:0] handle, input side, input [31:0] price,
                  input [23:0] quantity);
        begin
            snap_fifo[snap_write % 256] = {engine, 3'd0, side, handle, price, 8'd0, quantity};
            snap_write = snap_write + 1;
        end
    endtask

    task snap_sequence(input [3:0] engine, input [31:0] inst_seq);
        begin
            snap_fifo[snap_write % 256] = {engine, 4'b1000, 24'd0, inst_seq, 32'd0};
            snap_write = snap_write + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    reg         reg_strobe = 1'b0;
    reg         reg_write  = 1'b0;
    reg  [15:0] reg_addr   = 16'd0;
    reg  [31:0] reg_wdata  = 32'd0;
    wire [31:0] decoder_rdata, manager_rdata;
    wire        decoder_ack, manager_ack;
    reg  [31:0] read_data;

    task host(input write, input [15:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge clk);
            reg_strobe = 1'b1;
            reg_write  = write;
            reg_addr   = address;
            reg_wdata  = data;
            @(negedge clk);
            reg_strobe = 1'b0;
            wait_cycles = 0;
            while (!(decoder_ack || manager_ack) && wait_cycles < 8) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            read_data = decoder_rdata | manager_rdata;
            if (!(decoder_ack || manager_ack))
                check(1'b0, "register access not acknowledged");
        end
    endtask

    task subscribe(input [3:0] engine, input enable, input [15:0] instrument);
        host(1'b1, 16'h0820 + engine, {enable, 15'd0, instrument});
    endtask

    task recovery_begin(input [10:0] mask);
        host(1'b1, 16'h0810, {2'b01, 19'd0, mask});
    endtask

    task recovery_end(input [63:0] n);
        begin
            host(1'b1, 16'h0811, n[31:0]);
            host(1'b1, 16'h0812, n[63:32]);
            host(1'b1, 16'h0810, {2'b10, 30'd0});
        end
    endtask

    // ------------------------------------------------------------------------
    // Order-table model
    // ------------------------------------------------------------------------
    // Requests pass through a four-entry queue that drains one entry a sram
    // cycle, two a book cycle, as in the controller. A read right after a
    // write waits one sram cycle with the SRAM deselected, and table_slip
    // holds random sram cycles idle to stand for further queueing delay.
    localparam OT_LATENCY = 7;

    reg  [63:0] table_data  [0:TABLE_SIZE-1];
    reg  [1:0]  table_error [0:TABLE_SIZE-1];
    integer     table_writes = 0;
    integer     table_reads  = 0;
    integer     table_stall  = 0;
    integer     table_slip   = 0;
    integer     read_slips   = 0;
    integer     queue_overflow = 0;
    integer     out_of_table = 0;

    wire [1:0]   ot_req_valid, ot_req_write;
    wire [39:0]  ot_req_addr;
    wire [127:0] ot_req_wdata;
    wire [15:0]  ot_req_tag;
    reg  [1:0]   ot_req_ready = 2'b11;

    reg  [1:0]   pipe_valid  [0:OT_LATENCY-1];
    reg  [127:0] pipe_data   [0:OT_LATENCY-1];
    reg  [15:0]  pipe_tag    [0:OT_LATENCY-1];
    reg  [1:0]   pipe_single [0:OT_LATENCY-1];
    reg  [1:0]   pipe_double [0:OT_LATENCY-1];

    wire [1:0]   ot_rsp_valid  = pipe_valid[OT_LATENCY-1];
    wire [127:0] ot_rsp_data   = pipe_data[OT_LATENCY-1];
    wire [15:0]  ot_rsp_tag    = pipe_tag[OT_LATENCY-1];
    wire [1:0]   ot_rsp_single = pipe_single[OT_LATENCY-1];
    wire [1:0]   ot_rsp_double = pipe_double[OT_LATENCY-1];

    // controller queue
    reg          queue_write_op [0:7];
    reg  [19:0]  queue_address  [0:7];
    reg  [63:0]  queue_wdata    [0:7];
    reg  [7:0]   queue_tag      [0:7];
    integer      ot_head = 0;
    integer      ot_tail = 0;
    reg          last_write = 1'b0;

    integer lane, stage, address, sram_cycle, entry;
    always @(posedge clk) begin
        for (stage = OT_LATENCY - 1; stage > 0; stage = stage - 1) begin
            pipe_valid[stage]  <= pipe_valid[stage-1];
            pipe_data[stage]   <= pipe_data[stage-1];
            pipe_tag[stage]    <= pipe_tag[stage-1];
            pipe_single[stage] <= pipe_single[stage-1];
            pipe_double[stage] <= pipe_double[stage-1];
        end
        pipe_valid[0] <= 2'b00;

        // lane 0 is queued first
        for (lane = 0; lane < 2; lane = lane + 1)
            if (ot_req_valid[lane] && ot_req_ready[0] && (lane == 0 || ot_req_ready[1])) begin
                if (ot_tail - ot_head >= 8)
                    queue_overflow = queue_overflow + 1;
                queue_write_op[ot_tail % 8] = ot_req_write[lane];
                queue_address[ot_tail % 8]  = ot_req_addr[20 * lane +: 20];
                queue_wdata[ot_tail % 8]    = ot_req_wdata[64 * lane +: 64];
                queue_tag[ot_tail % 8]      = ot_req_tag[8 * lane +: 8];
                ot_tail = ot_tail + 1;
            end

        // two sram cycles, each answering on its own lane
        for (sram_cycle = 0; sram_cycle < 2; sram_cycle = sram_cycle + 1) begin
            entry = ot_head % 8;
            if (ot_head == ot_tail || (table_slip != 0 && ($random % table_slip) == 0))
                last_write = 1'b0;
            else if (last_write && !queue_write_op[entry]) begin
                last_write = 1'b0;
                read_slips = read_slips + 1;
            end else begin
                ot_head    = ot_head + 1;
                last_write = queue_write_op[entry];
                address    = queue_address[entry];
                if (address >= TABLE_SIZE)
                    out_of_table = out_of_table + 1;
                else if (queue_write_op[entry]) begin
                    table_data[address]  = queue_wdata[entry];
                    table_error[address] = 2'd0;
                    table_writes = table_writes + 1;
                end else begin
                    table_reads = table_reads + 1;
                    pipe_valid[0][sram_cycle]              <= 1'b1;
                    pipe_tag[0][8 * sram_cycle +: 8]       <= queue_tag[entry];
                    pipe_single[0][sram_cycle]             <= table_error[address] == 2'd1;
                    pipe_double[0][sram_cycle]             <= table_error[address] == 2'd2;
                    pipe_data[0][64 * sram_cycle +: 64]    <= (table_error[address] == 2'd2) ?
                                                              table_data[address] ^ 64'h5A :
                                                              table_data[address];
                end
            end
        end

        if (rst) begin
            for (stage = 0; stage < OT_LATENCY; stage = stage + 1)
                pipe_valid[stage] <= 2'b00;
            ot_head    = ot_tail;
            last_write = 1'b0;
        end

        // Room is decided a book cycle ahead and leaves space for the two
        // requests of the next cycle. table_stall adds random back pressure.
        ot_req_ready <= (ot_tail - ot_head > 2) ? 2'b00 :
                        (table_stall != 0 && ($random % table_stall) == 0) ? 2'b00 :
                        (table_stall != 0 && ($random % table_stall) == 1) ? 2'b01 : 2'b11;
    end

    // ------------------------------------------------------------------------
    // Page-store model, ring and time words only
    // ------------------------------------------------------------------------
    localparam PS_LATENCY = 5;

    reg  [31:0] ring_word [0:RING_WORDS-1];
    reg  [31:0] time_word [0:TIME_WORDS-1];
    integer     ring_bad = -1;
    integer     ring_misses = 0;

    wire [1:0]  ps_req_valid, ps_req_write;
    wire [41:0] ps_req_addr;
    wire [63:0] ps_req_wdata;
    wire [15:0] ps_req_tag;
    reg  [1:0]  ps_req_ready = 2'b11;

    reg  [1:0]  ps_valid  [0:PS_LATENCY-1];
    reg  [63:0] ps_data   [0:PS_LATENCY-1];
    reg  [1:0]  ps_double [0:PS_LATENCY-1];

    wire [1:0]  ps_rsp_valid  = ps_valid[PS_LATENCY-1];
    wire [63:0] ps_rsp_data   = ps_data[PS_LATENCY-1];
    wire [1:0]  ps_rsp_double = ps_double[PS_LATENCY-1];

    integer word;
    always @(posedge clk) begin
        for (stage = PS_LATENCY - 1; stage > 0; stage = stage - 1) begin
            ps_valid[stage]  <= ps_valid[stage-1];
            ps_data[stage]   <= ps_data[stage-1];
            ps_double[stage] <= ps_double[stage-1];
        end
        ps_valid[0] <= 2'b00;
        if (rst)
            for (stage = 1; stage < PS_LATENCY; stage = stage + 1)
                ps_valid[stage] <= 2'b00;
        for (lane = 0; lane < 2; lane = lane + 1)
            if (ps_req_valid[lane] && ps_req_ready[0] && ps_req_ready[1]) begin
                word = ps_req_addr[21 * lane +: 21] - RING_BASE;
                if (word >= 0 && word < RING_WORDS) begin
                    if (ps_req_write[lane])
                        ring_word[word] = ps_req_wdata[32 * lane +: 32];
                    else begin
                        ps_valid[0][lane]           <= 1'b1;
                        ps_data[0][32 * lane +: 32] <= ring_word[word];
                        ps_double[0][lane]          <= word == ring_bad;
                    end
                end else begin
                    word = ps_req_addr[21 * lane +: 21] - TIME_BASE;
                    if (word < 0 || word >= TIME_WORDS)
                        ring_misses = ring_misses + 1;
                    else if (ps_req_write[lane])
                        time_word[word] = ps_req_wdata[32 * lane +: 32];
                    else begin
                        ps_valid[0][lane]           <= 1'b1;
                        ps_data[0][32 * lane +: 32] <= time_word[word];
                        ps_double[0][lane]          <= 1'b0;
                    end
                end
            end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    wire         dec_valid, dec_ready;
    wire [3:0]   dec_engine;
    wire [1:0]   dec_event;
    wire [15:0]  dec_session;
    wire [258:0] dec_data;
    wire         sub_change;
    wire [3:0]   sub_engine;
    wire [ENGINES-1:0] sub_enabled;

    msg_decoder #(.ENGINES(ENGINES)) decoder (
        .clk            (clk),
        .rst            (rst),
        .reg_strobe     (reg_strobe),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (decoder_rdata),
        .reg_ack        (decoder_ack),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .gap_lost       (gap_lost),
        .session_change (session_change),
        .session        (arbiter_session),
        .out_valid      (dec_valid),
        .out_ready      (dec_ready),
        .out_engine     (dec_engine),
        .out_event      (dec_event),
        .out_session    (dec_session),
        .out_data       (dec_data),
        .sub_change     (sub_change),
        .sub_engine     (sub_engine),
        .sub_enabled    (sub_enabled)
    );

    wire [ENGINES-1:0]   engine_clear, op_valid, op_ready, touch, engine_error;
    reg  [ENGINES-1:0]   deep_fault = {ENGINES{1'b0}};
    reg                  ps_room = 1'b1;

    // Engine errors pass one register on the way to the manager, and one
    // that meets its engine's clear is dropped, as in the book path.
    reg  [ENGINES-1:0]   error_seen = {ENGINES{1'b0}};

    always @(posedge clk)
        error_seen <= rst ? {ENGINES{1'b0}} : engine_error & ~engine_clear;

    wire                 op_side, op_last;
    wire [31:0]          op_price;
    wire signed [32:0]   op_qty_delta;
    wire [1:0]           op_count;
    wire                 copy_hold;
    reg  [ENGINES-1:0]   copy_req = {ENGINES{1'b0}};
    wire [ENGINES-1:0]   copy_grant;
    wire [2*ENGINES-1:0] book_status;
    reg  [3:0]           meta_engine = 4'd0;
    wire [63:0]          meta_feed_seq, meta_time;
    wire [31:0]          meta_inst_seq;
    wire [15:0]          meta_session;

    handle_manager #(
        .ENGINES    (ENGINES),
        .TABLE_BITS (TABLE_BITS),
        .RING_BITS  (RING_BITS)
    ) manager (
        .clk            (clk),
        .rst            (rst),
        .rec_valid      (dec_valid),
        .rec_ready      (dec_ready),
        .rec_engine     (dec_engine),
        .rec_event      (dec_event),
        .rec_session    (dec_session),
        .rec_data       (dec_data),
        .sub_enabled    (sub_enabled),
        .sub_change     (sub_change),
        .sub_engine     (sub_engine),
        .snap_valid     (snap_valid),
        .snap_ready     (snap_ready),
        .snap_data      (snap_fifo[snap_read % 256]),
        .snap_dropped   (snap_dropped),
        .reg_strobe     (reg_strobe),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (manager_rdata),
        .reg_ack        (manager_ack),
        .ot_req_valid   (ot_req_valid),
        .ot_req_ready   (ot_req_ready),
        .ot_req_write   (ot_req_write),
        .ot_req_addr    (ot_req_addr),
        .ot_req_wdata   (ot_req_wdata),
        .ot_req_tag     (ot_req_tag),
        .ot_rsp_valid   (ot_rsp_valid),
        .ot_rsp_data    (ot_rsp_data),
        .ot_rsp_tag     (ot_rsp_tag),
        .ot_rsp_single  (ot_rsp_single),
        .ot_rsp_double  (ot_rsp_double),
        .ps_room        (ps_room),
        .ps_req_valid   (ps_req_valid),
        .ps_req_ready   (ps_req_ready),
        .ps_req_write   (ps_req_write),
        .ps_req_addr    (ps_req_addr),
        .ps_req_wdata   (ps_req_wdata),
        .ps_req_tag     (ps_req_tag),
        .ps_rsp_valid   (ps_rsp_valid),
        .ps_rsp_data    (ps_rsp_data),
        .ps_rsp_double  (ps_rsp_double),
        .engine_clear   (engine_clear),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_side        (op_side),
        .op_price       (op_price),
        .op_qty_delta   (op_qty_delta),
        .op_count       (op_count),
        .op_last        (op_last),
        .touch          (touch),
        .op_held        ({ENGINES{1'b0}}),
        .engine_error   (error_seen),
        .deep_fault     (deep_fault),
        .table_clearing (),
        .copy_hold      (copy_hold),
        .copy_req       (copy_req),
        .copy_grant     (copy_grant),
        .book_status    (book_status),
        .meta_engine    (meta_engine),
        .meta_feed_seq  (meta_feed_seq),
        .meta_inst_seq  (meta_inst_seq),
        .meta_session   (meta_session),
        .meta_time      (meta_time)
    );

    // ------------------------------------------------------------------------
    // Engines, with a manager stub that has no deeper levels
    // ------------------------------------------------------------------------
    wire [80:0] level [0:2*10*ENGINES-1];

    wire [ENGINES-1:0] copy_done, dirty;

    genvar e, j;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            wire        mgr_valid;
            wire [1:0]  mgr_kind;
            wire        mgr_side;
            reg  [2:0]  refill_delay = 3'd0;
            reg         refill_side_q = 1'b0;

            always @(posedge clk) begin
                refill_delay <= {refill_delay[1:0], mgr_valid && mgr_kind == 2'd2};
                if (mgr_valid && mgr_kind == 2'd2)
                    refill_side_q <= mgr_side;
            end

            book_engine book (
                .clk             (clk),
                .rst             (rst),
                .clear           (engine_clear[e]),
                .op_valid        (op_valid[e]),
                .op_ready        (op_ready[e]),
                .op_side         (op_side),
                .op_price        (op_price),
                .op_qty_delta    (op_qty_delta),
                .op_count        (op_count),
                .op_last         (op_last),
                .mgr_valid       (mgr_valid),
                .mgr_ready       (1'b1),
                .mgr_kind        (mgr_kind),
                .mgr_side        (mgr_side),
                .mgr_price       (),
                .mgr_qty         (),
                .mgr_count       (),
                .mgr_level_count (),
                .refill_valid    (refill_delay[2]),
                .refill_side     (refill_side_q),
                .refill_empty    (1'b1),
                .refill_price    (32'd0),
                .refill_qty      (32'd0),
                .refill_count    (16'd0),
                .touch           (touch[e]),
                .copy_req        (copy_req[e]),
                .copy_hold       (copy_hold),
                .copy_grant      (copy_grant[e]),
                .copy_valid      (),
                .copy_level      (),
                .copy_done       (copy_done[e]),
                .dirty           (dirty[e]),
                .boundary        (),
                .error           (engine_error[e])
            );

            for (j = 0; j < 20; j = j + 1) begin : peek
                assign level[20 * e + j] = {book.slot[j].valid_r, book.slot[j].price_r,
                                            book.slot_qty[j], book.slot_count[j]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level operation log
    // ------------------------------------------------------------------------
    reg  [3:0]  log_engine [0:4095];
    reg         log_side   [0:4095];
    reg  [31:0] log_price  [0:4095];
    reg  [32:0] log_delta  [0:4095];
    reg  [1:0]  log_count  [0:4095];
    reg         log_last   [0:4095];
    integer     ops = 0;
    integer     engine_errors = 0;
    integer     forwards = 0;
    integer     k;

    always @(posedge clk) begin
        for (k = 0; k < ENGINES; k = k + 1)
            if (op_valid[k] && op_ready[k]) begin
                log_engine[ops % 4096] = k;
                log_side[ops % 4096]   = op_side;
                log_price[ops % 4096]  = op_price;
                log_delta[ops % 4096]  = op_qty_delta;
                log_count[ops % 4096]  = op_count;
                log_last[ops % 4096]   = op_last;
                ops = ops + 1;
            end
        if (|engine_error)
            engine_errors = engine_errors + 1;
        if (manager.commit_fire && manager.d_write)
            for (k = 0; k < 4; k = k + 1)
                if (manager.slot_busy[k] && k != manager.head && manager.slot_handle[k] == manager.w_handle)
                    forwards = forwards + 1;
    end

    // accepts into the pipeline, and those in the cycle of a table write
    integer accept_cycle [0:4095];
    integer accepts = 0;
    integer paired_accepts = 0;

    always @(posedge clk)
        if (manager.issue_fire && !manager.cand_range) begin
            accept_cycle[accepts % 4096] = cycle;
            accepts = accepts + 1;
            if (manager.want_write)
                paired_accepts = paired_accepts + 1;
        end

    // one op out of the log, counted from a mark
    task expect_op(input integer index, input [3:0] engine, input side, input [31:0] price,
                   input signed [32:0] delta, input [1:0] count, input last);
        begin
            check(index < ops, "operation missing");
            if (index < ops) begin
                check(log_engine[index % 4096] == engine, "operation engine");
                check(log_side[index % 4096] == side, "operation side");
                check(log_price[index % 4096] == price, "operation price");
                check(log_delta[index % 4096] == delta, "operation quantity change");
                check(log_count[index % 4096] == count, "operation count change");
                check(log_last[index % 4096] == last, "operation op_last");
                if (log_engine[index % 4096] != engine || log_price[index % 4096] != price ||
                    log_delta[index % 4096] != delta || log_count[index % 4096] != count ||
                    log_last[index % 4096] != last)
                    $display("     op %0d: engine %0d side %0d price %0d delta %0d count %b last %b",
                             index, log_engine[index % 4096], log_side[index % 4096],
                             log_price[index % 4096], $signed(log_delta[index % 4096]),
                             log_count[index % 4096], log_last[index % 4096]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------
    function [1:0] status_of(input integer engine);
        status_of = book_status[2 * engine +: 2];
    endfunction

    task expect_status(input integer engine, input [1:0] value);
        begin
            check(status_of(engine) == value, "book status");
            if (status_of(engine) != value)
                $display("     engine %0d status %0d, expected %0d", engine, status_of(engine), value);
        end
    endtask

    // level rank r of a side, best first, as price, quantity and count
    task expect_level(input integer engine, input side, input integer rank, input [31:0] price,
                      input [31:0] quantity, input [15:0] count);
        reg [80:0] slot;
        begin
            slot = level[20 * engine + 10 * side + rank];
            check(slot[80] && slot[79:48] == price && slot[47:16] == quantity && slot[15:0] == count,
                  "book level");
            if (!(slot[80] && slot[79:48] == price && slot[47:16] == quantity && slot[15:0] == count))
                $display("     engine %0d side %0d rank %0d: valid %b %0d x %0d (%0d), expected %0d x %0d (%0d)",
                         engine, side, rank, slot[80], slot[79:48], slot[47:16], slot[15:0],
                         price, quantity, count);
        end
    endtask

    task expect_empty(input integer engine, input side, input integer rank);
        begin
            check(!level[20 * engine + 10 * side + rank][80], "book level empty");
            if (level[20 * engine + 10 * side + rank][80])
                $display("     engine %0d side %0d rank %0d holds %0d", engine, side, rank,
                         level[20 * engine + 10 * side + rank][79:48]);
        end
    endtask

    // engine holding a current entry for the handle, or -1
    function integer owner(input integer handle);
        reg [63:0] entry;
        begin
            entry = table_data[handle];
            owner = -1;
            if (entry[7:4] < ENGINES && entry[2:0] == manager.generation[entry[7:4]])
                owner = entry[7:4];
        end
    endfunction

    task expect_owner(input integer handle, input integer engine);
        begin
            check(owner(handle) == engine, "handle owner");
            if (owner(handle) != engine)
                $display("     handle %0d owned by %0d, expected %0d", handle, owner(handle), engine);
        end
    endtask

    task expect_meta(input [3:0] engine, input [63:0] feed_seq, input [31:0] inst_seq);
        begin
            @(negedge clk);
            meta_engine = engine;
            @(negedge clk);
            @(negedge clk);
            check(meta_feed_seq == feed_seq, "published feed sequence");
            check(meta_inst_seq == inst_seq, "published instrument sequence");
            if (meta_feed_seq != feed_seq || meta_inst_seq != inst_seq)
                $display("     engine %0d feed %0d inst %0d, expected %0d %0d", engine,
                         meta_feed_seq, meta_inst_seq, feed_seq, inst_seq);
        end
    endtask

    // ------------------------------------------------------------------------
    // Settling
    // ------------------------------------------------------------------------
    wire busy = (queue_read != queue_write) || snap_valid || dec_valid || manager.st_valid || !manager.drained ||
                manager.quiesce || manager.clearing || manager.replay_active;

    task settle;
        integer quiet, waited;
        begin
            quiet  = 0;
            waited = 0;
            while (quiet < 24 && waited < 20000) begin
                @(posedge clk);
                waited = waited + 1;
                quiet  = busy ? 0 : quiet + 1;
            end
            check(quiet >= 24, "pipeline settles");
        end
    endtask

    task settle_sweep;
        integer waited;
        begin
            waited = 0;
            while ((manager.sweep_busy || busy) && waited < 50000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check(!manager.sweep_busy, "generation sweep finishes");
            settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bench setup: instruments 10, 20, 30 and 40 on engines 0 to 3
    // ------------------------------------------------------------------------
    task fresh(input [8*48-1:0] name);
        begin
            test_name = name;
            rst = 1'b1;
            table_stall = 0;
            table_slip = 0;
            ring_bad = -1;
            deep_fault = {ENGINES{1'b0}};
            ps_room = 1'b1;
            copy_req = {ENGINES{1'b0}};
            queue_read = queue_write;
            snap_read  = snap_write;
            repeat (4) @(posedge clk);
            rst = 1'b0;
            repeat (2) @(posedge clk);
            #1;
            check((^{op_valid, ot_req_valid, ot_req_write, ps_req_valid, ps_req_write, engine_clear,
                     touch, dec_ready, snap_ready, book_status, manager_ack, decoder_ack}) !== 1'bx,
                  "no unknown control output after reset");
            subscribe(0, 1'b1, 16'd10);
            subscribe(1, 1'b1, 16'd20);
            subscribe(2, 1'b1, 16'd30);
            subscribe(3, 1'b1, 16'd40);
            settle_sweep;
            session(16'd1);
            settle;
        end
    endtask

    `include "handle_cases.vh"

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("handle_tb.vcd");
            $dumpvars(0, handle_tb);
        end
        run_cases;
        test_name = "page store";
        check(ring_misses == 0, "every page-store request is a ring or time word");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
