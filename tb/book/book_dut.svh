// ============================================================================
// book_dut.svh    Book path instance and engine probe taps
// ============================================================================

    // ------------------------------------------------------------------------
    // Book path
    // ------------------------------------------------------------------------
    book_path #(
        .ENGINES (ENGINES)
    ) dut (
        .clk               (clk),
        .rst               (rst),

        .reg_strobe        (reg_strobe),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ack           (reg_ack),

        .a_rx_word         (rx_a_word),
        .a_rx_valid        (rx_a_valid),
        .a_rx_reset_active (rx_a_reset),
        .b_rx_word         (rx_b_word),
        .b_rx_valid        (rx_b_valid),
        .b_rx_reset_active (rx_b_reset),

        .tx_word           (tx_word),
        .tx_valid          (tx_valid),
        .tx_ready          (tx_ready),

        .time_sample       (time_sample),

        .ot_req_valid      (ot_req_valid),
        .ot_req_ready      (ot_req_ready),
        .ot_req_write      (ot_req_write),
        .ot_req_addr       (ot_req_addr),
        .ot_req_wdata      (ot_req_wdata),
        .ot_req_tag        (ot_req_tag),
        .ot_rsp_valid      (ot_rsp_valid),
        .ot_rsp_data       (ot_rsp_data),
        .ot_rsp_tag        (ot_rsp_tag),
        .ot_rsp_single     (ot_rsp_single),
        .ot_rsp_double     (ot_rsp_double),

        .ps_req_valid      (ps_req_valid),
        .ps_req_ready      (ps_req_ready),
        .ps_req_write      (ps_req_write),
        .ps_req_addr       (ps_req_addr),
        .ps_req_wdata      (ps_req_wdata),
        .ps_req_tag        (ps_req_tag),
        .ps_rsp_valid      (ps_rsp_valid),
        .ps_rsp_data       (ps_rsp_data),
        .ps_rsp_tag        (ps_rsp_tag),
        .ps_rsp_double     (ps_rsp_double)
    );

    // ------------------------------------------------------------------------
    // Engine probes
    // ------------------------------------------------------------------------
    // A book is settled when its last message is written, no operation is
    // in the pipeline, neither side waits for a refill and no copy is
    // rotating the slots.
    genvar e, s;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : probe
            for (s = 0; s < 20; s = s + 1) begin : slot
                assign probe_slots[1600*e + 80*s +: 80] =
                    dut.engine[e].book.slot_valid[s] ?
                    {dut.engine[e].book.slot_price[s],
                     dut.engine[e].book.slot_qty[s],
                     dut.engine[e].book.slot_count[s]} : 80'd0;
            end

            assign probe_settled[e] = dut.engine[e].book.boundary &
                                      ~|dut.engine[e].book.refill_wait &
                                      ~dut.engine[e].book.stage_compare &
                                      ~dut.engine[e].book.stage_select &
                                      ~dut.engine[e].book.stage_write &
                                      ~dut.engine[e].book.rotating;
        end
    endgenerate
