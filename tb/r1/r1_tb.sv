// ============================================================================
// r1_tb.sv    Release one at its pins against the book model
// ============================================================================
`timescale 1ps / 10fs

module r1_tb;
    parameter ENGINES = 10;

    // ========================================================================
    // Bench in C++
    // ========================================================================
    import "DPI-C" function int  r1_open(input string path, input int engines);
    import "DPI-C" function int  r1_feed_next(output longint due_ns, output int kind,
                                              output int feed, output int length,
                                              output int fcs_good, output int error_at,
                                              output int preamble_error, output int value,
                                              output int tag);
    import "DPI-C" function int  r1_frame_byte(input int index);
    import "DPI-C" function void r1_frame_started(input int feed, input int tag, input real when_ps);
    import "DPI-C" function int  r1_host_next(output longint due_ns, output int flags,
                                              output int transfers);
    import "DPI-C" function int  r1_host_transfer(input int index, output int address,
                                                  output int words);
    import "DPI-C" function int  r1_host_word(input int index, input int word);
    import "DPI-C" function void r1_host_done(input int index, input real edge_ps, input real word_ps);
    import "DPI-C" function void r1_host_read(input int index, input int word, input int value);
    import "DPI-C" function void r1_origin(input real when_ps);
    import "DPI-C" function void r1_time_zero(input real when_ps);
    import "DPI-C" function void r1_book_reset(input real when_ps, input int rising);
    import "DPI-C" function void r1_pub_byte(input int index, input int value);
    import "DPI-C" function void r1_pub_end(input int length, input int ending, input real start_ps);
    import "DPI-C" function void r1_probe(input int engine, input bit [1599:0] slots, input real when_ps);
    import "DPI-C" function void r1_engine_probes(input int present);
    import "DPI-C" function void r1_status(input int engine, input int status, input real when_ps);
    import "DPI-C" function void r1_check(input int ok, input string text, input real when_ps);
    import "DPI-C" function int  r1_drained(input real when_ps);
    import "DPI-C" function void r1_finish(input real when_ps);
    import "DPI-C" function int  r1_passes();
    import "DPI-C" function int  r1_fails();
    import "DPI-C" function void r1_note_fail(input string text, input real when_ps);
    import "DPI-C" function void r1_time_step(input real edge_ps, input real add_ns, input int rate);
    import "DPI-C" function void r1_tx_reset(input real when_ps);

    `include "r1_board.svh"
`ifdef NETLIST
    `include "r1_net.svh"
`else
    `include "r1_taps.svh"
`endif
    `include "r1_clear.svh"
    `include "r1_probes.svh"
    `include "r1_host.svh"
    `include "r1_run.svh"
    `include "r1_host_tests.svh"
endmodule
