// ============================================================================
// book_tb.cpp    Book path testbench harness
// ============================================================================

#include "Vtb_book_top.h"
#include "verilated.h"
#ifdef TB_TRACE
#include "verilated_vcd_c.h"
#endif

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#ifndef TB_ENGINES
#define TB_ENGINES 10
#endif

namespace {

// ============================================================================
// Settings
// ============================================================================
const uint64_t CYCLE_NS      = 12;
const int      SLOTS         = 20;
const int      ORDER_WORDS   = 1 << 20;
const int      PAGE_WORDS    = 1 << 21;
const uint64_t RESET_NS      = 640;
// Every unit resets from its own copy of the book reset, two cycles behind
// the pin, and the units around the book path do the same, so the bench
// treats its own side as in reset for that much longer.
const uint64_t RESET_LAG_NS  = 2 * CYCLE_NS;
const uint64_t RX_RESET_NS   = 740;
const uint64_t CLEAR_LIMIT   = 1200000;
const uint64_t LAG_LIMIT_NS  = 40000;
const int      TX_FIFO_WORDS = 2048;
const int      TX_START_WORDS = 8;

// published frame addresses written by the testbench, zero until written
const uint64_t PUB_MAC   = 0x01005E020304ull;
const uint32_t PUB_GROUP = 0xEF020304u;
const uint16_t PUB_SRC   = 40100;
const uint16_t PUB_DST   = 40200;
const uint32_t CARD_IP   = 0x0A000063u;
const uint64_t CARD_MAC  = 0x020000000063ull;

// register addresses
const uint16_t R_SNAPSHOT      = 0x0400;
const uint16_t R_BOOK_CONTROL  = 0x0800;
const uint16_t R_GAP_TIMEOUT   = 0x0801;
const uint16_t R_FEED_GROUP    = 0x0802;
const uint16_t R_PUB_MAC_HI    = 0x0806;
const uint16_t R_PUB_MAC_LO    = 0x0807;
const uint16_t R_PUB_GROUP     = 0x0808;
const uint16_t R_PUB_PORTS     = 0x0809;
const uint16_t R_CARD_IP       = 0x080A;
const uint16_t R_CARD_MAC_HI   = 0x080B;
const uint16_t R_CARD_MAC_LO   = 0x080C;
const uint16_t R_RECOVERY_CMD  = 0x0810;
const uint16_t R_RECOVERY_N_LO = 0x0811;
const uint16_t R_RECOVERY_N_HI = 0x0812;
const uint16_t R_SUBSCRIBE     = 0x0820;
const uint16_t R_LADDER_BASE   = 0x0840;
const uint16_t R_ENGINE_STATUS = 0x0860;
const uint16_t R_SNAPSHOT_SEQ  = 0x08A0;
const uint16_t R_COUNTERS      = 0x0880;

struct Options {
    std::vector<std::string> cases;
    uint64_t rx_delay_ns   = 106;
    uint64_t tx_delay_ns   = 74;
    int      sram_latency  = 6;
    double   stall         = 0.0;
    unsigned seed          = 1;
    uint64_t drain_ns      = 60000;
    uint64_t limit_ns      = 3000000;
    int      message_limit = 12;
    std::string report;
    bool     zero_memory   = false;
    bool     full_clear    = false;
};

Options options;

// ============================================================================
// Results
// ============================================================================
long total_passes = 0;
long total_fails  = 0;
long case_passes  = 0;
long case_fails   = 0;
int  messages     = 0;
std::string case_name;

void note(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::fflush(stdout);
}

void check(bool condition, uint64_t when_ns, const char* format, ...) {
    if (condition) {
        ++case_passes;
        return;
    }
    ++case_fails;
    if (messages++ >= options.message_limit)
        return;
    char text[2048];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    note("FAIL %s %.3f us: %s\n", case_name.c_str(), when_ns / 1000.0, text);
}

bool fail_setup(const std::string& text) {
    note("FAIL %s: %s\n", case_name.c_str(), text.c_str());
    ++case_fails;
    return false;
}

#include "../case_files.h"

// ============================================================================
// Case file
// ============================================================================
struct Event {
    uint64_t time;
    std::string kind;
    std::vector<std::string> args;
    std::vector<uint8_t> bytes;
    int line;
};

struct Message {
    int type;
    int instrument;
    int feed;
    uint32_t session;
    uint64_t last_byte;
    bool usable;
    uint32_t handle;
    uint64_t packet;
};

// ============================================================================
// Bench notes of a case
// ============================================================================
// A rate case carries comment lines that the model skips:
//   # PAGE_STORE_LATENCY n        page-store read latency in book cycles
//   # RATE kind first last bound  run of feed numbers first to last, at most
//                                 bound book cycles a message
//   # GAPS_LOST n                 GAPS_LOST read after traffic
struct RateRun {
    std::string kind;
    uint64_t first;
    uint64_t last;
    double bound;
};

struct BenchNotes {
    int page_store_latency = -1;
    std::vector<RateRun> runs;
    long gaps_lost = -1;
};

struct Case {
    std::string name;
    BenchNotes notes;
    int engines = 10;
    uint64_t gap_timeout_ns = 7000;
    uint64_t clock_loss_ns  = 1000;
    uint64_t clear_ns       = 6291456;
    std::vector<Event> events;
    std::vector<std::vector<State>> states;
    std::map<uint64_t, std::vector<Message>> messages;
    Copies copies;
};

bool read_note(const std::string& line, int number, BenchNotes& notes) {
    std::vector<std::string> f = split(line.substr(1));
    if (f.empty())
        return true;
    uint64_t a = 0, b = 0;
    std::string where = "case line " + std::to_string(number);
    if (f[0] == "PAGE_STORE_LATENCY") {
        if (f.size() != 2 || !parse_number(f[1], 10, a) || a < 1 || a > 200)
            return fail_setup(where + " bad PAGE_STORE_LATENCY");
        notes.page_store_latency = int(a);
    } else if (f[0] == "RATE") {
        char* end = nullptr;
        double bound = f.size() == 5 ? std::strtod(f[4].c_str(), &end) : 0.0;
        if (f.size() != 5 || !parse_number(f[2], 10, a) || !parse_number(f[3], 10, b) || b <= a ||
            end == f[4].c_str() || *end != 0 || bound <= 0.0)
            return fail_setup(where + " bad RATE line");
        notes.runs.push_back(RateRun{f[1], a, b, bound});
    } else if (f[0] == "GAPS_LOST") {
        if (f.size() != 2 || !parse_number(f[1], 10, a))
            return fail_setup(where + " bad GAPS_LOST line");
        notes.gaps_lost = long(a);
    }
    return true;
}

// Message timeline of the case frames, used for arrival times and for the
// latency and lag figures. A copy is usable when its own CRC, the frame's
// FCS and its receive-error flag are good.
void index_messages(Case& c, const Event& event) {
    const std::vector<uint8_t>& b = event.bytes;
    for (const Record& r : frame_records(b)) {
        Message m;
        m.type = r.type;
        m.instrument = be16(b, r.offset + 2);
        m.feed = event.args[0] == "B";
        m.session = be16(b, 42);
        m.handle = be32(b, r.offset + 7) & 0xFFFFFF;
        m.packet = be64(b, 44);
        m.last_byte = event.time + 8 * (9 + r.offset + r.size - 1);
        m.usable = event.args[1] == "G" && event.args[2] == "FFFF" &&
                   crc16(b, r.offset, r.size - 2) == be16(b, r.offset + r.size - 2);
        c.messages[r.sequence].push_back(m);
    }
}

bool load_case(const std::string& path, Case& c) {
    std::ifstream in(path);
    if (!in)
        return fail_setup("cannot open " + path);
    std::string line;
    int number = 0;
    uint64_t last = 0;
    while (std::getline(in, line)) {
        ++number;
        if (!line.empty() && line[0] == '#' && !read_note(line, number, c.notes))
            return false;
        if (line.empty() || line[0] == '#')
            continue;
        std::vector<std::string> f = split(line);
        Event event;
        uint64_t time;
        if (f.size() < 2 || !parse_number(f[0], 10, time))
            return fail_setup("case line " + std::to_string(number) + " not parsed");
        if (time < last)
            return fail_setup("case line " + std::to_string(number) + " goes back in time");
        last = time;
        event.time = time;
        event.kind = f[1];
        event.args.assign(f.begin() + 2, f.end());
        event.line = number;
        static const std::map<std::string, size_t> arity = {
            {"PARAM", 2}, {"GROUP", 3}, {"FRAME", 5}, {"LINK", 2}, {"CLOCK", 2}, {"RESET", 1},
            {"ECC", 2}, {"SUB", 3}, {"BASE", 3}, {"BEGIN", 1}, {"SNAPSEQ", 2}, {"SNAP", 5}, {"END", 1},
            {"ACCEPT", 1}};
        auto known = arity.find(event.kind);
        if (known == arity.end() || event.args.size() != known->second)
            return fail_setup("case line " + std::to_string(number) + " not parsed: " + event.kind);
        if (event.kind == "ACCEPT" && event.args[0] != "0" && event.args[0] != "1")
            return fail_setup("case line " + std::to_string(number) + " not parsed: ACCEPT " + event.args[0]);
        if (event.kind == "PARAM") {
            uint64_t value;
            if (!parse_number(event.args[1], 10, value))
                return fail_setup("case line " + std::to_string(number) + " bad PARAM value");
            if (event.args[0] == "ENGINES") c.engines = int(value);
            else if (event.args[0] == "GAP_TIMEOUT_NS") c.gap_timeout_ns = value;
            else if (event.args[0] == "CLOCK_LOSS_NS") c.clock_loss_ns = value;
            else if (event.args[0] == "CLEAR_NS") c.clear_ns = value;
            continue;
        }
        if (event.kind == "FRAME") {
            uint64_t length;
            const std::string& hex = event.args[4];
            if (!parse_number(event.args[3], 16, length) || hex.size() != 2 * length || length < 18)
                return fail_setup("case line " + std::to_string(number) + " bad frame length");
            int rxer, preamble;
            if (!parse_rx_error(event.args[2], rxer, preamble))
                return fail_setup("case line " + std::to_string(number) + " bad RX_ER byte");
            event.bytes.resize(length);
            for (size_t k = 0; k < length; ++k) {
                uint64_t byte;
                if (!parse_number(hex.substr(2 * k, 2), 16, byte))
                    return fail_setup("case line " + std::to_string(number) + " bad frame byte");
                event.bytes[k] = uint8_t(byte);
            }
            index_messages(c, event);
        }
        c.events.push_back(event);
    }
    c.copies = feed_copies(c.events, c.clear_ns);
    return true;
}

// ============================================================================
// SRAM request ports
// ============================================================================
struct Response {
    uint64_t due;
    uint64_t data;
    uint8_t  tag;
    bool     single;
    bool     dbl;
};

struct SramPort {
    int addr_bits;
    int data_bits;
    std::vector<uint64_t> memory;
    std::vector<uint8_t>  written;
    std::vector<uint8_t>  errors;
    std::deque<Response>  lanes[2];
    std::vector<uint8_t>  cleared;
    long cleared_count = 0;
    long unwritten_reads = 0;
    long reads = 0, writes = 0;
    std::mt19937_64 random;

