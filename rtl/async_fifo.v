// ============================================================================
// async_fifo.v    Dual-clock FIFO with Gray pointers
// ============================================================================

module async_fifo #(
    parameter WIDTH      = 18,
    parameter DEPTH_LOG2 = 11
) (
    input  wire                  arst,

    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [DEPTH_LOG2:0]   wr_level,
    output wire                  wr_reset,

    input  wire                  rd_clk,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_empty,
    output wire [DEPTH_LOG2:0]   rd_level,
    output wire                  rd_reset
);

    localparam P     = DEPTH_LOG2;
    localparam DEPTH = 1 << DEPTH_LOG2;

    function [P:0] to_gray(input [P:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [P:0] from_gray(input [P:0] value);
        integer i;
        begin
            from_gray[P] = value[P];
            for (i = P - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    reg [WIDTH-1:0] ram [0:DEPTH-1];

    reg [P:0] wr_bin;
    reg [P:0] wr_gray;
    reg [P:0] rd_bin;
    reg [P:0] rd_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    (* async_reg = "true" *) reg       wr_hold;
    (* async_reg = "true" *) reg       wr_reset_q;
    reg                                wr_busy;
    (* async_reg = "true" *) reg [P:0] rd_gray_meta;
    (* async_reg = "true" *) reg [P:0] rd_gray_sync;
    reg [P:0] rd_bin_seen;
    reg       full_flag;
    reg             ram_write;
    reg [P-1:0]     ram_write_addr;
    reg [WIDTH-1:0] ram_write_data;

    wire       wr_accept  = wr_en & ~wr_full;
    wire [P:0] wr_bin_inc = wr_bin + 1'b1;
    wire [P:0] wr_bin_new = wr_accept ? wr_bin_inc : wr_bin;

    (* keep *)
    always @(posedge wr_clk or posedge arst)
        if (arst) begin
            wr_hold    <= 1'b1;
            wr_reset_q <= 1'b1;
            wr_busy    <= 1'b1;
        end else begin
            wr_hold    <= 1'b0;
            wr_reset_q <= wr_hold;
            wr_busy    <= wr_hold;
        end

    // wr_busy copies the reset for use as a plain signal
    assign wr_reset = wr_busy;

    always @(posedge wr_clk or posedge wr_reset_q)
        if (wr_reset_q) begin
            wr_bin       <= {(P + 1){1'b0}};
            wr_gray      <= {(P + 1){1'b0}};
            rd_gray_meta <= {(P + 1){1'b0}};
            rd_gray_sync <= {(P + 1){1'b0}};
            rd_bin_seen  <= {(P + 1){1'b0}};
            full_flag    <= 1'b0;
        end else begin
            wr_bin       <= wr_bin_new;
            wr_gray      <= to_gray(wr_bin);
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_bin_seen  <= from_gray(rd_gray_sync);
            full_flag    <= (wr_bin_new[P] != rd_bin_seen[P]) &
                            (wr_bin_new[P-1:0] == rd_bin_seen[P-1:0]);
        end

    // The RAM is written one cycle after the pointer moves, and the Gray
    // pointer that the read side sees follows the binary one by that same
    // cycle. A write clock that stops between the two edges would otherwise
    // publish a word whose RAM write never happens (a receive clock lost in
    // mid-frame).
    always @(posedge wr_clk) begin
        ram_write      <= wr_accept;
        ram_write_addr <= wr_bin[P-1:0];
        ram_write_data <= wr_data;
        if (ram_write)
            ram[ram_write_addr] <= ram_write_data;
    end

    assign wr_level = wr_bin - rd_bin_seen;
    assign wr_full  = wr_reset | full_flag;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // Two words are read ahead, one in the RAM output and one in a fabric
    // register, so rd_data shows the head without a request and the slow
    // RAM output never feeds user logic directly.
    (* async_reg = "true" *) reg       rd_hold;
    (* async_reg = "true" *) reg       rd_reset_q;
    reg                                rd_busy;
    (* async_reg = "true" *) reg [P:0] wr_gray_meta;
    (* async_reg = "true" *) reg [P:0] wr_gray_sync;
    reg [P:0]       wr_bin_seen;
    reg [WIDTH-1:0] ram_word;
    reg             ram_valid;
    reg [WIDTH-1:0] out_word;
    reg             out_valid;

    wire rd_accept = rd_en & out_valid;
    wire out_load  = ~out_valid | rd_accept;
    wire ram_take  = ram_valid & out_load;
    wire ram_issue = (wr_bin_seen != rd_bin) & (~ram_valid | ram_take);

    // keep stops synthesis from merging the reset flops of several FIFOs on
    // one clock into one net that crosses the device
    (* keep *)
    always @(posedge rd_clk or posedge arst)
        if (arst) begin
            rd_hold    <= 1'b1;
            rd_reset_q <= 1'b1;
            rd_busy    <= 1'b1;
        end else begin
            rd_hold    <= 1'b0;
            rd_reset_q <= rd_hold;
            rd_busy    <= rd_hold;
        end

    // rd_busy copies the reset for use as a plain signal
    assign rd_reset = rd_busy;

    always @(posedge rd_clk or posedge rd_reset_q)
        if (rd_reset_q) begin
            rd_bin       <= {(P + 1){1'b0}};
            rd_gray      <= {(P + 1){1'b0}};
            wr_gray_meta <= {(P + 1){1'b0}};
            wr_gray_sync <= {(P + 1){1'b0}};
            wr_bin_seen  <= {(P + 1){1'b0}};
            ram_valid    <= 1'b0;
            out_valid    <= 1'b0;
            out_word     <= {WIDTH{1'b0}};
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            wr_bin_seen  <= from_gray(wr_gray_sync);
            if (ram_issue) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= to_gray(rd_bin + 1'b1);
            end
            ram_valid <= ram_issue | (ram_valid & ~ram_take);
            if (out_load) begin
                out_valid <= ram_valid;
                out_word  <= ram_word;
            end
        end

    always @(posedge rd_clk)
        if (ram_issue)
            ram_word <= ram[rd_bin[P-1:0]];

    assign rd_data  = out_word;
    assign rd_level = wr_bin_seen - rd_bin + {{P{1'b0}}, ram_valid} + {{P{1'b0}}, out_valid};
    assign rd_empty = rd_busy | ~out_valid;

endmodule
