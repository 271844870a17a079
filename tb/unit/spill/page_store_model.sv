// ============================================================================
// page_store_model.sv    Page-store request port with queue and latency
// ============================================================================
`timescale 1ns / 1ps

module page_store_model #(
    parameter LATENCY      = 8,
    parameter DEPTH        = 16,
    parameter LADDER_WORDS = 1441792
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [1:0]  req_valid,
    output logic [1:0]  req_ready,
    input  logic [1:0]  req_write,
    input  logic [41:0] req_addr,
    input  logic [63:0] req_wdata,
    input  logic [15:0] req_tag,
    output logic [1:0]  rsp_valid,
    output logic [63:0] rsp_data,
    output logic [15:0] rsp_tag,
    output logic [1:0]  rsp_error
);

    // ------------------------------------------------------------------------
    // Storage, filled with noise so stale words are never zero
    // ------------------------------------------------------------------------
    logic [31:0] memory  [0:2097151];
    bit          written [0:2097151];

    initial
        for (int a = 0; a < 2097152; a++)
            memory[a] = $urandom;

    // ------------------------------------------------------------------------
    // Request queue and response pipe
    // ------------------------------------------------------------------------
    typedef struct {
        logic        write;
        logic [20:0] addr;
        logic [31:0] data;
        logic [7:0]  tag;
        int          entry;
    } request_t;

    typedef struct {
        longint      due;
        int          entry;
        bit          ladder;
        logic [31:0] data;
        logic [7:0]  tag;
    } response_t;

    // every accepted request, with its time and the time its answer left
    typedef struct {
        bit     write;
        int     addr;
        longint accepted;
        longint returned;
    } access_t;

    request_t  queue[$];
    response_t pipe[$];
    access_t   access_log[$];
    int        log_base = 0;
    longint    cycle;
    longint    stamp = 0;
    logic      last_write;
    bit        bus_used;

    // figures read by the testbench
    longint busy_slots;
    longint slots;
    int     queue_peak;
    longint reads;
    longint writes;
    int     unwritten_reads;
    int     ladder_pending;
    int     ladder_pending_peak;

    // extra read latency, set by the testbench to hold landing entries open
    int     extra_latency = 0;
    bit     trace = 1'b0;

    // ------------------------------------------------------------------------
    // Testbench access
    // ------------------------------------------------------------------------
    // The testbench forgets a side's ladder words when its engine is cleared,
    // so a read of a word from before the clear counts as never written.
    function automatic void forget(int first, int count);
        for (int a = first; a < first + count; a++)
            written[a] = 1'b0;
    endfunction

    function automatic void clear_log();
        log_base = log_base + access_log.size();
        access_log.delete();
    endfunction

    // first access of a kind to a word accepted at or after a time, or -1
    function automatic int find(bit write, int addr, longint after);
        foreach (access_log[i])
            if (access_log[i].write == write && access_log[i].addr == addr &&
                access_log[i].accepted >= after)
                return i;
        return -1;
    endfunction

    function automatic longint accepted_at(int index);
        return access_log[index].accepted;
    endfunction

    // zero while the answer is still in flight
    function automatic longint returned_at(int index);
        return access_log[index].returned;
    endfunction

    function automatic longint last_accepted();
        return (access_log.size() == 0) ? -1 : access_log[access_log.size() - 1].accepted;
    endfunction

    function automatic int pending_reads(int first, int count);
        int n;
        n = 0;
        foreach (access_log[i])
            if (!access_log[i].write && access_log[i].returned == 0 &&
                access_log[i].addr >= first && access_log[i].addr < first + count)
                n++;
        return n;
    endfunction

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------
    // Times count book cycles from the first clock edge, as the testbench does
    always @(posedge clk) stamp <= stamp + 1;

    assign req_ready = (queue.size() <= DEPTH - 2) ? 2'b11 : 2'b00;
    assign rsp_error = 2'b00;

    always @(posedge clk) begin
        if (rst) begin
            queue.delete();
            pipe.delete();
            clear_log();
            cycle               <= 0;
            last_write           = 1'b0;
            bus_used             = 1'b0;
            rsp_valid           <= 2'b00;
            busy_slots           = 0;
            slots                = 0;
            queue_peak           = 0;
            reads                = 0;
            writes               = 0;
            unwritten_reads      = 0;
            ladder_pending       = 0;
            ladder_pending_peak  = 0;
            for (int a = 0; a < 2097152; a++)
                written[a] = 1'b0;
        end else begin
            cycle <= cycle + 1;

            // two sram cycles a book cycle, a deselect at every bus turn
            for (int slot = 0; slot < 2; slot++) begin
                slots++;
                if (queue.size() != 0) begin
                    request_t r;
                    r = queue[0];
                    busy_slots++;
                    if (bus_used && last_write != r.write) begin
                        last_write = r.write;
                    end else begin
                        bus_used = 1'b1;
                        void'(queue.pop_front());
                        if (r.write) begin
                            memory[r.addr] = r.data;
                            writes++;
                        end else begin
                            response_t p;
                            p.due    = cycle + LATENCY + extra_latency;
                            p.entry  = r.entry;
                            p.ladder = r.addr < LADDER_WORDS;
                            p.data   = memory[r.addr];
                            p.tag    = r.tag;
                            pipe.push_back(p);
                            reads++;
                        end
                        last_write = r.write;
                    end
                end
            end

            // accept after execution, so a request waits at least a cycle
            for (int lane = 0; lane < 2; lane++)
                if (req_valid[lane] && req_ready[lane]) begin
                    request_t r;
                    access_t  a;
                    r.write = req_write[lane];
                    r.addr  = req_addr[21 * lane +: 21];
                    r.data  = req_wdata[32 * lane +: 32];
                    r.tag   = req_tag[8 * lane +: 8];
                    r.entry = log_base + access_log.size();
                    queue.push_back(r);

                    a.write    = r.write;
                    a.addr     = int'(r.addr);
                    a.accepted = stamp;
                    a.returned = 0;
                    access_log.push_back(a);
                    if (trace)
                        $display("  store %0d: %s word %0d lane %0d", stamp,
                                 r.write ? "write" : "read ", r.addr, lane);

                    // words never written
                    if (r.write) begin
                        written[r.addr] = 1'b1;
                    end else begin
                        if (!written[r.addr]) begin
                            unwritten_reads++;
                            if (unwritten_reads <= 20)
                                $display("NOTE %0d: page-store read of word %0d, never written",
                                         stamp, r.addr);
                        end
                        if (r.addr < LADDER_WORDS)
                            ladder_pending++;
                    end
                end
            if (queue.size() > queue_peak)
                queue_peak = queue.size();
            if (ladder_pending > ladder_pending_peak)
                ladder_pending_peak = ladder_pending;

            rsp_valid <= 2'b00;
            for (int lane = 0; lane < 2; lane++)
                if (pipe.size() != 0 && pipe[0].due <= cycle) begin
                    rsp_valid[lane]            <= 1'b1;
                    rsp_data[32 * lane +: 32]  <= pipe[0].data;
                    rsp_tag[8 * lane +: 8]     <= pipe[0].tag;
                    if (pipe[0].ladder)
                        ladder_pending--;
                    if (pipe[0].entry >= log_base) begin
                        access_log[pipe[0].entry - log_base].returned = stamp + 1;
                        if (trace)
                            $display("  store %0d: answer word %0d", stamp + 1,
                                     access_log[pipe[0].entry - log_base].addr);
                    end
                    void'(pipe.pop_front());
                end
        end
    end

endmodule