    SramPort(int a, int d, unsigned seed) : addr_bits(a), data_bits(d), random(seed) {
        memory.resize(size_t(1) << a);
        written.assign(size_t(1) << a, 0);
        errors.assign(size_t(1) << a, 0);
        cleared.assign(size_t(1) << a, 0);
        // power-up contents are arbitrary unless asked otherwise
        for (auto& word : memory)
            word = options.zero_memory ? 0 : random() & mask();
    }
    uint64_t mask() const { return data_bits == 64 ? ~0ull : ((1ull << data_bits) - 1); }
    void restart_clear() {
        std::fill(cleared.begin(), cleared.end(), 0);
        cleared_count = 0;
        lanes[0].clear();
        lanes[1].clear();
    }
};

// ============================================================================
// Feed receive model
// ============================================================================
struct RxWord {
    uint64_t avail;
    uint32_t word;
    int      frame;
    int      index;
};

struct RxFrame {
    int id;
    uint64_t start;
    std::vector<uint8_t> bytes;
    bool fcs_good;
    int rxer;
    int delivered = 0;
    bool open = true;
};

struct Feed {
    std::deque<RxWord> queue;
    std::vector<RxFrame> frames;
    bool link = true;
    bool clock = true;
    uint64_t clock_stop = 0;
    uint64_t reset_until = 0;
    int cut_frame = -1;
    int cut_received = 0;
    bool book_in_frame = false;
    bool clock_lost = false;
    long frames_driven = 0;
    long frames_dropped = 0;
};

uint64_t byte_done(uint64_t start, int index) { return start + 8 * (9 + uint64_t(index)); }

int bytes_received(uint64_t start, uint64_t cut, int length) {
    if (cut < start + 8 * 9)
        return 0;
    int n = int((cut - start) / 8) - 8;
    return std::max(0, std::min(n, length));
}

// Words of one frame as the MAC writes them: a four-byte FCS delay line, two
// bytes a word, the status word one byte time after the data. An error
// marker goes one byte time ahead of the first word of bytes 2k and 2k + 1
// that holds a byte with RX_ER, or of word 0 after RX_ER on a preamble byte
// or the SFD.
std::vector<RxWord> frame_words(const RxFrame& f, int received, uint64_t end_pin, bool end, bool good) {
    std::vector<RxWord> words;
    bool rxer = f.rxer >= 0 && f.rxer < received;
    int out = std::max(0, received - 4);
    int mark = rxer && f.rxer - f.rxer % 2 < out ? f.rxer - f.rxer % 2 : -1;
    int index = 0;
    for (int k = 0; k < out; k += 2) {
        if (k == mark) {
            RxWord w;
            w.avail = byte_done(f.start, k + 4) + options.rx_delay_ns;
            w.word  = 3u << 16;
            w.frame = f.id;
            w.index = index++;
            words.push_back(w);
        }
        if (k + 1 == out)
            break;
        RxWord w;
        w.avail = byte_done(f.start, k + 5) + options.rx_delay_ns;
        w.word  = uint32_t(f.bytes[k]) << 8 | f.bytes[k + 1];
        w.frame = f.id;
        w.index = index++;
        words.push_back(w);
    }
    if (out & 1) {
        RxWord w;
        w.avail = end_pin + 8 + options.rx_delay_ns;
        w.word  = 1u << 16 | uint32_t(f.bytes[out - 1]) << 8;
        w.frame = f.id;
        w.index = index++;
        words.push_back(w);
    }
    if (end) {
        RxWord w;
        w.avail = end_pin + 16 + options.rx_delay_ns;
        w.word  = 2u << 16 | (rxer ? 2u : 0u) | (good ? 1u : 0u);
        w.frame = f.id;
        w.index = index++;
        words.push_back(w);
    }
    return words;
}

// ============================================================================
// Published frames
// ============================================================================
struct Published {
    int engine = -1;
    int line = -1;
    std::vector<uint8_t> bytes;
    uint64_t first_write = 0;
    uint64_t pin_start = 0;
    bool aborted = false;
    std::map<uint16_t, uint32_t> registers;
    std::map<uint16_t, uint32_t> earlier;
};

struct TxWire {
    std::deque<std::pair<uint32_t, uint64_t>> fifo;
    bool active = false;
    uint64_t start = 0;
    uint64_t free_at = 0;
    int sent_words = 0;
    bool spoiled = false;
};

// ============================================================================
// Testbench
// ============================================================================
struct Host {
    uint16_t addr;
    uint32_t data;
    bool write;
    int purpose;
};

class Bench {
public:
    Bench(Case& c) : c_(c), ot_(20, 64, options.seed * 7 + 1), ps_(21, 32, options.seed * 7 + 2),
                     stall_random_(options.seed * 7 + 3) {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Vtb_book_top>(context_.get());
#ifdef TB_TRACE
        if (std::getenv("TB_VCD")) {
            context_->traceEverOn(true);
            trace_ = std::make_unique<VerilatedVcdC>();
            top_->trace(trace_.get(), 99);
            trace_->open(std::getenv("TB_VCD"));
            trace_from_ns = std::getenv("TB_VCD_FROM") ? std::stoull(std::getenv("TB_VCD_FROM")) : 0;
        }
#endif
        subscribed_.assign(c.engines, std::make_pair(false, 0));
        probe_last_.assign(c.engines, Book(SLOTS));
        probe_index_.assign(c.engines, 0);
        probe_skipped_.assign(c.engines, 0);
        probe_seen_.assign(c.engines, 0);
        frame_index_.assign(c.engines, -1);
        last_frame_.assign(c.engines, -1);
        final_status_.assign(c.engines, -1);
        build_distinct();
    }

