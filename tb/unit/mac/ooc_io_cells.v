// ============================================================================
// ooc_io_cells.v    Fabric stand-ins for DDR I/O cells, timing only
// ============================================================================
// nextpnr places DDR cells only next to real pads, which an out-of-context
// run does not have. These flops keep the fabric paths into and out of the
// cells, so the core is timed as it is in the full design.

module ooc_iddrx1f (
    input  D,
    input  SCLK,
    input  RST,
    output reg Q0,
    output reg Q1
);
    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK) begin
        rise_sample <= D & ~RST;
        Q0          <= rise_sample;
        Q1          <= fall_sample;
    end

    always @(negedge SCLK)
        fall_sample <= D;
endmodule

module ooc_oddrx1f (
    input  D0,
    input  D1,
    input  SCLK,
    input  RST,
    output Q
);
    reg high_bit;
    reg low_bit;

    always @(posedge SCLK) begin
        high_bit <= D0 & ~RST;
        low_bit  <= D1 & ~RST;
    end

    assign Q = high_bit ^ low_bit;
endmodule

// The input delay has no fabric timing of its own, so it becomes a wire.
module ooc_delayg #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);
    assign Z = A;
endmodule
