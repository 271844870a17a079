// ============================================================================
// spill_overflow.v    Sorted overflow lists of out-of-window levels
// ============================================================================

module spill_overflow #(
    parameter SIDES = 20,
    parameter LIMIT = 1024
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [SIDES-1:0]   clear_side,

    input  wire               cmd_valid,
    output wire               cmd_ready,
    input  wire [1:0]         cmd_op,
    input  wire [4:0]         cmd_side,
    input  wire               cmd_near,
    input  wire [31:0]        cmd_price,
    input  wire signed [32:0] cmd_qty,
    input  wire [1:0]         cmd_count,
    input  wire [15:0]        cmd_level_count,
    input  wire               cmd_full,

    output reg                done_valid,
    input  wire               done_take,
    output reg  [4:0]         done_side,
    output reg  [SIDES-1:0]   done_hot,
    output reg                done_pop,
    output reg                done_found,
    output reg                done_created,
    output reg                done_removed,
    output reg                done_rejected,
    output reg  [31:0]        done_price,
    output reg  [31:0]        done_qty,
    output reg  [15:0]        done_count,

    output reg                fault_error,
    output reg  [3:0]         fault_engine,

    output reg  [SIDES-1:0]   any_level,
    output reg  [SIDES-1:0]   near_level,

    output reg                req_valid,
    input  wire               req_taken,
    output reg                req_write,
    output reg  [20:0]        req_addr,
    output reg  [31:0]        req_wdata,
    output wire [7:0]         req_tag,

    input  wire [1:0]         rsp_valid,
    input  wire [63:0]        rsp_data,
    input  wire [3:0]         rsp_word
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    localparam [1:0] OP_INSERT = 2'd0;
    localparam [1:0] OP_DEEP   = 2'd1;
    localparam [1:0] OP_POP    = 2'd2;

    localparam [1:0] COUNT_PLUS  = 2'b01;

    localparam [20:0] LIST_BASE = 21'd1486848;

    // The words of a write come from the command's level, from the entry
    // just read, or from that entry with the change added.
    localparam [1:0] FROM_LEVEL  = 2'd0;
    localparam [1:0] FROM_ENTRY  = 2'd1;
    localparam [1:0] FROM_UPDATE = 2'd2;

    localparam [3:0] S_IDLE      = 4'd0;
    localparam [3:0] S_READ      = 4'd1;
    localparam [3:0] S_WAIT      = 4'd2;
    localparam [3:0] S_WRITE     = 4'd3;
    localparam [3:0] S_INSERT    = 4'd4;
    localparam [3:0] S_SEARCH    = 4'd5;
    localparam [3:0] S_SHIFT     = 4'd6;
    localparam [3:0] S_POP       = 4'd7;
    localparam [3:0] S_NEXT      = 4'd8;
    localparam [3:0] S_FINISH    = 4'd9;
    localparam [3:0] S_DONE      = 4'd10;
    localparam [3:0] S_ABORT     = 4'd11;

    // ------------------------------------------------------------------------
    // Per-side lengths
    // ------------------------------------------------------------------------
    // LUT RAM without a reset. A length reads as zero while its any_level or
    // near_level bit is clear, so a clear needs no write.
    reg [21:0] length [0:SIDES-1];

    wire [10:0] side_total = any_level[cmd_side]  ? length[cmd_side][10:0]  : 11'd0;
    wire [10:0] side_near  = near_level[cmd_side] ? length[cmd_side][21:11] : 11'd0;

    always @(posedge clk)
        if (state == S_DONE)
            length[side] <= {total_near, total};

    // ------------------------------------------------------------------------
    // Working state
    // ------------------------------------------------------------------------
    reg  [3:0]         state;
    reg  [3:0]         after_write;
    reg  [1:0]         op;
    reg  [4:0]         side;
    reg                near;
    reg  [31:0]        price;
    reg  signed [32:0] qty;
    reg  [1:0]         count;
    reg  [15:0]        level_count;
    reg                full;
    reg  [10:0]        total;
    reg  [10:0]        total_near;
    reg  [11:0]        index;
    reg  [11:0]        write_index;
    reg  [1:0]         word;
    reg  [1:0]         received;
    reg  [2:0]         outstanding;
    reg  [31:0]        entry_price;
    reg  [31:0]        entry_qty;
    reg  [15:0]        entry_count;
    reg  [1:0]         write_source;

    wire ask = side[0];

    assign cmd_ready = (state == S_IDLE) & ~done_valid;
    assign req_tag   = {1'b1, 5'd0, word};

    // Entries are kept in ascending goodness, so the best level is the last.
    // The key flips an ask price, whose best is the lowest.
    wire [31:0] key_entry = ask ? ~entry_price : entry_price;
    wire [31:0] key_level = ask ? ~price : price;
    wire        entry_better = key_entry > key_level;
    wire        entry_equal  = entry_price == price;

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------
    // One address adder serves the reads and the writes.
    wire [20:0] side_base     = LIST_BASE + {5'd0, side, 11'd0} + {6'd0, side, 10'd0};
    wire [11:0] position      = (state == S_WRITE) ? write_index : index;
    wire [20:0] entry_address = side_base + {8'd0, position, 1'b0} + {9'd0, position} +
                                {19'd0, word};

    // ------------------------------------------------------------------------
    // Arithmetic of an update
    // ------------------------------------------------------------------------
    wire signed [33:0] updated_qty   = $signed({2'b00, entry_qty}) + $signed({qty[32], qty});
    wire        [15:0] updated_count = entry_count + {{15{count[1]}}, count[0]};
    wire               update_bad    = updated_qty[33] | updated_qty[32] |
                                       ((count == COUNT_PLUS) & (entry_count == 16'hFFFF)) |
                                       ((updated_count == 16'd0) & (updated_qty != 34'd0));
    wire               create_bad    = (count != COUNT_PLUS) | qty[32];

    wire cleared = clear_side[side];

    // one-hot copy of the finished side, for the manager's busy check
    wire [SIDES-1:0] side_hot = {{(SIDES-1){1'b0}}, 1'b1} << side;

    // No read is in flight during a write, so the entry words hold still.
    reg [31:0] write_word;
    always @(*)
        case (word)
            2'd0:
                write_word = (write_source == FROM_LEVEL) ? price : entry_price;
            2'd1:
                write_word = (write_source == FROM_LEVEL)  ? qty[31:0] :
                             (write_source == FROM_UPDATE) ? updated_qty[31:0] : entry_qty;
            default:
                write_word = {16'd0, (write_source == FROM_LEVEL)  ? level_count :
                                     (write_source == FROM_UPDATE) ? updated_count : entry_count};
        endcase

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------
    wire lane0 = rsp_valid[0];
    wire lane1 = rsp_valid[1];

    // Word of each lane, one-hot {count, quantity, price}. Lane 1 wins when
    // both lanes carry the same word.
    wire [2:0] word_on0 = ~lane0                  ? 3'b000 :
                          (rsp_word[1:0] == 2'd0) ? 3'b001 :
                          (rsp_word[1:0] == 2'd1) ? 3'b010 : 3'b100;
    wire [2:0] word_on1 = ~lane1                  ? 3'b000 :
                          (rsp_word[3:2] == 2'd0) ? 3'b001 :
                          (rsp_word[3:2] == 2'd1) ? 3'b010 : 3'b100;

    always @(posedge clk) begin
        if (word_on0[0] | word_on1[0])
            entry_price <= word_on1[0] ? rsp_data[63:32] : rsp_data[31:0];
        if (word_on0[1] | word_on1[1])
            entry_qty   <= word_on1[1] ? rsp_data[63:32] : rsp_data[31:0];
        if (word_on0[2] | word_on1[2])
            entry_count <= word_on1[2] ? rsp_data[47:32] : rsp_data[15:0];
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    integer s;

    always @(posedge clk) begin
        fault_error <= 1'b0;

        if (rst) begin
            state       <= S_IDLE;
            done_valid  <= 1'b0;
            req_valid   <= 1'b0;
            outstanding <= 3'd0;
            received    <= 2'd0;
            any_level   <= {SIDES{1'b0}};
            near_level  <= {SIDES{1'b0}};
        end else begin
            outstanding <= outstanding + {2'd0, req_valid & req_taken & ~req_write}
                                       - {2'd0, lane0} - {2'd0, lane1};
            received    <= received + {1'b0, lane0} + {1'b0, lane1};

            if (done_valid & done_take)
                done_valid <= 1'b0;

            case (state)
                S_IDLE:
                    if (cmd_valid & cmd_ready & ~clear_side[cmd_side]) begin
                        op          <= cmd_op;
                        side        <= cmd_side;
                        near        <= cmd_near;
                        price       <= cmd_price;
                        qty         <= cmd_qty;
                        count       <= cmd_count;
                        level_count <= cmd_level_count;
                        total       <= side_total;
                        total_near  <= side_near;
                        index       <= {1'b0, side_total} - 12'd1;
                        full         <= cmd_full;
                        done_created <= 1'b0;
                        done_removed <= 1'b0;
                        done_rejected <= 1'b0;
                        case (cmd_op)
                            OP_INSERT: state <= S_INSERT;
                            OP_DEEP:   state <= S_SEARCH;
                            default:   state <= S_POP;
                        endcase
                    end

                // ------------------------------------------------------------
                // Insert, walking down from the best entry
                // ------------------------------------------------------------
                S_INSERT:
                    // The manager keeps the count of out-of-window levels
                    // within the limit, so this drop never happens.
                    if (total == LIMIT[10:0]) begin
                        state <= S_DONE;
                    end else if (index[11]) begin
                        write_index <= 12'd0;
                        write_source <= FROM_LEVEL;
                        after_write <= S_FINISH;
                        word        <= 2'd0;
                        state       <= S_WRITE;
                    end else begin
                        after_write <= S_INSERT;
                        word        <= 2'd0;
                        received    <= 2'd0;
                        state       <= S_READ;
                    end

                // ------------------------------------------------------------
                // Deep operation, search from the best entry
                // ------------------------------------------------------------
                S_SEARCH:
                    if (index[11]) begin
                        if (create_bad) begin
                            fault_error  <= 1'b1;
                            fault_engine <= side[4:1];
                            state        <= S_DONE;
                        end else if (full) begin
                            done_rejected <= 1'b1;
                            state         <= S_DONE;
                        end else begin
                            op           <= OP_INSERT;
                            level_count  <= 16'd1;
                            done_created <= 1'b1;
                            index       <= {1'b0, total} - 12'd1;
                            state       <= S_INSERT;
                        end
                    end else begin
                        after_write <= S_SEARCH;
                        word        <= 2'd0;
                        received    <= 2'd0;
                        state       <= S_READ;
                    end

                S_POP:
                    if (index[11]) begin
                        done_found <= 1'b0;
                        state      <= S_DONE;
                    end else begin
                        after_write <= S_POP;
                        word        <= 2'd0;
                        received    <= 2'd0;
                        state       <= S_READ;
                    end

                S_SHIFT: begin
                    after_write <= S_SHIFT;
                    word        <= 2'd0;
                    received    <= 2'd0;
                    state       <= S_READ;
                end

                // ------------------------------------------------------------
                // Entry read
                // ------------------------------------------------------------
                S_READ:
                    if (!req_valid) begin
                        req_valid <= 1'b1;
                        req_write <= 1'b0;
                        req_addr  <= entry_address;
                    end else if (req_taken) begin
                        req_valid <= 1'b0;
                        if (word == 2'd2)
                            state <= S_WAIT;
                        else
                            word <= word + 2'd1;
                    end

                S_WAIT:
                    if (received == 2'd3)
                        state <= S_NEXT;

                // ------------------------------------------------------------
                // Decision on the entry just read
                // ------------------------------------------------------------
                S_NEXT: begin
                    word <= 2'd0;
                    case (after_write)
                        S_INSERT:
                            if (entry_better) begin
                                write_index <= index + 12'd1;
                                write_source <= FROM_ENTRY;
                                index       <= index - 12'd1;
                                after_write <= S_INSERT;
                                state       <= S_WRITE;
                            end else begin
                                write_index <= index + 12'd1;
                                write_source <= FROM_LEVEL;
                                after_write <= S_FINISH;
                                state       <= S_WRITE;
                            end

                        S_SEARCH:
                            if (entry_better) begin
                                index <= index - 12'd1;
                                state <= S_SEARCH;
                            end else if (!entry_equal) begin
                                index <= 12'hFFF;
                                state <= S_SEARCH;
                            end else if (update_bad) begin
                                fault_error <= 1'b1;
                                fault_engine <= side[4:1];
                                state       <= S_DONE;
                            end else if (updated_count == 16'd0) begin
                                done_removed <= 1'b1;
                                total      <= total - 11'd1;
                                total_near <= total_near - {10'd0, near};
                                index      <= index + 12'd1;
                                state      <= (index + 12'd1 == {1'b0, total}) ? S_DONE : S_SHIFT;
                            end else begin
                                write_index <= index;
                                write_source <= FROM_UPDATE;
                                after_write <= S_DONE;
                                state       <= S_WRITE;
                            end

                        S_SHIFT: begin
                            write_index <= index - 12'd1;
                            write_source <= FROM_ENTRY;
                            index       <= index + 12'd1;
                            after_write <= (index + 12'd1 == {1'b0, total} + 12'd1) ? S_DONE : S_SHIFT;
                            state       <= S_WRITE;
                        end

                        default: begin
                            done_found <= 1'b1;
                            done_price <= entry_price;
                            done_qty   <= entry_qty;
                            done_count <= entry_count;
                            total      <= total - 11'd1;
                            total_near <= total_near - {10'd0, total_near != 11'd0};
                            state      <= S_DONE;
                        end
                    endcase
                end

                // ------------------------------------------------------------
                // Entry write
                // ------------------------------------------------------------
                S_WRITE:
                    if (!req_valid) begin
                        req_valid <= 1'b1;
                        req_write <= 1'b1;
                        req_addr  <= entry_address;
                        req_wdata <= write_word;
                    end else if (req_taken) begin
                        req_valid <= 1'b0;
                        if (word == 2'd2) begin
                            word  <= 2'd0;
                            state <= after_write;
                        end else begin
                            word <= word + 2'd1;
                        end
                    end

                S_FINISH: begin
                    total      <= total + 11'd1;
                    total_near <= total_near + {10'd0, near};
                    state      <= S_DONE;
                end

                // ------------------------------------------------------------
                // Result and write-back of the lengths
                // ------------------------------------------------------------
                S_DONE: begin
                    any_level[side]   <= total != 11'd0;
                    near_level[side]  <= total_near != 11'd0;
                    done_valid        <= ~cleared;
                    done_side         <= side;
                    done_hot          <= side_hot;
                    done_pop          <= op == OP_POP;
                    state             <= S_IDLE;
                end

                default:
                    if (outstanding == 3'd0 && !req_valid)
                        state <= S_IDLE;
            endcase

            // A cleared side drops the operation in hand. Reads already
            // issued are drained before the next command, so their data
            // cannot be taken for the next entry.
            if (state != S_IDLE && state != S_ABORT && cleared) begin
                state     <= S_ABORT;
                req_valid <= 1'b0;
            end

            for (s = 0; s < SIDES; s = s + 1)
                if (clear_side[s]) begin
                    any_level[s]   <= 1'b0;
                    near_level[s]  <= 1'b0;
                end
        end
    end

endmodule