    void run();

private:
    Case& c_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_book_top> top_;
#ifdef TB_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
    uint64_t trace_from_ns = 0;
#endif
    SramPort ot_, ps_;
    std::mt19937 stall_random_;
    uint64_t cycle_ = 0;
    uint64_t base_ = 0;
    std::vector<std::pair<uint64_t, uint64_t>> bases_;
    Feed feeds_[2];
    int next_frame_id_ = 0;
    std::deque<Host> host_;
    bool host_busy_ = false;
    uint64_t host_start_ = 0;
    std::vector<std::pair<bool, int>> subscribed_;
    uint32_t book_control_ = 1;
    uint32_t groups_[2][2] = {{0, 0}, {0, 0}};
    bool group_set_[2] = {false, false};
    uint64_t reset_until_ = 0;
    bool waiting_clear_ = false;
    bool clear_skipped_ = false;
    bool paused_ = false;
    uint64_t clear_start_ = 0;
    std::vector<uint32_t> reads_;

    TxWire wire_;
    size_t started_ = 0;
    Published current_;
    bool in_tx_frame_ = false;
    std::vector<Published> published_;
    int ip_id_ = -1;
    int frame_count_ = -1;
    std::map<uint16_t, uint32_t> shadow_;
    std::deque<std::pair<uint64_t, std::map<uint16_t, uint32_t>>> shadow_history_;
    const std::map<uint16_t, uint32_t>* view_ = &shadow_;
    uint32_t shadow(uint16_t addr) const {
        auto it = view_->find(addr);
        return it == view_->end() ? 0 : it->second;
    }

    std::vector<std::vector<Book>> distinct_;
    std::vector<Book> probe_last_;
    std::vector<size_t> probe_index_;
    std::vector<long> probe_skipped_;
    std::vector<long> probe_seen_;
    std::vector<int> frame_index_;
    std::vector<int> last_frame_;
    std::vector<int> final_status_;

    uint64_t now() const { return cycle_ * CYCLE_NS; }
    uint64_t case_now() const { return now() - base_; }
    uint64_t to_abs(uint64_t case_time) const {
        uint64_t base = 0;
        for (auto& b : bases_)
            if (case_time >= b.first)
                base = b.second;
        return case_time + base;
    }

    void build_distinct();
    void tick();
    void drive_inputs();
    void sample_outputs();
    void fire(const Event& event);
    void host_write(uint16_t addr, uint32_t data, int purpose = 0) {
        host_.push_back(Host{addr, data, true, purpose});
    }
    void host_read(uint16_t addr) { host_.push_back(Host{addr, 0, false, 0}); }
    void configure();
    void shorten_clear();
    void book_reset(uint64_t when);
    void feed_frame(int feed, const Event& event);
    void feed_cut(int feed, uint64_t when, bool link);
    void feed_reset(int feed, uint64_t when, uint64_t until);
    int engine_of(int instrument) const {
        for (size_t e = 0; e < subscribed_.size(); ++e)
            if (subscribed_[e].first && subscribed_[e].second == instrument)
                return int(e);
        return -1;
    }
    void sram_cycle(SramPort& port, bool order_table);
    void tx_cycle();
    void check_frame(Published& frame, int number);
    void check_arrival(const State& s, uint64_t arrival, uint64_t at, int number);
    void probe_cycle();
    void finish();
    void measure();

    // rate runs and counters of the bench notes
    int page_store_latency_ = options.sram_latency;
    std::map<uint32_t, std::vector<uint64_t>> run_writes_;
    long gaps_lost_read_ = -1;
    void notes_setup();
    void note_write(uint32_t handle) {
        auto it = run_writes_.find(handle);
        if (it != run_writes_.end())
            it->second.push_back(cycle_);
    }
    void notes_reads();
    void notes_measure();
};

void Bench::build_distinct() {
    distinct_.assign(c_.engines, std::vector<Book>());
    for (int e = 0; e < c_.engines; ++e) {
        distinct_[e].push_back(Book(SLOTS));
        for (const State& s : c_.states[e])
            if (s.slots != distinct_[e].back())
                distinct_[e].push_back(s.slots);
    }
}

// ----------------------------------------------------------------------------
// Host configuration and case events
// ----------------------------------------------------------------------------
// PUB_GROUP goes last, because port C starts its frames as soon as it holds
// an address.
void Bench::configure() {
    book_control_ = 1;
    host_write(R_BOOK_CONTROL, book_control_);
    host_write(R_GAP_TIMEOUT, uint32_t(c_.gap_timeout_ns / CYCLE_NS));
    host_write(R_PUB_MAC_HI, uint32_t(PUB_MAC >> 32));
    host_write(R_PUB_MAC_LO, uint32_t(PUB_MAC));
    host_write(R_PUB_PORTS, uint32_t(PUB_SRC) << 16 | PUB_DST);
    host_write(R_CARD_IP, CARD_IP);
    host_write(R_CARD_MAC_HI, uint32_t(CARD_MAC >> 32));
    host_write(R_CARD_MAC_LO, uint32_t(CARD_MAC));
    host_write(R_PUB_GROUP, PUB_GROUP);
    for (int f = 0; f < 2; ++f)
        if (group_set_[f]) {
            host_write(R_FEED_GROUP + 2 * f, groups_[f][0]);
            host_write(R_FEED_GROUP + 2 * f + 1, groups_[f][1]);
        }
}

// Unless --full-clear is given, the clear runs until its first pair is
// written, its counter is then moved to the last 64 words, and every word
// it skipped takes in the model the word the clear left at address 0. The
// counter is read back, so that a load the design missed fails the case
// instead of leaving words unwritten.
const uint32_t CLEAR_TAIL_FROM = ORDER_WORDS - 64;

void Bench::shorten_clear() {
    Vtb_book_top& t = *top_;
    if (options.full_clear || clear_skipped_)
        return;
    if (t.clear_skip) {
        t.clear_skip = 0;
        clear_skipped_ = true;
        if (t.clear_at < CLEAR_TAIL_FROM) {
            check(false, now(), "order-table clear counter at %u after the skip", unsigned(t.clear_at));
            return;
        }
        uint64_t free_word = ot_.memory[0];
        for (uint32_t address = 0; address < CLEAR_TAIL_FROM; ++address) {
            if (ot_.cleared[address])
                continue;
            ot_.memory[address] = free_word;
            ot_.written[address] = 1;
            ot_.errors[address] = 0;
            ot_.cleared[address] = 1;
            ++ot_.cleared_count;
        }
        return;
    }
    if (t.clear_running && ot_.cleared[0] && ot_.cleared[1])
        t.clear_skip = 1;
}

void Bench::book_reset(uint64_t when) {
    reset_until_ = when + RESET_NS;
    waiting_clear_ = true;
    clear_skipped_ = false;
    paused_ = true;
    ot_.restart_clear();
    ps_.lanes[0].clear();
    ps_.lanes[1].clear();
    host_.clear();
    host_busy_ = false;
    for (int f = 0; f < 2; ++f) {
        Feed& feed = feeds_[f];
        for (RxFrame& frame : feed.frames)
            frame.open = false;
        feed.queue.clear();
        feed.book_in_frame = false;
        feed.cut_frame = -1;
    }
    wire_ = TxWire();
    started_ = published_.size();
    if (in_tx_frame_)
        note("note %s %.3f us: frame on port C cut by the book reset\n", case_name.c_str(), now() / 1000.0);
    in_tx_frame_ = false;
    current_ = Published();
    ip_id_ = -1;
    frame_count_ = -1;
    for (auto& s : subscribed_)
        s = std::make_pair(false, 0);
    shadow_.clear();
    shadow_history_.clear();
}

void Bench::feed_frame(int f, const Event& event) {
    Feed& feed = feeds_[f];
    uint64_t start = to_abs(event.time);
    if (!feed.link || !feed.clock || start < feed.reset_until) {
        ++feed.frames_dropped;
        return;
    }
    RxFrame frame;
    frame.id = next_frame_id_++;
    frame.start = start;
    frame.bytes = event.bytes;
    frame.fcs_good = event.args[1] == "G";
    int preamble;
    parse_rx_error(event.args[2], frame.rxer, preamble);
    int length = int(frame.bytes.size());
    for (const RxWord& w : frame_words(frame, length, byte_done(start, length - 1), true, frame.fcs_good))
        feed.queue.push_back(w);
    feed.frames.push_back(frame);
    ++feed.frames_driven;
}

// A cut frame loses the words that were not yet written. A link loss closes
// it with a bad FCS, a stopped clock leaves it open.
void Bench::feed_cut(int f, uint64_t when, bool link) {
    Feed& feed = feeds_[f];
    for (RxFrame& frame : feed.frames) {
        if (!frame.open)
            continue;
        int length = int(frame.bytes.size());
        if (byte_done(frame.start, length - 1) <= when)
            continue;
        int received = bytes_received(frame.start, when, length);
        std::vector<RxWord> kept;
        for (const RxWord& w : feed.queue)
            if (w.frame != frame.id)
                kept.push_back(w);
        feed.queue.assign(kept.begin(), kept.end());
        std::vector<RxWord> words = frame_words(frame, received, when, link, false);
        for (const RxWord& w : words) {
            if (w.index < frame.delivered)
                continue;
            if (!link && ((w.word >> 16) == 1 || (w.word >> 16) == 2))
                continue;
            if (!link && w.avail > when + options.rx_delay_ns)
                continue;
            feed.queue.push_back(w);
        }
        std::sort(feed.queue.begin(), feed.queue.end(),
                  [](const RxWord& a, const RxWord& b) { return a.avail < b.avail; });
        frame.open = false;
        if (!link) {
            feed.cut_frame = frame.id;
            feed.cut_received = received;
        }
    }
}

// A receive-domain reset empties the FIFO. A frame that the book side has
// partly read is closed with the reset-cut status word.
void Bench::feed_reset(int f, uint64_t when, uint64_t until) {
    Feed& feed = feeds_[f];
    for (RxFrame& frame : feed.frames)
        if (frame.open && frame.start < when)
            frame.open = false;
    feed.queue.clear();
    feed.cut_frame = -1;
    if (feed.book_in_frame) {
        RxWord w;
        w.avail = when + 2 * CYCLE_NS;
        w.word = 2u << 16 | 8u;
        w.frame = -1;
        w.index = 0;
        feed.queue.push_back(w);
    }
    feed.reset_until = std::max(feed.reset_until, until);
}

void Bench::fire(const Event& event) {
    const std::vector<std::string>& a = event.args;
    uint64_t when = to_abs(event.time);
    uint64_t v1 = 0, v2 = 0, v3 = 0, v4 = 0;
    if (event.kind == "FRAME") {
        feed_frame(a[0] == "B", event);
    } else if (event.kind == "GROUP") {
        int f = a[0] == "B";
        parse_number(a[1], 16, v1);
        parse_number(a[2], 10, v2);
        groups_[f][0] = uint32_t(v1);
        groups_[f][1] = uint32_t(v2);
        group_set_[f] = true;
        host_write(R_FEED_GROUP + 2 * f, uint32_t(v1));
        host_write(R_FEED_GROUP + 2 * f + 1, uint32_t(v2));
    } else if (event.kind == "LINK" || event.kind == "CLOCK") {
        int f = a[0] == "B";
        bool up = a[1] == "1";
        Feed& feed = feeds_[f];
        if (event.kind == "LINK") {
            if (!up)
                feed_cut(f, when, true);
            feed.link = up;
        } else if (!up) {
            feed_cut(f, when, false);
            feed.clock = false;
            feed.clock_stop = when;
        } else {
            feed.clock = true;
            if (when - feed.clock_stop < c_.clock_loss_ns) {
                // the PHY resumes between frames, so the cut frame ends bad
                if (feed.cut_frame >= 0) {
                    RxWord w;
                    w.avail = when + 16 + options.rx_delay_ns;
                    w.word = 2u << 16;
                    w.frame = feed.cut_frame;
                    w.index = 1 << 20;
                    feed.queue.push_back(w);
                }
            } else {
                feed.reset_until = std::max(feed.reset_until, when + 2 * RX_RESET_NS / 3);
            }
            feed.cut_frame = -1;
        }
    } else if (event.kind == "RESET") {
        if (a[0] == "BOOK")
            book_reset(when);
        else
            feed_reset(a[0] == "B", when, when + RX_RESET_NS);
    } else if (event.kind == "ECC") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        if (v1 < uint64_t(ORDER_WORDS))
            ot_.errors[v1] = uint8_t(v2);
    } else if (event.kind == "SUB") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        if (v1 < subscribed_.size())
            subscribed_[v1] = std::make_pair(v2 != 0, int(v3));
        host_write(uint16_t(R_SUBSCRIBE + v1), (v2 ? 0x80000000u : 0u) | uint32_t(v3 & 0xFFFF));
    } else if (event.kind == "BASE") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        host_write(uint16_t(R_LADDER_BASE + 2 * v1 + v2), uint32_t(v3));
    } else if (event.kind == "BEGIN") {
        parse_number(a[0], 16, v1);
        host_write(R_RECOVERY_CMD, 0x40000000u | uint32_t(v1 & 0x7FF));
    } else if (event.kind == "SNAPSEQ") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        int e = engine_of(int(v1));
        if (e >= 0)
            host_write(uint16_t(R_SNAPSHOT_SEQ + e), uint32_t(v2));
    } else if (event.kind == "SNAP") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        parse_number(a[3], 10, v4);
        uint64_t quantity;
        parse_number(a[4], 10, quantity);
        int e = engine_of(int(v1));
        // an instrument without an engine is sent to engine 15 and dropped
        uint32_t engine = e >= 0 ? uint32_t(e) : 15u;
        host_write(R_SNAPSHOT, engine << 28 | uint32_t(v3 & 1) << 24 | uint32_t(v2 & 0xFFFFFF));
        host_write(R_SNAPSHOT, uint32_t(v4));
        host_write(R_SNAPSHOT, uint32_t(quantity & 0xFFFFFF));
    } else if (event.kind == "END") {
        parse_number(a[0], 10, v1);
        host_write(R_RECOVERY_N_LO, uint32_t(v1));
        host_write(R_RECOVERY_N_HI, uint32_t(v1 >> 32));
        host_write(R_RECOVERY_CMD, 0x80000000u);
    } else if (event.kind == "ACCEPT") {
        book_control_ = (book_control_ & ~1u) | (a[0] == "1" ? 1u : 0u);
        host_write(R_BOOK_CONTROL, book_control_);
    }
}

