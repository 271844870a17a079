// ============================================================================
// publisher.v    Dirty books framed round robin onto port C
// ============================================================================

module publisher #(
    parameter ENGINES = 10
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  reg_strobe,
    input  wire                  reg_write,
    input  wire [15:0]           reg_addr,
    input  wire [31:0]           reg_wdata,
    output wire [31:0]           reg_rdata,
    output reg                   reg_ack,

    input  wire [63:0]           time_book,

    input  wire [ENGINES-1:0]    dirty,
    output reg  [ENGINES-1:0]    copy_req,
    input  wire [ENGINES-1:0]    copy_grant,
    input  wire [ENGINES-1:0]    copy_valid,
    input  wire [80*ENGINES-1:0] copy_level,
    input  wire [ENGINES-1:0]    copy_done,

    input  wire [16*ENGINES-1:0] instrument,
    input  wire [2*ENGINES-1:0]  book_status,
    output reg  [3:0]            meta_engine,
    input  wire [63:0]           meta_feed_seq,
    input  wire [31:0]           meta_inst_seq,
    input  wire [15:0]           meta_session,
    input  wire [63:0]           meta_time,

    output reg  [17:0]           tx_word,
    output wire                  tx_valid,
    input  wire                  tx_ready
);

    // ------------------------------------------------------------------------
    // Addresses and frame constants
    // ------------------------------------------------------------------------
    localparam [15:0] A_PUB_MAC_HI       = 16'h0806,
                      A_PUB_MAC_LO       = 16'h0807,
                      A_PUB_GROUP        = 16'h0808,
                      A_PUB_PORTS        = 16'h0809,
                      A_CARD_IP          = 16'h080A,
                      A_CARD_MAC_HI      = 16'h080B,
                      A_CARD_MAC_LO      = 16'h080C,
                      A_FRAMES_PUBLISHED = 16'h0887;

    localparam [17:0] WORD_SEND  = {2'b10, 16'd0};
    localparam [17:0] WORD_ABORT = {2'b11, 16'd0};

    localparam [7:0]  LAST_BEFORE_GRANT = 8'd6;
    localparam [7:0]  FIRST_LEVEL_WORD  = 8'd39;
    localparam [7:0]  SEND_WORD         = 8'd139;
    localparam integer HEADER_WORDS     = 38;

    // Sum of the fixed IPv4 header words: 0x4500, total length 264, DF and
    // TTL 1 with protocol 17.
    localparam [15:0] IP_FIXED_SUM = 16'h8719;

    // The port FIFO holds about fourteen frames, and filling it would add
    // that many frames to the lag of every book. Frames are therefore paced
    // by the wire time still owed, counted in half bytes (302 bytes a frame
    // with preamble, FCS and gap, 1.5 bytes a book cycle). The next frame
    // starts with eight book cycles of the last one still owed, which is
    // enough for its first eight words to reach the MAC before the gap ends.
    localparam [10:0] FRAME_HALVES = 11'd604;
    localparam [10:0] DRAIN_HALVES = 11'd3;
    localparam [10:0] LEAD_HALVES  = 11'd24;

    localparam integer LAST_ENGINE = ENGINES - 1;

    // ========================================================================
    // Registers
    // ========================================================================
    reg [47:0] pub_mac;
    reg [31:0] pub_group;
    reg        group_set;
    reg [31:0] pub_ports;
    reg [31:0] card_ip;
    reg [47:0] card_mac;
    reg [31:0] frames_published;

    wire write_access = reg_strobe & reg_write;
    wire frame_sent;

    always @(posedge clk) begin
        if (rst) begin
            pub_mac          <= 48'd0;
            pub_group        <= 32'd0;
            group_set        <= 1'b0;
            pub_ports        <= 32'd0;
            card_ip          <= 32'd0;
            card_mac         <= 48'd0;
        end else begin
            if (write_access)
                case (reg_addr)
                    A_PUB_MAC_HI:  pub_mac[47:32]  <= reg_wdata[15:0];
                    A_PUB_MAC_LO:  pub_mac[31:0]   <= reg_wdata;
                    A_PUB_GROUP: begin
                        pub_group <= reg_wdata;
                        group_set <= reg_wdata != 32'd0;
                    end
                    A_PUB_PORTS:   pub_ports       <= reg_wdata;
                    A_CARD_IP:     card_ip         <= reg_wdata;
                    A_CARD_MAC_HI: card_mac[47:32] <= reg_wdata[15:0];
                    A_CARD_MAC_LO: card_mac[31:0]  <= reg_wdata;
                    default: ;
                endcase
        end
    end

    // A frame sent in the clearing cycle is counted after the clear. The
    // clear uses the flip-flops' own reset input rather than a multiplexer
    // in front of the adder.
    always @(posedge clk)
        if (rst)
            frames_published <= 32'd0;
        else if (write_access && reg_addr == A_FRAMES_PUBLISHED)
            frames_published <= {31'd0, frame_sent};
        else
            frames_published <= frames_published + {31'd0, frame_sent};

    // The host registers are read back from a block RAM copy indexed by the
    // low address bits, so only the counter needs a multiplexer. The RAM
    // keeps its contents through a reset, so an entry reads as zero until
    // it has been written again. Its output register clears unless it is
    // read, and a read during reset is dropped, as the counter's is.
    wire [3:0] host_index = reg_addr[3:0];
    wire       host_hit   = reg_addr[15:4] == A_PUB_MAC_HI[15:4] &&
                            host_index >= A_PUB_MAC_HI[3:0] && host_index <= A_CARD_MAC_LO[3:0];
    wire       count_hit  = reg_addr == A_FRAMES_PUBLISHED;
    wire       host_half  = reg_addr == A_PUB_MAC_HI || reg_addr == A_CARD_MAC_HI;

    (* ram_style = "block" *)
    reg [31:0] host_copy [0:15];
    reg [15:0] host_written;
    reg [31:0] host_word;
    reg [31:0] count_word;

    always @(posedge clk)
        if (write_access && host_hit)
            host_copy[host_index] <= host_half ? {16'd0, reg_wdata[15:0]} : reg_wdata;

    wire host_read  = reg_strobe & ~reg_write & host_hit & host_written[host_index];
    wire count_read = reg_strobe & ~reg_write & count_hit;

    always @(posedge clk)
        host_word <= (host_read && !rst) ? host_copy[host_index] : 32'd0;

    always @(posedge clk) begin
        if (rst) begin
            host_written <= 16'd0;
            reg_ack      <= 1'b0;
            count_word   <= 32'd0;
        end else begin
            if (write_access && host_hit)
                host_written[host_index] <= 1'b1;
            reg_ack    <= reg_strobe & (host_hit | count_hit);
            count_word <= count_read ? frames_published : 32'd0;
        end
    end

    assign reg_rdata = host_word | count_word;

    // ========================================================================
    // Engine selection
    // ========================================================================
    // The engines' flags are registered on arrival, so no path runs from an
    // engine into the selection logic. The levels, status and instrument
    // numbers are registered on arrival too, and then selected and
    // registered once more to stay in step with the flags.
    reg  [ENGINES-1:0] engine_dirty;
    reg  [ENGINES-1:0] engine_grant;
    reg  [ENGINES-1:0] engine_valid;
    reg  [ENGINES-1:0] engine_done;

    always @(posedge clk) begin
        engine_dirty <= dirty;
        engine_grant <= copy_grant;
        engine_valid <= copy_valid;
        engine_done  <= copy_done;
    end

    reg  [3:0] engine;
    reg  [3:0] last_engine;

    // An engine whose frame was aborted is owed one, because the copy that
    // it restarts on its own after a clear also clears its dirty flag.
    reg  [ENGINES-1:0] owed;
    wire [ENGINES-1:0] wanted = engine_dirty | owed;

    // next wanted engine after the last one served, wrapping
    reg  [3:0] pick;
    reg        later_found;
    reg  [3:0] later_pick;
    reg  [3:0] first_pick;
    integer    e;

    always @(*) begin
        later_found = 1'b0;
        later_pick  = 4'd0;
        first_pick  = 4'd0;
        for (e = ENGINES - 1; e >= 0; e = e - 1) begin
            if (wanted[e])
                first_pick = e[3:0];
            if (wanted[e] && e[3:0] > last_engine) begin
                later_found = 1'b1;
                later_pick  = e[3:0];
            end
        end
        pick = later_found ? later_pick : first_pick;
    end

    // picked engine's copy port
    reg  [ENGINES-1:0] engine_select;

    wire grant_in = |(engine_grant & engine_select);
    wire valid_in = |(engine_valid & engine_select);
    wire done_in  = |(engine_done & engine_select);

    // Each engine's register is held clear unless that engine is picked, so
    // the select is an OR of the registers. The clear uses the flip-flops'
    // own reset input, which costs no LUT, where a multiplexer would cost
    // about six LUTs per bit.
    reg  [80*ENGINES-1:0] level_held;
    reg  [16*ENGINES-1:0] instrument_held;
    reg  [2*ENGINES-1:0]  status_held;

    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : held
            always @(posedge clk)
                if (engine_select[g]) begin
                    level_held[80*g +: 80]      <= copy_level[80*g +: 80];
                    instrument_held[16*g +: 16] <= instrument[16*g +: 16];
                    status_held[2*g +: 2]       <= book_status[2*g +: 2];
                end else begin
                    level_held[80*g +: 80]      <= 80'd0;
                    instrument_held[16*g +: 16] <= 16'd0;
                    status_held[2*g +: 2]       <= 2'd0;
                end
        end
    endgenerate

    reg [79:0] level_picked;
    reg [15:0] instrument_picked;
    reg [1:0]  status_picked;

    always @(*) begin
        level_picked      = 80'd0;
        instrument_picked = 16'd0;
        status_picked     = 2'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            level_picked      = level_picked | level_held[80*e +: 80];
            instrument_picked = instrument_picked | instrument_held[16*e +: 16];
            status_picked     = status_picked | status_held[2*e +: 2];
        end
    end

    // ========================================================================
    // Frame sequencing
    // ========================================================================
    reg        active;
    reg        requesting;
    reg        granted;
    reg        done_seen;
    reg        aborting;
    reg [7:0]  word_index;
    reg [10:0] backlog;
    reg [15:0] frame_counter;
    reg [4:0]  holdoff;

    wire       accept      = tx_valid & tx_ready;
    wire       word_zero   = accept & (word_index == 8'd0) & ~aborting;
    wire       frame_end   = accept & (aborting | (word_index == SEND_WORD));
    wire [11:0] draining   = {1'b0, backlog} - {1'b0, DRAIN_HALVES};
    wire [10:0] drained    = draining[11] ? 11'd0 : draining[10:0];
    // No frame starts while PUB_GROUP holds 0.0.0.0, its reset value, to
    // which no datagram may be sent. The dirty flags wait meanwhile, so the
    // books go out conflated once the group is written.
    wire       frame_start = ~active & (|wanted) & (backlog <= LEAD_HALVES) & (holdoff == 5'd0) &
                             group_set;

    // The handle manager starts no status event while a copy is granted, so
    // in the book path a grant falls only after copy_done. A grant lost
    // earlier (an engine cleared during its copy) aborts the frame rather
    // than leaving it waiting. The engine then runs one more copy from the
    // request it had already latched, so no new frame starts until that
    // copy is over (at most 24 cycles).
    wire       copy_cut    = requesting & granted & ~done_seen & ~grant_in;

    // Until the grant only the 14-byte Ethernet header is written. Seven
    // words stay below the MAC's eight-word start, so a late grant holds
    // the frame back instead of draining the line mid-frame.
    assign tx_valid = active & (aborting | (word_index <= LAST_BEFORE_GRANT) | granted);

    assign frame_sent = accept & ~aborting & (word_index == SEND_WORD);

    // word position, cleared through the flip-flops' own reset
    always @(posedge clk)
        if (rst || frame_start)
            word_index <= 8'd0;
        else if (accept && !frame_end)
            word_index <= word_index + 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            active        <= 1'b0;
            requesting    <= 1'b0;
            granted       <= 1'b0;
            done_seen     <= 1'b0;
            aborting      <= 1'b0;
            backlog       <= 11'd0;
            frame_counter <= 16'd0;
            holdoff       <= 5'd0;
            owed          <= {ENGINES{1'b0}};
            engine        <= 4'd0;
            engine_select <= {{(ENGINES-1){1'b0}}, 1'b1};
            last_engine   <= LAST_ENGINE[3:0];
            meta_engine   <= 4'd0;
            copy_req      <= {ENGINES{1'b0}};
        end else begin
            backlog <= drained + (word_zero ? FRAME_HALVES : 11'd0);

            if (frame_end && aborting)
                holdoff <= 5'd31;
            else if (holdoff != 5'd0)
                holdoff <= holdoff - 5'd1;

            if (frame_start) begin
                active        <= 1'b1;
                frame_counter <= frame_counter + 16'd1;
            end else if (frame_end) begin
                active     <= 1'b0;
                requesting <= 1'b0;
                granted    <= 1'b0;
                done_seen  <= 1'b0;
                aborting   <= 1'b0;
                copy_req   <= {ENGINES{1'b0}};
            end

            // pick
            if (word_zero) begin
                engine        <= pick;
                engine_select <= {{(ENGINES-1){1'b0}}, 1'b1} << pick;
                last_engine   <= pick;
                meta_engine   <= pick;
                requesting    <= 1'b1;
                copy_req      <= {{(ENGINES-1){1'b0}}, 1'b1} << pick;
                owed[pick]    <= 1'b0;
            end

            // copy handshake
            if (requesting && !granted && grant_in)
                granted <= 1'b1;
            if (requesting && granted && done_in && !done_seen) begin
                done_seen <= 1'b1;
                copy_req  <= {ENGINES{1'b0}};
            end
            if (copy_cut && !frame_end) begin
                aborting     <= 1'b1;
                copy_req     <= {ENGINES{1'b0}};
                owed[engine] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame snapshot
    // ------------------------------------------------------------------------
    // Host fields are held from the start of the frame, so a register write
    // never splits a frame from its checksum.
    reg [31:0] frame_dst_mac;
    reg [47:0] frame_src_mac;
    reg [31:0] frame_src_ip;
    reg [31:0] frame_dst_ip;
    reg [31:0] frame_ports;
    reg [15:0] frame_id;
    reg [63:0] publish_time;

    always @(posedge clk)
        if (frame_start) begin
            frame_dst_mac <= pub_mac[31:0];
            frame_src_mac <= card_mac;
            frame_src_ip  <= card_ip;
            frame_dst_ip  <= pub_group;
            frame_ports   <= pub_ports;
            frame_id      <= frame_counter;
        end

    always @(posedge clk)
        if (word_zero)
            publish_time <= time_book;

    // engine fields, taken at the grant with the levels
    reg [15:0] frame_instrument;
    reg [1:0]  frame_status;
    reg [15:0] frame_session;
    reg [63:0] frame_feed_seq;
    reg [31:0] frame_inst_seq;
    reg [63:0] frame_arrival;

    always @(posedge clk) begin
        if (requesting && !granted && grant_in) begin
            frame_instrument <= instrument_picked;
            frame_status     <= status_picked;
            frame_session    <= meta_session;
            frame_feed_seq   <= meta_feed_seq;
            frame_inst_seq   <= meta_inst_seq;
            frame_arrival    <= meta_time;
        end
    end

    // ------------------------------------------------------------------------
    // IPv4 header checksum
    // ------------------------------------------------------------------------
    // One word is added per cycle from the snapshot, and each end-around
    // carry is taken into the next step. Two closing folds bring the sum
    // into 1 to 0xFFFF, the folded sum of all six words. The result is
    // ready eight cycles after the start, well before word 12.
    reg [2:0]  sum_step;
    reg [16:0] sum;
    reg [15:0] sum_word;

    always @(*)
        case (sum_step)
            3'd1:    sum_word = frame_src_ip[31:16];
            3'd2:    sum_word = frame_src_ip[15:0];
            3'd3:    sum_word = frame_dst_ip[31:16];
            3'd4:    sum_word = frame_dst_ip[15:0];
            3'd5:    sum_word = frame_id;
            default: sum_word = 16'd0;
        endcase

    always @(posedge clk)
        if (rst)
            sum_step <= 3'd0;
        else if (frame_start) begin
            sum_step <= 3'd1;
            sum      <= {1'b0, IP_FIXED_SUM};
        end else if (sum_step != 3'd0) begin
            sum_step <= sum_step + 3'd1;
            sum      <= {1'b0, sum[15:0]} + {1'b0, sum_word} + {16'd0, sum[16]};
        end

    wire [15:0] ip_checksum = ~sum[15:0];

    // ========================================================================
    // Level buffer
    // ========================================================================
    // The copy delivers a level a cycle and the stream takes a word a cycle,
    // so the twenty levels wait here. All of them are written within 22
    // cycles of the grant, and the first is read 32 words after it, so a
    // read never meets a write and the block RAM needs no collision logic.
    (* ram_style = "block", no_rw_check *)
    reg [79:0] level_ram [0:31];
    reg [79:0] level_aligned;
    reg        level_in_valid;
    reg [4:0]  copy_count;
    reg [4:0]  read_level;
    reg [79:0] level_out;
    reg [63:0] level_now;
    reg [2:0]  part;

    always @(posedge clk) begin
        level_aligned  <= level_picked;
        level_in_valid <= requesting & granted & ~done_seen & valid_in;

        if (requesting && !granted && grant_in)
            copy_count <= 5'd0;
        else if (level_in_valid)
            copy_count <= copy_count + 5'd1;

        if (level_in_valid)
            level_ram[copy_count] <= level_aligned;
        level_out <= level_ram[read_level];
    end

    // ========================================================================
    // Word generation
    // ========================================================================
    // The header entries and level cases below are keyed on the word now
    // held and give the word after it, so the index adder stays off the
    // path into tx_word.
    wire last_header = word_index == FIRST_LEVEL_WORD - 8'd1;
    wire last_level  = word_index == SEND_WORD - 8'd1;
    wire level_start = last_header | ((word_index >= FIRST_LEVEL_WORD) & (part == 3'd4));

    wire [7:0] engine_byte = {4'd0, engine};

    // word after each header word
    wire [16*HEADER_WORDS-1:0] header_source;

    assign header_source[16*0  +: 16] = frame_dst_mac[31:16];
    assign header_source[16*1  +: 16] = frame_dst_mac[15:0];
    assign header_source[16*2  +: 16] = frame_src_mac[47:32];
    assign header_source[16*3  +: 16] = frame_src_mac[31:16];
    assign header_source[16*4  +: 16] = frame_src_mac[15:0];
    assign header_source[16*5  +: 16] = 16'h0800;
    assign header_source[16*6  +: 16] = 16'h4500;
    assign header_source[16*7  +: 16] = 16'd264;
    assign header_source[16*8  +: 16] = frame_id;
    assign header_source[16*9  +: 16] = 16'h4000;
    assign header_source[16*10 +: 16] = 16'h0111;
    assign header_source[16*11 +: 16] = ip_checksum;
    assign header_source[16*12 +: 16] = frame_src_ip[31:16];
    assign header_source[16*13 +: 16] = frame_src_ip[15:0];
    assign header_source[16*14 +: 16] = frame_dst_ip[31:16];
    assign header_source[16*15 +: 16] = frame_dst_ip[15:0];
    assign header_source[16*16 +: 16] = frame_ports[31:16];
    assign header_source[16*17 +: 16] = frame_ports[15:0];
    assign header_source[16*18 +: 16] = 16'd244;
    assign header_source[16*19 +: 16] = 16'd0;
    assign header_source[16*20 +: 16] = frame_instrument;
    assign header_source[16*21 +: 16] = {engine_byte, 6'd0, frame_status};
    assign header_source[16*22 +: 16] = frame_session;
    assign header_source[16*23 +: 16] = frame_id;
    assign header_source[16*24 +: 16] = frame_feed_seq[63:48];
    assign header_source[16*25 +: 16] = frame_feed_seq[47:32];
    assign header_source[16*26 +: 16] = frame_feed_seq[31:16];
    assign header_source[16*27 +: 16] = frame_feed_seq[15:0];
    assign header_source[16*28 +: 16] = frame_inst_seq[31:16];
    assign header_source[16*29 +: 16] = frame_inst_seq[15:0];
    assign header_source[16*30 +: 16] = frame_arrival[63:48];
    assign header_source[16*31 +: 16] = frame_arrival[47:32];
    assign header_source[16*32 +: 16] = frame_arrival[31:16];
    assign header_source[16*33 +: 16] = frame_arrival[15:0];
    assign header_source[16*34 +: 16] = publish_time[63:48];
    assign header_source[16*35 +: 16] = publish_time[47:32];
    assign header_source[16*36 +: 16] = publish_time[31:16];
    assign header_source[16*37 +: 16] = publish_time[15:0];

    // Each header word is registered a cycle ahead and held clear unless it
    // is the next word, so the word is an OR of the registers rather than
    // a 38-way multiplexer. Every field is loaded at least a cycle before
    // its word is due, except the first, which is taken directly.
    //
    // word_is is a one-hot copy of word_index over the header words. It
    // follows word_index step by step and runs out to zero past the header.
    wire                        advance = accept & ~frame_end;
    reg  [HEADER_WORDS-1:0]     word_is;
    reg  [16*HEADER_WORDS-1:16] header_held;

    always @(posedge clk)
        if (rst || frame_start)
            word_is <= {{(HEADER_WORDS-1){1'b0}}, 1'b1};
        else if (advance)
            word_is <= {word_is[HEADER_WORDS-2:0], 1'b0};

    generate
        for (g = 1; g < HEADER_WORDS; g = g + 1) begin : header
            always @(posedge clk)
                if (!frame_start && (advance ? word_is[g-1] : word_is[g]))
                    header_held[16*g +: 16] <= header_source[16*g +: 16];
                else
                    header_held[16*g +: 16] <= 16'd0;
        end
    endgenerate

    reg [15:0] header_word;

    always @(*) begin
        header_word = word_is[0] ? header_source[15:0] : 16'd0;
        for (e = 1; e < HEADER_WORDS; e = e + 1)
            header_word = header_word | header_held[16*e +: 16];
    end

    reg [15:0] level_word;

    always @(*) begin
        case (part)
            3'd0:    level_word = level_now[63:48];
            3'd1:    level_word = level_now[47:32];
            3'd2:    level_word = level_now[31:16];
            default: level_word = level_now[15:0];
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            tx_word <= 18'd0;
        else if (frame_start) begin
            tx_word    <= {2'b00, pub_mac[47:32]};
            read_level <= 5'd0;
            part       <= 3'd0;
        end else if (copy_cut)
            tx_word <= WORD_ABORT;
        else if (accept && !aborting) begin
            if (last_level)
                tx_word <= WORD_SEND;
            else if (word_index < FIRST_LEVEL_WORD - 8'd1)
                tx_word <= {2'b00, header_word};
            else if (level_start) begin
                tx_word    <= {2'b00, level_out[79:64]};
                level_now  <= level_out[63:0];
                read_level <= read_level + 5'd1;
                part       <= 3'd0;
            end else begin
                tx_word <= {2'b00, level_word};
                part    <= part + 3'd1;
            end
        end
    end

endmodule
