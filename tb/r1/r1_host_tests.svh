// ============================================================================
// r1_host_tests.svh    Host scenarios run beside a case
// ============================================================================

    // ========================================================================
    // Register addresses
    // ========================================================================
    localparam [15:0] A_ID              = 16'h0000;
    localparam [15:0] A_SCRATCH         = 16'h0001;
    localparam [15:0] A_STATUS          = 16'h0003;
    localparam [15:0] A_IRQ_STATUS      = 16'h0004;
    localparam [15:0] A_RESET           = 16'h0006;
    localparam [15:0] A_MDIO_CMD        = 16'h0010;
    localparam [15:0] A_MDIO_DATA       = 16'h0011;
    localparam [15:0] A_PORT            = 16'h0100;
    localparam [15:0] A_TIME_LO         = 16'h0300;
    localparam [15:0] A_PPS_TIME_LO     = 16'h0302;
    localparam [15:0] A_TIME_SET_LO     = 16'h0304;
    localparam [15:0] A_TIME_CMD        = 16'h0306;
    localparam [15:0] A_RATE            = 16'h0307;
    localparam [15:0] A_SNAPSHOT        = 16'h0400;
    localparam [15:0] A_CAPTURE_HEAD    = 16'h0401;
    localparam [15:0] A_CAPTURE         = 16'h1000;
    localparam [15:0] A_BOOK_CONTROL    = 16'h0800;
    localparam [15:0] A_GAP_TIMEOUT     = 16'h0801;
    localparam [15:0] A_RECOVERY_CMD    = 16'h0810;
    localparam [15:0] A_RECOVERY_STATUS = 16'h0813;
    localparam [15:0] A_SESSION         = 16'h0814;
    localparam [15:0] A_GAPS_LOST       = 16'h0886;
    localparam [15:0] A_SUBSCRIBE       = 16'h0820;
    localparam [15:0] A_LADDER_BASE     = 16'h0840;
    localparam [15:0] A_ENGINE_STATUS   = 16'h0860;
    localparam [15:0] A_RECORDS_A       = 16'h0880;
    localparam [15:0] A_SNAPSHOT_SEQ    = 16'h08A0;
    localparam [15:0] A_SNAPSHOT_DROPS  = 16'h0888;

    // port register offsets
    localparam [15:0] P_TX_FRAMES     = 16'h05;
    localparam [15:0] P_TX_BUFFER     = 16'h08;
    localparam [15:0] P_TX_SEND       = 16'h09;
    localparam [15:0] P_COUNTER_CLEAR = 16'h1F;

    // addresses of the cases and of the bench's configuration
    localparam [31:0] FEED_GROUP_A = 32'hEF010101;
    localparam [31:0] FEED_GROUP_B = 32'hEF010102;
    localparam [47:0] CARD_MAC     = 48'h020000000063;
    localparam [31:0] CARD_IP      = 32'h0A000063;

    // ========================================================================
    // Register helpers
    // ========================================================================
    task automatic reg_write(input [15:0] address, input [31:0] value);
        reg   [31:0] data [0:63];
        realtime     edge_time;
        begin
            data[0] = value;
            host_write(address, 1, data, edge_time);
        end
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] value);
        reg [31:0] data [0:63];
        begin
            host_read(address, 1, data);
            value = data[0];
        end
    endtask

    // The bench prints only its first twelve failures, so a scenario prints
    // its own once the bench has stopped.
    localparam BENCH_PRINTS = 12;

    task automatic host_check(input bit ok, input string text);
        begin
            if (!ok && r1_fails() >= BENCH_PRINTS)
                $display("FAIL host scenario %0.3f us: %s", $realtime / 1.0e6, text);
            r1_check(ok, text, $realtime);
        end
    endtask

    task automatic expect_reg(input [15:0] address, input [31:0] want, input string name);
        reg [31:0] value;
        begin
            reg_read(address, value);
            host_check(value == want, $sformatf("%s (0x%04h) reads %08h, expected %08h", name, address, value, want));
        end
    endtask

    // case time in ns
    function automatic real case_now();
        case_now = ($realtime - origin_ps) / 1000.0;
    endfunction

    // ========================================================================
    // Copies sent on the feeds
    // ========================================================================
    // Each frame is parsed when the feed process queues it, and its pin time
    // is filled in when its first preamble nibble is taken.
    typedef struct {
        int          feed;
        int          tag;
        int          last_index;
        bit   [63:0] feed_seq;
        bit   [7:0]  kind;
        bit          side;
        bit   [15:0] instrument;
        bit   [31:0] inst_seq;
        bit   [23:0] handle;
        bit   [23:0] quantity;
        bit   [31:0] price;
        bit   [31:0] group;
        bit   [15:0] port;
    } copy_t;

    copy_t  copies [$];
    real    frame_pin   [int];
    integer frame_feed  [int];
    integer frames_fed  [2] = '{0, 0};
    longint bytes_fed   [2] = '{0, 0};

    function automatic [7:0] fed_byte(input integer feed, input integer index);
        fed_byte = feed == 0 ? phy_a.raw_bytes[index] : phy_b.raw_bytes[index];
    endfunction

    function automatic [31:0] fed_word(input integer feed, input integer index, input integer bytes);
        integer k;
        begin
            fed_word = 32'd0;
            for (k = 0; k < bytes; k = k + 1)
                fed_word = {fed_word[23:0], fed_byte(feed, index + k)};
        end
    endfunction

    task automatic parse_fed(input integer feed, input integer length, input integer tag);
        integer       offset;
        integer       limit;
        integer       count;
        integer       message_size;
        integer       k;
        reg    [63:0] feed_seq;
        copy_t        copy;
        begin
            frames_fed[feed] = frames_fed[feed] + 1;
            frame_feed[tag]  = feed;
            bytes_fed[feed]  = bytes_fed[feed] + length - 4;
            if (length >= 62 && fed_word(feed, 12, 2) == 32'h0800 && fed_byte(feed, 23) == 8'd17) begin
                limit    = 34 + fed_word(feed, 38, 2);
                limit    = limit < length - 4 ? limit : length - 4;
                feed_seq = {fed_word(feed, 44, 4), fed_word(feed, 48, 4)};
                count    = fed_word(feed, 52, 2);
                offset   = 58;
                for (k = 0; k < count; k = k + 1) begin
                    case (fed_byte(feed, offset))
                        8'h41:        message_size = 32;
                        8'h4D:        message_size = 24;
                        8'h45, 8'h44: message_size = 16;
                        default:      message_size = 0;
                    endcase
                    if (message_size == 0 || offset + message_size > limit)
                        break;
                    copy.feed       = feed;
                    copy.tag        = tag;
                    copy.group      = fed_word(feed, 30, 4);
                    copy.port       = fed_word(feed, 36, 2);
                    copy.last_index = offset + message_size - 1;
                    copy.feed_seq   = feed_seq + k;
                    copy.kind       = fed_byte(feed, offset);
                    copy.side       = fed_byte(feed, offset + 1) & 1;
                    copy.instrument = fed_word(feed, offset + 2, 2);
                    copy.inst_seq   = fed_word(feed, offset + 4, 4);
                    copy.handle     = fed_word(feed, offset + 8, 3);
                    copy.quantity   = message_size > 16 || copy.kind == 8'h45 ?
                                      fed_word(feed, offset + 11, 3) : 24'd0;
                    copy.price      = message_size > 16 ? fed_word(feed, offset + 14, 4) : 32'd0;
                    copies.push_back(copy);
                    offset = offset + message_size;
                end
            end
        end
    endtask

    // slot of a PHY model's frame queue filled last
    function automatic integer last_slot(input integer next_slot);
        last_slot = (next_slot + 63) % 64;
    endfunction

    always @(phy_a.frames_sent)
        if (phy_a.frames_sent > 0 && phy_a.rec_tag[last_slot(phy_a.next_slot)] >= 0)
            parse_fed(0, phy_a.rec_length[last_slot(phy_a.next_slot)] + 4, phy_a.rec_tag[last_slot(phy_a.next_slot)]);

    always @(phy_b.frames_sent)
        if (phy_b.frames_sent > 0 && phy_b.rec_tag[last_slot(phy_b.next_slot)] >= 0)
            parse_fed(1, phy_b.rec_length[last_slot(phy_b.next_slot)] + 4, phy_b.rec_tag[last_slot(phy_b.next_slot)]);

    always @(phy_a.starts) frame_pin[phy_a.started_tag] = phy_a.started_time;
    always @(phy_b.starts) frame_pin[phy_b.started_tag] = phy_b.started_time;

    // Last byte of a copy at the feed pins in ps, or a negative value. The
    // reported edge takes the first preamble nibble half a byte into the
    // frame.
    function automatic real copy_pin(input copy_t copy);
        copy_pin = frame_pin.exists(copy.tag) ? frame_pin[copy.tag] - 4000.0 + 8000.0 * (9 + copy.last_index) : -1.0;
    endfunction

    // ========================================================================
    // Host frames on ports A and B
    // ========================================================================
    // Ports A and B transmit only host frames here, so their decoders hand
    // every frame over and the scenario compares it with the frame it wrote.
    reg   [7:0] host_frame [0:1][0:1513];
    integer     host_length [2]  = '{0, 0};
    integer     host_seen   [2]  = '{0, 0};
    integer     host_wanted [2]  = '{0, 0};

    task automatic compare_host(input integer port);
        integer length;
        integer ending;
        integer k;
        integer wrong;
        reg [7:0] got;
        begin
            length = port == 0 ? phy_a.capture_length : phy_b.capture_length;
            ending = port == 0 ? phy_a.capture_ending : phy_b.capture_ending;
            wrong  = -1;
            for (k = 0; k < length && wrong < 0; k = k + 1) begin
                got = port == 0 ? phy_a.frame[8 + k] : phy_b.frame[8 + k];
                if (got != (k < host_length[port] ? host_frame[port][k] : 8'h00))
                    wrong = k;
            end
            host_seen[port] = host_seen[port] + 1;
            host_check(host_seen[port] <= host_wanted[port] && ending == 0 && wrong < 0 &&
                       length == (host_length[port] < 60 ? 60 : host_length[port]),
                       $sformatf("port %s host frame %0d: %0d bytes, ending %0d, first wrong byte %0d (of %0d sent)",
                                 port == 0 ? "A" : "B", host_seen[port], length, ending, wrong,
                                 host_length[port]));
        end
    endtask

    always @(phy_a.captures) if (phy_a.capture) compare_host(0);
    always @(phy_b.captures) if (phy_b.capture) compare_host(1);

    function automatic [15:0] ones_sum(input integer port, input integer from, input integer bytes);
        integer k;
        reg [31:0] sum;
        begin
            sum = 32'd0;
            for (k = 0; k < bytes; k = k + 2)
                sum = sum + {host_frame[port][from + k], host_frame[port][from + k + 1]};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            ones_sum = ~sum[15:0];
        end
    endfunction

    // IGMPv2 membership report with the router alert option
    task automatic build_igmp(input integer port, input [31:0] group);
        integer k;
        reg [8*46-1:0] bytes;
        reg [15:0]     sum;
        begin
            bytes = {8'h01, 8'h00, 8'h5E, 1'b0, group[22:0], CARD_MAC, 16'h0800,
                     8'h46, 8'hC0, 16'd32, 16'h0000, 16'h0000, 8'd1, 8'd2, 16'h0000, CARD_IP, group,
                     32'h94040000,
                     8'h16, 8'h00, 16'h0000, group};
            for (k = 0; k < 46; k = k + 1)
                host_frame[port][k] = bytes[8 * (45 - k) +: 8];
            sum = ones_sum(port, 14, 24);
            host_frame[port][24] = sum[15:8];
            host_frame[port][25] = sum[7:0];
            sum = ones_sum(port, 38, 8);
            host_frame[port][40] = sum[15:8];
            host_frame[port][41] = sum[7:0];
            host_length[port] = 46;
        end
    endtask

    // TX_BUFFER lies outside the FIFO window, so a burst would run on into
    // TX_SEND and every word is a transfer of its own.
    task automatic send_host(input integer port);
        reg   [31:0] data;
        integer      k;
        integer      b;
        begin
            for (k = 0; k < host_length[port]; k = k + 4) begin
                data = 32'd0;
                for (b = 0; b < 4 && k + b < host_length[port]; b = b + 1)
                    data[31 - 8 * b -: 8] = host_frame[port][k + b];
                reg_write(A_PORT + 16'h20 * port + P_TX_BUFFER, data);
            end
            host_wanted[port] = host_wanted[port] + 1;
            reg_write(A_PORT + 16'h20 * port + P_TX_SEND, host_length[port]);
        end
    endtask

    // ========================================================================
    // MDIO
    // ========================================================================
    task automatic mdio_frame(input [1:0] op, input [4:0] phy, input [4:0] register, input [15:0] value,
                              output [31:0] data);
        reg [31:0] status;
        integer    polls;
        begin
            reg_write(A_MDIO_CMD, {op, 4'd0, phy, register, value});
            polls = 0;
            status = 32'h10;
            while (status[4] && polls < 100) begin
                #(2_000_000);
                reg_read(A_STATUS, status);
                polls = polls + 1;
            end
            host_check(!status[4], $sformatf("MDIO frame to PHY %0d register %0d still busy after %0d polls",
                                             phy, register, polls));
            reg_read(A_MDIO_DATA, data);
        end
    endtask

    // ========================================================================
    // Scenario: configuration, counters, MDIO and IGMP
    // ========================================================================
    task automatic scenario_config();
        reg     [31:0] words [0:63];
        reg     [31:0] value;
        reg     [31:0] data;
        integer        e;
        integer        p;
        integer        k;
        integer        frames_before [2];
        longint        bytes_before  [2];
        integer        copies_before;
        integer        records [2];
        integer        numbers;
        bit     [63:0] seen [bit [63:0]];
        realtime       edge_time;
        begin
            phy_a.capture = 1'b1;
            phy_b.capture = 1'b1;
            wait_case(2000);

            // identity and scratch
            expect_reg(A_ID, 32'h4F420001, "ID");
            reg_write(A_SCRATCH, 32'hA5C3_0F96);
            expect_reg(A_SCRATCH, 32'hA5C3_0F96, "SCRATCH");

            // configuration read back in one burst
            host_read(A_BOOK_CONTROL, 13, words);
            host_check(words[0] == 32'd1, $sformatf("BOOK_CONTROL reads %08h", words[0]));
            host_check(words[1] == 32'd583, $sformatf("GAP_TIMEOUT reads %0d", words[1]));
            host_check(words[2] == FEED_GROUP_A && words[3] == 32'd30001 &&
                       words[4] == FEED_GROUP_B && words[5] == 32'd30002,
                       $sformatf("feed groups and ports read %08h %0d %08h %0d", words[2], words[3], words[4],
                                 words[5]));
            host_check(words[6] == 32'h0000_0100 && words[7] == 32'h5E02_0304 && words[8] == 32'hEF02_0304 &&
                       words[9] == {16'd40100, 16'd40200} && words[10] == CARD_IP &&
                       words[11] == {16'd0, CARD_MAC[47:32]} && words[12] == CARD_MAC[31:0],
                       "publishing addresses do not read back as written");

            // subscriptions and ladder bases of the case
            host_read(A_SUBSCRIBE, ENGINES, words);
            for (e = 0; e < ENGINES; e = e + 1)
                host_check(words[e] == (32'h8000_0000 | (101 + e)),
                           $sformatf("SUBSCRIBE %0d reads %08h", e, words[e]));
            host_read(A_LADDER_BASE, 2 * ENGINES, words);
            for (e = 0; e < ENGINES; e = e + 1)
                host_check(words[2 * e] == 1000000 + 100000 * ((101 + e) % 100) - 32767 &&
                           words[2 * e + 1] == 1000000 + 100000 * ((101 + e) % 100),
                           $sformatf("LADDER_BASE of engine %0d reads %0d, %0d", e, words[2 * e],
                                     words[2 * e + 1]));

            // gap timeout clamp
            reg_write(A_GAP_TIMEOUT, 32'd1000);
            expect_reg(A_GAP_TIMEOUT, 32'd620, "GAP_TIMEOUT after writing 1000");
            reg_write(A_GAP_TIMEOUT, 32'd583);
            expect_reg(A_GAP_TIMEOUT, 32'd583, "GAP_TIMEOUT restored");

            // MDIO writes and reads on all three PHYs
            reg_write(A_IRQ_STATUS, 32'h7F);
            for (p = 0; p < 3; p = p + 1) begin
                mdio_frame(2'b01, 5'(p + 1), 5'd4, 16'h01E1 ^ (16'h0101 << p), data);
                host_check(management.registers[32 * p + 4] == (16'h01E1 ^ (16'h0101 << p)),
                           $sformatf("PHY %0d register 4 holds %04h after the MDIO write", p + 1,
                                     management.registers[32 * p + 4]));
                mdio_frame(2'b10, 5'(p + 1), 5'd4, 16'h0000, data);
                host_check(data == {15'd0, 1'b1, 16'h01E1 ^ (16'h0101 << p)},
                           $sformatf("MDIO_DATA after reading PHY %0d register 4 is %08h", p + 1, data));
            end
            mdio_frame(2'b10, 5'd3, 5'd3, 16'h0000, data);
            host_check(data == {15'd0, 1'b1, 16'h1622}, $sformatf("PHY 3 identifier reads %08h", data));
            reg_read(A_IRQ_STATUS, value);
            host_check(value[4], $sformatf("IRQ_STATUS %08h lacks mdio_done", value));
            reg_write(A_IRQ_STATUS, 32'h10);
            reg_read(A_IRQ_STATUS, value);
            host_check(!value[4], $sformatf("IRQ_STATUS %08h keeps mdio_done after its clear", value));

            // counters in the quiet spell, then cleared
            wait_case(60000);
            host_read(A_RECORDS_A, 8, words);
            for (k = 0; k < 2; k = k + 1)
                records[k] = 0;
            foreach (copies[k]) begin
                records[copies[k].feed] = records[copies[k].feed] + 1;
                seen[copies[k].feed_seq] = 1;
            end
            numbers = seen.size();
            host_check(words[0] == records[0] && words[1] == records[1] && words[2] == 0 && words[3] == 0 &&
                       words[4] == records[0] + records[1] - numbers && words[6] == 0,
                       $sformatf("book counters read %0d %0d %0d %0d %0d %0d %0d, expected %0d %0d 0 0 %0d x 0",
                                 words[0], words[1], words[2], words[3], words[4], words[5], words[6], records[0],
                                 records[1], records[0] + records[1] - numbers));
            for (p = 0; p < 2; p = p + 1) begin
                host_read(A_PORT + 16'h20 * p, 8, words);
                host_check(words[0] == frames_fed[p] && words[1] == 0 && words[2] == 0 &&
                           words[3] == bytes_fed[p] && words[4] == 0,
                           $sformatf("port %0d receive counters %0d %0d %0d %0d %0d, frames sent %0d, bytes %0d",
                                     p, words[0], words[1], words[2], words[3], words[4], frames_fed[p],
                                     bytes_fed[p]));
            end

            for (p = 0; p < 2; p = p + 1)
                reg_write(A_PORT + 16'h20 * p + P_COUNTER_CLEAR, 32'd1);
            for (k = 0; k < 7; k = k + 1)
                words[k] = 32'd0;
            host_write(A_RECORDS_A, 7, words, edge_time);
            for (p = 0; p < 2; p = p + 1) begin
                frames_before[p] = frames_fed[p];
                bytes_before[p]  = bytes_fed[p];
            end
            copies_before = copies.size();
            host_read(A_RECORDS_A, 7, words);
            host_check(words[0] == 0 && words[1] == 0 && words[4] == 0 && words[5] == 0,
                       $sformatf("book counters after the clear read %0d %0d %0d %0d", words[0], words[1],
                                 words[4], words[5]));
            host_read(A_PORT, 8, words);
            host_check(words[0] == 0 && words[3] == 0, $sformatf("port A counters after the clear read %0d %0d",
                                                                  words[0], words[3]));

            // IGMP reports for the feed groups
            build_igmp(0, FEED_GROUP_A);
            send_host(0);
            build_igmp(1, FEED_GROUP_B);
            send_host(1);
            #(5_000_000);
            for (p = 0; p < 2; p = p + 1) begin
                host_check(host_seen[p] == 1, $sformatf("port %0d sent %0d IGMP reports", p, host_seen[p]));
                host_read(A_PORT + 16'h20 * p + P_TX_FRAMES, 6, words);
                host_check(words[0] == 1 && words[1] == 60 && words[2] == 0 && words[5] == 0,
                           $sformatf("port %0d TX_FRAMES %0d TX_BYTES %0d TX_UNDERRUNS %0d TX_STATUS %0d", p,
                                     words[0], words[1], words[2], words[5]));
            end

            // counters after the second spell of traffic
            wait_case(150000);
            for (k = 0; k < 2; k = k + 1)
                records[k] = 0;
            seen.delete();
            for (k = copies_before; k < copies.size(); k = k + 1) begin
                records[copies[k].feed] = records[copies[k].feed] + 1;
                seen[copies[k].feed_seq] = 1;
            end
            numbers = seen.size();
            host_read(A_RECORDS_A, 7, words);
            host_check(words[0] == records[0] && words[1] == records[1] &&
                       words[4] == records[0] + records[1] - numbers && words[6] == 0,
                       $sformatf("book counters since the clear read %0d %0d, duplicates %0d, lost %0d, expected %0d %0d %0d 0",
                                 words[0], words[1], words[4], words[6], records[0], records[1],
                                 records[0] + records[1] - numbers));
            for (p = 0; p < 2; p = p + 1) begin
                host_read(A_PORT + 16'h20 * p, 4, words);
                host_check(words[0] == frames_fed[p] - frames_before[p] && words[3] == bytes_fed[p] - bytes_before[p],
                           $sformatf("port %0d counts %0d frames, %0d bytes since the clear, sent %0d, %0d", p,
                                     words[0], words[3], frames_fed[p] - frames_before[p],
                                     bytes_fed[p] - bytes_before[p]));
            end
        end
    endtask

    // ========================================================================
    // Timestamp origin
    // ========================================================================
    realtime tx_released = 0;

    always @(negedge rst_tx) tx_released = $realtime;

    // ========================================================================
    // Scenario: message capture
    // ========================================================================
    // Copies whose last byte lies within this span of a BOOK_CONTROL request
    // edge may or may not be captured.
    localparam real CAPTURE_SPAN_PS = 600_000.0;

    typedef struct {
        realtime     request_edge;
        bit          on;
        bit   [15:0] instrument;
    } capture_setting_t;

    capture_setting_t capture_settings [$];

    task automatic set_capture(input bit on, input [15:0] instrument);
        reg   [31:0]      data [0:63];
        realtime          edge_time;
        capture_setting_t setting;
        begin
            data[0] = {instrument, 14'd0, on, 1'b1};
            host_write(A_BOOK_CONTROL, 1, data, edge_time);
            setting.request_edge = edge_time;
            setting.on           = on;
            setting.instrument   = instrument;
            capture_settings.push_back(setting);
        end
    endtask

    // 1 captured, 0 not captured, -1 either
    function automatic integer capture_wanted(input copy_t copy);
        real     pin;
        realtime edge_time;
        integer  k;
        bit      on;
        bit      selected;
        begin
            pin = copy_pin(copy);
            on  = 1'b0;
            capture_wanted = 0;
            if (pin < 0.0)
                return 0;
            for (k = 0; k < capture_settings.size(); k = k + 1) begin
                edge_time = capture_settings[k].request_edge;
                selected  = capture_settings[k].on && capture_settings[k].instrument == copy.instrument;
                if (pin > edge_time - CAPTURE_SPAN_PS && pin < edge_time + CAPTURE_SPAN_PS && (on || selected))
                    return -1;
                if (pin >= edge_time + CAPTURE_SPAN_PS)
                    on = selected;
            end
            capture_wanted = on;
        end
    endfunction

    task automatic read_capture(output integer entries, output integer wrong);
        reg     [31:0] head;
        reg     [31:0] words [0:63];
        reg     [31:0] entry [0:7];
        integer        taken [$];
        integer        want;
        integer        n;
        integer        k;
        integer        w;
        integer        match;
        real           offset;
        bit     [63:0] last_seq [2];
        realtime       head_time;
        string         wanted_text;
        reg     [1:0]  code;
        bit            good;
        begin
            reg_read(A_CAPTURE_HEAD, head);
            head_time = $realtime;
            entries = head / 8;
            wrong   = 0;
            last_seq[0] = 0;
            last_seq[1] = 0;
            for (n = 0; n < entries; n = n + 8) begin
                host_read(A_CAPTURE + 16'(8 * n), 64, words);
                for (k = n; k < n + 8 && k < entries; k = k + 1) begin
                    for (w = 0; w < 8; w = w + 1)
                        entry[w] = words[8 * (k - n) + w];

                    // the copy of this feed and sequence number
                    match = -1;
                    foreach (copies[c])
                        if (copies[c].feed == entry[0][28] && copies[c].feed_seq == {entry[3], entry[4]})
                            match = c;
                    if (match < 0) begin
                        host_check(1'b0, $sformatf("capture entry %0d (feed %0d, feed_seq %0d) matches no copy sent",
                                                   k, entry[0][28], {entry[3], entry[4]}));
                        wrong = wrong + 1;
                        continue;
                    end
                    taken.push_back(match);
                    if (capture_wanted(copies[match]) == 0)
                        wanted_text = "not wanted";
                    else
                        wanted_text = "wanted";
                    offset = (tx_released + 1000.0 * {entry[1], entry[2]} - copy_pin(copies[match])) / 1000.0;
                    case (copies[match].kind)
                        8'h41:   code = 2'd0;
                        8'h4D:   code = 2'd1;
                        8'h45:   code = 2'd2;
                        default: code = 2'd3;
                    endcase
                    good = capture_wanted(copies[match]) != 0 && entry[0][31:30] == code &&
                           entry[0][29] == copies[match].side && entry[0][23:0] == copies[match].handle &&
                           entry[5] == copies[match].inst_seq && entry[6] == copies[match].price &&
                           entry[7] == {8'd0, copies[match].quantity} &&
                           {entry[3], entry[4]} > last_seq[entry[0][28]] && offset >= 20.0 && offset <= 200.0;
                    host_check(good, $sformatf("capture entry %0d: %08h %08h_%08h %0d %0d %0d %0d, time %.1f ns after the last byte, copy of instrument %0d (%s)",
                                               k, entry[0], entry[1], entry[2], {entry[3], entry[4]}, entry[5], entry[6],
                                               entry[7], offset, copies[match].instrument, wanted_text));
                    if (!good)
                        wrong = wrong + 1;
                    last_seq[entry[0][28]] = {entry[3], entry[4]};
                end
            end

            // every copy that had to be captured was
            foreach (copies[c]) begin
                want = capture_wanted(copies[c]);
                if (want == 1 && copy_pin(copies[c]) < head_time - 2_000_000.0) begin
                    match = 0;
                    foreach (taken[t])
                        if (taken[t] == c)
                            match = 1;
                    host_check(match == 1, $sformatf("copy of feed_seq %0d on feed %0d (instrument %0d) not captured",
                                                     copies[c].feed_seq, copies[c].feed, copies[c].instrument));
                end
            end
        end
    endtask

    task automatic scenario_capture();
        integer entries;
        integer wrong;
        begin
            wait_case(30000);
            set_capture(1'b1, 16'd101);
            wait_case(75000);
            set_capture(1'b1, 16'd102);
            wait_case(100000);
            read_capture(entries, wrong);
            $display("note capture: %0d entries read in mid-traffic, %0d wrong", entries, wrong);
            wait_case(125000);
            set_capture(1'b0, 16'd102);
            wait_case(130000);
            read_capture(entries, wrong);
            host_check(entries > 40, $sformatf("only %0d capture entries", entries));
            $display("note capture: %0d entries at the end, %0d wrong", entries, wrong);
        end
    endtask

    // ========================================================================
    // Scenario: PPS-disciplined timestamp
    // ========================================================================
    // The PPS comes every PPS_NS of the reference, here shortened from one
    // second. The host measures four intervals, trims RATE, steps the phase
    // so that PPS_TIME falls on a multiple of PPS_NS, and the next three
    // edges must stay within PPS_LIMIT_NS of it.
    localparam real PPS_NS       = 100_000.0;
    localparam real PPS_LIMIT_NS = 24.0;

    // +1 % is 0.08 ns a tx cycle in units of 2^-32 ns
    localparam integer RATE_ONE_PERCENT = 343_597_384;

    real     pps_error    = 0.0;
    realtime pps_next     = 0;
    realtime pps_rise     = 0;
    integer  host_rate    = 0;
    realtime rate_written = 0;

    task automatic pps_pulse();
        begin
            wait_case(longint'(pps_next / 1000.0));
            #(pps_next - case_now() * 1000.0);
            pps      = 1'b1;
            pps_rise = $realtime;
            #(1_000_000);
            pps = 1'b0;
            pps_next = pps_next + PPS_NS * 1000.0 * (1.0 + pps_error);
            #(2_000_000);
        end
    endtask

    task automatic pps_read(output longint counter);
        reg [31:0] words [0:63];
        reg [31:0] status;
        begin
            reg_read(A_STATUS, status);
            host_check(status[8], $sformatf("STATUS %08h lacks pps_seen after a PPS edge", status));
            host_read(A_PPS_TIME_LO, 2, words);
            counter = {words[1], words[0]};
            reg_write(A_IRQ_STATUS, 32'h20);
            reg_read(A_STATUS, status);
            host_check(!status[8], $sformatf("STATUS %08h keeps pps_seen after its clear", status));
        end
    endtask

    task automatic write_rate(input integer rate);
        reg   [31:0] data [0:63];
        realtime     edge_time;
        begin
            data[0] = rate;
            host_write(A_RATE, 1, data, edge_time);
            host_rate    = rate;
            rate_written = edge_time;
            r1_time_step(edge_time, 0.0, host_rate);
        end
    endtask

    task automatic phase_step(input longint step);
        reg   [31:0] data [0:63];
        realtime     edge_time;
        begin
            data[0] = step[31:0];
            data[1] = step[63:32];
            host_write(A_TIME_SET_LO, 2, data, edge_time);
            data[0] = 32'd2;
            host_write(A_TIME_CMD, 1, data, edge_time);
            r1_time_step(edge_time, real'(step), host_rate);
        end
    endtask

    function automatic real pps_phase(input longint counter);
        pps_phase = real'(counter) - PPS_NS * $floor(real'(counter) / PPS_NS + 0.5);
    endfunction

    // One lock: four intervals measured, RATE trimmed, phase stepped, three
    // edges checked.
    task automatic pps_lock(input real error_ppm);
        longint first;
        longint last;
        real    ratio;
        real    trim;
        integer k;
        begin
            pps_error = error_ppm * 1.0e-6;
            pps_pulse();
            pps_read(first);
            for (k = 0; k < 4; k = k + 1)
                pps_pulse();
            pps_read(last);
            ratio = real'(last - first) / (4.0 * PPS_NS);
            trim  = (1.0 + real'(host_rate) / 4294967296.0 / 8.0) / ratio - 1.0;
            write_rate($rtoi(trim * 8.0 * 4294967296.0));
            expect_reg(A_RATE, host_rate, "RATE");
            phase_step(-longint'(pps_phase(last)));
            for (k = 0; k < 3; k = k + 1) begin
                pps_pulse();
                pps_read(last);
                host_check(pps_phase(last) >= -PPS_LIMIT_NS && pps_phase(last) <= PPS_LIMIT_NS,
                           $sformatf("PPS reference off by %0.0f ppm: edge %0d after the lock is %0.1f ns from the second",
                                     error_ppm, k + 1, pps_phase(last)));
            end
            trim = real'(host_rate) / 4294967296.0 / 8.0 * 1.0e6;
            host_check(trim + error_ppm > -30.0 && trim + error_ppm < 30.0,
                       $sformatf("RATE trims %0.1f ppm against a reference off by %0.0f ppm", trim, error_ppm));
            $display("note pps: reference %0.0f ppm, RATE %0d (%0.2f ppm), last edge %0.1f ns from the second",
                     error_ppm, host_rate, trim, pps_phase(last));
        end
    endtask

    task automatic scenario_pps();
        longint  start_count;
        longint  end_count;
        real     drift;
        real     span;
        real     old_slope;
        realtime first_edge;
        realtime rate_edge;
        begin
            pps_next = 20_000_000.0;
            pps_lock(100.0);
            pps_lock(-100.0);

            // a phase step of 1 ms and a rate 1 % fast, seen at the next two
            // edges and in every published time
            pps_pulse();
            pps_read(start_count);
            first_edge = pps_rise;
            old_slope  = 1.0 + real'(host_rate) / 4294967296.0 / 8.0;
            phase_step(64'd1_000_000);
            write_rate(host_rate + RATE_ONE_PERCENT);
            rate_edge = rate_written;
            pps_pulse();
            pps_read(end_count);
            pps_pulse();
            pps_read(end_count);
            span  = 1_000_000.0 + (rate_edge - first_edge) / 1000.0 * old_slope +
                    (pps_rise - rate_edge) / 1000.0 * (1.0 + real'(host_rate) / 4294967296.0 / 8.0);
            drift = real'(end_count - start_count) - span;
            host_check(drift > -2.0 * PPS_LIMIT_NS && drift < 2.0 * PPS_LIMIT_NS,
                       $sformatf("two PPS intervals after a 1 ms step and a 1 %% rate change span %0d ns, %0.1f ns off",
                                 end_count - start_count, drift));
            $display("note pps: two intervals after the step span %0d ns, %0.1f ns from the written step and rates",
                     end_count - start_count, drift);
            expect_reg(A_TIME_SET_LO, 32'd1_000_000, "TIME_SET_LO");
        end
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================
    // A tx reset may cut the frame on port C in any way.
    always @(posedge rst_tx) r1_tx_reset($realtime);

    // resets seen since the last mark: book, tx, rx A, rx B, rx C
    reg [4:0] resets_seen = 5'd0;

    always @(posedge rst_book)  resets_seen[0] = 1'b1;
    always @(posedge rst_tx)    resets_seen[1] = 1'b1;
    always @(posedge rst_rx[0]) resets_seen[2] = 1'b1;
    always @(posedge rst_rx[1]) resets_seen[3] = 1'b1;
    always @(posedge rst_rx[2]) resets_seen[4] = 1'b1;

    function automatic longint phy_bound(input integer port, input integer index, input bit upper);
        case (port)
            0:       phy_bound = upper ? phy_a.cmax[index] : phy_a.cmin[index];
            1:       phy_bound = upper ? phy_b.cmax[index] : phy_b.cmin[index];
            default: phy_bound = upper ? phy_c.cmax[index] : phy_c.cmin[index];
        endcase
    endfunction

    // The receive counters of a port lie within the PHY model's bounds, which
    // then close on the values read.
    task automatic check_receive_counters(input integer port, input string what);
        reg [31:0] words [0:63];
        integer    k;
        begin
            host_read(A_PORT + 16'h20 * port, 5, words);
            for (k = 0; k < 5; k = k + 1) begin
                host_check(words[k] >= phy_bound(port, k, 1'b0) && words[k] <= phy_bound(port, k, 1'b1),
                           $sformatf("%s: port %0d receive counter %0d reads %0d, expected %0d to %0d", what, port, k,
                                     words[k], phy_bound(port, k, 1'b0), phy_bound(port, k, 1'b1)));
                case (port)
                    0:       begin phy_a.cmin[k] = words[k]; phy_a.cmax[k] = words[k]; end
                    1:       begin phy_b.cmin[k] = words[k]; phy_b.cmax[k] = words[k]; end
                    default: begin phy_c.cmin[k] = words[k]; phy_c.cmax[k] = words[k]; end
                endcase
            end
        end
    endtask

    // A frame that no feed listens to starts at the first receive clock edge
    // after the port's reset ends. On A it carries a bad FCS and on B an
    // RX_ER byte, so that its own counter shows it. On C a short frame also
    // lies wholly inside the reset.
    task automatic frames_around_reset(input integer port);
        real delay_ns;
        begin
            case (port)
                0:       @(posedge rst_rx[0]);
                1:       @(posedge rst_rx[1]);
                default: @(posedge rst_rx[2]);
            endcase
            if (port == 2) begin
                #(100_000);
                phy_c.flush_frame(phy_c.wire_slot);
                phy_c.send_frame(32'h5EED_0C00, 20, 0, -1, 12);
            end
            case (port)
                0:       @(negedge rst_rx[0]);
                1:       @(negedge rst_rx[1]);
                default: @(negedge rst_rx[2]);
            endcase

            // after the model has flushed the cut frame in the same step
            #(1);
            if ($value$plusargs("first_frame_delay_ns=%f", delay_ns))
                #(delay_ns * 1000.0);
            case (port)
                0: begin
                    host_check(phy_a.pending() == 0, "rx A: case frames still queued when its reset ended");
                    phy_a.send_frame(32'h5EED_0A00, 100, 1, -1, 12);
                end
                1: begin
                    host_check(phy_b.pending() == 0, "rx B: case frames still queued when its reset ended");
                    phy_b.send_frame(32'h5EED_0B00, 100, 2, 40, 12);
                end
                default:
                    phy_c.send_frame(32'h5EED_0C01, 100, 0, -1, 12);
            endcase
        end
    endtask

    // chip select raised in the middle of a write's data
    task automatic aborted_write(input [15:0] address, input [31:0] value);
        reg   [31:0] data [0:63];
        realtime     edge_time;
        begin
            data[0] = value;
            qspi.pause_nibble = 10;
            qspi.pause_time   = 500_000.0;
            fork
                begin
                    wait (qspi.nibble_index == 10);
                    #(200_000);
                    qspi.cs_n = 1'b1;
                end
            join_none
            host_write(address, 1, data, edge_time);
            qspi.pause_nibble = -1;
        end
    endtask

    // ========================================================================
    // Scenario: each domain reset alone in mid-traffic
    // ========================================================================
    task automatic scenario_resets();
        reg      [31:0] value;
        reg      [31:0] words [0:63];
        realtime        start;
        realtime        since;
        integer         frames;
        integer         k;
        begin
            // rx A and rx B follow the case's RESET lines
            fork
                frames_around_reset(0);
                frames_around_reset(1);
            join_none
            wait_case(38000);
            resets_seen = 5'd0;
            wait_case(50000);
            host_check(resets_seen == 5'b00100, $sformatf("rx A reset: resets %05b seen", resets_seen));
            wait_case(83000);
            resets_seen = 5'd0;
            wait_case(95000);
            host_check(resets_seen == 5'b01000, $sformatf("rx B reset: resets %05b seen", resets_seen));

            // rx C, with a frame inside the reset and one in its first cycle
            wait_case(100000);
            fork
                frames_around_reset(2);
            join_none
            phy_c.send_frame(32'h5EED_0C02, 400, 0, -1, 12);
            #(1_500_000);
            resets_seen = 5'd0;
            reg_write(A_RESET, 32'h4);

            // a counter read during the reset
            reg_read(A_PORT + 16'h40, value);
            #(5_000_000);
            host_check(resets_seen == 5'b10000, $sformatf("rx C reset: resets %05b seen", resets_seen));
            check_receive_counters(2, "rx C reset");

            // tx, while port C publishes
            wait_case(115000);
            start = $realtime;
            while (!phy_c.in_frame && $realtime - start < 20_000_000)
                #(20_000);
            host_check(phy_c.in_frame, "tx reset: no frame on port C within 20 us");
            #(400_000);
            resets_seen = 5'd0;
            frames = phy_c.frames_seen;
            reg_write(A_RESET, 32'h8);
            wait (rst_tx);
            wait (!rst_tx);
            reg_read(A_TIME_LO, value);
            since = ($realtime - tx_released) / 1000.0;
            host_check(value <= since && value + 1000 >= since,
                       $sformatf("tx reset: TIME_LO reads %0d ns, %0.0f ns after the reset ended", value, since));
            #(10_000_000);
            host_check(resets_seen == 5'b00010, $sformatf("tx reset: resets %05b seen", resets_seen));
            host_check(phy_c.frames_seen > frames + 1, "tx reset: port C published nothing after the reset");

            // qspi: chip select high in mid-write, then a write and a read at once
            wait_case(130000);
            reg_write(A_SCRATCH, 32'h0000_1234);
            aborted_write(A_SCRATCH, 32'hDEAD_BEEF);
            expect_reg(A_SCRATCH, 32'h0000_1234, "SCRATCH after a write cut by chip select");
            reg_write(A_SCRATCH, 32'h0000_5678);
            expect_reg(A_SCRATCH, 32'h0000_5678, "SCRATCH written right after a cut write");
            host_read(A_BOOK_CONTROL, 2, words);
            host_check(words[0] == 32'd1 && words[1] == 32'd583,
                       $sformatf("BOOK_CONTROL and GAP_TIMEOUT read %08h %08h after the cut write", words[0], words[1]));

            // receive counters of all ports once the feeds are quiet
            wait_case(170000);
            for (k = 0; k < 3; k = k + 1)
                check_receive_counters(k, "end of traffic");
        end
    endtask

`ifndef NETLIST
    // ========================================================================
    // Scenario: PLL loss of lock
    // ========================================================================
    // The PLL model neither loses lock nor stops, so its outputs are forced
    // low for LOCK_LOSS_NS while clk_ref runs on. The pin models' clock
    // checks are paused over the gap.
    localparam real LOCK_LOSS_NS = 3000.0;

    task automatic scenario_lock_loss();
        reg      [31:0] value;
        reg      [31:0] words [0:63];
        realtime        stop;
        realtime        released;
        integer         k;
        integer         expected;
        begin
            wait_case(49000);
            resets_seen = 5'd0;
            stop = $realtime;
            force dut.clocks.pll.LOCK   = 1'b0;
            force dut.clocks.pll.CLKOP  = 1'b0;
            force dut.clocks.pll.CLKOS  = 1'b0;
            force dut.clocks.pll.CLKOS2 = 1'b0;
            force dut.clocks.pll.CLKOS3 = 1'b0;
            sram_o.clk_valid = 1'b0;
            sram_p.clk_valid = 1'b0;

            // A stop that forces the sram clock low raises the forwarded
            // clock once more after its output cell and trace, and that edge
            // would take the clock checks up again, so they are paused once
            // more after it.
            #(10_000);
            sram_o.clk_valid = 1'b0;
            sram_p.clk_valid = 1'b0;

            // frames on both feeds while the book clock is stopped
            for (k = 0; k < 3; k = k + 1) begin
                phy_a.send_frame(32'h10C0_0A00 + k, 100, 0, -1, 12);
                phy_b.send_frame(32'h10C0_0B00 + k, 100, 0, -1, 12);
            end

            // The units that face outside clocks enter reset from the reset
            // block at once, and the registered copies wait for their clocks.
            #(1_000_000);
            phy_a.quiet(LOCK_LOSS_NS * 1000.0 + 2_000_000);
            phy_b.quiet(LOCK_LOSS_NS * 1000.0 + 2_000_000);
            phy_c.quiet(LOCK_LOSS_NS * 1000.0 + 2_000_000);
            host_check(dut.rst_book_root && rst_tx && rst_sram_root,
                       $sformatf("loss of lock: reset block book %b tx %b sram %b 1 us after the clocks stopped",
                                 dut.rst_book_root, rst_tx, rst_sram_root));
            reg_read(A_ID, value);
            host_check(value == 32'hFFFF_FFFF, $sformatf("loss of lock: ID reads %08h while the clocks are stopped", value));
            #(stop + LOCK_LOSS_NS * 1000.0 - $realtime);
            release dut.clocks.pll.LOCK;
            release dut.clocks.pll.CLKOP;
            release dut.clocks.pll.CLKOS;
            release dut.clocks.pll.CLKOS2;
            release dut.clocks.pll.CLKOS3;

            // first access 2 ns after the book reset ends
            if (!rst_book)
                @(posedge rst_book);
            @(negedge rst_book);
            #(2_000);
            reg_read(A_ID, value);
            host_check(value == 32'h4F42_0001, $sformatf("loss of lock: ID read 2 ns after the book reset reads %08h", value));
            expect_reg(A_SCRATCH, 32'd0, "SCRATCH after the loss of lock");
            reg_read(A_STATUS, value);
            host_check(value[0], $sformatf("loss of lock: STATUS %08h without pll_lock after the reset", value));
            host_check(resets_seen == 5'b00011, $sformatf("loss of lock: resets %05b seen", resets_seen));

            // no frame of the stop reaches the counters, later ones count
            released = $realtime;
            wait_case(90000);
            for (k = 0; k < 2; k = k + 1) begin
                expected = 0;
                foreach (frame_pin[tag])
                    if (tag >= 0 && frame_feed[tag] == k && frame_pin[tag] > released)
                        expected = expected + 1;
                host_read(A_PORT + 16'h20 * k, 3, words);
                host_check(words[0] == expected && words[1] == 0 && words[2] == 0,
                           $sformatf("loss of lock: port %0d receive counters %0d %0d %0d, %0d frames sent after the reset",
                                     k, words[0], words[1], words[2], expected));
            end
        end
    endtask
`endif

    // ========================================================================
    // Scenario: book reset by the host
    // ========================================================================
    // The case writes RESET bit 4 at 50 us while port C is still publishing.
    // The first read starts 2 ns after the book reset ends and the first
    // write follows it.
    task automatic scenario_book_reset();
        reg [31:0] value;
        begin
            wait_case(45000);
            reg_write(A_SCRATCH, 32'h0000_1234);
            resets_seen = 5'd0;
            host_check(phy_c.in_frame || phy_c.frames_seen > 0, "book reset: port C idle before the reset");
            @(posedge rst_book);
            @(negedge rst_book);
            #(2_000);
            reg_read(A_ID, value);
            host_check(value == 32'h4F42_0001, $sformatf("book reset: ID read 2 ns after the reset reads %08h", value));
            expect_reg(A_SCRATCH, 32'd0, "SCRATCH after the book reset");
            reg_write(A_SCRATCH, 32'h0000_5678);
            expect_reg(A_SCRATCH, 32'h0000_5678, "SCRATCH written right after the book reset");
            host_check(resets_seen == 5'b00001, $sformatf("book reset: resets %05b seen", resets_seen));
        end
    endtask

    // ========================================================================
    // Scenario: recovery through the register port
    // ========================================================================
    // The case begins at RECOVERY_BEGIN_NS, loads each instrument's snapshot
    // in one burst 10 and 20 us later and ends at RECOVERY_END_NS, and the
    // bench compares every book. Beside it the host reads the recovery
    // status, tries a second begin, which must be refused, and sends
    // snapshot adds for a live engine, which must be dropped. Its accesses
    // lie where the case leaves the port free, so that no case line is held
    // back.
    localparam longint RECOVERY_BEGIN_NS = 80000;
    localparam longint RECOVERY_END_NS   = 110000;

    task automatic scenario_recovery();
        reg     [31:0] words [0:63];
        reg     [31:0] value;
        reg     [31:0] drops;
        reg     [10:0] set;
        realtime       edge_time;
        integer        e;
        begin
            wait_case(RECOVERY_BEGIN_NS - 4000);
            host_read(A_ENGINE_STATUS, ENGINES, words);
            set = 11'd0;
            for (e = 0; e < ENGINES; e = e + 1)
                set[e] = words[e][1:0] == 2'd1 || words[e][1:0] == 2'd2;
            reg_read(A_RECOVERY_STATUS, value);
            host_check(value == 32'd0, $sformatf("RECOVERY_STATUS reads %08h before the begin", value));
            reg_read(A_SNAPSHOT_DROPS, drops);

            wait_case(RECOVERY_BEGIN_NS + 400);
            reg_read(A_RECOVERY_STATUS, value);
            host_check(value[0] && value[26:16] == set,
                       $sformatf("RECOVERY_STATUS reads %08h after the begin, set %03h expected", value, set));

            // a second begin with engine 2 added is refused
            reg_write(A_RECOVERY_CMD, 32'h4000_0004);
            reg_read(A_RECOVERY_STATUS, value);
            host_check(value[0] && value[26:16] == set,
                       $sformatf("RECOVERY_STATUS reads %08h after a begin while busy", value));

            wait_case(RECOVERY_BEGIN_NS + 10300);
            host_read(A_ENGINE_STATUS, ENGINES, words);
            for (e = 0; e < ENGINES; e = e + 1)
                host_check((words[e][1:0] == 2'd3) == set[e],
                           $sformatf("ENGINE_STATUS of engine %0d reads %08h during the recovery", e, words[e]));

            // snapshot adds for live engine 2 in one burst, on a free handle
            // and on one of its own orders, are dropped
            words[0] = {4'd2, 3'd0, 1'b0, 24'd900_001};
            words[1] = 32'd1_199_000;
            words[2] = 32'd55;
            words[3] = {4'd2, 3'd0, 1'b1, 24'd15};
            words[4] = 32'd1_301_000;
            words[5] = 32'd66;
            host_write(A_SNAPSHOT, 6, words, edge_time);

            wait_case(RECOVERY_BEGIN_NS + 25000);
            host_read(A_SNAPSHOT_SEQ, 2, words);
            host_check(words[0] != 0 && words[1] != 0,
                       $sformatf("SNAPSHOT_SEQ of engines 0 and 1 read %0d and %0d", words[0], words[1]));
            reg_read(A_RECOVERY_STATUS, value);
            host_check(value[0], $sformatf("RECOVERY_STATUS reads %08h before the end", value));
            reg_read(A_SNAPSHOT_DROPS, value);
            host_check(value == drops + 2, $sformatf("SNAPSHOT_DROPS reads %0d, %0d before the two adds for a live engine",
                                                     value, drops));

            // the replay drains within 10 us of the end, while the sweep of
            // the begin may still run
            wait_case(RECOVERY_END_NS + 10000);
            reg_read(A_RECOVERY_STATUS, value);
            host_check(!value[0] || value[1], $sformatf("RECOVERY_STATUS reads %08h 10 us after the end", value));
            host_read(A_ENGINE_STATUS, ENGINES, words);
            for (e = 0; e < ENGINES; e = e + 1)
                host_check(words[e][1:0] == 2'd0,
                           $sformatf("ENGINE_STATUS of engine %0d reads %08h 10 us after the end", e, words[e]));
        end
    endtask

    // ========================================================================
    // Scenario: feed groups and subscriptions changed in mid-traffic
    // ========================================================================
    // Feed A moves to 239.1.1.9:30009 at GROUP_A_NS and feed B to
    // 239.1.1.10:30010 at GROUP_B_NS. Frames to a feed's old address after
    // its move carry wrong quantities, so the books show any that is taken.
    localparam longint GROUP_A_NS = 35000;
    localparam longint GROUP_B_NS = 95000;

    function automatic bit copy_taken(input copy_t copy);
        real    when;
        bit     moved;
        begin
            when  = (copy_pin(copy) - origin_ps) / 1000.0;
            moved = when > (copy.feed == 0 ? GROUP_A_NS : GROUP_B_NS);
            if (copy.feed == 0)
                copy_taken = moved ? copy.group == 32'hEF010109 && copy.port == 16'd30009 :
                                     copy.group == FEED_GROUP_A && copy.port == 16'd30001;
            else
                copy_taken = moved ? copy.group == 32'hEF01010A && copy.port == 16'd30010 :
                                     copy.group == FEED_GROUP_B && copy.port == 16'd30002;
        end
    endfunction

    task automatic scenario_groups();
        reg     [31:0] words [0:63];
        integer        records [2];
        integer        k;
        begin
            wait_case(GROUP_A_NS + 1000);
            host_read(A_BOOK_CONTROL + 2, 4, words);
            host_check(words[0] == 32'hEF010109 && words[1] == 32'd30009 && words[2] == FEED_GROUP_B &&
                       words[3] == 32'd30002,
                       $sformatf("feed groups read %08h:%0d %08h:%0d after A moved", words[0], words[1], words[2], words[3]));

            wait_case(GROUP_B_NS + 3000);
            host_read(A_BOOK_CONTROL + 2, 4, words);
            host_check(words[2] == 32'hEF01010A && words[3] == 32'd30010,
                       $sformatf("feed B group reads %08h:%0d after it moved", words[2], words[3]));
            host_read(A_SUBSCRIBE, ENGINES, words);
            host_check(words[3] == 32'h8000_006E && words[9] == 32'd0,
                       $sformatf("SUBSCRIBE 3 and 9 read %08h and %08h", words[3], words[9]));

            // records counted only from frames to the feed's current address
            wait_case(GROUP_B_NS + 58000);
            records[0] = 0;
            records[1] = 0;
            foreach (copies[k])
                if (copy_taken(copies[k]))
                    records[copies[k].feed] = records[copies[k].feed] + 1;
            host_read(A_RECORDS_A, 7, words);
            host_check(words[0] == records[0] && words[1] == records[1] && words[2] == 0 && words[3] == 0 &&
                       words[6] == 0,
                       $sformatf("RECORDS_A/B %0d %0d, CRC errors %0d %0d, gaps lost %0d, expected %0d %0d 0 0 0",
                                 words[0], words[1], words[2], words[3], words[6], records[0], records[1]));
            for (k = 0; k < 2; k = k + 1) begin
                host_read(A_PORT + 16'h20 * k, 1, words);
                host_check(words[0] == frames_fed[k],
                           $sformatf("port %0d RX_FRAMES %0d, %0d frames sent", k, words[0], frames_fed[k]));
            end
        end
    endtask

    // ========================================================================
    // Scenario: feed acceptance switched off and on
    // ========================================================================
    // BOOK_CONTROL bit 0 is cleared at 12 us while sequence 9 passes on both
    // feeds and set again at 24 us before 10 and 11, then cleared at 80 us
    // while session 2 sends its messages 1 to 4 and set at 94 us before 5
    // and 6. The arbiter keeps its session and E while it drops, and treats
    // the dropped numbers as lost on both feeds once it takes records again.
    localparam longint ACCEPT_OFF_1_NS = 12000;
    localparam longint ACCEPT_ON_1_NS  = 24000;
    localparam longint ACCEPT_OFF_2_NS = 80000;
    localparam longint ACCEPT_ON_2_NS  = 94000;

    task automatic accept_expect(input string when, input [31:0] session, input [31:0] expected,
                                 input [31:0] gaps_lost, input [21:0] statuses);
        reg     [31:0] words [0:63];
        integer        e;
        begin
            host_read(A_SESSION, 3, words);
            host_check(words[0] == session && words[1] == expected && words[2] == 0,
                       $sformatf("%s: SESSION %0d EXPECTED %0d, expected %0d and %0d", when, words[0],
                                 {words[2], words[1]}, session, expected));
            reg_read(A_GAPS_LOST, words[0]);
            host_check(words[0] == gaps_lost, $sformatf("%s: GAPS_LOST reads %0d, expected %0d", when, words[0],
                                                        gaps_lost));
            if (statuses != 22'h3FFFFF) begin
                host_read(A_ENGINE_STATUS, 10, words);
                for (e = 0; e < 10; e = e + 1)
                    host_check(words[e][1:0] == statuses[2*e +: 2],
                               $sformatf("%s: ENGINE_STATUS of engine %0d reads %08h, expected status %0d", when,
                                         e, words[e], statuses[2*e +: 2]));
            end
        end
    endtask

    // statuses of engines 0 to 3 and of the other six, engine 0 in bits 1:0
    function automatic [21:0] statuses_of(input [1:0] s0, input [1:0] s1, input [1:0] s2, input [1:0] s3,
                                          input [1:0] rest);
        statuses_of = {2'd0, {6{rest}}, s3, s2, s1, s0};
    endfunction

    task automatic scenario_accept();
        begin
            wait_case(ACCEPT_OFF_1_NS - 4000);
            accept_expect("before acceptance goes off", 1, 9, 0, statuses_of(0, 0, 0, 0, 0));

            // E and the session are kept while records are dropped
            wait_case(ACCEPT_ON_1_NS - 4000);
            accept_expect("sequence 9 dropped", 1, 9, 0, 22'h3FFFFF);

            // 9 is lost on both feeds, every live book turns suspect, and 10
            // and 11 make 102 and 103 live again
            wait_case(ACCEPT_ON_1_NS + 42000);
            accept_expect("36 us after 10 and 11", 1, 12, 1, statuses_of(1, 1, 0, 0, 1));

            wait_case(ACCEPT_ON_2_NS - 4000);
            accept_expect("session 2 messages 1 to 4 dropped", 1, 12, 1, 22'h3FFFFF);

            // session 2 empties every book, 1 to 4 are lost, 5 jumps
            // instrument 100's sequence and 6 makes 102 live
            wait_case(ACCEPT_ON_2_NS + 40000);
            accept_expect("after session 2 messages 5 and 6", 2, 7, 2, statuses_of(2, 1, 0, 1, 1));
        end
    endtask

    // ========================================================================
    // Scenario: RX_ER on feed A's copy at E
    // ========================================================================
    // Feed A sends two adds at E at 30 us with RX_ER on its fourth preamble
    // byte, and two more at 60 us with RX_ER on the first byte of the second
    // add. Feed B sends each frame whole 3 us later. A releases nothing of
    // the first frame and only the first add of the second, so B's copies
    // pass where A lost them and only B's copy of that first add is a
    // duplicate.
    localparam longint RX_ERROR_A_NS [2] = '{30000, 60000};

    // RECORDS_A to GAPS_LOST, then RX_FRAMES, RX_FCS_ERRORS and RX_ERRORS of
    // ports A and B
    localparam RX_ERROR_COUNTERS = 13;

    task automatic rx_error_read(output longint values [RX_ERROR_COUNTERS]);
        reg     [31:0] words [0:63];
        integer        k;
        begin
            host_read(A_RECORDS_A, 7, words);
            for (k = 0; k < 7; k = k + 1)
                values[k] = words[k];
            host_read(A_PORT, 3, words);
            for (k = 0; k < 3; k = k + 1)
                values[7 + k] = words[k];
            host_read(A_PORT + 16'h20, 3, words);
            for (k = 0; k < 3; k = k + 1)
                values[10 + k] = words[k];
        end
    endtask

    task automatic rx_error_expect(input string when, input longint previous [RX_ERROR_COUNTERS],
                                   input longint current [RX_ERROR_COUNTERS],
                                   input integer rise [RX_ERROR_COUNTERS]);
        string names [RX_ERROR_COUNTERS] = '{"RECORDS_A", "RECORDS_B", "CRC_ERRORS_A", "CRC_ERRORS_B",
                                             "DUPLICATES", "GAPS_FILLED", "GAPS_LOST", "port A RX_FRAMES",
                                             "port A RX_FCS_ERRORS", "port A RX_ERRORS", "port B RX_FRAMES",
                                             "port B RX_FCS_ERRORS", "port B RX_ERRORS"};
        integer k;
        begin
            for (k = 0; k < RX_ERROR_COUNTERS; k = k + 1)
                host_check(current[k] - previous[k] == rise[k],
                           $sformatf("%s: %s rose by %0d (%0d to %0d), expected %0d", when, names[k],
                                     current[k] - previous[k], previous[k], current[k], rise[k]));
        end
    endtask

    task automatic scenario_rx_error();
        longint previous [RX_ERROR_COUNTERS];
        longint current  [RX_ERROR_COUNTERS];
        begin
            wait_case(RX_ERROR_A_NS[0] - 10000);
            rx_error_read(previous);

            wait_case(RX_ERROR_A_NS[0] + 15000);
            rx_error_read(current);
            rx_error_expect("RX_ER on A's fourth preamble byte", previous, current,
                            '{0, 2, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0});

            previous = current;
            wait_case(RX_ERROR_A_NS[1] + 15000);
            rx_error_read(current);
            rx_error_expect("RX_ER on the first byte of A's second add", previous, current,
                            '{1, 2, 0, 0, 1, 0, 0, 0, 0, 1, 1, 0, 0});
            check_receive_counters(0, "current both RX_ER frames");
            check_receive_counters(1, "current both RX_ER frames");
        end
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================
    // A case whose name starts with host_ runs the scenario of that name
    // beside its feed and host lines.
    bit scenario_done = 1'b0;

    task automatic host_scenario();
        string path;
        string name;
        integer k;
        begin
            void'($value$plusargs("case=%s", path));
            name = path;
            for (k = path.len() - 1; k >= 0; k = k - 1)
                if (path[k] == "/") begin
                    name = path.substr(k + 1, path.len() - 1);
                    break;
                end
            if (name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == ".case")
                name = name.substr(0, name.len() - 6);
            case (name)
                "host_config":    scenario_config();
                "host_capture":   scenario_capture();
                "host_pps":       scenario_pps();
                "host_resets":    scenario_resets();
`ifndef NETLIST
                "host_lock_loss": scenario_lock_loss();
`endif
                "host_recovery":  scenario_recovery();
                "host_book_reset": scenario_book_reset();
                "host_groups":    scenario_groups();
                "host_accept":    scenario_accept();
                "host_rx_error":  scenario_rx_error();
                default: ;
            endcase
            scenario_done = 1'b1;
        end
    endtask