// ----------------------------------------------------------------------------
// Cycle
// ----------------------------------------------------------------------------
void Bench::drive_inputs() {
    Vtb_book_top& t = *top_;
    uint64_t ns = now();
    t.rst = ns < reset_until_;
    bool env_reset = ns < reset_until_ + RESET_LAG_NS;
    // the tx-domain sample lands every five cycles, three cycles old
    if (cycle_ % 5 == 0)
        t.time_sample = ns >= 36 ? ns - 36 : 0;

    for (int f = 0; f < 2; ++f) {
        Feed& feed = feeds_[f];
        bool lost_clock = !feed.clock && ns >= feed.clock_stop + c_.clock_loss_ns;
        if (lost_clock && !feed.clock_lost)
            feed_reset(f, ns, ns + CYCLE_NS);
        feed.clock_lost = lost_clock;
        bool in_reset = ns < feed.reset_until || lost_clock;
        bool valid = false;
        uint32_t word = 0;
        if (!env_reset && !feed.queue.empty() && feed.queue.front().avail <= ns) {
            RxWord w = feed.queue.front();
            feed.queue.pop_front();
            valid = true;
            word = w.word;
            feed.book_in_frame = (w.word >> 16) != 2;
            for (RxFrame& frame : feed.frames)
                if (frame.id == w.frame)
                    frame.delivered = std::max(frame.delivered, w.index + 1);
        }
        if (f == 0) {
            t.rx_a_word = word;
            t.rx_a_valid = valid;
            t.rx_a_reset = in_reset;
        } else {
            t.rx_b_word = word;
            t.rx_b_valid = valid;
            t.rx_b_reset = in_reset;
        }
    }

    // register bus
    t.reg_strobe = 0;
    if (!env_reset && !host_busy_ && !host_.empty()) {
        const Host& h = host_.front();
        t.reg_strobe = 1;
        t.reg_write = h.write;
        t.reg_addr = h.addr;
        t.reg_wdata = h.data;
        host_busy_ = true;
        host_start_ = cycle_;
    }

    // SRAM responses due in this cycle
    SramPort* ports[2] = {&ot_, &ps_};
    for (int p = 0; p < 2; ++p) {
        SramPort& port = *ports[p];
        uint32_t valid = 0, tag = 0, single = 0, dbl = 0;
        uint64_t data[2] = {0, 0};
        for (int lane = 0; lane < 2; ++lane) {
            if (!port.lanes[lane].empty() && port.lanes[lane].front().due <= cycle_) {
                const Response& r = port.lanes[lane].front();
                valid |= 1u << lane;
                tag |= uint32_t(r.tag) << (8 * lane);
                single |= uint32_t(r.single) << lane;
                dbl |= uint32_t(r.dbl) << lane;
                data[lane] = r.data;
                port.lanes[lane].pop_front();
            }
        }
        // both lanes stall together, as the controller's queue room does
        uint32_t ready = 3;
        if (options.stall > 0.0 && std::uniform_real_distribution<double>(0, 1)(stall_random_) < options.stall)
            ready = 0;
        if (env_reset)
            ready = 0;
        if (p == 0) {
            t.ot_req_ready = ready;
            t.ot_rsp_valid = valid;
            t.ot_rsp_tag = tag;
            t.ot_rsp_single = single;
            t.ot_rsp_double = dbl;
            t.ot_rsp_data[0] = uint32_t(data[0]);
            t.ot_rsp_data[1] = uint32_t(data[0] >> 32);
            t.ot_rsp_data[2] = uint32_t(data[1]);
            t.ot_rsp_data[3] = uint32_t(data[1] >> 32);
        } else {
            t.ps_req_ready = ready;
            t.ps_rsp_valid = valid;
            t.ps_rsp_tag = tag;
            t.ps_rsp_double = dbl;
            t.ps_rsp_data = data[0] | data[1] << 32;
        }
    }

    t.tx_ready = !env_reset && wire_.fifo.size() < size_t(TX_FIFO_WORDS - 4);
}

