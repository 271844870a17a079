// ============================================================================
// reset_copy.v    Registered local copy of a domain reset
// ============================================================================
module reset_copy #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // Every copy of a domain has the same number of stages (two or more), so
    // all of them enter and leave reset on the same edge. keep stops
    // synthesis from merging the copies back into one net across the device.
    reg [STAGES-1:0] stage;

    initial stage = {STAGES{1'b1}};

    (* keep *)
    always @(posedge clk)
        stage <= {stage[STAGES-2:0], rst_in};

    assign rst_out = stage[STAGES-1];

endmodule
