// ============================================================================
// op_slice.v    Register stage in front of one book engine
// ============================================================================

module op_slice (
    input  wire               clk,
    input  wire               rst,

    // handle manager
    input  wire               in_clear,
    input  wire               in_touch,
    input  wire               in_valid,
    output wire               in_ready,
    input  wire               in_side,
    input  wire [31:0]        in_price,
    input  wire signed [32:0] in_qty_delta,
    input  wire [1:0]         in_count,
    input  wire               in_last,
    output reg                held,

    // engine and its half of the page cache
    output reg                clear,
    output reg                touch,
    output wire               op_valid,
    input  wire               op_ready,
    output reg                op_side,
    output reg  [31:0]        op_price,
    output reg  signed [32:0] op_qty_delta,
    output reg  [1:0]         op_count,
    output reg                op_last,

    // publisher copy
    input  wire               copy_req,
    input  wire               copy_hold,
    input  wire               copy_grant,
    output wire               engine_copy_req,
    output wire               engine_copy_hold
);

    // ------------------------------------------------------------------------
    // Operation register
    // ------------------------------------------------------------------------
    // The data registers load whenever the stage can take an operation, valid
    // or not, so the manager's bus ends on flip-flops with a local enable.
    // The stage takes an operation only while it is empty, so in_ready comes
    // from its own flip-flops and the engine's op_ready never reaches the
    // manager. The engine takes at most one operation in three cycles, so
    // the cycle after each take costs it nothing.
    reg closed;
    reg open_message;

    assign in_ready = ~held & ~closed;
    assign op_valid = held;

    wire load = in_valid & in_ready;

    always @(posedge clk)
        if (rst)
            held <= 1'b0;
        else
            held <= load | (held & ~op_ready);

    always @(posedge clk)
        if (in_ready) begin
            op_side      <= in_side;
            op_price     <= in_price;
            op_qty_delta <= in_qty_delta;
            op_count     <= in_count;
            op_last      <= in_last;
        end

    // clear and touch take the same single cycle as an operation, so an
    // operation offered with a clear still meets the emptied book
    always @(posedge clk) begin
        clear <= in_clear;
        touch <= in_touch;
    end

    // ------------------------------------------------------------------------
    // Copy hand-off
    // ------------------------------------------------------------------------
    // The manager writes a message's sequence numbers and status for the
    // publisher when this stage takes its last operation, so no copy may
    // start while an operation waits here. The engine's copy request is
    // masked meanwhile, because a pending copy stops the engine at a message
    // boundary and the two would wait for each other.
    assign engine_copy_req  = copy_req & (copy_grant | ~held);
    assign engine_copy_hold = copy_hold | held;

    // A request that is not yet granted closes the stage to new messages,
    // as the engine itself does, so a stream of messages never starves the
    // copy. The rest of an open message still passes.
    wire open_next = load ? ~in_last : open_message;

    always @(posedge clk)
        if (rst) begin
            open_message <= 1'b0;
            closed       <= 1'b0;
        end else begin
            open_message <= open_next;
            closed       <= copy_req & ~copy_grant & ~open_next;
        end

`ifndef SYNTHESIS
    reg held_before;
    reg grant_before;

    always @(posedge clk) begin
        held_before  <= held;
        grant_before <= copy_grant;
        if (!rst && in_clear && held)
            $display("ERROR: op_slice operation waiting when its engine is cleared");
        if (!rst && copy_grant && !grant_before && held_before)
            $display("ERROR: op_slice copy started while an operation waits");
    end
`endif

endmodule