void Bench::sram_cycle(SramPort& port, bool order_table) {
    Vtb_book_top& t = *top_;
    uint32_t valid = order_table ? t.ot_req_valid : t.ps_req_valid;
    uint32_t ready = order_table ? t.ot_req_ready : t.ps_req_ready;
    uint32_t write = order_table ? t.ot_req_write : t.ps_req_write;
    uint32_t tags  = order_table ? t.ot_req_tag : t.ps_req_tag;
    for (int lane = 0; lane < 2; ++lane) {
        if (!((valid & ready) >> lane & 1))
            continue;
        uint64_t addr, data;
        if (order_table) {
            uint64_t both = uint64_t(t.ot_req_addr);
            addr = (both >> (20 * lane)) & 0xFFFFF;
            data = uint64_t(t.ot_req_wdata[2 * lane]) | uint64_t(t.ot_req_wdata[2 * lane + 1]) << 32;
        } else {
            uint64_t both = uint64_t(t.ps_req_addr);
            addr = (both >> (21 * lane)) & 0x1FFFFF;
            data = (uint64_t(t.ps_req_wdata) >> (32 * lane)) & 0xFFFFFFFFull;
        }
        uint8_t tag = uint8_t(tags >> (8 * lane));
        if (write >> lane & 1) {
            if (order_table)
                note_write(uint32_t(addr));
            ++port.writes;
            port.memory[addr] = data & port.mask();
            port.written[addr] = 1;
            port.errors[addr] = 0;
            if (!port.cleared[addr]) {
                port.cleared[addr] = 1;
                ++port.cleared_count;
            }
        } else {
            ++port.reads;
            Response r;
            r.due = cycle_ + uint64_t(order_table ? options.sram_latency : page_store_latency_);
            r.tag = tag;
            r.data = port.memory[addr];
            r.single = port.errors[addr] == 1;
            r.dbl = port.errors[addr] >= 2;
            if (r.dbl)
                r.data ^= 0x0000000100000001ull;
            if (order_table && !port.written[addr]) {
                ++port.unwritten_reads;
                r.dbl = true;
            }
            port.lanes[lane].push_back(r);
        }
    }
}

// Port C transmitter: a frame starts once eight words or its end are queued,
// and every further word must be there when the line needs it.
void Bench::tx_cycle() {
    Vtb_book_top& t = *top_;
    uint64_t ns = now();
    if (t.tx_valid && t.tx_ready) {
        uint32_t word = t.tx_word;
        wire_.fifo.push_back(std::make_pair(word, ns));
        uint32_t kind = word >> 16;
        if (!in_tx_frame_) {
            in_tx_frame_ = true;
            current_ = Published();
            current_.first_write = ns;
            current_.registers = shadow_;
            current_.earlier.clear();
            // the publisher may have taken the addresses a few cycles ago
            for (auto it = shadow_history_.rbegin(); it != shadow_history_.rend(); ++it)
                if (it->first + 240 <= ns) {
                    current_.earlier = it->second;
                    break;
                }
        }
        if (kind == 0) {
            current_.bytes.push_back(uint8_t(word >> 8));
            current_.bytes.push_back(uint8_t(word));
        } else if (kind == 1) {
            current_.bytes.push_back(uint8_t(word >> 8));
        } else {
            current_.aborted = kind == 3;
            in_tx_frame_ = false;
            published_.push_back(current_);
        }
    }

    if (!wire_.active) {
        if (wire_.fifo.empty() || ns < wire_.free_at)
            return;
        bool ready = wire_.fifo.size() >= size_t(TX_START_WORDS);
        for (auto& w : wire_.fifo)
            ready |= (w.first >> 17) != 0;
        if (!ready)
            return;
        wire_.active = true;
        wire_.start = ns;
        wire_.sent_words = 0;
        wire_.spoiled = false;
        size_t number = started_++;
        if (number < published_.size())
            published_[number].pin_start = ns + options.tx_delay_ns;
        else if (in_tx_frame_)
            current_.pin_start = ns + options.tx_delay_ns;
    }
    while (wire_.active) {
        uint64_t need = wire_.start + 8 * (8 + 2 * uint64_t(wire_.sent_words));
        if (need > ns)
            break;
        if (wire_.fifo.empty()) {
            if (!wire_.spoiled)
                check(false, ns, "port C underrun at word %d of a frame", wire_.sent_words);
            wire_.spoiled = true;
            break;
        }
        uint32_t kind = wire_.fifo.front().first >> 16;
        wire_.fifo.pop_front();
        if (kind >= 2) {
            int length = std::max(60, 2 * wire_.sent_words);
            wire_.free_at = wire_.start + 8 * uint64_t(8 + length + 4 + 12);
            wire_.active = false;
        } else {
            ++wire_.sent_words;
        }
    }
}

template <typename Wide>
uint64_t wide_bits(const Wide& wide, int low, int width) {
    uint64_t value = 0;
    for (int k = 0; k < width; ++k)
        value |= uint64_t(wide[(low + k) / 32] >> ((low + k) % 32) & 1) << k;
    return value;
}

void Bench::probe_cycle() {
    Vtb_book_top& t = *top_;
    for (int e = 0; e < c_.engines && e < TB_ENGINES; ++e) {
        if (!(t.probe_settled >> e & 1))
            continue;
        Book book(SLOTS);
        for (int s = 0; s < SLOTS; ++s) {
            int bit = 1600 * e + 80 * s;
            book[s].count = uint16_t(wide_bits(t.probe_slots, bit, 16));
            book[s].qty = uint32_t(wide_bits(t.probe_slots, bit + 16, 32));
            book[s].price = uint32_t(wide_bits(t.probe_slots, bit + 48, 32));
        }
        if (book == probe_last_[e])
            continue;
        probe_last_[e] = book;
        ++probe_seen_[e];
        const std::vector<Book>& want = distinct_[e];
        size_t j = probe_index_[e];
        while (j < want.size() && want[j] != book)
            ++j;
        if (j < want.size()) {
            if (j > probe_index_[e] + 1)
                probe_skipped_[e] += long(j - probe_index_[e] - 1);
            probe_index_[e] = j;
            check(true, now(), "");
        } else {
            size_t next = std::min(probe_index_[e] + 1, want.size() - 1);
            int diff = 0;
            while (diff < SLOTS && want[next][diff] == book[diff]) ++diff;
            check(false, now(), "engine %d slots after a message differ from the model (state %zu of %zu, "
                  "first differing slot %d: %08x/%u/%u, model %08x/%u/%u)", e, next, want.size(), diff,
                  diff < SLOTS ? book[diff].price : 0, diff < SLOTS ? book[diff].qty : 0,
                  diff < SLOTS ? book[diff].count : 0, diff < SLOTS ? want[next][diff].price : 0,
                  diff < SLOTS ? want[next][diff].qty : 0, diff < SLOTS ? want[next][diff].count : 0);
        }
    }
}

void Bench::sample_outputs() {
    Vtb_book_top& t = *top_;
    if (host_busy_ && t.reg_ack) {
        if (!host_.front().write)
            reads_.push_back(t.reg_rdata);
        else
        {
            shadow_[host_.front().addr] = host_.front().data;
            shadow_history_.push_back(std::make_pair(now(), shadow_));
            if (shadow_history_.size() > 64)
                shadow_history_.pop_front();
        }
        host_.pop_front();
        host_busy_ = false;
    } else if (host_busy_ && cycle_ - host_start_ > 1000) {
        check(false, now(), "register access to 0x%04x not acknowledged", host_.front().addr);
        host_.pop_front();
        host_busy_ = false;
    }
    if (now() >= reset_until_ + RESET_LAG_NS) {
        sram_cycle(ot_, true);
        sram_cycle(ps_, false);
        tx_cycle();
    }
}

