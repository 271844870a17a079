// ============================================================================
// r1_taps.svh    Hierarchical taps into the RTL
// ============================================================================

    // ========================================================================
    // Engine probes
    // ========================================================================
    // A book is settled when its last message is written, no operation is
    // in the pipeline, neither side waits for a refill and no copy is
    // rotating the slots.
    wire [1600*ENGINES-1:0] probe_slots;
    wire [ENGINES-1:0]      probe_settled;
    wire [2*ENGINES-1:0]    probe_status = dut.book.path.book_status;

    localparam ENGINE_PROBES = 1;

    genvar e, s;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : probe
            for (s = 0; s < 20; s = s + 1) begin : slot
                assign probe_slots[1600*e + 80*s +: 80] =
                    dut.book.path.engine[e].book.slot_valid[s] ?
                    {dut.book.path.engine[e].book.slot_price[s],
                     dut.book.path.engine[e].book.slot_qty[s],
                     dut.book.path.engine[e].book.slot_count[s]} : 80'd0;
            end

            assign probe_settled[e] = dut.book.path.engine[e].book.boundary &
                                      ~|dut.book.path.engine[e].book.refill_wait &
                                      ~dut.book.path.engine[e].book.stage_compare &
                                      ~dut.book.path.engine[e].book.stage_select &
                                      ~dut.book.path.engine[e].book.stage_write &
                                      ~dut.book.path.engine[e].book.rotating;
        end
    endgenerate

    // ========================================================================
    // Order-table clear
    // ========================================================================
    wire        table_clear_run     = dut.book.path.manager.clear_run;
    wire        table_clearing      = dut.book.path.manager.clearing;
    wire [20:0] table_clear_address = dut.book.path.manager.clear_address;

    task automatic set_clear_address(input [20:0] value);
        dut.book.path.manager.clear_address = value;
    endtask
