// ============================================================================
// feed_arbiter.v    A/B merge by session and sequence, gap buffer
// ============================================================================

module feed_arbiter #(
    parameter DEPTH_LOG2 = 9,
    parameter HOLD_UNITS = 26
) (
    input  wire         clk,
    // rst is a registered copy of the book reset. The counters and clears
    // take it synchronously so that they use the flip-flops' own reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire         enable,
    input  wire [31:0]  gap_timeout,

    input  wire         a_rec_valid,
    input  wire [279:0] a_rec_data,
    input  wire         a_end_valid,
    input  wire         a_end_good,
    input  wire         a_beat_valid,
    input  wire         a_down,

    input  wire         b_rec_valid,
    input  wire [279:0] b_rec_data,
    input  wire         b_end_valid,
    input  wire         b_end_good,
    input  wire         b_beat_valid,
    input  wire         b_down,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [279:0] out_data,

    output reg          session_change,
    output reg          gap_lost,
    output reg  [15:0]  session,
    output reg  [63:0]  expected,

    input  wire         duplicates_clear,
    input  wire         gaps_filled_clear,
    input  wire         gaps_lost_clear,
    output reg  [31:0]  duplicates,
    output reg  [31:0]  gaps_filled,
    output reg  [31:0]  gaps_lost
);

    localparam         ENTRY       = 288;
    localparam [9:0]   TIMEOUT_MAX = 10'd620;

    // entry layout: arrival stamp, released, marker, then the record
    localparam         E_STAMP     = 282;
    localparam         E_RELEASED  = 281;
    localparam         E_MARKER    = 280;
    localparam         R_SESSION   = 259;
    localparam         R_SEQUENCE  = 195;
    localparam         R_HEADER    = 192;
    localparam         R_TIME      = 0;

    // ========================================================================
    // Feed events
    // ========================================================================
    wire [1:0]   rec_valid  = {b_rec_valid,  a_rec_valid};
    wire [1:0]   end_valid  = {b_end_valid,  a_end_valid};
    wire [1:0]   beat_valid = {b_beat_valid, a_beat_valid};
    wire [1:0]   down       = {b_down,       a_down};

    // Each parser holds its last record and report until the next one, at
    // least eight cycles later, so a pending flag is all an event needs.
    reg  [1:0]   pend_rec;
    reg  [1:0]   pend_end;
    reg  [1:0]   pend_beat;

    wire [1:0]   pend_any  = pend_rec | pend_end | pend_beat;
    wire         pick      = |pend_any;
    wire         pick_sel  = ~pend_any[0];
    wire         pick_rec  = pend_rec[pick_sel];
    wire         pick_end  = ~pick_rec & pend_end[pick_sel];
    wire         pick_beat = ~pick_rec & ~pend_end[pick_sel] & pend_beat[pick_sel];
    wire [1:0]   pick_mask = pick_sel ? 2'b10 : 2'b01;

    // One event a cycle is staged and then decided. A heartbeat or a packet
    // header comes on the record bus with session and sequence only, and
    // its side bit marks the header.
    reg          arrival;
    reg          sel;
    reg          kind_rec;
    reg          kind_end;
    reg          kind_beat;
    reg          kind_head;
    reg  [79:0]  arr_key;
    reg          arr_good;
    reg          adopted;

    wire [79:0]  pick_key  = pick_sel ? b_rec_data[R_SEQUENCE +: 80] : a_rec_data[R_SEQUENCE +: 80];
    wire         pick_head = pick_sel ? b_rec_data[R_HEADER] : a_rec_data[R_HEADER];

    wire [15:0]  arr_session = arr_key[79:64];
    wire [63:0]  arr_seq     = arr_key[63:0];
    wire [1:0]   sel_mask    = sel ? 2'b10 : 2'b01;

    // Session equality is a direct compare rather than a zero test of the
    // difference, which keeps a carry chain off the decision path.
    wire [15:0]  arr_age    = arr_session - session;
    wire         arr_cur    = (arr_session == session);
    wire         arr_newer  = (arr_age < 16'h8000) & ~arr_cur;
    wire         arr_below  = (arr_seq < expected);
    wire         arr_equal  = (arr_seq == expected);

    // The first packet header after a reset sets the session and E. A
    // record or heartbeat that comes first, as when the table clear ends in
    // mid-frame, does the same and is then taken again in the next cycle.
    // Later headers are ignored.
    wire         adopt      = arrival & (kind_rec | kind_beat | kind_head) & ~adopted;
    wire         take       = arrival & (kind_rec | kind_beat) & adopted;
    wire         arr_pass   = kind_rec & arr_cur & arr_equal;
    wire         arr_hold   = arr_newer | (arr_cur & ~arr_below & ~arr_equal);
    wire         arr_dup    = kind_rec & arr_cur & arr_below;
    wire         arr_ahead  = arr_newer | (arr_cur & ~arr_below & ~(kind_beat & arr_equal));

    // ========================================================================
    // Hold clock
    // ========================================================================
    // Entries are stamped in units of 32 cycles, which fills the six spare
    // bits of the eight block RAMs of a queue. An age wraps after 64 units
    // (24.6 us), far beyond the hold limit, so only a head that the output
    // stall keeps for more than 14 us past its limit could read young again.
    reg  [10:0]  hold_clock;
    wire [5:0]   hold_now = hold_clock[10:5];

    always @(posedge clk or posedge rst)
        if (rst)
            hold_clock <= 11'd0;
        else
            hold_clock <= hold_clock + 1'b1;

    // ========================================================================
    // Gap buffer, one queue per feed
    // ========================================================================
    // Entries before commit_ptr belong to frames with a good FCS, and the
    // rest to the frame still open on that feed, which a bad FCS rewinds.
    wire [1:0]          full;
    wire [1:0]          empty;
    wire [1:0]          loaded;
    wire [1:0]          landing;
    wire [1:0]          committed;
    wire [2*ENTRY-1:0]  heads;
    wire [1:0]          pop;
    wire [1:0]          append;
    wire [1:0]          commit;
    wire [1:0]          rewind;
    wire [1:0]          waiting;

    wire                flush         = ~enable;
    wire                append_commit = arr_pass | kind_beat;

    // A record at E is released on arrival only while the other queue holds
    // no entry waiting for E. Such an entry may be an earlier copy of the
    // same number that has not reached its head yet, so the record is then
    // entered unreleased and the merge ranks the two copies by arrival time.
    wire                other_waiting = sel ? waiting[0] : waiting[1];
    wire                arr_release   = arr_pass & ~other_waiting;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : queue
            reg [ENTRY-1:0]      ram [0:(1 << DEPTH_LOG2) - 1];
            reg [ENTRY-1:0]      ram_q;
            reg [ENTRY-1:0]      head;
            reg [DEPTH_LOG2:0]   write_ptr;
            reg [DEPTH_LOG2:0]   commit_ptr;
            reg [DEPTH_LOG2:0]   head_ptr;
            reg                  head_loaded;
            reg                  reading;
            reg                  held_append;
            reg                  waiting_flag;
            reg [DEPTH_LOG2:0]   waiting_end;

            wire [DEPTH_LOG2:0]  used = write_ptr - head_ptr;
            wire                 load = ~head_loaded & ~reading & (head_ptr != write_ptr) &
                                        ~rewind[f] & ~flush;
            wire                 cancel = rewind[f] & (head_ptr == commit_ptr);

            assign full[f]      = used[DEPTH_LOG2];
            assign empty[f]     = (head_ptr == write_ptr);
            assign loaded[f]    = head_loaded;
            assign landing[f]   = reading;
            assign committed[f] = (head_ptr != commit_ptr);
            assign waiting[f]   = waiting_flag | held_append;
            assign heads[f*ENTRY +: ENTRY] = head;

            assign append[f] = take & sel_mask[f] & (arr_pass | arr_hold) & ~full[f];
            assign commit[f] = arrival & sel_mask[f] & kind_end & arr_good;
            assign rewind[f] = arrival & sel_mask[f] & kind_end & ~arr_good;

            // Every event of the feed is written to the free slot at write_ptr,
            // and only an append moves the pointer past it. This keeps the
            // sequence compares off the block RAM write enable.
            wire store = arrival & sel_mask[f] & ~full[f];

            always @(posedge clk)
                if (store)
                    ram[write_ptr[DEPTH_LOG2-1:0]] <= {hold_now, arr_release, kind_beat,
                                                       f ? b_rec_data : a_rec_data};

            // The head is copied out of the block RAM before any compare,
            // because the RAM's clock-to-output alone is about 4.3 ns.
            always @(posedge clk)
                if (load)
                    ram_q <= ram[head_ptr[DEPTH_LOG2-1:0]];

            always @(posedge clk)
                if (reading)
                    head <= ram_q;

            // The pointers reset synchronously, so that a flush and a reset
            // share the flip-flops' own reset input.
            always @(posedge clk)
                if (rst || flush) begin
                    write_ptr    <= {(DEPTH_LOG2 + 1){1'b0}};
                    commit_ptr   <= {(DEPTH_LOG2 + 1){1'b0}};
                    head_ptr     <= {(DEPTH_LOG2 + 1){1'b0}};
                    head_loaded  <= 1'b0;
                    reading      <= 1'b0;
                    held_append  <= 1'b0;
                    waiting_flag <= 1'b0;
                    waiting_end  <= {(DEPTH_LOG2 + 1){1'b0}};
                end else begin
                    reading <= load;

                    // Every unreleased entry lies before waiting_end, so the
                    // flag drops once the head passes it or the queue empties.
                    // After a rewind it stays up a little longer than needed.
                    // The append is registered first to keep the sequence
                    // compares off the flag, and waiting covers that cycle.
                    held_append <= append[f] & ~arr_release;
                    if (held_append) begin
                        waiting_flag <= 1'b1;
                        waiting_end  <= write_ptr;
                    end else if ((pop[f] && head_ptr + 1'b1 == waiting_end) ||
                                 head_ptr == write_ptr)
                        waiting_flag <= 1'b0;

                    if (reading && !cancel)
                        head_loaded <= 1'b1;

                    // An uncommitted head leaves when it is dropped or forced
                    // out at the hold limit. Moving the commit pointer with
                    // it keeps a later rewind from going behind the head.
                    if (pop[f]) begin
                        head_loaded <= 1'b0;
                        head_ptr    <= head_ptr + 1'b1;
                        if (head_ptr == commit_ptr)
                            commit_ptr <= head_ptr + 1'b1;
                    end

                    // A released entry or a marker also commits the open
                    // frame's earlier entries, which are all below E by then.
                    if (append[f]) begin
                        write_ptr <= write_ptr + 1'b1;
                        if (append_commit)
                            commit_ptr <= write_ptr + 1'b1;
                    end
                    if (commit[f])
                        commit_ptr <= write_ptr;
                    if (rewind[f])
                        write_ptr <= commit_ptr;
                    if (cancel) begin
                        head_loaded <= 1'b0;
                        reading     <= 1'b0;
                    end
                end
        end
    endgenerate

    // ========================================================================
    // Head classes
    // ========================================================================
    wire [1:0]  c_out;
    wire [1:0]  c_drop;
    wire [1:0]  c_dup;
    wire [1:0]  c_at;
    wire [1:0]  c_above;
    wire [1:0]  c_newer;
    wire [1:0]  c_overdue;
    wire [63:0] head_seq_a = heads[R_SEQUENCE +: 64];
    wire [63:0] head_seq_b = heads[ENTRY + R_SEQUENCE +: 64];

    generate
        for (f = 0; f < 2; f = f + 1) begin : classify
            wire [ENTRY-1:0] entry  = heads[f*ENTRY +: ENTRY];
            wire             rel    = entry[E_RELEASED];
            wire             marker = entry[E_MARKER];
            wire [15:0]      age    = entry[R_SESSION +: 16] - session;
            wire [63:0]      seq    = entry[R_SEQUENCE +: 64];
            wire             cur    = (entry[R_SESSION +: 16] == session);
            wire             older  = (age >= 16'h8000);
            wire             newer  = ~older & ~cur;
            wire             below  = (seq < expected);
            wire             equal  = (seq == expected);
            wire             live   = loaded[f] & ~rel;
            wire [5:0]       held   = hold_now - entry[E_STAMP +: 6];

            assign c_out[f]   = loaded[f] & rel;
            assign c_drop[f]  = live & (older | (cur & (below | (equal & marker))));
            assign c_dup[f]   = live & cur & below & ~marker;
            assign c_at[f]    = live & cur & equal & ~marker;
            assign c_above[f] = live & cur & ~below & ~equal;
            assign c_newer[f] = live & newer;

            // a record or heartbeat at or above E held for the hold limit
            assign c_overdue[f] = (c_at[f] | c_above[f]) & (held >= HOLD_UNITS);
        end
    endgenerate

    wire        settled     = &(loaded | empty);
    wire        low_head    = |(c_out | c_drop | c_at);
    wire        gap_visible = adopted & settled & |c_above & ~low_head;
    wire        b_first     = head_seq_b < head_seq_a;

    // Two copies of one number are ranked by the arrival times that they
    // carry, because the hold stamp is too coarse to order copies less than
    // 384 ns apart. The copies at the heads are never more than the hold
    // limit apart, so the low 16 bits (65.5 us) are compared modulo their
    // wrap. Equal times leave feed A first.
    wire [15:0] time_lead   = heads[R_TIME +: 16] - heads[ENTRY + R_TIME +: 16];
    wire        b_earlier   = (time_lead != 16'd0) & ~time_lead[15];

    // The classes are registered to keep the 64-bit compares out of the
    // decision path. A decision waits for a cycle in which nothing that the
    // classes depend on changed, so it never acts on a stale class.
    reg  [1:0]  q_out, q_drop, q_dup, q_at, q_above, q_newer, q_committed, q_overdue;
    reg         q_settled, q_low_head, q_gap, q_b_first, q_b_earlier, fresh;

    always @(posedge clk) begin
        q_out       <= c_out;
        q_drop      <= c_drop;
        q_dup       <= c_dup;
        q_at        <= c_at;
        q_above     <= c_above;
        q_newer     <= c_newer;
        q_overdue   <= c_overdue;
        q_committed <= committed;
        q_settled   <= settled;
        q_low_head  <= low_head;
        q_gap       <= gap_visible;
        q_b_first   <= b_first;
        q_b_earlier <= b_earlier;
    end

    // ========================================================================
    // Merge
    // ========================================================================
    // Every decision also waits until both heads are loaded or their queues
    // are empty, so that a record still on its way to a head is never
    // overtaken.
    wire        merge     = adopted & ~arrival & ~flush & fresh & q_settled;

    // Once the oldest held record has waited the hold limit, the record at
    // E passes on its own CRC and a gap before it is lost.
    wire        overdue   = |q_overdue;

    wire [1:0]  drop_go   = q_drop;
    wire        do_drop   = merge & |drop_go;
    wire        drop_sel  = ~drop_go[0];

    wire        do_out    = merge & ~do_drop & ~out_valid & |q_out;
    wire        out_sel   = (q_out == 2'b10) | ((q_out == 2'b11) & q_b_first);

    wire [1:0]  pass_go   = q_at & (q_committed | {2{overdue}});
    wire        do_pass   = merge & ~do_drop & ~(|q_out) & ~out_valid & |pass_go;
    wire        pass_sel  = (pass_go == 2'b10) | ((pass_go == 2'b11) & q_b_earlier);

    // A feed that has sent a number at or above E can no longer fill the
    // gap, because every feed sends in order. The flag is dropped whenever E
    // moves, which at worst leaves a loss to the timer.
    reg  [1:0]  ahead;

    // gap timer and loss
    reg  [9:0]  timer;
    reg         e_changed;
    reg         newer_waiting;
    reg         rush;
    reg         gap_pending;
    reg  [63:0] gap_mark;

    wire        clamp      = (|gap_timeout[31:10]) | (gap_timeout[9:0] > TIMEOUT_MAX);
    wire [9:0]  limit      = clamp ? TIMEOUT_MAX : gap_timeout[9:0];
    wire        no_filler  = &(down | ahead);
    wire        timed_out  = (timer >= limit);
    wire        do_lose    = merge & q_gap & (timed_out | overdue | (|full) | no_filler | rush);
    wire [63:0] lose_to    = (q_above == 2'b10 || (q_above == 2'b11 && q_b_first)) ?
                             head_seq_b : head_seq_a;

    // session change once nothing of the current session waits
    wire [1:0]  switch_go  = q_newer & q_committed;
    wire        do_switch  = merge & ~q_low_head & ~(|q_above) & ~out_valid & |switch_go;
    wire        switch_sel = ~switch_go[0];

    // When both heads hold the number at E, the copy that does not pass is
    // dropped in the same cycle as a duplicate. Left in its queue, it would
    // wait for a head reload and a decision of its own, which paced held
    // records eight cycles apart.
    wire        twin      = &q_at;

    assign pop[0] = (do_drop & ~drop_sel) | (do_out & ~out_sel) | (do_pass & (~pass_sel | twin));
    assign pop[1] = (do_drop &  drop_sel) | (do_out &  out_sel) | (do_pass & ( pass_sel | twin));

    wire [279:0]     out_entry = (do_out ? out_sel : pass_sel) ? heads[ENTRY +: 280] :
                                                                 heads[0 +: 280];
    wire [15:0]      new_session = switch_sel ? heads[ENTRY + R_SESSION +: 16] :
                                                heads[R_SESSION +: 16];

    wire        e_step   = (take & arr_release & ~full[sel]) | do_pass;
    wire        e_change = adopt | e_step | do_lose | do_switch;
    wire        quiet    = ~arrival & ~do_lose & ~do_switch & ~(|pop) & ~(|landing) & ~flush;
    wire        restage  = arrival & adopt & ~kind_head;
    wire        stage    = pick & ~restage;

    // ========================================================================
    // State
    // ========================================================================
    always @(posedge clk or posedge rst)
        if (rst) begin
            pend_rec       <= 2'b00;
            pend_end       <= 2'b00;
            pend_beat      <= 2'b00;
            arrival        <= 1'b0;
            sel            <= 1'b0;
            kind_rec       <= 1'b0;
            kind_end       <= 1'b0;
            kind_beat      <= 1'b0;
            kind_head      <= 1'b0;
            arr_key        <= 80'd0;
            arr_good       <= 1'b0;
            e_changed      <= 1'b0;
            adopted        <= 1'b0;
            session        <= 16'd0;
            expected       <= 64'd0;
            timer          <= 10'd0;
            newer_waiting  <= 1'b0;
            rush           <= 1'b0;
            fresh          <= 1'b0;
            gap_pending    <= 1'b0;
            gap_mark       <= 64'd0;
            ahead          <= 2'b00;
            session_change <= 1'b0;
            gap_lost       <= 1'b0;
        end else begin
            fresh          <= quiet;
            gap_lost       <= do_lose;

            // Adopting sequence 1 is the start of a session, so the books
            // clear and go live as at a change.
            session_change <= do_switch | (adopt & (arr_seq == 64'd1));

            // events
            pend_rec  <= (pend_rec  & ~({2{stage & pick_rec}}  & pick_mask)) | rec_valid;
            pend_end  <= (pend_end  & ~({2{stage & pick_end}}  & pick_mask)) | end_valid;
            pend_beat <= (pend_beat & ~({2{stage & pick_beat}} & pick_mask)) | beat_valid;

            if (!restage) begin
                arrival   <= pick;
                sel       <= pick_sel;
                kind_rec  <= pick_rec;
                kind_end  <= pick_end;
                kind_beat <= pick_beat & ~pick_head;
                kind_head <= pick_beat & pick_head;
                arr_key   <= pick_key;
                arr_good  <= pick_sel ? b_end_good : a_end_good;
            end
            e_changed <= e_change;

            if (e_change)
                ahead <= 2'b00;
            else if (take)
                ahead <= (ahead & ~sel_mask) | ({2{arr_ahead}} & sel_mask);

            // Adopt, step, loss and switch never meet in one cycle, so the
            // session register does not wait for the step decision.
            if (adopt) begin
                adopted <= 1'b1;
                session <= arr_session;
            end else if (do_switch)
                session <= new_session;

            if (e_step)
                expected <= expected + 1'b1;
            else if (adopt)
                expected <= arr_seq;
            else if (do_lose)
                expected <= lose_to;
            else if (do_switch)
                expected <= 64'd1;

            // A newer session does not sit out a second timeout. Once one
            // hole has timed out while it waits, every later hole goes at once.
            if (do_switch)
                newer_waiting <= 1'b0;
            else if (take && arr_newer && (|append))
                newer_waiting <= 1'b1;

            if (do_switch || !newer_waiting)
                rush <= 1'b0;
            else if (do_lose && (timed_out || overdue))
                rush <= 1'b1;

            // gap timer
            if (e_changed || !gap_visible)
                timer <= 10'd0;
            else if (timer != 10'h3FF)
                timer <= timer + 1'b1;

            if (do_lose || do_switch)
                gap_pending <= 1'b0;
            else if (gap_pending && (expected == gap_mark || (&empty)))
                gap_pending <= 1'b0;
            else if (fresh && q_gap && !gap_pending) begin
                gap_pending <= 1'b1;
                gap_mark    <= lose_to;
            end

            // A flush keeps the session, E and the adoption, so the numbers
            // dropped meanwhile are missing when records are taken again and
            // are lost as a gap. Only a reset lets the next header adopt.
            if (flush) begin
                pend_rec    <= 2'b00;
                pend_end    <= 2'b00;
                pend_beat   <= 2'b00;
                arrival     <= 1'b0;
                gap_pending   <= 1'b0;
                newer_waiting <= 1'b0;
                rush          <= 1'b0;
                ahead       <= 2'b00;
            end
        end

    // ========================================================================
    // Output
    // ========================================================================
    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid <= 1'b0;
            out_data  <= 280'd0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (do_out || do_pass) begin
                out_valid <= 1'b1;
                out_data  <= out_entry;
            end
        end

    // ========================================================================
    // Counters
    // ========================================================================
    // events are counted a cycle late to keep the adders off the decision path
    reg count_dup;
    reg count_filled;
    reg count_lost;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count_dup    <= 1'b0;
            count_filled <= 1'b0;
            count_lost   <= 1'b0;
        end else begin
            count_dup    <= (take & arr_dup) | (do_drop & q_dup[drop_sel]) | (do_pass & twin);
            count_filled <= gap_pending & ~do_lose & ~do_switch & (expected == gap_mark);
            count_lost   <= do_lose;
        end

    // A clear in the cycle of an event leaves the count at one. The clear
    // and the reset are synchronous, so they use the flip-flops' own reset
    // input rather than a multiplexer in front of the adder.
    always @(posedge clk)
        if (rst)
            duplicates <= 32'd0;
        else if (duplicates_clear)
            duplicates <= {31'd0, count_dup};
        else
            duplicates <= duplicates + {31'd0, count_dup};

    always @(posedge clk)
        if (rst)
            gaps_filled <= 32'd0;
        else if (gaps_filled_clear)
            gaps_filled <= {31'd0, count_filled};
        else
            gaps_filled <= gaps_filled + {31'd0, count_filled};

    always @(posedge clk)
        if (rst)
            gaps_lost <= 32'd0;
        else if (gaps_lost_clear)
            gaps_lost <= {31'd0, count_lost};
        else
            gaps_lost <= gaps_lost + {31'd0, count_lost};

endmodule