void Bench::tick() {
    drive_inputs();
    top_->clk = 0;
    top_->eval();
#ifdef TB_TRACE
    if (trace_ && now() >= trace_from_ns)
        trace_->dump(now() * 1000);
#endif
    sample_outputs();
    top_->clk = 1;
    top_->eval();
#ifdef TB_TRACE
    if (trace_ && now() >= trace_from_ns)
        trace_->dump(now() * 1000 + 6000);
#endif
    if (now() >= reset_until_ + RESET_LAG_NS)
        probe_cycle();
    ++cycle_;
}

// ----------------------------------------------------------------------------
// Frame check
// ----------------------------------------------------------------------------
uint16_t ip_sum(const std::vector<uint8_t>& b, size_t at) {
    uint32_t sum = 0;
    for (int k = 0; k < 20; k += 2)
        sum += be16(b, at + k);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(sum);
}

void Bench::check_frame(Published& p, int number) {
    const std::vector<uint8_t>& b = p.bytes;
    uint64_t at = p.first_write;
    view_ = &p.registers;
    if (p.aborted) {
        check(false, at, "published frame %d aborted", number);
        return;
    }
    if (b.size() != 278) {
        check(false, at, "published frame %d is %zu bytes, not 278", number, b.size());
        return;
    }
    uint64_t dst = uint64_t(be16(b, 0)) << 32 | be32(b, 2);
    uint64_t src = uint64_t(be16(b, 6)) << 32 | be32(b, 8);
    const size_t P = 42;
    int engine = b[P + 2];
    int instrument = be16(b, P);
    auto addresses = [&]() {
        std::string wrong;
        uint64_t pub_mac = uint64_t(shadow(R_PUB_MAC_HI) & 0xFFFF) << 32 | shadow(R_PUB_MAC_LO);
        uint64_t card_mac = uint64_t(shadow(R_CARD_MAC_HI) & 0xFFFF) << 32 | shadow(R_CARD_MAC_LO);
        if (dst != pub_mac) wrong += " destination-MAC";
        if (src != card_mac) wrong += " source-MAC";
        if (be32(b, 26) != shadow(R_CARD_IP)) wrong += " source-IP";
        if (be32(b, 30) != shadow(R_PUB_GROUP)) wrong += " destination-IP";
        if (be16(b, 34) != shadow(R_PUB_PORTS) >> 16) wrong += " source-port";
        if (be16(b, 36) != (shadow(R_PUB_PORTS) & 0xFFFF)) wrong += " destination-port";
        if (engine < c_.engines && uint32_t(instrument) != (shadow(uint16_t(R_SUBSCRIBE + engine)) & 0xFFFF))
            wrong += " instrument";
        return wrong;
    };
    std::string bad = addresses();
    if (!bad.empty()) {
        view_ = &p.earlier;
        std::string again = addresses();
        if (again.empty())
            bad.clear();
    }
    if (be32(b, 30) == 0) bad += " destination-IP-0.0.0.0";
    if (be16(b, 12) != 0x0800) bad += " ethertype";
    if (b[14] != 0x45) bad += " version/IHL";
    if (be16(b, 16) != 264) bad += " IPv4-length";
    if (ip_id_ >= 0 && be16(b, 18) != uint16_t(ip_id_ + 1)) bad += " identification";
    ip_id_ = be16(b, 18);
    if (be16(b, 20) != 0x4000) bad += " flags";
    if (b[22] != 1) bad += " TTL";
    if (b[23] != 17) bad += " protocol";
    if (ip_sum(b, 14) != 0xFFFF) bad += " IPv4-checksum";
    if (be16(b, 38) != 244) bad += " UDP-length";
    if (be16(b, 40) != 0) bad += " UDP-checksum";
    int count = be16(b, P + 6);
    if (frame_count_ >= 0 && count != ((frame_count_ + 1) & 0xFFFF)) bad += " frame_count";
    frame_count_ = count;
    if (engine >= c_.engines) bad += " engine";
    uint64_t arrival = be64(b, P + 20);
    uint64_t publish = be64(b, P + 28);
    if (publish > p.first_write || publish + 3000 < p.first_write) bad += " publish_time";
    if (!bad.empty()) {
        char fields[200];
        std::snprintf(fields, sizeof fields, " (to %012" PRIx64 " %08x:%u from %012" PRIx64 " %08x:%u)", dst,
                      be32(b, 30), be16(b, 36), src, be32(b, 26), be16(b, 34));
        bad += fields;
    }
    check(bad.empty(), at, "published frame %d (engine %d):%s", number, engine, bad.c_str());
    view_ = &shadow_;
    if (engine >= c_.engines)
        return;

    State got;
    got.status = b[P + 3];
    got.session = be16(b, P + 4);
    got.feed_seq = be64(b, P + 8);
    got.inst_seq = be32(b, P + 16);
    got.slots.resize(SLOTS);
    for (int s = 0; s < SLOTS; ++s) {
        size_t o = P + 36 + 10 * s;
        got.slots[s].price = be32(b, o);
        got.slots[s].qty = be32(b, o + 4);
        got.slots[s].count = be16(b, o + 8);
    }
    const std::vector<State>& lines = c_.states[engine];
    int from = std::max(0, frame_index_[engine]);
    int found = -1;
    for (int j = from; j < int(lines.size()); ++j) {
        const State& s = lines[j];
        bool status = s.status == got.status ||
                      (got.status == 3 && s.after_end && (s.status == 0 || s.status == 1));
        if (status && s.session == got.session && s.feed_seq == got.feed_seq &&
            s.inst_seq == got.inst_seq && s.slots == got.slots) {
            found = j;
            break;
        }
    }
    if (found < 0) {
        int near = -1;
        for (int j = 0; j < int(lines.size()) && near < 0; ++j)
            if (lines[j].slots == got.slots && j >= from)
                near = j;
        for (int j = 0; j < int(lines.size()) && near < 0; ++j)
            if (lines[j].slots == got.slots)
                near = j;
        char detail[300] = "";
        if (near >= 0)
            std::snprintf(detail, sizeof detail, ", the same slots are model line %d (%s at %.3f us, status %d "
                          "session %u feed_seq %" PRIu64 " inst_seq %u)", near, lines[near].kind.c_str(),
                          lines[near].time / 1000.0, lines[near].status, lines[near].session,
                          lines[near].feed_seq, lines[near].inst_seq);
        check(false, at, "published frame %d: engine %d book (status %d session %u feed_seq %" PRIu64
              " inst_seq %u) is no model state at or after line %d%s", number, engine, got.status,
              got.session, got.feed_seq, got.inst_seq, from, detail);
        return;
    }
    check(true, at, "");
    frame_index_[engine] = found;
    last_frame_[engine] = number;
    p.engine = engine;
    p.line = found;

    const State& s = lines[found];
    if (s.kind == "APPLY" || s.kind == "REPLAY")
        check_arrival(s, arrival, at, number);
}

// ----------------------------------------------------------------------------
// Arrival time of the copy that passed
// ----------------------------------------------------------------------------
// The record's timestamp follows its last byte at the feed pins by the FCS
// delay line, RX_DELAY and the parser, less the trail of the sampled
// counter, which came to 102 to 112 ns over the short cases. The window
// leaves 30 ns either side, far less than a stamp unit.
const uint64_t ARRIVAL_MIN_NS = 70;
const uint64_t ARRIVAL_MAX_NS = 150;
const uint64_t ARRIVAL_JITTER_NS = CYCLE_NS;

uint64_t arrival_low = NEVER, arrival_high = 0;

void Bench::check_arrival(const State& s, uint64_t arrival, uint64_t at, int number) {
    auto it = c_.copies.find(s.feed_seq);
    if (it == c_.copies.end()) {
        check(false, at, "published frame %d: feed_seq %" PRIu64 " has no copy on the feeds", number, s.feed_seq);
        return;
    }
    const std::vector<Copy>& copies = it->second;
    std::vector<bool> allowed = passing_copies(copies, s.session, ARRIVAL_JITTER_NS);
    int matched = -1;
    std::string seen;
    for (size_t k = 0; k < copies.size(); ++k) {
        if (copies[k].session != s.session)
            continue;
        uint64_t pin = to_abs(copies[k].last_byte);
        bool inside = arrival >= pin + ARRIVAL_MIN_NS && arrival <= pin + ARRIVAL_MAX_NS;
        char text[120];
        std::snprintf(text, sizeof text, "%s feed %c at %.3f us%s", seen.empty() ? "" : ",", "AB"[copies[k].feed],
                      pin / 1000.0, allowed[k] ? " (may pass)" : "");
        seen += text;
        if (inside && (matched < 0 || allowed[k]))
            matched = int(k);
    }
    bool good = matched >= 0 && allowed[matched];
    if (good) {
        uint64_t offset = arrival - to_abs(copies[matched].last_byte);
        arrival_low = std::min(arrival_low, offset);
        arrival_high = std::max(arrival_high, offset);
    }
    check(good, at, "published frame %d: arrival_time %.3f us of feed_seq %" PRIu64 " is %s, copies:%s", number,
          arrival / 1000.0, s.feed_seq, matched < 0 ? "the last byte of no copy" : "that of a copy that loses",
          seen.c_str());
}

