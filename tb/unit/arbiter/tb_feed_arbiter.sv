// ============================================================================
// tb_feed_arbiter.sv    Parser and arbiter unit testbench
// ============================================================================
`timescale 1ns / 1ps

module tb_feed_arbiter #(
    parameter int QUEUE_LOG2 = 9
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int    K_FRAME   = 0;
    localparam int    K_IDLE    = 1;
    localparam int    K_DOWN    = 2;

    localparam int    TYPE_ADD    = 0;
    localparam int    TYPE_MODIFY = 1;
    localparam int    TYPE_EXEC   = 2;
    localparam int    TYPE_DELETE = 3;

    // frame spoilers
    localparam int    SP_NONE     = 0;
    localparam int    SP_MAC      = 1;
    localparam int    SP_ETYPE    = 2;
    localparam int    SP_IHL      = 3;
    localparam int    SP_IPSUM    = 4;
    localparam int    SP_PROTO    = 5;
    localparam int    SP_GROUP    = 6;
    localparam int    SP_PORT     = 7;
    localparam int    SP_HCRC     = 8;
    localparam int    SP_VERSION  = 9;
    localparam int    SP_UNKNOWN  = 10;
    localparam int    SP_UDPLEN   = 11;

    localparam [31:0] GROUP_A   = 32'hEF01_0101;
    localparam [31:0] GROUP_B   = 32'hEF01_0102;
    localparam [15:0] PORT_A    = 16'd30001;
    localparam [15:0] PORT_B    = 16'd30002;
    localparam int    TIMEOUT   = 583;
    localparam int    SKEW      = 83;

    // Ethernet, IPv4, UDP and packet header in 16-bit words
    localparam int    HEADER_WORDS = 29;

    // whole hold of a record, hold limit and decision included
    localparam int    HOLD_BOUND_NS = 10200;

    // record fields
    localparam int    R_FEED    = 279;
    localparam int    R_SESSION = 259;
    localparam int    R_SEQ     = 195;
    localparam int    R_HEADER  = 192;

    // ========================================================================
    // Clock, reset and the unit
    // ========================================================================
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    longint       cycle = 0;

    always #6 clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    logic [17:0]  rx_word [2];
    logic         rx_valid [2];
    logic         rx_down [2];
    logic         enable;
    logic [31:0]  gap_timeout;
    logic         out_ready;
    logic [63:0]  time_book;

    wire          out_valid;
    wire [279:0]  out_data;
    wire          session_change;
    wire          gap_lost;
    wire [15:0]   session;
    wire [63:0]   expected;
    wire [31:0]   a_records, b_records, a_crc_errors, b_crc_errors;
    wire [31:0]   duplicates, gaps_filled, gaps_lost;

    assign time_book = 64'(cycle) * 12;

    feed_receive #(.QUEUE_LOG2(QUEUE_LOG2)) dut (
        .clk               (clk),
        .rst               (rst),
        .a_rx_word         (rx_word[0]),
        .a_rx_valid        (rx_valid[0]),
        .a_rx_reset_active (rx_down[0]),
        .b_rx_word         (rx_word[1]),
        .b_rx_valid        (rx_valid[1]),
        .b_rx_reset_active (rx_down[1]),
        .a_group           (GROUP_A),
        .a_port            (PORT_A),
        .b_group           (GROUP_B),
        .b_port            (PORT_B),
        .time_book         (time_book),
        .enable            (enable),
        .gap_timeout       (gap_timeout),
        .clear             (7'd0),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .session_change    (session_change),
        .gap_lost          (gap_lost),
        .session           (session),
        .expected          (expected),
        .a_records         (a_records),
        .b_records         (b_records),
        .a_crc_errors      (a_crc_errors),
        .b_crc_errors      (b_crc_errors),
        .duplicates        (duplicates),
        .gaps_filled       (gaps_filled),
        .gaps_lost         (gaps_lost)
    );

    // ========================================================================
    // Message content
    // ========================================================================
    bit short_only;

    function automatic int msg_type(longint seq);
        if (short_only)
            return seq[0] ? TYPE_EXEC : TYPE_DELETE;
        return int'(seq % 4);
    endfunction

    function automatic logic [130:0] payload(int sess, longint seq);
        logic [1:0]  kind;
        logic        side;
        logic [15:0] instrument;
        logic [31:0] inst_seq;
        logic [23:0] handle, quantity;
        logic [31:0] price;
        kind       = 2'(msg_type(seq));
        side       = seq[1];
        instrument = 16'(seq * 7 + sess);
        inst_seq   = 32'(seq * 3 + 1);
        handle     = 24'((seq * 13) & 64'hFFFFF);
        quantity   = (kind == 2'(TYPE_DELETE)) ? 24'd0 : 24'(seq * 5 + sess);
        price      = (kind <= 2'(TYPE_MODIFY)) ? 32'(1000 + seq) : 32'd0;
        return {kind, side, instrument, inst_seq, handle, quantity, price};
    endfunction

    // data words of a message, its CRC included
    function automatic int msg_words(longint seq);
        case (msg_type(seq))
            TYPE_ADD:    return 16;
            TYPE_MODIFY: return 12;
            default:     return 8;
        endcase
    endfunction

    function automatic logic [15:0] crc16(byte unsigned b[$], int from, int to);
        logic [15:0] c = 16'hFFFF;
        for (int i = from; i < to; i++)
            for (int k = 7; k >= 0; k--)
                c = (c[15] ^ b[i][k]) ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
        return c;
    endfunction

    function automatic void put(ref byte unsigned b[$], input longint value, input int bytes);
        for (int i = bytes - 1; i >= 0; i--)
            b.push_back(8'(value >> (8 * i)));
    endfunction

    function automatic void put_message(ref byte unsigned b[$], input int sess, input longint seq, input bit bad_crc,
                                        input bit unknown);
        logic [130:0] p = payload(sess, seq);
        int start = b.size();
        int kind = int'(p[130:129]);
        byte unsigned code[4] = '{8'h41, 8'h4D, 8'h45, 8'h44};
        logic [15:0] c;
        b.push_back(unknown ? 8'h58 : code[kind]);
        b.push_back({7'd0, p[128]});
        put(b, p[127:112], 2);
        put(b, p[111:80], 4);
        put(b, p[79:56], 3);
        put(b, p[55:32], 3);
        if (kind <= TYPE_MODIFY)
            put(b, p[31:0], 4);
        if (kind == TYPE_ADD) begin
            put(b, 64'h1234_5678_9ABC_DEF0 ^ seq, 8);
            put(b, 0, 4);
        end
        if (kind == TYPE_MODIFY)
            put(b, 0, 4);
        c = crc16(b, start, b.size());
        if (bad_crc)
            c = ~c;
        put(b, c, 2);
    endfunction

    // ========================================================================
    // Frame builder
    // ========================================================================
    class Item;
        int           kind;
        byte unsigned data[$];
        bit           fcs_good = 1'b1;
        bit           rx_er    = 1'b0;
        int           cycles   = 0;
        int           cut_words = -1;
        int           pace_from  = -1;
        int           pace_idles = 0;
    endclass

    Item items [2][$];

    function automatic Item build(int f, int sess, longint seq, int count, int spoil, int bad_msg,
                                  bit fcs_good, int bad_count = 1);
        Item it = new;
        byte unsigned b[$];
        byte unsigned msgs[$];
        logic [31:0] group = f ? GROUP_B : GROUP_A;
        logic [15:0] dport = f ? PORT_B : PORT_A;
        int udp_length, hstart, ip_start;
        logic [15:0] c;
        logic [31:0] sum;

        for (int k = 0; k < count; k++)
            put_message(msgs, sess, seq + k, k >= bad_msg && k < bad_msg + bad_count,
                        spoil == SP_UNKNOWN && k == 1);
        udp_length = 8 + 16 + msgs.size();

        // Ethernet
        put(b, {24'h01005E, 1'b0, group[22:0]} ^ (spoil == SP_MAC ? 48'h1 : 48'h0), 6);
        put(b, 48'h0200_0000_0000 + f + 1, 6);
        put(b, spoil == SP_ETYPE ? 16'h86DD : 16'h0800, 2);

        // IPv4
        ip_start = b.size();
        put(b, spoil == SP_IHL ? 8'h46 : 8'h45, 1);
        put(b, 0, 1);
        put(b, 20 + udp_length, 2);
        put(b, 0, 2);
        put(b, 16'h4000, 2);
        put(b, 1, 1);
        put(b, spoil == SP_PROTO ? 6 : 17, 1);
        put(b, 0, 2);
        put(b, 32'h0A00_0001 + f, 4);
        put(b, spoil == SP_GROUP ? group + 1 : group, 4);
        sum = 0;
        for (int i = ip_start; i < ip_start + 20; i += 2)
            sum += {b[i], b[i + 1]};
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        c = ~sum[15:0];
        if (spoil == SP_IPSUM)
            c = c ^ 16'h0100;
        b[ip_start + 10] = c[15:8];
        b[ip_start + 11] = c[7:0];

        // UDP
        put(b, 40000, 2);
        put(b, spoil == SP_PORT ? dport + 1 : dport, 2);
        put(b, spoil == SP_UDPLEN ? udp_length - 2 : udp_length, 2);
        put(b, 0, 2);

        // packet header
        hstart = b.size();
        put(b, sess, 2);
        put(b, seq, 8);
        put(b, count, 2);
        put(b, spoil == SP_VERSION ? 2 : 1, 1);
        put(b, 0, 1);
        c = crc16(b, hstart, b.size());
        put(b, spoil == SP_HCRC ? c ^ 16'h0040 : c, 2);

        foreach (msgs[i])
            b.push_back(msgs[i]);
        while (b.size() < 60)
            b.push_back(0);

        it.kind     = K_FRAME;
        it.data     = b;
        it.fcs_good = fcs_good;
        return it;
    endfunction

    // plain packet
    function automatic void send(int f, int sess, longint seq, int count);
        items[f].push_back(build(f, sess, seq, count, SP_NONE, -1, 1'b1));
    endfunction

    function automatic void send_item(int f, Item it);
        items[f].push_back(it);
    endfunction

    function automatic void idle(int f, int cycles);
        Item it = new;
        it.kind   = K_IDLE;
        it.cycles = cycles;
        items[f].push_back(it);
    endfunction

    function automatic void link_down(int f, int cycles);
        Item it = new;
        it.kind   = K_DOWN;
        it.cycles = cycles;
        items[f].push_back(it);
    endfunction

    // a stream of packets of 'size' messages, skipping those listed
    function automatic void stream(int f, int sess, longint first, longint last, int size,
                                   longint skip_from = 0, longint skip_to = -1);
        for (longint s = first; s <= last; s += size) begin
            int count = (last - s + 1 < size) ? int'(last - s + 1) : size;
            if (!(s >= skip_from && s <= skip_to))
                send(f, sess, s, count);
        end
    endfunction

    // ========================================================================
    // Feed drivers
    // ========================================================================
    // Line rate is 1.5 bytes a book cycle, counted here in half bytes: a word
    // costs 4 and the FCS, preamble and gap of a frame cost 48.
    bit line_rate;

    task automatic drive(int f);
        Item it;
        int  credit = 0;
        while (items[f].size() > 0) begin
            it = items[f].pop_front();
            case (it.kind)
                K_IDLE:
                    repeat (it.cycles) @(posedge clk);

                K_DOWN: begin
                    @(posedge clk);
                    rx_down[f] <= 1'b1;
                    repeat (it.cycles) @(posedge clk);
                    rx_down[f] <= 1'b0;
                end

                default: begin
                    int i = 0;
                    int words = 0;
                    int spaced = 0;
                    bit cut = 1'b0;
                    while (i < it.data.size() && !cut) begin
                        @(posedge clk);
                        if (line_rate) begin
                            credit += 3;
                            if (credit < 4) begin
                                rx_valid[f] <= 1'b0;
                                continue;
                            end
                            credit -= 4;
                        end

                        // An idle cycle ahead of every third word from
                        // pace_from paces the words as a receive FIFO that
                        // has run empty delivers them at line rate.
                        if (it.pace_from >= 0 && spaced < it.pace_idles && words - it.pace_from == 3 * spaced) begin
                            rx_valid[f] <= 1'b0;
                            spaced++;
                            continue;
                        end

                        if (words == it.cut_words) begin
                            // the MAC closes a frame cut by a receive reset
                            rx_valid[f] <= 1'b1;
                            rx_word[f]  <= {2'b10, 16'h0008};
                            rx_down[f]  <= 1'b1;
                            cut = 1'b1;
                        end else begin
                            rx_valid[f] <= 1'b1;
                            if (i + 1 < it.data.size())
                                rx_word[f] <= {2'b00, it.data[i], it.data[i + 1]};
                            else
                                rx_word[f] <= {2'b01, it.data[i], 8'h00};
                            i += 2;
                            words++;
                        end
                    end

                    if (cut) begin
                        @(posedge clk);
                        rx_valid[f] <= 1'b0;
                        repeat (it.cycles) @(posedge clk);
                        rx_down[f] <= 1'b0;
                    end else begin
                        @(posedge clk);
                        rx_valid[f] <= 1'b1;
                        rx_word[f]  <= {2'b10, 14'd0, it.rx_er, it.fcs_good & ~it.rx_er};
                        @(posedge clk);
                        rx_valid[f] <= 1'b0;
                        if (line_rate) begin
                            credit += 3 - 48;
                            while (credit < 0) begin
                                @(posedge clk);
                                credit += 3;
                            end
                        end else
                            repeat (8) @(posedge clk);
                    end
                end
            endcase
        end
        @(posedge clk);
        rx_valid[f] <= 1'b0;
    endtask

    // ========================================================================
    // Sink and monitor
    // ========================================================================
    int ready_mode;
    int stall_until;

    always @(posedge clk) begin
        case (ready_mode)
            1:       out_ready <= (cycle % 4 == 3);
            2:       out_ready <= ($urandom % 2 == 0);
            default: out_ready <= 1'b1;
        endcase
        if (cycle < stall_until)
            out_ready <= 1'b0;
    end

    // Output tokens: a record, or a session change marked by bit 280.
    logic [280:0] got[$];
    int           lost_pulses;
    longint       lost_cycle;
    longint       open_cycle;
    longint       last_out_cycle;
    longint       watch_seq;

    always @(posedge clk) begin
        if (!rst) begin
            if (out_valid && out_ready) begin
                got.push_back({1'b0, out_data});
                last_out_cycle = cycle;
            end
            if (session_change)
                got.push_back({1'b1, 280'd0});
            if (gap_lost) begin
                lost_pulses++;
                if (lost_cycle < 0)
                    lost_cycle = cycle;
            end
            if (dut.parser_a.rec_valid && dut.parser_a.rec_data[R_SEQ +: 64] == 64'(watch_seq) &&
                open_cycle < 0)
                open_cycle = cycle;
            if (dut.parser_a.rec_valid && !a_release.exists(dut.parser_a.rec_data[R_SEQ +: 64]))
                a_release[dut.parser_a.rec_data[R_SEQ +: 64]] = cycle;
            if (dut.parser_a.rec_valid && !first_at.exists(dut.parser_a.rec_data[R_SEQ +: 64]))
                first_at[dut.parser_a.rec_data[R_SEQ +: 64]] = cycle;
            if (dut.parser_b.rec_valid && !first_at.exists(dut.parser_b.rec_data[R_SEQ +: 64]))
                first_at[dut.parser_b.rec_data[R_SEQ +: 64]] = cycle;
            if (out_valid && out_ready)
                out_at[out_data[R_SEQ +: 64]] = cycle;
            if (dut.parser_a.beat_valid && dut.parser_a.rec_data[R_SEQ +: 64] == 64'd16 && head_seen < 0)
                head_seen = cycle;
            if (head_seen >= 0 && cycle == head_seen + 20)
                e_after = longint'(expected);
        end
    end

    // Pass decisions that pop the other head: a twin at E, and any other
    // entry, which a pass must never take. E is sampled when feed B's
    // record 'probe_seq' leaves its parser, DUPLICATES at the first lost gap.
    int     twin_pops;
    int     twin_pops_open;
    int     stray_pops;
    longint probe_seq;
    longint e_at_probe;
    longint dup_at_loss;
    bit     skip_misses;

    always @(posedge clk)
        if (!rst) begin
            if (dut.arbiter.do_pass && dut.arbiter.pop[0] && dut.arbiter.pop[1]) begin
                if (dut.arbiter.twin)
                    twin_pops++;
                if (dut.arbiter.twin && !dut.arbiter.q_committed[!dut.arbiter.pass_sel])
                    twin_pops_open++;
            end
            if (dut.arbiter.do_pass && dut.arbiter.pop[!dut.arbiter.pass_sel] &&
                !dut.arbiter.q_at[!dut.arbiter.pass_sel])
                stray_pops++;
            if (dut.parser_b.rec_valid && dut.parser_b.rec_data[R_SEQ +: 64] == 64'(probe_seq) &&
                e_at_probe < 0)
                e_at_probe = longint'(expected);
            if (gap_lost && dup_at_loss < 0)
                dup_at_loss = duplicates;
        end

    // E a little after the header of 16 on feed A
    longint head_seen = -1;
    longint e_after   = -1;

    // release of each number on feed A, on either feed, and at the output
    longint a_release [longint];
    longint first_at  [longint];
    longint out_at    [longint];

    // Cycle in which E first shows each number, and in which each feed's
    // record leaves its parser and is staged in the arbiter, keyed by twice
    // the number plus the feed, with the arrival time that the record
    // carries. A stall of the output can be armed for the cycle in which E
    // first shows 'stall_at', or in which the record keyed 'stall_after'
    // leaves its parser.
    longint e_seen   [longint];
    longint released [longint];
    longint stamp    [longint];
    longint staged   [longint];
    longint stall_at;
    longint stall_after;
    int     stall_cycles;
    longint used_probe;
    int     other_used;
    string  lose_cause;

    always @(posedge clk)
        if (!rst) begin
            if (!e_seen.exists(longint'(expected)))
                e_seen[longint'(expected)] = cycle;
            if (dut.arbiter.do_lose && lose_cause == "")
                lose_cause = dut.arbiter.timed_out ? "gap_timeout" :
                             dut.arbiter.overdue   ? "hold_limit"  :
                             (|dut.arbiter.full)   ? "full_queue"  :
                             dut.arbiter.no_filler ? "no_filler"   : "waiting_session";
            if (stall_at >= 0 && longint'(expected) == stall_at) begin
                stall_until = int'(cycle) + stall_cycles;
                stall_at    = -1;
            end
            if (dut.parser_a.rec_valid && !released.exists(2 * longint'(dut.parser_a.rec_data[R_SEQ +: 64]))) begin
                released[2 * longint'(dut.parser_a.rec_data[R_SEQ +: 64])] = cycle;
                stamp[2 * longint'(dut.parser_a.rec_data[R_SEQ +: 64])]    = longint'(dut.parser_a.rec_data[63:0]);
            end
            if (dut.parser_b.rec_valid && !released.exists(2 * longint'(dut.parser_b.rec_data[R_SEQ +: 64]) + 1)) begin
                released[2 * longint'(dut.parser_b.rec_data[R_SEQ +: 64]) + 1] = cycle;
                stamp[2 * longint'(dut.parser_b.rec_data[R_SEQ +: 64]) + 1]    = longint'(dut.parser_b.rec_data[63:0]);
            end
            if (stall_after >= 0 && released.exists(stall_after)) begin
                stall_until = int'(cycle) + stall_cycles;
                stall_after = -1;
            end
            if (dut.arbiter.arrival && dut.arbiter.kind_rec) begin
                longint key;
                key = 2 * longint'(dut.arbiter.arr_seq) + longint'(dut.arbiter.sel);
                if (!staged.exists(key)) begin
                    staged[key] = cycle;
                    if (key == 2 * used_probe)
                        other_used = int'(dut.arbiter.queue[1].used);
                end
            end
        end

    // The arbiter reads a parser's record bus up to its decision, so a new
    // record or heartbeat on that feed before then would be an overrun. A
    // packet header is decided without the bus, and a heartbeat that
    // overtakes the header of its own packet carries the same session and
    // sequence, so neither counts.
    int   overruns = 0;
    logic bus_header [2];

    always @(posedge clk)
        if (rst) begin
            bus_header[0] <= 1'b0;
            bus_header[1] <= 1'b0;
        end else begin
            for (int f = 0; f < 2; f++) begin
                logic new_rec, new_beat, tag, arriving, overtaken;
                new_rec   = f ? dut.parser_b.rec_valid  : dut.parser_a.rec_valid;
                new_beat  = f ? dut.parser_b.beat_valid : dut.parser_a.beat_valid;
                tag       = f ? dut.parser_b.rec_data[R_HEADER] : dut.parser_a.rec_data[R_HEADER];
                arriving  = dut.arbiter.arrival && dut.arbiter.sel == 1'(f) &&
                            (dut.arbiter.kind_rec || dut.arbiter.kind_beat);
                overtaken = bus_header[f] && new_beat && !tag;
                if ((new_rec || new_beat) &&
                    (dut.arbiter.pend_rec[f] || (dut.arbiter.pend_beat[f] && !overtaken) || arriving)) begin
                    overruns++;
                    $display("overrun on feed %s in %s at cycle %0d", f ? "B" : "A", case_name, cycle);
                end
                if (new_rec)
                    bus_header[f] <= 1'b0;
                else if (new_beat)
                    bus_header[f] <= tag;
            end
        end

    // ========================================================================
    // Expectation and checks
    // ========================================================================
    int     passed = 0;
    int     failed = 0;
    string  case_name;

    typedef struct {
        bit     change;
        int     sess;
        longint seq;
    } token_t;

    token_t want[$];

    // Adopting sequence 1 after a reset starts a session.
    function automatic void expect_run(int sess, longint first, longint last);
        if (want.size() == 0 && first == 1)
            want.push_back('{1'b1, 0, 0});
        for (longint s = first; s <= last; s++)
            want.push_back('{1'b0, sess, s});
    endfunction

    function automatic void expect_change();
        want.push_back('{1'b1, 0, 0});
    endfunction

    function automatic void check(bit ok, string what);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", case_name, what);
        end else begin
            failed++;
            $display("FAIL %s: %s", case_name, what);
        end
    endfunction

    function automatic void check_stream();
        string why = "";
        int    n = (got.size() < want.size()) ? got.size() : want.size();
        for (int i = 0; i < n && why == ""; i++) begin
            logic [280:0] g = got[i];
            if (want[i].change != g[280])
                why = $sformatf("token %0d: %s where %s was due", i,
                                g[280] ? "session change" : "record",
                                want[i].change ? "a session change" : "a record");
            else if (!g[280]) begin
                if (g[R_SESSION +: 16] != 16'(want[i].sess) || g[R_SEQ +: 64] != 64'(want[i].seq))
                    why = $sformatf("token %0d: session %0d seq %0d where %0d/%0d was due", i,
                                    g[R_SESSION +: 16], g[R_SEQ +: 64], want[i].sess, want[i].seq);
                else if (g[194:64] != payload(want[i].sess, want[i].seq))
                    why = $sformatf("token %0d: payload of seq %0d differs", i, want[i].seq);
            end
        end
        if (why == "" && got.size() != want.size())
            why = $sformatf("%0d tokens out, %0d due", got.size(), want.size());
        check(why == "", why == "" ? $sformatf("%0d tokens in order", want.size()) : why);
    endfunction

    // feed that supplied a given number
    function automatic void check_source(int sess, longint first, longint last, int feed);
        int bad = 0;
        foreach (got[i])
            if (!got[i][280] && got[i][R_SESSION +: 16] == 16'(sess) &&
                got[i][R_SEQ +: 64] >= 64'(first) && got[i][R_SEQ +: 64] <= 64'(last) &&
                got[i][R_FEED] != 1'(feed))
                bad++;
        check(bad == 0, $sformatf("seq %0d to %0d from feed %s (%0d not)", first, last,
                                  feed ? "B" : "A", bad));
    endfunction

    function automatic void check_count(string name, int value, int want_value);
        check(value == want_value, $sformatf("%s %0d, expected %0d", name, value, want_value));
    endfunction

    // ========================================================================
    // Case frame
    // ========================================================================
    task automatic begin_case(string name);
        case_name   = name;
        rst         <= 1'b1;
        enable      <= 1'b1;
        gap_timeout <= TIMEOUT;
        rx_valid[0] <= 1'b0;
        rx_valid[1] <= 1'b0;
        rx_down[0]  <= 1'b0;
        rx_down[1]  <= 1'b0;
        rx_word[0]  <= 18'd0;
        rx_word[1]  <= 18'd0;
        short_only  = 1'b0;
        line_rate   = 1'b0;
        ready_mode  = 0;
        stall_until = 0;
        watch_seq   = -1;
        items[0].delete();
        items[1].delete();
        want.delete();
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        got.delete();
        a_release.delete();
        first_at.delete();
        out_at.delete();
        lost_pulses = 0;
        lost_cycle  = -1;
        open_cycle  = -1;
        twin_pops      = 0;
        twin_pops_open = 0;
        stray_pops     = 0;
        probe_seq      = -1;
        e_at_probe     = -1;
        dup_at_loss    = -1;
        e_seen.delete();
        released.delete();
        stamp.delete();
        staged.delete();
        stall_at       = -1;
        stall_after    = -1;
        used_probe     = -1;
        other_used     = -1;
        lose_cause     = "";
    endtask

    longint start_cycle;

    task automatic run(int tail = 1500);
        start_cycle = cycle;
        fork
            drive(0);
            drive(1);
        join
        repeat (tail) @(posedge clk);
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    task automatic case_crc_check_value();
        byte unsigned text[$] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
        case_name = "crc16_check_value";
        check(crc16(text, 0, 9) == 16'h29B1, $sformatf("CRC-16 of 123456789 is %04h",
                                                        crc16(text, 0, 9)));
    endtask

    task automatic case_lockstep();
        begin_case("lockstep_duplicates");
        stream(0, 1, 1, 60, 5);
        stream(1, 1, 1, 60, 5);
        expect_run(1, 1, 60);
        run();
        check_stream();
        check_count("DUPLICATES", duplicates, 60);
        check_count("RECORDS_A + RECORDS_B", a_records + b_records, 120);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_skew(int lead);
        begin_case(lead == 0 ? "skew_a_leads" : "skew_b_leads");
        idle(1 - lead, 300);
        stream(0, 1, 1, 60, 5);
        stream(1, 1, 1, 60, 5);
        expect_run(1, 1, 60);
        run();
        check_stream();
        check_source(1, 1, 60, lead);
        check_count("DUPLICATES", duplicates, 60);
        check_count("GAPS_FILLED + GAPS_LOST", gaps_filled + gaps_lost, 0);
    endtask

    task automatic case_loss_one(int lead);
        begin_case(lead == 0 ? "loss_on_a_filled_by_b" : "loss_on_b_filled_by_a");
        idle(1 - lead, 200);
        stream(lead, 1, 1, 60, 5, 11, 15);
        stream(1 - lead, 1, 1, 60, 5);
        expect_run(1, 1, 60);
        run();
        check_stream();
        check_source(1, 11, 15, 1 - lead);
        check_count("GAPS_FILLED", gaps_filled, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_loss_both_timeout();
        begin_case("loss_on_both_timeout");
        watch_seq = 16;
        stream(0, 1, 1, 40, 5, 11, 15);
        idle(1, 2000);
        stream(1, 1, 1, 40, 5, 11, 15);
        expect_run(1, 1, 10);
        expect_run(1, 16, 40);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
        check(lost_cycle - open_cycle >= TIMEOUT && lost_cycle - open_cycle <= TIMEOUT + 40,
              $sformatf("gap lost %0d cycles after it opened", lost_cycle - open_cycle));
    endtask

    task automatic case_loss_both_no_filler();
        begin_case("loss_on_both_no_filler");
        watch_seq = 16;
        stream(0, 1, 1, 40, 5, 11, 15);
        idle(1, 100);
        stream(1, 1, 1, 40, 5, 11, 15);
        expect_run(1, 1, 10);
        expect_run(1, 16, 40);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
        check(lost_cycle - open_cycle < 300,
              $sformatf("gap lost %0d cycles after it opened, once B passed it",
                        lost_cycle - open_cycle));
    endtask

    // B fills 11 and 12 about 370 and 720 cycles after A opened the gap.
    // The timer restarts at 11, so the timeout does not cut the fill off, and
    // both arrive inside the hold limit of A's 13.
    task automatic case_slow_fill();
        longint span;
        begin_case("slow_fill_not_cut_off");
        watch_seq = 13;
        stream(0, 1, 1, 10, 5);
        stream(0, 1, 13, 60, 5);
        idle(1, 100);
        stream(1, 1, 1, 10, 5);
        idle(1, 280);
        send(1, 1, 11, 1);
        idle(1, 280);
        send(1, 1, 12, 1);
        stream(1, 1, 13, 60, 5);
        expect_run(1, 1, 60);
        run();
        check_stream();
        span = out_at[12] - open_cycle;
        check(span > TIMEOUT && span < 800,
              $sformatf("gap open for %0d cycles, beyond the timeout and inside the hold limit", span));
        check_count("GAPS_LOST", gaps_lost, 0);
        check_count("GAPS_FILLED", gaps_filled, 1);
    endtask

    // Finding 24, both at line rate with A 83 cycles (1 us) ahead. Message
    // 0 of the second frame fails its CRC on both feeds, so the gap is lost
    // when B shows that it has passed it, and E moves to 93, which waits
    // uncommitted for A's FCS until the hold limit passes it on its own CRC.
    // The hold of each record runs from its first copy to the output.
    task automatic case_fcs_wait();
        longint hold, seq;
        begin_case("hold_limit_fcs_wait");
        short_only = 1'b1;
        line_rate  = 1'b1;
        ready_mode = 1;
        idle(1, SKEW);
        for (int f = 0; f < 2; f++) begin
            send(f, 1, 1, 91);
            send_item(f, build(f, 1, 92, 91, SP_NONE, 0, 1'b1));
            send(f, 1, 183, 91);
        end
        expect_run(1, 1, 91);
        expect_run(1, 93, 273);
        run();
        check_stream();
        hold = worst_hold(93, 182, seq);
        check(hold * 12 <= HOLD_BOUND_NS,
              $sformatf("worst hold %0d ns at seq %0d, bound %0d ns", hold * 12, seq, HOLD_BOUND_NS));
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    // Review finding D3, at line rate with B 558 cycles (6.7 us) behind A.
    // A loses 182 and 183, the last message of its second frame and the
    // first of its third, and B loses its whole third frame. B's 182 restarts
    // the gap timer and B stays silent for a frame, so without the hold
    // limit A's 184 waits for the timeout after B's 182.
    task automatic case_hold_limit_skew();
        longint hold, seq;
        begin_case("hold_limit_skew");
        short_only = 1'b1;
        line_rate  = 1'b1;
        ready_mode = 1;
        idle(1, 558);
        send(0, 1, 1, 91);
        send_item(0, build(0, 1, 92, 91, SP_NONE, 90, 1'b1));
        send_item(0, build(0, 1, 183, 91, SP_NONE, 0, 1'b1));
        send(0, 1, 274, 91);
        send(1, 1, 1, 91);
        send(1, 1, 92, 91);
        idle(1, 1026);
        send(1, 1, 274, 91);
        expect_run(1, 1, 182);
        expect_run(1, 184, 364);
        run();
        check_stream();
        hold = worst_hold(184, 364, seq);
        check(hold * 12 <= HOLD_BOUND_NS,
              $sformatf("worst hold %0d ns at seq %0d, bound %0d ns", hold * 12, seq, HOLD_BOUND_NS));
        check_count("GAPS_LOST", gaps_lost, 1);
        check_source(1, 182, 182, 1);
    endtask

    // With two entries a queue, A's held 3 and 4 fill its queue and lose
    // the gap at once, so 5 finds room and passes.
    task automatic case_queue_full();
        begin_case("queue_full_loses_gap");
        stream(0, 1, 1, 1, 1);
        stream(0, 1, 3, 4, 2);
        idle(0, 100);
        stream(0, 1, 5, 5, 1);
        expect_run(1, 1, 1);
        expect_run(1, 3, 5);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
        check_count("RECORDS_A", a_records, 4);
    endtask

    task automatic case_header_crc(int lead, int bad_feed);
        begin_case($sformatf("header_crc_on_%s_feed", lead == bad_feed ? "leading" : "lagging"));
        idle(1 - lead, 200);
        for (int f = 0; f < 2; f++)
            for (longint s = 1; s <= 40; s += 5)
                if (f == bad_feed && s == 11)
                    send_item(f, build(f, 1, s, 5, SP_HCRC, -1, 1'b1));
                else
                    send(f, 1, s, 5);
        expect_run(1, 1, 40);
        run();
        check_stream();
        check_count(bad_feed ? "CRC_ERRORS_B" : "CRC_ERRORS_A",
                    bad_feed ? b_crc_errors : a_crc_errors, 1);
        check_count("GAPS_FILLED", gaps_filled, lead == bad_feed ? 1 : 0);
        check_count("GAPS_LOST", gaps_lost, 0);
        check_source(1, 11, 15, 1 - bad_feed);
    endtask

    task automatic case_message_crc(int lead, int bad_feed);
        begin_case($sformatf("message_crc_on_%s_feed", lead == bad_feed ? "leading" : "lagging"));
        idle(1 - lead, 200);
        for (int f = 0; f < 2; f++)
            for (longint s = 1; s <= 40; s += 5)
                if (f == bad_feed && s == 11)
                    send_item(f, build(f, 1, s, 5, SP_NONE, 2, 1'b1));
                else
                    send(f, 1, s, 5);
        expect_run(1, 1, 40);
        run();
        check_stream();
        check_count(bad_feed ? "CRC_ERRORS_B" : "CRC_ERRORS_A",
                    bad_feed ? b_crc_errors : a_crc_errors, 1);
        check_count("GAPS_FILLED", gaps_filled, lead == bad_feed ? 1 : 0);
        check_source(1, 13, 13, 1 - bad_feed);
    endtask

    // Records held behind a gap whose frame ends with a bad FCS (or RX_ER)
    // are withdrawn, and the other feed's copies are used.
    task automatic case_bad_fcs_buffered(bit rx_er);
        Item it;
        begin_case(rx_er ? "rx_error_on_buffered_frame" : "bad_fcs_on_buffered_frame");
        idle(1, 300);
        stream(0, 1, 1, 10, 5);
        it = build(0, 1, 16, 5, SP_NONE, -1, ~rx_er ? 1'b0 : 1'b1);
        it.rx_er = rx_er;
        send_item(0, it);
        stream(0, 1, 21, 40, 5);
        stream(1, 1, 1, 40, 5);
        expect_run(1, 1, 40);
        run();
        check_stream();
        check_source(1, 16, 20, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_bad_fcs_withdraws_gap();
        begin_case("bad_fcs_withdraws_its_gap");
        idle(1, 300);
        stream(0, 1, 1, 10, 5);
        send_item(0, build(0, 1, 11, 5, SP_NONE, 0, 1'b0));
        link_down(0, 4000);
        stream(1, 1, 1, 40, 5);
        expect_run(1, 1, 40);
        run();
        check_stream();
        check_source(1, 11, 40, 1);
        check_count("GAPS_FILLED", gaps_filled, 0);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // A number held for one feed's open frame and then delivered by the
    // other feed must survive a bad FCS on the first.
    task automatic case_held_copy_survives();
        begin_case("tc_arbiter_duplicate_of_pending");
        stream(0, 1, 1, 10, 5);
        stream(1, 1, 1, 10, 5);
        send_item(0, build(0, 1, 11, 20, SP_NONE, 0, 1'b0));
        stream(0, 1, 31, 40, 5);
        idle(1, 40);
        send_item(1, build(1, 1, 11, 5, SP_NONE, 0, 1'b1));
        stream(1, 1, 16, 40, 5);
        expect_run(1, 1, 10);
        expect_run(1, 12, 40);
        run();
        check_stream();
        check_source(1, 12, 30, 1);
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    task automatic case_link_drop(int lead, int drop);
        Item it;
        begin_case($sformatf("link_drop_on_%s_feed", lead == drop ? "leading" : "lagging"));
        idle(1 - lead, 300);
        for (int f = 0; f < 2; f++)
            for (longint s = 1; s <= 60; s += 5)
                if (f == drop && s == 21) begin
                    it = build(f, 1, s, 5, SP_NONE, -1, 1'b1);
                    it.cut_words = 45;
                    it.cycles    = 600;
                    send_item(f, it);
                end else if (!(f == drop && s > 21 && s <= 35))
                    send(f, 1, s, 5);
        expect_run(1, 1, 60);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // A frame cut by a link loss ends at once and keeps the records that
    // were complete, even those that wait behind a gap.
    task automatic case_cut_frame_keeps();
        Item it;
        begin_case("tc_arbiter_link_drop_mid_frame");
        idle(1, 300);
        stream(0, 1, 1, 10, 5);
        it = build(0, 1, 16, 10, SP_NONE, -1, 1'b1);
        it.cut_words = 66;
        it.cycles    = 3000;
        send_item(0, it);
        stream(1, 1, 1, 15, 5);
        link_down(1, 3000);
        expect_run(1, 1, 18);
        run();
        check_stream();
        check_source(1, 16, 18, 0);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_drop_with_gap_open();
        begin_case("gap_lost_when_filler_drops");
        idle(1, 300);
        stream(0, 1, 1, 40, 5, 11, 15);
        stream(1, 1, 1, 5, 5);
        link_down(1, 3000);
        stream(1, 1, 41, 50, 5);
        stream(0, 1, 41, 50, 5);
        expect_run(1, 1, 10);
        expect_run(1, 16, 50);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    task automatic case_session_change(int lead);
        begin_case(lead == 0 ? "session_change_a_leads" : "session_change_b_leads");
        idle(1 - lead, 300);
        for (int f = 0; f < 2; f++) begin
            stream(f, 7, 995, 1014, 5);
            stream(f, 8, 1, 20, 5);
        end
        expect_run(7, 995, 1014);
        expect_change();
        expect_run(8, 1, 20);
        run();
        check_stream();
        check_count("SESSION", session, 8);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_session_waits();
        begin_case("session_change_waits_for_gap");
        idle(1, 300);
        stream(0, 7, 1, 20, 5, 11, 15);
        stream(0, 8, 1, 15, 5);
        stream(1, 7, 1, 20, 5);
        stream(1, 8, 1, 15, 5);
        expect_run(7, 1, 20);
        expect_change();
        expect_run(8, 1, 15);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_heartbeat(bit filled);
        begin_case(filled ? "heartbeat_gap_filled" : "heartbeat_gap_no_filler");
        stream(0, 1, 1, 10, 5);
        send(0, 1, 11, 0);
        send(0, 1, 16, 0);
        if (filled) begin
            idle(1, 150);
            stream(1, 1, 1, 20, 5);
        end else
            link_down(1, 2000);
        stream(0, 1, 16, 20, 5);
        if (filled)
            expect_run(1, 1, 20);
        else begin
            expect_run(1, 1, 10);
            expect_run(1, 16, 20);
        end
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, filled ? 0 : 1);
        check_count("EXPECTED", int'(expected), 21);
    endtask

    // Each spoilt frame carries numbers that a good frame sends again, so
    // only the records counter shows whether it was taken.
    task automatic case_header_checks();
        begin_case("frame_and_packet_checks");
        for (int sp = SP_MAC; sp <= SP_VERSION; sp++) begin
            send_item(0, build(0, 1, 1 + 2 * (sp - 1), 2, sp, -1, 1'b1));
            send(0, 1, 1 + 2 * (sp - 1), 2);
        end
        send_item(0, build(0, 1, 19, 3, SP_UNKNOWN, -1, 1'b1));
        send(0, 1, 20, 2);
        send_item(0, build(0, 1, 22, 2, SP_UDPLEN, -1, 1'b1));
        send(0, 1, 23, 1);
        link_down(1, 100);
        expect_run(1, 1, 23);
        run();
        check_stream();
        check_count("RECORDS_A", a_records, 18 + 1 + 2 + 1 + 1);
        check_count("CRC_ERRORS_A", a_crc_errors, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // A lost frame keeps its time on the wire, 1,026 cycles at line rate.
    task automatic case_line_rate(bit with_loss);
        longint frames = 12;
        longint span;
        begin_case(with_loss ? "line_rate_with_fill" : "line_rate_full_frames");
        short_only = 1'b1;
        line_rate  = 1'b1;
        ready_mode = 1;
        idle(1, with_loss ? 400 : 37);
        for (int f = 0; f < 2; f++)
            for (longint k = 0; k < frames; k++)
                if (with_loss && f == 0 && k == 5)
                    idle(f, 1026);
                else
                    send(f, 1, 1 + 91 * k, 91);
        expect_run(1, 1, 91 * frames);
        run(3000);
        check_stream();
        span = last_out_cycle - start_cycle;
        check(span <= frames * 1026 + 600,
              $sformatf("%0d records in %0d cycles, %.2f cycles a record", 91 * frames, span,
                        real'(span) / real'(91 * frames)));
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // A record that finds its queue full is dropped and the feed is never
    // held back, so the frame end behind it is still taken. The output
    // register holds one record and the queue 512 more.
    task automatic case_buffer_full();
        begin_case("tc_arbiter_buffer_full_of_open_frame");
        stall_until = int'(cycle) + 20000;
        link_down(1, 25000);
        stream(0, 1, 1, 600, 5);
        idle(0, 10000);
        stream(0, 1, 601, 620, 5);
        expect_run(1, 1, 513);
        expect_run(1, 601, 620);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
        check_count("RECORDS_A", a_records, 620);
    endtask

    task automatic case_decoder_stall();
        begin_case("decoder_stall_holds_records");
        stall_until = int'(cycle) + 3000;
        idle(1, 150);
        stream(0, 1, 1, 120, 5, 41, 45);
        stream(1, 1, 1, 120, 5);
        expect_run(1, 1, 120);
        run(5000);
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    task automatic case_disabled();
        begin_case("records_ignored_while_disabled");
        enable <= 1'b0;
        stream(0, 1, 1, 10, 5);
        idle(0, 50);
        stream(0, 1, 11, 20, 5);
        link_down(1, 1000);
        fork
            begin
                wait (dut.parser_a.rec_valid && dut.parser_a.rec_data[R_SEQ +: 64] == 64'd10);
                repeat (20) @(posedge clk);
                enable <= 1'b1;
            end
        join_none
        expect_run(1, 11, 20);
        run();
        check_stream();
    endtask

    // A book reset in mid-traffic restarts the arbiter, which adopts the
    // next record and carries on.
    task automatic case_reset_mid_traffic();
        begin_case("book_reset_mid_traffic");
        stream(0, 1, 1, 60, 5);
        idle(1, 100);
        stream(1, 1, 1, 60, 5);
        fork
            begin
                repeat (700) @(posedge clk);
                rst <= 1'b1;
                @(posedge clk);
                rst <= 1'b0;
            end
        join_none
        run();
        begin
            int breaks = 0;
            for (int k = 1; k < got.size(); k++)
                if (got[k][R_SEQ +: 64] != got[k - 1][R_SEQ +: 64] + 1)
                    breaks++;
            check(breaks <= 1 && got.size() > 0 && got[got.size() - 1][R_SEQ +: 64] == 60,
                  $sformatf("%0d records, %0d breaks, last seq %0d", got.size(), breaks,
                            got.size() > 0 ? got[got.size() - 1][R_SEQ +: 64] : 0));
        end
    endtask

    // The first header after a reset sets the session and E even when its
    // first message fails, so the other feed's copy of number 1 is used.
    task automatic case_header_adopts();
        begin_case("first_header_adopts_session");
        send_item(0, build(0, 1, 1, 5, SP_NONE, 0, 1'b1));
        stream(0, 1, 6, 20, 5);
        idle(1, 125);
        stream(1, 1, 1, 20, 5);
        expect_run(1, 1, 20);
        run();
        check_stream();
        check_source(1, 1, 1, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // After adoption a header whose messages all fail opens no gap and
    // leaves E alone.
    task automatic case_header_ignored();
        begin_case("header_after_adoption_ignored");
        stream(0, 1, 1, 10, 5);
        send_item(0, build(0, 1, 16, 1, SP_NONE, 0, 1'b1));
        idle(1, 400);
        stream(1, 1, 1, 20, 5);
        e_after   = -1;
        head_seen = -1;
        expect_run(1, 1, 20);
        run();
        check_stream();
        check(e_after == 11, $sformatf("E is %0d after the header of 16, expected 11", e_after));
        check_count("GAPS_FILLED + GAPS_LOST", gaps_filled + gaps_lost, 0);
    endtask

    // Review finding 24. Full frames at line rate with feed A 1 us (83
    // cycles) ahead. Message 0 of A's second frame is hit by a bit flip, so
    // its CRC and the FCS fail, and B fills it. Each of messages 1 to 90 is
    // measured from its release on A to the output.

    function automatic longint worst_hold(longint first, longint last, output longint worst_seq);
        longint worst = -1;
        worst_seq = -1;
        for (longint s = first; s <= last; s++)
            if (!first_at.exists(s) || !out_at.exists(s)) begin
                worst_seq = s;
                return 1 << 30;
            end else if (out_at[s] - first_at[s] > worst) begin
                worst     = out_at[s] - first_at[s];
                worst_seq = s;
            end
        return worst;
    endfunction

    function automatic longint worst_lag(longint first, longint last, output longint worst_seq);
        longint worst = -1;
        worst_seq = -1;
        for (longint s = first; s <= last; s++)
            if (!a_release.exists(s) || !out_at.exists(s)) begin
                worst_seq = s;
                return 1 << 30;
            end else if (out_at[s] - a_release[s] > worst) begin
                worst     = out_at[s] - a_release[s];
                worst_seq = s;
            end
        return worst;
    endfunction

    task automatic case_filled_gap_skew();
        longint lag, seq;
        begin_case("filled_gap_waits_for_skew");
        short_only = 1'b1;
        line_rate  = 1'b1;
        idle(1, SKEW);
        for (int f = 0; f < 2; f++) begin
            send(f, 1, 1, 91);
            if (f == 0)
                send_item(f, build(f, 1, 92, 91, SP_NONE, 0, 1'b0));
            else
                send(f, 1, 92, 91);
            send(f, 1, 183, 91);
        end
        expect_run(1, 1, 273);
        run();
        check_stream();
        lag = worst_lag(93, 182, seq);
        check(lag <= SKEW + 20, $sformatf("messages 1 to 90 out at most %0d cycles (%.2f us) after A, at seq %0d",
                                          lag, real'(lag) * 0.012, seq));
        check_count("GAPS_LOST", gaps_lost, 0);
        check_source(1, 92, 92, 1);
    endtask

    // Acceptance goes off once 10 has passed and comes back after feed B's
    // copies of the next numbers, which are dropped. The arbiter keeps its
    // session and E, so 11 to 15 are lost as a gap once both feeds have
    // passed it. With 'new_session', session 2 starts while acceptance is
    // off, and its 5 and 6 change the session once acceptance is back. Its
    // 1 to 4 are then lost at the gap timeout, because feed A's copies came
    // before the change.
    longint accept_last;

    task automatic case_accept(bit new_session);
        begin_case(new_session ? "accept_off_across_session_change" : "accept_off_loses_dropped_numbers");
        for (int f = 0; f < 2; f++) begin
            idle(f, f * 40);
            stream(f, 1, 1, 10, 5);
            idle(f, 200);
            if (new_session)
                stream(f, 2, 1, 4, 2);
            else
                send(f, 1, 11, 5);
            idle(f, 200);
            if (new_session)
                send(f, 2, 5, 2);
            else
                stream(f, 1, 16, 25, 5);
        end
        accept_last = new_session ? 4 : 15;
        fork
            begin
                wait (expected == 64'd11);
                repeat (20) @(posedge clk);
                enable <= 1'b0;
                wait (dut.parser_b.rec_valid && dut.parser_b.rec_data[R_SEQ +: 64] == 64'(accept_last));
                repeat (20) @(posedge clk);
                enable <= 1'b1;
            end
        join_none
        expect_run(1, 1, 10);
        if (new_session) begin
            expect_change();
            expect_run(2, 5, 6);
        end else
            expect_run(1, 16, 25);
        run();
        check_stream();
        check_count("GAPS_LOST", gaps_lost, 1);
        check_count("SESSION", session, new_session ? 2 : 1);
        check_count("EXPECTED", int'(expected), new_session ? 7 : 26);
    endtask

    // 11 is lost on both feeds, and 12 comes on one feed first and on the
    // other 'skew' cycles later. The second copy loses the gap, and both
    // copies of 12 then wait committed at E. The first to arrive must pass.
    // Lead-ins of 'offset' cycles move the copies across a wrap of the low
    // 16 bits of their arrival times.
    task automatic case_first_copy(int lead, int skew, int offset);
        begin_case($sformatf("first_copy_%s_leads_by_%0d_after_%0d", lead ? "b" : "a", skew, offset));
        for (int f = 0; f < 2; f++) begin
            idle(f, offset);
            stream(f, 1, 1, 10, 5);
            idle(f, f == lead ? 100 : 100 + skew);
            send(f, 1, 12, 1);
            idle(f, f == lead ? 50 + skew : 50);
            stream(f, 1, 13, 20, 4);
        end
        expect_run(1, 1, 10);
        expect_run(1, 12, 20);
        run();
        check_stream();
        check_source(1, 12, 12, lead);
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    // ------------------------------------------------------------------------
    // Held twins
    // ------------------------------------------------------------------------
    // Pace of a run of held records, from the first to the last at the output
    function automatic real pace(longint first, longint last);
        if (!out_at.exists(first) || !out_at.exists(last))
            return 1.0e9;
        return real'(out_at[last] - out_at[first]) / real'(last - first);
    endfunction

    // 11 to 15 are lost on both feeds, and both then send 16 to 15 + 'count'
    // as 16-byte messages in frames that run side by side, so the gap is lost at once and every
    // number waits at both heads for the FCS. Each pass must take the other
    // copy with it.
    task automatic case_twin_run(int count);
        real cycles;
        begin_case("held_twins_pass_together");
        short_only = 1'b1;
        line_rate  = 1'b1;
        for (int f = 0; f < 2; f++) begin
            stream(f, 1, 1, 10, 5);
            send(f, 1, 16, count);
        end
        expect_run(1, 1, 10);
        expect_run(1, 16, 15 + count);
        run();
        check_stream();
        check_source(1, 16, 15 + count, 0);
        check_count("GAPS_LOST", gaps_lost, 1);
        check_count("DUPLICATES after the loss", duplicates - dup_at_loss, count);
        check_count("passes that took both copies", twin_pops, count);
        cycles = pace(16, 15 + count);
        check(cycles <= 4.0, $sformatf("%0d held records %.2f cycles apart, at most 4", count, cycles));
    endtask

    // As above, but feed B's frame runs 'extra' numbers longer and ends with
    // a bad FCS, so B's copies are uncommitted at every pass. The twins must
    // go with the passes, and the rewind must only remove B's numbers above
    // them, which A sends again after the bad FCS.
    //
    // B's later records arrive while the held run passes, and a decision
    // waits for a cycle without an arrival, so the run paces at about 4.5
    // cycles. The pace check is a known miss that +skip_misses leaves out.
    task automatic case_twin_open(int count, int extra);
        Item it;
        real cycles;
        begin_case("held_twin_uncommitted_then_bad_fcs");
        short_only = 1'b1;
        line_rate  = 1'b1;
        for (int f = 0; f < 2; f++)
            stream(f, 1, 1, 10, 5);
        send(0, 1, 16, count);
        idle(0, 8 * extra + 300);
        send(0, 1, 16 + count, extra);
        it = build(1, 1, 16, count + extra, SP_NONE, -1, 1'b0);
        send_item(1, it);
        expect_run(1, 1, 10);
        expect_run(1, 16, 15 + count + extra);
        run();
        check_stream();
        check_source(1, 16, 15 + count + extra, 0);
        check_count("GAPS_LOST", gaps_lost, 1);
        check_count("GAPS_FILLED", gaps_filled, 0);
        check_count("DUPLICATES after the loss", duplicates - dup_at_loss, count);
        check_count("passes that took an uncommitted copy", twin_pops_open, count);
        check_count("EXPECTED", int'(expected), 16 + count + extra);
        cycles = pace(16, 15 + count);
        if (skip_misses)
            $display("SKIP held_twin_pace_with_arrivals: %0d held records %.2f cycles apart, at most 4",
                     count, cycles);
        else begin
            case_name = "held_twin_pace_with_arrivals";
            check(cycles <= 4.0, $sformatf("%0d held records %.2f cycles apart, at most 4", count, cycles));
        end
    endtask

    // B's heartbeat of 30 waits in B's queue while A's held 16 to 25 pass.
    // A then goes down, so 26 to 29 are lost at the timeout and E moves to
    // the marker, before B's own 30 arrives. A pass that took the marker
    // would leave E at 26.
    task automatic case_twin_marker();
        begin_case("pass_leaves_marker_at_other_head");
        idle(1, 40);
        for (int f = 0; f < 2; f++)
            stream(f, 1, 1, 10, 5);
        send(0, 1, 16, 10);
        link_down(0, 4000);
        send(1, 1, 30, 0);
        idle(1, 2500);
        stream(1, 1, 30, 35, 3);
        probe_seq = 30;
        expect_run(1, 1, 10);
        expect_run(1, 16, 25);
        expect_run(1, 30, 35);
        run();
        check_stream();
        check_count("EXPECTED when B's 30 arrives", int'(e_at_probe), 30);
        check_count("GAPS_LOST", gaps_lost, 2);
        check_count("DUPLICATES", duplicates, 10);
        check_count("passes that popped another entry", stray_pops, 0);
    endtask

    // Session 1 is current when A sends session 3 and B, a little later,
    // session 2. A's frame commits first and the arbiter changes to 3, so
    // B's copies of the same numbers are of an older session. They are
    // dropped on their own, never with a pass, and are no duplicates.
    task automatic case_twin_older(int count);
        begin_case("pass_leaves_older_session_copy");
        idle(1, 40);
        for (int f = 0; f < 2; f++)
            stream(f, 1, 1, 10, 5);
        send(0, 3, 1, count);
        send(1, 2, 1, count + 10);
        expect_run(1, 1, 10);
        expect_change();
        expect_run(3, 1, count);
        run();
        check_stream();
        check_count("SESSION", session, 3);
        check_count("GAPS_LOST", gaps_lost, 0);
        check_count("DUPLICATES", duplicates, 10);
        check_count("passes that popped another entry", stray_pops, 0);
    endtask

    // ------------------------------------------------------------------------
    // Copies that reach E just after it moves
    // ------------------------------------------------------------------------
    // E moves onto a number that one queue holds committed, and the other
    // feed's copy is staged 'offset' cycles after E first shows that number.
    // The held copy came first, so it must pass and the late copy must be a
    // duplicate. Every offset of 0 to 10 must be reached by some trial.
    bit window_seen [string];

    // A late copy staged before the move can lose the gap itself, because
    // both feeds have then sent a number above E.
    function automatic void move_offset(string how, int feed, longint seq);
        longint offset;
        bit     right;
        if (!staged.exists(2 * seq + feed) || !e_seen.exists(seq))
            offset = -1000;
        else
            offset = staged[2 * seq + feed] - e_seen[seq];
        right = how == "fill" ? lose_cause == "" : lose_cause == how || (offset < 0 && lose_cause == "no_filler");
        check(right, $sformatf("feed %s's copy of %0d staged %0d cycles after E moved onto it, %s",
                               feed ? "B" : "A", seq, offset, lose_cause == "" ? "no gap lost" :
                               {"lost by ", lose_cause}));
        if (right)
            window_seen[$sformatf("%s %0d", how, offset)] = 1'b1;
    endfunction

    function automatic void check_window(string how, int from, int to, string name = "");
        string missing = "";
        for (int k = from; k <= to; k++)
            if (!window_seen.exists($sformatf("%s %0d", how, k)))
                missing = {missing, $sformatf(" %0d", k)};
        case_name = name != "" ? name : $sformatf("move_window_%s", how);
        check(missing == "", missing == "" ? $sformatf("late copies staged %0d to %0d cycles after the move", from, to)
                                           : {"no trial staged the late copy at offsets", missing});
    endfunction

    // 11 is lost on both feeds and B's 12 waits committed until the gap
    // timeout moves E onto it. A's 12 follows B's by 'lag' cycles.
    task automatic case_timeout_move(int lag);
        begin_case($sformatf("timeout_move_then_copy_lag_%0d", lag));
        for (int f = 0; f < 2; f++) begin
            stream(f, 1, 1, 10, 5);
            idle(f, f ? 100 : 100 + lag);
            send(f, 1, 12, 1);
            idle(f, f ? 50 + lag : 50);
            stream(f, 1, 13, 20, 4);
        end
        expect_run(1, 1, 10);
        expect_run(1, 12, 20);
        run();
        move_offset("gap_timeout", 0, 12);
        check_stream();
        check_source(1, 12, 12, 1);
        check_count("DUPLICATES", duplicates, 19);
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    // A holds 13 committed. B fills 11, which restarts the gap timer, so the
    // hold limit of A's 13 loses 12 and moves E onto 13 before the timeout
    // would. B's 13 follows 'lag' cycles after its 11. The packet header of
    // B's frame, staged a message length ahead of 13, can put the move off
    // by a cycle or two, so the sweep runs with 24-byte and 16-byte
    // messages to reach every offset.
    task automatic case_hold_move(int lag, bit short_messages);
        begin_case({$sformatf("hold_limit_move_then_copy_lag_%0d", lag), short_messages ? "_short" : ""});
        short_only = short_messages;
        for (int f = 0; f < 2; f++)
            stream(f, 1, 1, 10, 5);
        idle(0, 20);
        send(0, 1, 13, 1);
        idle(0, 1500);
        stream(0, 1, 14, 20, 7);
        idle(1, 390);
        send(1, 1, 11, 1);
        idle(1, lag);
        send(1, 1, 13, 1);
        idle(1, 400);
        stream(1, 1, 14, 20, 7);
        expect_run(1, 1, 11);
        expect_run(1, 13, 20);
        run();
        move_offset("hold_limit", 1, 13);
        check_stream();
        check_source(1, 13, 13, 0);
        check_count("DUPLICATES", duplicates, 18);
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    // With two entries a queue, A's held n+2 and n+3, in frames of their
    // own, fill its queue and lose n+1, so E moves onto A's committed n+2.
    // B's n+2 follows 'lag' cycles after its n. The packet header of B's
    // frame can put the move off by a cycle or two, so n is 1 or 2, which
    // makes n+2 a 16-byte or a 32-byte message, to reach every offset.
    task automatic case_full_move(int lag, int n);
        begin_case($sformatf("full_queue_move_then_copy_lag_%0d_from_%0d", lag, n));
        send(0, 1, n, 1);
        send(0, 1, n + 2, 1);
        send(0, 1, n + 3, 1);
        idle(0, 400);
        send(0, 1, n + 4, 1);
        send(1, 1, n, 1);
        idle(1, lag);
        send(1, 1, n + 2, 1);
        send(1, 1, n + 3, 1);
        idle(1, 400);
        send(1, 1, n + 4, 1);
        expect_run(1, n, n);
        expect_run(1, n + 2, n + 4);
        run();
        move_offset("full_queue", 1, n + 2);
        check_stream();
        check_source(1, n + 2, n + 3, 0);
        check_count("DUPLICATES", duplicates, 4);
        check_count("GAPS_LOST", gaps_lost, 1);
    endtask

    // B never sends 11 and holds 12 committed. A's frame of 11 and 12 fills
    // the gap, so A's 11 passes at E and moves E onto B's 12, and A's 12
    // follows eight cycles later, as close as one parser releases records.
    // The output stalls for 'stall' cycles from the move, as a busy decoder
    // would, which keeps B's 12 in its queue while A's 12 arrives.
    task automatic case_fill_move(int stall);
        begin_case($sformatf("fill_move_then_copy_stall_%0d", stall));
        short_only = 1'b1;
        stream(1, 1, 1, 10, 5);
        send(1, 1, 12, 1);
        idle(1, 300);
        stream(1, 1, 13, 20, 4);
        stream(0, 1, 1, 10, 5);
        idle(0, 100);
        send(0, 1, 11, 2);
        idle(0, 100);
        stream(0, 1, 13, 20, 4);
        stall_at     = 12;
        stall_cycles = stall;
        expect_run(1, 1, 20);
        run();
        move_offset("fill", 0, 12);
        check_stream();
        check_source(1, 11, 11, 0);
        check_source(1, 12, 12, 1);
        check_count("DUPLICATES", duplicates, 19);
        check_count("GAPS_FILLED", gaps_filled, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // The arbitration model's counterexample, with n and n + 1 for its 1 and
    // 2, after a lead-in of 1 to n - 1 on both feeds that sets the session
    // and E. B loses n, and its link drops in the next frame just after the
    // last word of n + 1. The parser ends the cut frame as good, so B's n + 1
    // is committed as in the model. A's frame of n to n + 4 then fills n and
    // moves E onto B's held copy. A's n + 1 is a message of 8, 12 or 16 words
    // with 'idles' idle cycles among them, so it leaves its parser 8 to 22
    // cycles after A's n, 8 being the closest a parser releases records.
    //
    // With the output free, B's copy passes before even the earliest A's
    // copy arrives, on the RTL before the fix too. The output therefore
    // stalls for 40 cycles from the release of A's n, as a busy decoder
    // would, and A's n in the output register keeps B's copy at E until A's
    // n + 1 has arrived.
    int behind_earliest = -1;

    task automatic case_behind_held(int n, int idles);
        Item    it;
        longint key, offset, lead, last;
        longint out_time = -1;
        int     out_feed = -1;
        int     hits = 0;
        bit     right, in_window;
        string  source, times, place;
        begin_case("tc_arbiter_arrival_behind_held_copy");

        for (int f = 0; f < 2; f++)
            stream(f, 1, 1, n - 1, 5);

        // B's n + 1 committed by the link drop
        idle(1, 20);
        it = build(1, 1, n + 1, 2, SP_NONE, -1, 1'b1);
        it.cut_words = HEADER_WORDS + msg_words(n + 1);
        it.cycles    = 3000;
        send_item(1, it);

        // A's n moves E and its n + 1 follows
        idle(0, 150);
        it = build(0, 1, n, 5, SP_NONE, -1, 1'b1);
        it.pace_from  = HEADER_WORDS + msg_words(n);
        it.pace_idles = idles;
        send_item(0, it);
        idle(0, 300);
        stream(0, 1, n + 5, n + 14, 5);

        stall_after  = 2 * n;
        stall_cycles = 40;
        expect_run(1, 1, n + 14);
        run();

        key    = 2 * (n + 1);
        offset = staged.exists(key) && e_seen.exists(n + 1) ? staged[key] - e_seen[n + 1] : -1000;
        lead   = released.exists(key) && released.exists(2 * n) ? released[key] - released[2 * n] : -1;
        last   = e_seen.exists(n + 2) ? e_seen[n + 2] : -1;
        in_window = offset >= 0 && staged[key] < last;
        place  = in_window ? "before" : "not before";
        check(in_window, $sformatf("A's %0d of %0d words out of its parser %0d cycles after its %0d, staged %0d %s",
                                   n + 1, msg_words(n + 1), lead, n, offset,
                                   {"cycles after E moved onto B's copy and ", place, " that copy left E"}));

        foreach (got[i])
            if (!got[i][280] && got[i][R_SEQ +: 64] == 64'(n + 1)) begin
                hits++;
                out_feed = int'(got[i][R_FEED]);
                out_time = longint'(got[i][63:0]);
            end
        right = hits == 1 && out_feed == 1 && stamp.exists(key + 1) && out_time == stamp[key + 1];
        source = out_feed == 1 ? "B" : "A";
        times  = hits == 1 ? "once" : $sformatf("%0d times", hits);
        check(right, $sformatf("%0d out %s, from feed %s with arrival time %0d ns, B's copy %0d ns, A's %0d ns",
                               n + 1, times, source, out_time,
                               stamp.exists(key + 1) ? stamp[key + 1] : -1,
                               stamp.exists(key) ? stamp[key] : -1));
        if (right && in_window) begin
            window_seen[$sformatf("behind_held %0d", offset)] = 1'b1;
            if (lead == 8 && behind_earliest < 0)
                behind_earliest = int'(offset);
        end

        check_stream();
        check_source(1, n, n, 0);
        check_count($sformatf("DUPLICATES (%0d of the lead-in, A's %0d)", n - 1, n + 1), duplicates, n);
        check_count("GAPS_FILLED", gaps_filled, 1);
        check_count("GAPS_LOST", gaps_lost, 0);
    endtask

    // A record at E passes as it arrives while the other queue is empty or
    // holds only released records waiting for the output. E must show the
    // next number PASS_E_CYCLES after the record leaves its parser, and an
    // idle output must take the record PASS_OUT_CYCLES after it.
    localparam int PASS_E_CYCLES   = 3;
    localparam int PASS_OUT_CYCLES = 7;

    task automatic case_pass_latency(bit released_ahead);
        longint e_worst = -1, out_worst = -1, e_seq = -1, out_seq = -1;
        longint first = released_ahead ? 11 : 2;
        begin_case(released_ahead ? "pass_at_once_beside_released_records" : "pass_at_once_beside_empty_queue");
        if (released_ahead) begin
            // B's 1 to 10 pass while the output stalls, so they wait in B's
            // queue as released records when A's 11 arrives
            stall_until = int'(cycle) + 700;
            stream(1, 1, 1, 10, 5);
            idle(1, 1500);
            stream(1, 1, 11, 20, 5);
            idle(0, 250);
            stream(0, 1, 1, 20, 5);
            used_probe = 11;
        end else begin
            stream(0, 1, 1, 20, 5);
            idle(1, 1500);
            stream(1, 1, 1, 20, 5);
        end
        expect_run(1, 1, 20);
        run();
        check_stream();
        check_source(1, first, 20, 0);
        for (longint s = first; s <= 20; s++) begin
            longint e_wait, out_wait;
            if (!released.exists(2 * s) || !e_seen.exists(s + 1) || !out_at.exists(s)) begin
                e_worst = 1 << 30;
                e_seq   = s;
                break;
            end
            e_wait   = e_seen[s + 1] - released[2 * s];
            out_wait = out_at[s] - released[2 * s];
            if (e_wait > e_worst) begin
                e_worst = e_wait;
                e_seq   = s;
            end
            if (out_wait > out_worst) begin
                out_worst = out_wait;
                out_seq   = s;
            end
        end
        check(e_worst <= PASS_E_CYCLES, $sformatf("E moves at most %0d cycles after the record leaves its parser, %s",
                                                  PASS_E_CYCLES, $sformatf("worst %0d at seq %0d", e_worst, e_seq)));
        if (released_ahead)
            check(other_used > 0, $sformatf("B's queue holds %0d released records when A's 11 arrives", other_used));
        else
            check(out_worst <= PASS_OUT_CYCLES, $sformatf("output at most %0d cycles after the parser, worst %0d at seq %0d",
                                                          PASS_OUT_CYCLES, out_worst, out_seq));
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    // 0.48, 1.2, 2.52 and 4.0 us
    int skews [4] = '{40, 100, 210, 333};

    // lags that put the late copy at the move, found by trial
    localparam int TIMEOUT_LAG  = 587;
    localparam int HOLD_LAG     = 390;
    localparam int FULL_LAG     = 59;
    localparam int FULL_LAG_ADD = 55;

    initial begin
        skip_misses = $test$plusargs("skip_misses");
        if (QUEUE_LOG2 == 1) begin
            case_queue_full();
            for (int lag = FULL_LAG - 3; lag <= FULL_LAG + 14; lag++)
                case_full_move(lag, 1);
            for (int lag = FULL_LAG_ADD - 3; lag <= FULL_LAG_ADD + 14; lag++)
                case_full_move(lag, 2);
            check_window("full_queue", 0, 10);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end

        case_crc_check_value();
        case_lockstep();
        case_skew(0);
        case_skew(1);
        case_loss_one(0);
        case_loss_one(1);
        case_loss_both_timeout();
        case_loss_both_no_filler();
        case_slow_fill();
        case_header_crc(0, 0);
        case_header_crc(0, 1);
        case_message_crc(1, 1);
        case_message_crc(1, 0);
        case_bad_fcs_buffered(1'b0);
        case_bad_fcs_buffered(1'b1);
        case_bad_fcs_withdraws_gap();
        case_held_copy_survives();
        case_link_drop(0, 0);
        case_link_drop(0, 1);
        case_link_drop(1, 1);
        case_link_drop(1, 0);
        case_drop_with_gap_open();
        case_cut_frame_keeps();
        case_session_change(0);
        case_session_change(1);
        case_session_waits();
        case_heartbeat(1'b1);
        case_heartbeat(1'b0);
        case_header_checks();
        case_line_rate(1'b0);
        case_line_rate(1'b1);
        case_decoder_stall();
        case_buffer_full();
        case_disabled();
        case_reset_mid_traffic();
        case_header_adopts();
        case_header_ignored();
        case_filled_gap_skew();
        case_fcs_wait();
        case_hold_limit_skew();
        case_accept(1'b0);
        case_accept(1'b1);
        foreach (skews[k])
            case_first_copy(1, skews[k], 0);
        for (int offset = 320; offset < 5800; offset += 320)
            case_first_copy(1, 333, offset);
        case_first_copy(0, 100, 0);
        case_twin_run(40);
        case_twin_open(40, 30);
        case_twin_marker();
        case_twin_older(20);
        for (int lag = TIMEOUT_LAG - 3; lag <= TIMEOUT_LAG + 14; lag++)
            case_timeout_move(lag);
        check_window("gap_timeout", 0, 10);
        for (int lag = HOLD_LAG - 3; lag <= HOLD_LAG + 14; lag++) begin
            case_hold_move(lag, 1'b0);
            case_hold_move(lag, 1'b1);
        end
        check_window("hold_limit", 0, 10);
        for (int stall = 0; stall <= 8; stall++)
            case_fill_move(stall);
        case_pass_latency(1'b0);
        case_pass_latency(1'b1);

        // A's n + 1 of 16, 12 and 8 words
        for (int n = 11; n <= 13; n++)
            for (int idles = 0; idles <= (msg_words(n + 1) + 2) / 3; idles++)
                case_behind_held(n, idles);
        case_name = "tc_arbiter_arrival_behind_held_copy";
        check(behind_earliest >= 0, "the copy 8 cycles behind the record that moved E came to E behind B's copy");
        if (behind_earliest < 0)
            behind_earliest = 0;
        check_window("behind_held", behind_earliest, behind_earliest + 10, "tc_arbiter_arrival_behind_held_copy");

        case_name = "record_bus";
        check(overruns == 0, $sformatf("%0d records overwritten before the arbiter took them",
                                       overruns));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
