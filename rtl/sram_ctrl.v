// ============================================================================
// sram_ctrl.v    One SRAM bank with its pad cells
// ============================================================================
module sram_ctrl #(
    parameter DATA_W         = 64,
    parameter ADDR_W         = 20,
    parameter ECC            = 1,
    parameter CODE_W         = (ECC != 0) ? 8 : DATA_W / 8,
    parameter FORWARD_INVERT = 1,
    parameter FB_INVERT      = 0,
    parameter READ_DELAY     = 60,
    parameter RETURN_LAG     = 4
) (
    input                       clk_sram,
    input                       rst_sram,
    input                       clk_book,
    input                       rst_book,

    // SRAM pins
    output                      sram_clk,
    output                      sram_fb_out,
    input                       sram_fb_in,
    output [ADDR_W-1:0]         sram_a,
    inout  [DATA_W+CODE_W-1:0]  sram_dq,
    output                      sram_ce_n,
    output                      sram_we_n,
    output                      sram_adv_ld_n,

    // request port, lane 0 in the low bits
    input  [1:0]                req_valid,
    output [1:0]                req_ready,
    input  [1:0]                req_write,
    input  [2*ADDR_W-1:0]       req_addr,
    input  [2*DATA_W-1:0]       req_wdata,
    input  [15:0]               req_tag,
    output [1:0]                rsp_valid,
    output [2*DATA_W-1:0]       rsp_data,
    output [15:0]               rsp_tag,
    output [1:0]                rsp_single,
    output [1:0]                rsp_double,

    // host registers
    input                       reg_strobe,
    input                       reg_write,
    input  [3:0]                reg_addr,
    input  [31:0]               reg_wdata,
    output [31:0]               reg_rdata,
    output                      reg_ack,

    // interrupt events
    output                      ev_single,
    output                      ev_double,
    output                      ev_test_done
);
    localparam WORD_W = DATA_W + CODE_W;

    wire              fb_run;
    wire [ADDR_W-1:0] pin_addr;
    wire              pin_ce_n;
    wire              pin_we_n;
    wire [WORD_W-1:0] pin_dq;
    wire              pin_dq_off;
    wire [WORD_W-1:0] dq_launch;
    wire [WORD_W-1:0] dq_off;
    wire [WORD_W-1:0] dq_delayed;
    reg  [WORD_W-1:0] rd_word;

    // The returned clock is inverted in fabric when FB_INVERT is set.
    wire rd_clk = (FB_INVERT != 0) ? ~sram_fb_in : sram_fb_in;

    sram_core #(
        .DATA_W         (DATA_W),
        .ADDR_W         (ADDR_W),
        .ECC            (ECC),
        .CODE_W         (CODE_W),
        .FORWARD_INVERT (FORWARD_INVERT),
        .FB_INVERT      (FB_INVERT),
        .RETURN_LAG     (RETURN_LAG)
    ) core (
        .clk_sram     (clk_sram),
        .rst_sram_in  (rst_sram),
        .clk_book     (clk_book),
        .rst_book_in  (rst_book),
        .rd_clk       (rd_clk),
        .rd_word      (rd_word),
        .fb_run       (fb_run),
        .pin_addr     (pin_addr),
        .pin_ce_n     (pin_ce_n),
        .pin_we_n     (pin_we_n),
        .pin_dq       (pin_dq),
        .pin_dq_off   (pin_dq_off),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_tag      (req_tag),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .rsp_tag      (rsp_tag),
        .rsp_single   (rsp_single),
        .rsp_double   (rsp_double),
        .reg_strobe   (reg_strobe),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack),
        .ev_single    (ev_single),
        .ev_double    (ev_double),
        .ev_test_done (ev_test_done)
    );

    // ------------------------------------------------------------------------
    // Forwarded clocks
    // ------------------------------------------------------------------------
    // fb_out stays low while the sram domain is in reset, so the first
    // returned edge marks a known sram edge for the read-data ring.
    ODDRX1F clock_cell (
        .D0   (FORWARD_INVERT == 0),
        .D1   (FORWARD_INVERT != 0),
        .SCLK (clk_sram),
        .RST  (1'b0),
        .Q    (sram_clk)
    );

    ODDRX1F feedback_cell (
        .D0   (fb_run & (FORWARD_INVERT == 0)),
        .D1   (fb_run & (FORWARD_INVERT != 0)),
        .SCLK (clk_sram),
        .RST  (1'b0),
        .Q    (sram_fb_out)
    );

    // ------------------------------------------------------------------------
    // Address and control
    // ------------------------------------------------------------------------
    genvar n;
    generate
        for (n = 0; n < ADDR_W; n = n + 1) begin : address
            OFS1P3DX pad_register (
                .D    (pin_addr[n]),
                .SP   (1'b1),
                .SCLK (clk_sram),
                .CD   (1'b0),
                .Q    (sram_a[n])
            );
        end
    endgenerate

    // The pin registers take no reset. rst_sram reaches every pin of a
    // bank and its route across the device missed the sram period, so the
    // core's own reset drives deselect and the pins follow one sram cycle
    // later. The preset types power up high, which is deselect and off.
    OFS1P3BX ce_cell (
        .D    (pin_ce_n),
        .SP   (1'b1),
        .SCLK (clk_sram),
        .PD   (1'b0),
        .Q    (sram_ce_n)
    );

    OFS1P3BX we_cell (
        .D    (pin_we_n),
        .SP   (1'b1),
        .SCLK (clk_sram),
        .PD   (1'b0),
        .Q    (sram_we_n)
    );

    // Held low so that an idle cycle is a deselect, never a burst advance.
    OFS1P3DX adv_cell (
        .D    (1'b0),
        .SP   (1'b1),
        .SCLK (clk_sram),
        .CD   (1'b0),
        .Q    (sram_adv_ld_n)
    );

    // ------------------------------------------------------------------------
    // Data
    // ------------------------------------------------------------------------
    // An ECP5 I/O cell has one clock for its input, output and tristate
    // registers. The data pins launch write data and the enable from the
    // I/O cell on clk_sram, so the read data passes the delay element and
    // is captured by a fabric register on the returned clock, which must be
    // placed beside its pin.
    generate
        for (n = 0; n < WORD_W; n = n + 1) begin : data
            wire pad_in;

            // Launch and enable share the I/O cell's one set/reset net,
            // which is tied off for both.
            OFS1P3DX launch (
                .D    (pin_dq[n]),
                .SP   (1'b1),
                .SCLK (clk_sram),
                .CD   (1'b0),
                .Q    (dq_launch[n])
            );

            OFS1P3BX enable (
                .D    (pin_dq_off),
                .SP   (1'b1),
                .SCLK (clk_sram),
                .PD   (1'b0),
                .Q    (dq_off[n])
            );

            BB buffer (
                .I (dq_launch[n]),
                .T (dq_off[n]),
                .O (pad_in),
                .B (sram_dq[n])
            );

            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (READ_DELAY)
            ) delay (
                .A (pad_in),
                .Z (dq_delayed[n])
            );
        end
    endgenerate

    always @(posedge rd_clk)
        rd_word <= dq_delayed;
endmodule