// ----------------------------------------------------------------------------
// End of case
// ----------------------------------------------------------------------------
void Bench::finish() {
    for (size_t k = 0; k < published_.size(); ++k)
        if (published_[k].pin_start == 0)
            published_[k].pin_start = published_[k].first_write + options.tx_delay_ns;

    for (int e = 0; e < c_.engines; ++e) {
        const std::vector<State>& lines = c_.states[e];
        const State& final_state = lines.back();
        if (last_frame_[e] < 0) {
            bool initial = final_state.status == 2 && final_state.session == 0 &&
                           final_state.feed_seq == 0 && final_state.inst_seq == 0 &&
                           final_state.slots == Book(SLOTS);
            check(initial, now(), "engine %d never published, model ends with status %d feed_seq %" PRIu64,
                  e, final_state.status, final_state.feed_seq);
        } else {
            const State& got = lines[frame_index_[e]];
            bool same = got.status == final_state.status && got.session == final_state.session &&
                        got.feed_seq == final_state.feed_seq && got.inst_seq == final_state.inst_seq &&
                        got.slots == final_state.slots;
            check(same, now(), "engine %d last frame (model line %d, status %d feed_seq %" PRIu64
                  ") is not the final state (status %d feed_seq %" PRIu64 ")", e, frame_index_[e],
                  got.status, got.feed_seq, final_state.status, final_state.feed_seq);
        }
        if (e < TB_ENGINES) {
            bool at_end = probe_last_[e] == final_state.slots;
            check(at_end, now(), "engine %d slots at the end differ from the final state", e);
        }
        if (e < int(reads_.size()))
            check(int(reads_[e] & 3) == final_state.status, now(),
                  "ENGINE_STATUS of engine %d reads %u, model %d", e, reads_[e] & 3, final_state.status);
    }
    check(ot_.unwritten_reads == 0, now(), "%ld order-table reads of words never written", ot_.unwritten_reads);
}

const char* type_name(int type) {
    switch (type) {
    case 0x41: return "add";
    case 0x4D: return "modify";
    case 0x45: return "execute";
    case 0x44: return "delete";
    default:   return "other";
    }
}

// Lag of every applied message: from the last byte at the feed pins of its
// first usable copy, or of its release in the model if that is earlier, to
// the first byte on port C of the first frame that holds it. A message held
// behind a gap therefore counts its hold.
void Bench::measure() {
    std::vector<std::vector<std::pair<int, uint64_t>>> frames(c_.engines);
    for (const Published& p : published_)
        if (p.engine >= 0)
            frames[p.engine].push_back(std::make_pair(p.line, p.pin_start));
    bool latency_case = case_name.rfind("latency", 0) == 0;
    std::map<int, std::pair<uint64_t, uint64_t>> by_type;
    uint64_t worst = 0;
    uint64_t worst_seq = 0;
    long counted = 0;
    long unknown = 0;
    for (int e = 0; e < c_.engines; ++e) {
        size_t f = 0;
        const std::vector<State>& lines = c_.states[e];
        for (size_t j = 0; j < lines.size(); ++j) {
            if (lines[j].kind != "APPLY")
                continue;
            while (f < frames[e].size() && frames[e][f].first < int(j))
                ++f;
            if (f == frames[e].size())
                break;

            // first usable copy of this session's number at the pins
            uint64_t first = lines[j].time;
            bool copied = false;
            int type = 0;
            auto it = c_.messages.find(lines[j].feed_seq);
            if (it != c_.messages.end())
                for (const Message& m : it->second) {
                    if (m.session != lines[j].session)
                        continue;
                    if (!copied)
                        type = m.type;
                    copied = true;
                    if (m.usable && m.last_byte < first) {
                        first = m.last_byte;
                        type = m.type;
                    }
                }
            if (!copied) {
                ++unknown;
                continue;
            }

            uint64_t arrival = to_abs(first);
            uint64_t lag = frames[e][f].second > arrival ? frames[e][f].second - arrival : 0;
            if (lag > worst) {
                worst = lag;
                worst_seq = lines[j].feed_seq;
            }
            ++counted;
            auto& range = by_type[type];
            if (range.first == 0 || lag < range.first) range.first = lag;
            range.second = std::max(range.second, lag);
            if (latency_case)
                check(lag <= 1000, arrival, "latency of %s at feed_seq %" PRIu64 " is %" PRIu64 " ns",
                      type_name(type), lines[j].feed_seq, lag);
        }
    }
    check(unknown == 0, now(), "%ld applied messages have no copy on the feeds", unknown);
    check(counted > 0, now(), "no applied message was published, lag not measured");
    check(worst <= LAG_LIMIT_NS, now(), "lag %.3f us at feed_seq %" PRIu64 " is over the 40 us limit",
          worst / 1000.0, worst_seq);
    note("measure %s: %ld messages, worst lag %.3f us at feed_seq %" PRIu64 "\n", case_name.c_str(), counted,
         worst / 1000.0, worst_seq);
    for (auto& r : by_type)
        note("measure %s: %-8s lag %.3f to %.3f us\n", case_name.c_str(), type_name(r.first),
             r.second.first / 1000.0, r.second.second / 1000.0);
    if (!options.report.empty()) {
        FILE* out = std::fopen(options.report.c_str(), "a");
        check(out != nullptr, now(), "cannot append to %s", options.report.c_str());
        if (out) {
            for (auto& r : by_type)
                std::fprintf(out, "%s %s %" PRIu64 " %" PRIu64 "\n", case_name.c_str(), type_name(r.first),
                             r.second.first, r.second.second);
            std::fprintf(out, "%s worst %" PRIu64 " %ld\n", case_name.c_str(), worst, counted);
            std::fclose(out);
        }
    }
}

// ----------------------------------------------------------------------------
// Rate runs and counters
// ----------------------------------------------------------------------------
void Bench::notes_setup() {
    if (c_.notes.page_store_latency > 0)
        page_store_latency_ = c_.notes.page_store_latency;
    for (const RateRun& r : c_.notes.runs)
        for (uint64_t seq : {r.first, r.last}) {
            auto it = c_.messages.find(seq);
            if (it != c_.messages.end())
                run_writes_[it->second.front().handle];
        }
}

// The write of a run's first or last message is told by its handle, so no
// earlier message of its packet, which is held with it, may carry the same
// handle.
bool handle_alone(const Case& c, uint64_t seq) {
    auto it = c.messages.find(seq);
    if (it == c.messages.end())
        return false;
    uint32_t handle = it->second.front().handle;
    for (uint64_t other = it->second.front().packet; other < seq; ++other) {
        auto found = c.messages.find(other);
        if (found != c.messages.end() && found->second.front().handle == handle)
            return false;
    }
    return true;
}

void Bench::notes_reads() {
    if (c_.notes.gaps_lost < 0)
        return;
    long pending = 0;
    for (const Host& h : host_)
        pending += !h.write;
    gaps_lost_read_ = long(reads_.size()) + pending;
    host_read(R_COUNTERS + 6);
}

