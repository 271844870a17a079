// ============================================================================
// rgmii_phy.sv    RGMII PHY model with frame scoreboard
// ============================================================================
`timescale 1ps / 10fs

module rgmii_phy #(
    parameter PORT = 0
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd,
    input            txc,
    input            tx_ctl,
    input      [3:0] txd,
    input            phy_rst_n,
    input            rx_reset,
    input            tx_reset
);
    `include "tb_common.svh"

    // ------------------------------------------------------------------------
    // Settings changed by the testbench
    // ------------------------------------------------------------------------
    real    ppm             = 0.0;
    real    skew_ps         = 2250.0;
    bit     clock_run       = 1'b1;
    bit     loopback        = 1'b0;
    bit     allow_abort     = 1'b0;
    bit     flush_on_reset  = 1'b1;
    bit     loops_unordered = 1'b0;
    bit     loops_may_lose  = 1'b0;
    real    tx_setup_ps     = 1000.0;
    real    tx_hold_ps      = 1000.0;

    // Port C of release one hands every decoded frame to the testbench
    // instead of matching it against the expected list.
    bit     capture         = 1'b0;

    // book domain reset, kept by the testbench; book_root_rise is when the
    // reset block raised it, which the transmitter sees first
    bit      book_in_reset  = 1'b0;
    realtime book_released  = 0;
    realtime book_root_rise = -1.0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    integer passes = 0;
    integer fails  = 0;

    // counter bounds, RX_FRAMES .. TX_UNDERRUNS
    longint cmin [0:7];
    longint cmax [0:7];

    integer frames_sent    = 0;
    integer frames_seen    = 0;
    integer short_gaps     = 0;
    integer frames_good    = 0;
    integer frames_aborted = 0;
    integer frames_cut     = 0;
    integer frames_lost    = 0;
    realtime last_tx_start = 0;
    realtime last_tx_end   = 0;

    localparam C_RX_FRAMES   = 0;
    localparam C_RX_FCS      = 1;
    localparam C_RX_ERRORS   = 2;
    localparam C_RX_BYTES    = 3;
    localparam C_RX_DROPPED  = 4;
    localparam C_TX_FRAMES   = 5;
    localparam C_TX_BYTES    = 6;
    localparam C_TX_UNDERRUN = 7;

    localparam KIND_GOOD = 0;
    localparam KIND_FCS  = 1;
    localparam KIND_RXER = 2;

    initial begin : clear_counts
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            cmin[k] = 0;
            cmax[k] = 0;
        end
    end

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passes = passes + 1;
        end else begin
            fails = fails + 1;
            $display("FAIL %t port %0d: %s", $realtime, PORT, message);
        end
    endtask

    // Edge monitors report failures only, so that clock edges do not swamp
    // the count of checks.
    task automatic monitor(input bit condition, input string message);
        if (!condition)
            check(1'b0, message);
    endtask

    task automatic clear_counts_model();
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            cmin[k] = 0;
            cmax[k] = 0;
        end
    endtask

    // ========================================================================
    // Receive side
    // ========================================================================
    // Stream entry: 7:0 byte, 8 RX_ER, 9 RX_DV, 10 first, 11 last,
    // 17:12 frame slot.
    logic [17:0] stream [$];

    function automatic bit stream_bit(input integer index, input integer position);
        logic [17:0] entry;
        begin
            entry      = stream[index];
            stream_bit = entry[position];
        end
    endfunction

    function automatic [5:0] stream_slot(input integer index);
        logic [17:0] entry;
        begin
            entry       = stream[index];
            stream_slot = entry[17:12];
        end
    endfunction

    // frame records, by slot
    logic [31:0] rec_seed   [0:63];
    integer      rec_length [0:63];
    integer      rec_kind   [0:63];
    integer      rec_state  [0:63];   // 0 queued, 1 on the wire, 2 done, 3 lost
    realtime     rec_end    [0:63];
    bit          rec_loop   [0:63];
    integer      rec_tag    [0:63];
    integer      next_slot = 0;
    integer      wire_slot = -1;

    task automatic count_frame(input integer slot, input integer sign, input bit floor_only);
        integer index;
        longint amount;
        begin
            case (rec_kind[slot])
                KIND_GOOD: index = C_RX_FRAMES;
                KIND_FCS:  index = C_RX_FCS;
                default:   index = C_RX_ERRORS;
            endcase
            cmin[index] = cmin[index] + sign;
            if (!floor_only)
                cmax[index] = cmax[index] + sign;
            if (rec_kind[slot] == KIND_GOOD) begin
                amount = rec_length[slot];
                cmin[C_RX_BYTES] = cmin[C_RX_BYTES] + sign * amount;
                if (!floor_only)
                    cmax[C_RX_BYTES] = cmax[C_RX_BYTES] + sign * amount;
            end
        end
    endtask

    // queue one frame, preamble to gap; an RX_ER frame with error_at below
    // zero has RX_ER on preamble byte 8 + error_at (the SFD at -1)
    task automatic send_frame(input [31:0] seed, input integer length, input integer kind,
                              input integer error_at, input integer gap);
        integer      slot;
        integer      k;
        reg   [31:0] fcs;
        reg   [17:0] entry;
        begin
            slot             = next_slot;
            next_slot        = (next_slot + 1) % 64;
            rec_seed[slot]   = seed;
            rec_length[slot] = length;
            rec_kind[slot]   = kind;
            rec_state[slot]  = 0;
            rec_end[slot]    = 0;
            rec_loop[slot]   = loopback;
            rec_tag[slot]    = -1;

            for (k = 0; k < 7; k = k + 1)
                stream.push_back({slot[5:0], 1'b0, (k == 0), 1'b1, (kind == KIND_RXER && error_at == k - 8), 8'h55});
            stream.push_back({slot[5:0], 2'b00, 1'b1, (kind == KIND_RXER && error_at == -1), 8'hD5});
            for (k = 0; k < length; k = k + 1) begin
                entry = {slot[5:0], 2'b00, 1'b1, (kind == KIND_RXER && k == error_at), frame_byte(seed, k)};
                stream.push_back(entry);
            end
            fcs = frame_crc(seed, length);
            if (kind == KIND_FCS)
                fcs = fcs ^ 32'h00010000;
            for (k = 0; k < 4; k = k + 1)
                stream.push_back({slot[5:0], (k == 3), 1'b0, 2'b10, fcs[8*k +: 8]});
            for (k = 0; k < gap; k = k + 1)
                stream.push_back({6'd0, 4'b0000, 8'hDD});

            count_frame(slot, 1, 1'b0);
            if (loopback) begin
                if (kind == KIND_GOOD)
                    expect_frame(seed, length, 0, loops_may_lose, loops_unordered, 1'b0, slot);
                else if (kind == KIND_FCS)
                    expect_frame(seed, length, 1, loops_may_lose, loops_unordered, 1'b0, slot);
                else
                    expect_frame(seed, length, 2, 1'b1, loops_unordered, 1'b0, slot);
            end
            frames_sent = frames_sent + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Raw frames
    // ------------------------------------------------------------------------
    // The caller fills raw_bytes with the frame from the destination MAC to
    // the FCS and sends it as it is. RX_ER goes on data byte error_at or on
    // preamble byte preamble_error (7 the SFD), -1 for neither. Each frame
    // carries a tag, and the rising receive clock edge that takes its first
    // preamble nibble is reported through started_tag, started_time and the
    // count starts.
    reg   [7:0] raw_bytes [0:2047];
    integer     started_tag  = -1;
    realtime    started_time = 0;
    integer     starts       = 0;

    task automatic send_raw(input integer length, input bit fcs_good, input integer error_at,
                            input integer preamble_error, input integer gap, input integer tag);
        integer      slot;
        integer      k;
        reg   [17:0] entry;
        begin
            slot             = next_slot;
            next_slot        = (next_slot + 1) % 64;
            rec_seed[slot]   = 32'd0;
            rec_length[slot] = length - 4;
            rec_kind[slot]   = error_at >= 0 || preamble_error >= 0 ? KIND_RXER :
                               fcs_good ? KIND_GOOD : KIND_FCS;
            rec_state[slot]  = 0;
            rec_end[slot]    = 0;
            rec_loop[slot]   = 1'b0;
            rec_tag[slot]    = tag;

            for (k = 0; k < 7; k = k + 1)
                stream.push_back({slot[5:0], 1'b0, (k == 0), 1'b1, (k == preamble_error), 8'h55});
            stream.push_back({slot[5:0], 2'b00, 1'b1, (preamble_error == 7), 8'hD5});
            for (k = 0; k < length; k = k + 1) begin
                entry = {slot[5:0], (k == length - 1), 1'b0, 1'b1, (k == error_at), raw_bytes[k]};
                stream.push_back(entry);
            end
            for (k = 0; k < gap; k = k + 1)
                stream.push_back({6'd0, 4'b0000, 8'hDD});

            count_frame(slot, 1, 1'b0);
            frames_sent = frames_sent + 1;
        end
    endtask

    // A link loss leaves the rest of the frame on the wire unsent, so the MAC
    // sees the frame end early with a bad FCS.
    task automatic cut_wire();
        if (wire_slot >= 0 && rec_state[wire_slot] == 1) begin
            lose_frame(wire_slot, 1'b0);
            flush_frame(wire_slot);
        end
    endtask

    // idle gap in the stream
    task automatic send_idle(input integer cycles);
        integer k;
        for (k = 0; k < cycles; k = k + 1)
            stream.push_back({6'd0, 4'b0000, 8'hDD});
    endtask

    task automatic wait_idle();
        while (stream.size() != 0 || (clock_run && !phy_rst_n))
            #(100_000);
    endtask

    function automatic integer pending();
        pending = stream.size();
    endfunction

    // A lost frame leaves the counters untouched, and its looped copy may be
    // cut or missing.
    task automatic lose_frame(input integer slot, input bit certain);
        begin
            if (rec_state[slot] == 3)
                return;
            if (certain) begin
                count_frame(slot, -1, 1'b0);
                rec_state[slot] = 3;
                frames_lost     = frames_lost + 1;
            end else begin
                count_frame(slot, -1, 1'b1);
            end
            if (rec_loop[slot])
                mark_cut(slot, certain);
        end
    endtask

    // drop the rest of the frame on the wire
    task automatic flush_frame(input integer slot);
        reg [17:0] entry;
        begin
            while (stream.size() != 0 && stream_slot(0) == slot[5:0] && !stream_bit(0, 10))
                entry = stream.pop_front();
            while (stream.size() != 0 && stream_slot(0) == 6'd0 && !stream_bit(0, 9))
                entry = stream.pop_front();
        end
    endtask

    // A stopped clock or PHY reset leaves the looped copy without data for
    // about 1 us before the receive reset, so it may end as an underrun.
    bit source_stopped = 1'b0;

    // receive domain reset, PHY reset or stopped clock
    task automatic domain_lost();
        integer slot;
        for (slot = 0; slot < 64; slot = slot + 1) begin
            if (rec_state[slot] == 1)
                lose_frame(slot, 1'b1);
            else if (rec_state[slot] == 2 && $realtime - rec_end[slot] < 400_000)
                lose_frame(slot, 1'b0);
        end
    endtask

    always @(posedge rx_reset) domain_lost();

    always @(negedge rx_reset)
        if (flush_on_reset && wire_slot >= 0 && rec_state[wire_slot] == 3)
            flush_frame(wire_slot);

    // ------------------------------------------------------------------------
    // Receive clock and data
    // ------------------------------------------------------------------------
    // Edges are placed on an ideal grid from the last restart so the drift is
    // exact over any run length.
    realtime origin;
    longint  edge_count;
    reg [17:0] current;

    initial begin : receive_driver
        realtime half_period;
        realtime next_edge;
        realtime data_time;
        rxc        = 1'b0;
        rx_ctl     = 1'b0;
        rxd        = 4'hD;
        current    = {6'd0, 4'b0000, 8'hDD};
        origin     = 0;
        edge_count = 0;
        #(1000);
        origin = $realtime;
        forever begin
            if ((!clock_run || !phy_rst_n) && !rxc) begin
                rx_ctl = 1'b0;
                rxd    = 4'hD;
                source_stopped = 1'b1;
                domain_lost();
                source_stopped = 1'b0;
                if (wire_slot >= 0)
                    flush_frame(wire_slot);
                wait (clock_run && phy_rst_n);
                origin     = $realtime;
                edge_count = 0;
            end
            half_period = 4000.0 / (1.0 + ppm * 1.0e-6);
            next_edge   = origin + (edge_count + 1) * half_period;
            data_time   = next_edge - skew_ps;
            if (data_time > $realtime)
                #(data_time - $realtime);
            if (!rxc) begin
                if (stream.size() != 0)
                    current = stream.pop_front();
                else
                    current = {6'd0, 4'b0000, 8'hDD};
                take_entry(current);
                rx_ctl = current[9];
                rxd    = current[3:0];
            end else begin
                rx_ctl = current[9] ^ current[8];
                rxd    = current[7:4];
            end
            if (next_edge > $realtime)
                #(next_edge - $realtime);
            rxc        = ~rxc;
            edge_count = edge_count + 1;
        end
    end

    task automatic take_entry(input [17:0] entry);
        integer slot;
        begin
            slot = entry[17:12];
            if (!entry[9])
                return;
            if (entry[10]) begin
                wire_slot = slot;
                if (rec_state[slot] == 0)
                    rec_state[slot] = 1;
                started_tag  = rec_tag[slot];
                started_time = $realtime + skew_ps;
                starts       = starts + 1;
                if (rx_reset)
                    lose_frame(slot, 1'b1);
                // The receive FIFO is also reset with the book domain, and
                // a frame whose SFD meets that reset is dropped whole.
                else if (book_in_reset || $realtime - book_released < 100_000)
                    lose_frame(slot, 1'b0);
            end
            if (entry[11]) begin
                if (rec_state[slot] == 1)
                    rec_state[slot] = 2;
                rec_end[slot] = $realtime;
            end
        end
    endtask

    // ========================================================================
    // Transmit side
    // ========================================================================
    // Expected entry: 31:0 seed, 47:32 length, 53:48 slot, 55:54 ending
    // (0 good, 1 aborted, 2 not good), 56 may be missing, 57 order free,
    // 58 host frame, 59 cut on the receive side, 60 ending unknown, 61 source
    // stopped.
    logic [63:0] expected [$];

    // Element access through functions, since Icarus takes no bit select
    // on a queue element.
    function automatic logic [63:0] expected_entry(input integer index);
        expected_entry = expected[index];
    endfunction

    function automatic bit expected_bit(input integer index, input integer position);
        logic [63:0] entry;
        begin
            entry        = expected[index];
            expected_bit = entry[position];
        end
    endfunction

    function automatic [31:0] expected_field(input integer index, input integer low, input integer width);
        logic [63:0] entry;
        begin
            entry          = expected[index] >> low;
            expected_field = entry[31:0] & ((64'd1 << width) - 1);
        end
    endfunction

    // flags: 0 may be missing, 1 cut, 2 ending unknown, 3 source stopped
    // (bits 56, 59, 60, 61)
    task automatic flag_expected(input integer index, input [3:0] flags);
        logic [63:0] entry;
        begin
            entry = expected[index];
            if (flags[0])
                entry[56] = 1'b1;
            if (flags[1])
                entry[59] = 1'b1;
            if (flags[2])
                entry[60] = 1'b1;
            if (flags[3])
                entry[61] = 1'b1;
            expected[index] = entry;
        end
    endtask

    task automatic expect_frame(input [31:0] seed, input integer length, input integer ending,
                                input bit may_lose, input bit order_free, input bit host,
                                input integer slot);
        logic [63:0] entry;
        begin
            entry = 64'd0;
            entry[31:0]  = seed;
            entry[47:32] = length[15:0];
            entry[53:48] = slot[5:0];
            entry[55:54] = ending[1:0];
            entry[56]    = may_lose;
            entry[57]    = order_free;
            entry[58]    = host;
            expected.push_back(entry);
        end
    endtask

    task automatic expect_host(input [31:0] seed, input integer length, input bit order_free);
        expect_frame(seed, length, 0, 1'b0, order_free, 1'b1, 63);
    endtask

    task automatic mark_cut(input integer slot, input bit certain);
        integer k;
        for (k = 0; k < expected.size(); k = k + 1)
            if (!expected_bit(k, 58) && expected_field(k, 48, 6) == slot[5:0])
                flag_expected(k, (certain ? 4'b0011 : 4'b0101) | {source_stopped, 3'b000});
    endtask

    // every expected frame has been seen, or may be missing
    task automatic expect_done(input string context_name);
        integer k;
        begin
            for (k = 0; k < expected.size(); k = k + 1)
                check(expected_bit(k, 56), $sformatf("%s: frame seed %08h length %0d never transmitted",
                                                      context_name, expected_field(k, 0, 32),
                                                      expected_field(k, 32, 16)));
            expected.delete();
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit decoder
    // ------------------------------------------------------------------------
    reg   [7:0] frame [0:16383];
    integer     frame_length = 0;
    bit         in_frame     = 1'b0;
    integer     idle_cycles  = 1000;
    bit         reset_seen   = 1'b1;
    bit         rise_ctl;
    reg   [3:0] rise_data;
    realtime    last_data_change = 0;
    realtime    last_clock_edge  = 0;
    realtime    last_rise        = 0;
    bit         txc_seen         = 1'b0;

    // Decode time of each byte of the frame on the wire, and the outcome of
    // the last frame: ending 0 good, 1 complemented, 2 neither, 3 the FCS
    // complemented from byte fcs_correct on (a frame cut by a book reset
    // while its FCS was leaving).
    realtime byte_time [0:2047];
    integer  last_ending      = 0;
    integer  last_fcs_correct = 0;
    integer  last_data_length = 0;
    realtime last_fcs_time    = 0;
    bit      last_relayed     = 1'b0;

    // Timing checks pause around resets, when the clock and data may stop
    // at any point of the cycle.
    realtime quiet_until = 1_000_000;

    always @(tx_reset) begin
        quiet_until = $realtime + 100_000;
        if (tx_reset) begin
            reset_seen = 1'b1;
            if (in_frame) begin
                in_frame    = 1'b0;
                idle_cycles = 0;
                decode_frame();
            end
            #(20_000);
            monitor(!tx_ctl || !tx_reset, "TX_EN high while the tx domain is in reset");
        end
    end

    task automatic quiet(input realtime span);
        if ($realtime + span > quiet_until)
            quiet_until = $realtime + span;
    endtask

    always @(txd or tx_ctl) begin
        if (txc_seen && $realtime >= quiet_until && $realtime - last_clock_edge < tx_hold_ps)
            monitor(1'b0, $sformatf("transmit data hold %0.0f ps after txc edge",
                                  $realtime - last_clock_edge));
        last_data_change = $realtime;
    end

    always @(posedge txc) begin
        if (txc_seen && $realtime >= quiet_until &&
            ($realtime - last_rise < 7990 || $realtime - last_rise > 8010))
            monitor(1'b0, $sformatf("txc period %0.0f ps", $realtime - last_rise));
        if (txc_seen && $realtime >= quiet_until && $realtime - last_data_change < tx_setup_ps)
            monitor(1'b0, $sformatf("transmit data setup %0.0f ps before rising txc",
                                  $realtime - last_data_change));
        last_rise       = $realtime;
        last_clock_edge = $realtime;
        txc_seen        = 1'b1;
        rise_ctl        = tx_ctl;
        rise_data       = txd;
    end

    always @(negedge txc) begin
        if ($realtime >= quiet_until && $realtime - last_data_change < tx_setup_ps)
            monitor(1'b0, $sformatf("transmit data setup %0.0f ps before falling txc",
                                  $realtime - last_data_change));
        last_clock_edge = $realtime;
        if (!tx_reset)
            transmit_cycle(rise_ctl, rise_ctl ^ tx_ctl, {txd, rise_data});
    end

    // captured frame: bytes in frame[8 ..], FCS excluded from the length
    integer  capture_length   = 0;
    integer  capture_ending   = 0;
    realtime capture_start    = 0;
    integer  captures         = 0;
    realtime frame_start_edge = 0;

    task automatic transmit_cycle(input bit enable, input bit error, input [7:0] data);
        if (enable) begin
            if (!in_frame) begin
                in_frame      = 1'b1;
                frame_length  = 0;
                last_tx_start = $realtime;
                frame_start_edge = last_rise;
                // a relayed frame may be followed by a gap of eight bytes
                if (!reset_seen) begin
                    check(idle_cycles >= (last_relayed ? 8 : 12),
                          $sformatf("inter-frame gap of %0d bytes after a %s frame", idle_cycles,
                                    last_relayed ? "looped" : "host"));
                    if (idle_cycles < 12)
                        short_gaps = short_gaps + 1;
                end
                reset_seen = 1'b0;
            end
            if (error)
                monitor(1'b0, "TX_ER asserted");
            if (frame_length < 2048)
                byte_time[frame_length] = $realtime;
            if (frame_length < 16384)
                frame[frame_length] = data;
            frame_length = frame_length + 1;
        end else begin
            if (in_frame) begin
                in_frame    = 1'b0;
                last_tx_end = $realtime;
                idle_cycles = 1;
                decode_frame();
            end else if (idle_cycles < 1000) begin
                idle_cycles = idle_cycles + 1;
            end
        end
    endtask

    // Every pending expectation may now be cut or missing.
    task automatic loosen_expected();
        integer k;
        for (k = 0; k < expected.size(); k = k + 1)
            flag_expected(k, 4'b0101);
    endtask

    // Host frames and looped frames already on the receive wire may be cut
    // or missing; frames still queued keep their expectation.
    task automatic loosen_started();
        integer k;
        for (k = 0; k < expected.size(); k = k + 1)
            if (expected_bit(k, 58) || rec_state[expected_field(k, 48, 6)] != 0)
                flag_expected(k, 4'b0101);
    endtask

    // time left of the frame now on the receive wire
    function automatic real wire_left();
        integer k;
        begin
            k = 0;
            if (wire_slot >= 0 && rec_state[wire_slot] == 1)
                while (k < stream.size() && stream_slot(k) == wire_slot[5:0] &&
                       !(k > 0 && stream_bit(k, 10)))
                    k = k + 1;
            wire_left = k * 8000.0;
        end
    endfunction

    // Counters restart from zero at a book reset; frames near it may or may
    // not be counted.
    task automatic book_reset_counts();
        integer slot;
        begin
            clear_counts_model();
            for (slot = 0; slot < 64; slot = slot + 1)
                if (rec_state[slot] == 1 || (rec_state[slot] == 2 && $realtime - rec_end[slot] < 400_000)) begin
                    count_frame(slot, 1, 1'b0);
                    count_frame(slot, -1, 1'b1);
                    cmax[C_RX_DROPPED] = cmax[C_RX_DROPPED] + 1;
                end
            loosen_started();
        end
    endtask

    function automatic bit frame_matches(input logic [63:0] entry, input integer data_length,
                                         input integer ending);
        integer length;
        integer wire_length;
        integer k;
        integer limit;
        reg [7:0] wanted;
        begin
            length      = entry[47:32];
            wire_length = (length < 60) ? 60 : length;
            frame_matches = 1'b1;
            if (entry[59] || entry[60]) begin
                if (entry[59] && ending == 0)
                    frame_matches = 1'b0;
                if (data_length > wire_length)
                    frame_matches = 1'b0;
                limit = (data_length < length) ? data_length : length;
            end else begin
                if (data_length != wire_length)
                    frame_matches = 1'b0;
                if (entry[55:54] == 0 && ending != 0)
                    frame_matches = 1'b0;
                if (entry[55:54] != 0 && ending != 1)
                    frame_matches = 1'b0;
                limit = (entry[55:54] == 2) ? 0 : data_length;
            end
            for (k = 0; k < limit && frame_matches; k = k + 1) begin
                wanted = (k < length) ? frame_byte(entry[31:0], k) : 8'h00;
                if (frame[8 + k] !== wanted)
                    frame_matches = 1'b0;
            end
        end
    endfunction

    task automatic decode_frame();
        integer     k;
        integer     data_length;
        integer     ending;
        integer     found;
        bit         stop;
        bit         cut_allowed;
        bit         in_order;
        bit         count_open;
        reg  [31:0] crc;
        reg  [31:0] fcs;
        logic [63:0] entry;
        begin
            frames_seen = frames_seen + 1;
            cut_allowed = tx_reset;

            // The book domain counts a frame from a pulse that a book reset
            // clears, and the source side stays cleared two tx cycles after it.
            count_open = book_in_reset || $realtime - book_released < 100_000;

            // preamble and SFD
            if (frame_length < 8 + 4) begin
                check(cut_allowed, $sformatf("frame of %0d bytes on the wire", frame_length));
                frames_cut = frames_cut + 1;
                cmax[C_TX_FRAMES] = cmax[C_TX_FRAMES] + 1;
                return;
            end
            stop = 1'b0;
            for (k = 0; k < 7; k = k + 1)
                if (frame[k] !== 8'h55)
                    stop = 1'b1;
            check(!stop && frame[7] === 8'hD5,
                  $sformatf("preamble and SFD %02h %02h %02h %02h %02h %02h %02h %02h",
                            frame[0], frame[1], frame[2], frame[3], frame[4], frame[5],
                            frame[6], frame[7]));

            // FCS
            data_length = frame_length - 12;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < data_length; k = k + 1)
                crc = crc32_step(crc, frame[8 + k]);
            crc = ~crc;
            fcs = {frame[8 + data_length + 3], frame[8 + data_length + 2],
                   frame[8 + data_length + 1], frame[8 + data_length]};
            if (fcs === crc)
                ending = 0;
            else if (fcs === ~crc)
                ending = 1;
            else
                ending = 2;
            if (ending == 0)
                frames_good = frames_good + 1;
            else if (ending == 1)
                frames_aborted = frames_aborted + 1;
            last_fcs_correct = (ending == 0) ? 4 : 0;
            if (ending == 2)
                for (k = 1; k < 4; k = k + 1)
                    if ((fcs & ((32'd1 << (8 * k)) - 1)) === (crc & ((32'd1 << (8 * k)) - 1)) &&
                        (fcs >> (8 * k)) === (~crc >> (8 * k)))
                        last_fcs_correct = k;
            last_ending      = (ending == 2 && last_fcs_correct != 0) ? 3 : ending;
            last_data_length = data_length;
            last_fcs_time    = (8 + data_length < 2048) ? byte_time[8 + data_length] : 0;
            last_relayed     = 1'b0;

            // A book reset cuts a frame whose FCS is leaving from the byte
            // at which the transmitter sees it, so the rest is complemented.
            if (last_ending == 3 && (count_open || book_root_rise > last_tx_start)) begin
                ending = 1;
                frames_aborted = frames_aborted + 1;
            end

            if (capture) begin
                capture_length = data_length;
                capture_ending = ending;
                capture_start  = frame_start_edge;
                captures       = captures + 1;
                return;
            end

            // match against the expected frames
            // An order-free frame may overtake any other, so it is looked for
            // past the first frame that must come in order.
            found    = -1;
            in_order = 1'b1;
            for (k = 0; k < expected.size() && found < 0; k = k + 1) begin
                if ((in_order || expected_bit(k, 57)) && frame_matches(expected[k], data_length, ending))
                    found = k;
                else if (!(expected_bit(k, 56) || expected_bit(k, 57)))
                    in_order = 1'b0;
            end

            // Frames skipped by an in-order frame are gone. Those skipped by
            // an order-free frame, or free themselves, may still come.
            if (found >= 0) begin
                entry = expected[found];
                if (!entry[57])
                    for (k = found - 1; k >= 0; k = k - 1)
                        if (expected_bit(k, 56) && !expected_bit(k, 57))
                            expected.delete(k);
                found = 0;
                while (expected[found] !== entry)
                    found = found + 1;
                expected.delete(found);
                last_relayed = !entry[58];
                check(ending != 2, "looped frame ends with a bad FCS that is not the complement");
                if (!(entry[59] || entry[60]))
                    check(data_length >= 60, $sformatf("frame of %0d bytes not padded", data_length));
                cmax[C_TX_FRAMES] = cmax[C_TX_FRAMES] + 1;
                if (!entry[60])
                    cmin[C_TX_FRAMES] = cmin[C_TX_FRAMES] + 1;
                if (entry[59] || entry[60]) begin
                    cmax[C_TX_BYTES] = cmax[C_TX_BYTES] + ((entry[47:32] < 60) ? 60 : entry[47:32]);
                    // A looped frame cut by a receive reset ends with an
                    // abort word, which is not an underrun (interface
                    // section 2.2). A stopped source or an unknown ending
                    // may be one.
                    if (ending != 0 && (entry[60] || entry[61]))
                        cmax[C_TX_UNDERRUN] = cmax[C_TX_UNDERRUN] + 1;
                    if (ending == 0) begin
                        if (!count_open)
                            cmin[C_TX_BYTES] = cmin[C_TX_BYTES] + data_length;
                        cmax[C_TX_BYTES] = cmax[C_TX_BYTES] - ((entry[47:32] < 60) ? 60 : entry[47:32])
                                           + data_length;
                    end
                end else begin
                    cmin[C_TX_BYTES] = cmin[C_TX_BYTES] + data_length;
                    cmax[C_TX_BYTES] = cmax[C_TX_BYTES] + data_length;
                end
            end else if (ending != 0 && (cut_allowed || (ending == 1 && allow_abort))) begin
                // frame cut by a reset of the transmit or book side, or a
                // looped frame cut on the receive side, which may be followed
                // by a short gap
                frames_cut   = frames_cut + 1;
                last_relayed = 1'b1;
                cmax[C_TX_FRAMES]   = cmax[C_TX_FRAMES] + 1;
                cmax[C_TX_BYTES]    = cmax[C_TX_BYTES] + data_length;
                cmax[C_TX_UNDERRUN] = cmax[C_TX_UNDERRUN] + 1;
                check(1'b1, "");
            end else begin
                check(1'b0, $sformatf("unexpected frame, %0d data bytes, %s FCS, first bytes %02h%02h%02h%02h%02h%02h, %0d expected pending",
                                      data_length, ending == 0 ? "good" : ending == 1 ? "complemented" : "bad",
                                      frame[8], frame[9], frame[10], frame[11], frame[12], frame[13],
                                      expected.size()));
                if (expected.size() != 0)
                    $display("     head of expected: seed %08h length %0d ending %0d flags %b",
                             expected_field(0, 0, 32), expected_field(0, 32, 16), expected_field(0, 54, 2),
                             expected_field(0, 56, 5));
                cmax[C_TX_FRAMES] = cmax[C_TX_FRAMES] + 1;
                cmin[C_TX_FRAMES] = cmin[C_TX_FRAMES] + 1;
                cmin[C_TX_BYTES]  = cmin[C_TX_BYTES] + data_length;
                cmax[C_TX_BYTES]  = cmax[C_TX_BYTES] + data_length;
            end
        end
    endtask
endmodule