// A message's order-table write is the first write of its handle after its
// first copy reached the pins. The run's figure is the spacing of the first
// and last such write over the messages between them.
void Bench::notes_measure() {
    for (const RateRun& r : c_.notes.runs) {
        uint64_t written[2] = {0, 0};
        bool found[2] = {false, false};
        uint64_t numbers[2] = {r.first, r.last};
        if (!c_.messages.count(r.first) || !c_.messages.count(r.last)) {
            check(false, now(), "rate run %s %" PRIu64 " to %" PRIu64 ": a message of the run is not in the case",
                  r.kind.c_str(), r.first, r.last);
            continue;
        }
        for (int k = 0; k < 2; ++k) {
            auto it = c_.messages.find(numbers[k]);
            if (it == c_.messages.end())
                continue;
            uint64_t arrival = ~0ull;
            for (const Message& m : it->second)
                arrival = std::min(arrival, to_abs(m.last_byte));
            for (uint64_t cycle : run_writes_[it->second.front().handle])
                if (cycle * CYCLE_NS >= arrival) {
                    written[k] = cycle;
                    found[k] = true;
                    break;
                }
        }
        if (!handle_alone(c_, r.first) || !handle_alone(c_, r.last)) {
            check(false, now(), "rate run %s %" PRIu64 " to %" PRIu64 ": an earlier message carries the handle of "
                  "its first or last message", r.kind.c_str(), r.first, r.last);
            continue;
        }
        if (!found[0] || !found[1] || written[1] <= written[0]) {
            check(false, now(), "rate run %s %" PRIu64 " to %" PRIu64 ": no order-table write of %s", r.kind.c_str(),
                  r.first, r.last, !found[0] ? "its first message" : "its last message after its first");
            continue;
        }
        double cycles = double(written[1] - written[0]) / double(r.last - r.first);
        check(cycles <= r.bound, now(), "rate run %s %" PRIu64 " to %" PRIu64 ": %.2f cycles a message, over %.1f",
              r.kind.c_str(), r.first, r.last, cycles, r.bound);
        note("rate %s: %s feed_seq %" PRIu64 " to %" PRIu64 ", %.2f cycles a message (bound %.1f), "
             "page store latency %d\n", case_name.c_str(), r.kind.c_str(), r.first, r.last, cycles, r.bound,
             page_store_latency_);
        if (!options.report.empty()) {
            FILE* out = std::fopen(options.report.c_str(), "a");
            check(out != nullptr, now(), "cannot append to %s", options.report.c_str());
            if (out) {
                std::fprintf(out, "%s rate %s %.3f %.1f\n", case_name.c_str(), r.kind.c_str(), cycles, r.bound);
                std::fclose(out);
            }
        }
    }
    if (c_.notes.gaps_lost >= 0) {
        bool read = gaps_lost_read_ >= 0 && gaps_lost_read_ < long(reads_.size());
        check(read, now(), "GAPS_LOST was not read");
        if (read)
            note("counters %s: GAPS_LOST %u, expected %ld\n", case_name.c_str(), reads_[gaps_lost_read_],
                 c_.notes.gaps_lost);
        if (read)
            check(long(reads_[gaps_lost_read_]) == c_.notes.gaps_lost, now(), "GAPS_LOST reads %u, expected %ld",
                  reads_[gaps_lost_read_], c_.notes.gaps_lost);
    }
}

// ----------------------------------------------------------------------------
// Case run
// ----------------------------------------------------------------------------
void Bench::run() {
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
    book_reset(0);
    bases_.push_back(std::make_pair(0, 0));
    notes_setup();

    size_t next = 0;
    uint64_t last_event = c_.events.empty() ? 0 : c_.events.back().time;
    uint64_t quiet_since = 0;
    size_t frames_seen = 0;
    bool reading = false;
    uint64_t read_start = 0;

    for (;;) {
        // configuration and table clear after a reset
        if (waiting_clear_ && now() >= reset_until_ + RESET_LAG_NS) {
            if (clear_start_ == 0)
                clear_start_ = cycle_;
            if (clear_start_ == cycle_)
                configure();
            shorten_clear();
            if (ot_.cleared_count == ORDER_WORDS) {
                waiting_clear_ = false;
                note("note %s: order table cleared in %.3f ms\n", case_name.c_str(),
                     (cycle_ - clear_start_) * CYCLE_NS / 1e6);
                clear_start_ = 0;
            } else if (cycle_ - clear_start_ > CLEAR_LIMIT) {
                check(false, now(), "order table not cleared after reset (%ld of %d words written)",
                      ot_.cleared_count, ORDER_WORDS);
                break;
            }
        }
        if (paused_ && !waiting_clear_ && host_.empty() && !host_busy_) {
            paused_ = false;
            uint64_t resume = case_now();
            bases_.push_back(std::make_pair(resume, base_));
        }
        if (paused_)
            base_ += CYCLE_NS;

        while (!paused_ && next < c_.events.size() && c_.events[next].time <= case_now()) {
            const Event& event = c_.events[next++];
            fire(event);
            if (paused_)
                break;
        }

        tick();

        while (frames_seen < published_.size()) {
            check_frame(published_[frames_seen], int(frames_seen));
            ++frames_seen;
            quiet_since = now();
        }
        if (in_tx_frame_)
            quiet_since = now();

        bool events_done = next == c_.events.size() && !paused_;
        if (events_done && !reading && case_now() > last_event + options.drain_ns / 4 &&
            now() > quiet_since + options.drain_ns / 2 && host_.empty() && !host_busy_) {
            reading = true;
            read_start = now();
            for (int e = 0; e < c_.engines; ++e)
                host_read(uint16_t(R_ENGINE_STATUS + e));
            notes_reads();
        }
        if (reading && host_.empty() && !host_busy_ && now() > read_start + 1000)
            break;
        if (case_now() > options.limit_ns + last_event) {
            check(false, now(), "time-out: case not drained %.1f us after its last event",
                  options.limit_ns / 1000.0);
            break;
        }
        if (case_fails > 200)
            break;
    }
    finish();
    measure();
    notes_measure();
    long probes = 0, skipped = 0;
    for (int e = 0; e < c_.engines; ++e) {
        probes += probe_seen_[e];
        skipped += probe_skipped_[e];
    }
    note("note %s: %zu frames published, %ld probed slot states, %ld model states not seen by the probe, "
         "order table %ld reads %ld writes, page store %ld reads %ld writes, %.3f ms simulated\n",
         case_name.c_str(), published_.size(), probes, skipped, ot_.reads, ot_.writes, ps_.reads, ps_.writes,
         now() / 1e6);
    if (arrival_high > 0)
        note("note %s: arrival_time %" PRIu64 " to %" PRIu64 " ns after the last byte of the copy that passed\n",
             case_name.c_str(), arrival_low, arrival_high);
    arrival_low = NEVER;
    arrival_high = 0;
}

void usage() {
    std::fprintf(stderr,
                 "usage: book_tb [options] CASE...\n"
                 "  --rx-delay NS      MAC receive and FIFO delay after the FCS delay line\n"
                 "  --tx-delay NS      FIFO crossing and transmit delay to the first preamble byte\n"
                 "  --sram-latency N   read latency of both request ports in book cycles\n"
                 "  --stall P          probability that a request port is not ready in a cycle\n"
                 "  --seed N           seed of the memory contents and stalls\n"
                 "  --zero-memory      both SRAMs power up holding zero\n"
                 "  --full-clear       run the whole order-table clear after every reset\n"
                 "  --report FILE      append the latency and lag figures\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    for (int k = 1; k < argc; ++k) {
        std::string arg = argv[k];
        auto value = [&]() -> std::string {
            if (k + 1 >= argc)
                usage();
            return argv[++k];
        };
        if (arg == "--rx-delay") options.rx_delay_ns = std::stoull(value());
        else if (arg == "--tx-delay") options.tx_delay_ns = std::stoull(value());
        else if (arg == "--sram-latency") options.sram_latency = std::stoi(value());
        else if (arg == "--stall") options.stall = std::stod(value());
        else if (arg == "--seed") options.seed = unsigned(std::stoul(value()));
        else if (arg == "--report") options.report = value();
        else if (arg == "--drain-ns") options.drain_ns = std::stoull(value());
        else if (arg == "--zero-memory") options.zero_memory = true;
        else if (arg == "--full-clear") options.full_clear = true;
        else if (arg.size() > 1 && arg[0] == '-') usage();
        else if (arg[0] != '+') options.cases.push_back(arg);
    }
    if (options.cases.empty())
        usage();

    for (const std::string& path : options.cases) {
        size_t slash = path.find_last_of('/');
        case_name = path.substr(slash == std::string::npos ? 0 : slash + 1);
        if (case_name.size() > 5 && case_name.substr(case_name.size() - 5) == ".case")
            case_name.resize(case_name.size() - 5);
        case_passes = case_fails = 0;
        messages = 0;
        Case c;
        c.name = case_name;
        std::string expect = path.substr(0, path.size() - 5) + ".expect";
        bool loaded = load_case(path, c) && load_expect(expect, c);
        if (loaded && c.engines != TB_ENGINES)
            loaded = fail_setup("case needs " + std::to_string(c.engines) + " engines, model has " +
                                std::to_string(TB_ENGINES));
        if (loaded) {
            Bench bench(c);
            bench.run();
        }
        note("---- %s: %ld passed, %ld failed\n", case_name.c_str(), case_passes, case_fails);
        total_passes += case_passes;
        total_fails += case_fails;
    }
    note("%ld passed, %ld failed\n", total_passes, total_fails);
    return total_fails ? 1 : 0;
}
