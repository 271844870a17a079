// ============================================================================
// r1_bench.cpp    Case reader, model comparison and pin figures
// ============================================================================

#include "svdpi.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace {

// ============================================================================
// Settings
// ============================================================================
const int      SLOTS          = 20;
const double   BYTE_NS        = 8.0;
const int      MESSAGE_LIMIT  = 12;
const double   DRAIN_NS       = 60000.0;
const double   LIMIT_NS       = 3000000.0;

// Window of a frame's arrival_time after the last byte of the applied
// message at the feed pins, and of the first preamble byte on port C after
// the frame's publish_time, derived in the Order-Book Card Top-Level
// Testbench, section 7.3.
const double   ARRIVAL_MIN_NS = 20.0;
const double   ARRIVAL_MAX_NS = 200.0;
const double   PUBLISH_MIN_NS = 150.0;
const double   PUBLISH_MAX_NS = 3160.0;

// Spread between the feed pins and the arbiter's arrival stamps of the two
// feeds, from the receive clock phases and the FIFO crossing, for the copy
// rule of case_files.h.
const uint64_t ARRIVAL_JITTER_NS = 32;

const double   LATENCY_LIMIT_NS = 1000.0;
const double   LAG_LIMIT_NS     = 40000.0;

// A plusarg in ns, which the self-test uses to lower a limit.
double plus_ns(const char* name, double fallback) {
    std::string prefix = std::string(name) + "=";
    const char* plus = Verilated::commandArgsPlusMatch(prefix.c_str());
    return plus && *plus ? std::atof(plus + 1 + prefix.size()) : fallback;
}

// published frame addresses written by the bench
const uint64_t PUB_MAC   = 0x01005E020304ull;
const uint32_t PUB_GROUP = 0xEF020304u;
const uint16_t PUB_SRC   = 40100;
const uint16_t PUB_DST   = 40200;
const uint32_t CARD_IP   = 0x0A000063u;
const uint64_t CARD_MAC  = 0x020000000063ull;

// register addresses
const uint16_t R_RESET         = 0x0006;
const uint16_t R_SNAPSHOT      = 0x0400;
const uint16_t R_BOOK_CONTROL  = 0x0800;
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
const uint16_t R_SUBSCRIBE     = 0x0820;
const uint16_t R_LADDER_BASE   = 0x0840;
const uint16_t R_ENGINE_STATUS = 0x0860;
const uint16_t R_SNAPSHOT_SEQ  = 0x08A0;
const uint16_t R_COUNTERS      = 0x0880;
const int      COUNTERS        = 8;

const uint32_t READ_FLAG       = 0x10000;
const uint32_t ACCEPT_FLAG     = 0x20000;

enum { FLAG_SETUP = 1, FLAG_BOOK_RESET = 2 };
enum { FEED_FRAME = 1, FEED_LINK = 2, FEED_CLOCK = 3, FEED_ECC = 4, FEED_PARITY = 5 };

// ============================================================================
// Results
// ============================================================================
long passes = 0;
long fails  = 0;
int  printed = 0;
std::string case_name = "r1";

void note(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::fflush(stdout);
}

void check(bool condition, double when_ns, const char* format, ...) {
    if (condition) {
        ++passes;
        return;
    }
    ++fails;
    if (printed++ >= MESSAGE_LIMIT)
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
    ++fails;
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
    int frame = -1;
};

// one copy of a message in a case frame
struct Message {
    int type;
    int feed;
    int frame;
    int last_index;
    uint64_t last_byte;
};

struct Frame {
    int feed;
    uint64_t start;
    double pin_start = -1.0;
    int messages = 0;
};

struct Case {
    int engines = 10;
    uint64_t gap_timeout_ns = 7000;
    uint64_t clear_ns = 6291456;
    std::vector<Event> events;
    std::vector<std::vector<State>> states;
    std::map<uint64_t, std::vector<Message>> messages;
    std::vector<Frame> frames;
    Copies copies;
};

// Message copies of one case frame, for arrival times, latency and lag
void index_messages(Case& c, Event& event) {
    const std::vector<uint8_t>& b = event.bytes;
    Frame frame;
    frame.feed = event.args[0] == "B";
    frame.start = event.time;
    event.frame = int(c.frames.size());
    for (const Record& r : frame_records(b)) {
        Message m;
        m.type = r.type;
        m.feed = frame.feed;
        m.frame = event.frame;
        m.last_index = int(r.offset + r.size - 1);
        m.last_byte = event.time + 8 * (9 + r.offset + r.size - 1);
        c.messages[r.sequence].push_back(m);
        ++frame.messages;
    }
    c.frames.push_back(frame);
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
        static const std::map<std::string, size_t> arity = {
            {"PARAM", 2}, {"GROUP", 3}, {"FRAME", 5}, {"LINK", 2}, {"CLOCK", 2}, {"RESET", 1},
            {"ECC", 2}, {"SUB", 3}, {"BASE", 3}, {"BEGIN", 1}, {"SNAPSEQ", 2}, {"SNAP", 5}, {"END", 1},
            {"ACCEPT", 1}};
        auto known = arity.find(event.kind);
        if (known == arity.end() || event.args.size() != known->second)
            return fail_setup("case line " + std::to_string(number) + " not parsed: " + event.kind);
        if (event.kind == "ACCEPT" && event.args[0] != "0" && event.args[0] != "1")
            return fail_setup("case line " + std::to_string(number) + " not parsed: ACCEPT " + event.args[0]);
        bool numbers = true;
        uint64_t value;
        for (size_t k = 0; k < event.args.size(); ++k) {
            const std::string& a = event.args[k];
            bool word = (k == 0 && (event.kind == "GROUP" || event.kind == "FRAME" || event.kind == "LINK" ||
                                    event.kind == "CLOCK" || event.kind == "RESET" || event.kind == "PARAM")) ||
                        (k == 1 && event.kind == "FRAME");
            bool hex = (event.kind == "FRAME" && k >= 3) || (event.kind == "GROUP" && k == 1) ||
                       event.kind == "BEGIN";
            int rxer, preamble;
            if (event.kind == "FRAME" && k == 2) {
                if (!parse_rx_error(a, rxer, preamble))
                    numbers = false;
            } else if (!word && !parse_number(a, hex ? 16 : 10, value))
                numbers = false;
        }
        if (!numbers)
            return fail_setup("case line " + std::to_string(number) + " not parsed: bad number");
        if ((event.kind == "GROUP" || event.kind == "FRAME" || event.kind == "LINK" || event.kind == "CLOCK") &&
            event.args[0] != "A" && event.args[0] != "B")
            return fail_setup("case line " + std::to_string(number) + " not parsed: feed " + event.args[0]);
        if (event.kind == "RESET" && event.args[0] != "A" && event.args[0] != "B" && event.args[0] != "BOOK")
            return fail_setup("case line " + std::to_string(number) + " not parsed: reset " + event.args[0]);
        if (event.kind == "PARAM") {
            parse_number(event.args[1], 10, value);
            if (event.args[0] == "ENGINES") c.engines = int(value);
            else if (event.args[0] == "GAP_TIMEOUT_NS") c.gap_timeout_ns = value;
            else if (event.args[0] == "CLEAR_NS") c.clear_ns = value;
            continue;
        }
        if (event.kind == "FRAME") {
            uint64_t length;
            const std::string& hex = event.args[4];
            if (!parse_number(event.args[3], 16, length) || hex.size() != 2 * length || length < 18 ||
                length > 2048)
                return fail_setup("case line " + std::to_string(number) + " bad frame length");
            if (event.args[1] != "G" && event.args[1] != "B")
                return fail_setup("case line " + std::to_string(number) + " bad FCS mark");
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
// Host transfers
// ============================================================================
// An acceptance write carries only bit 0, and the board merges it into the
// last value of BOOK_CONTROL it wrote, so capture settings are kept.
struct Transfer {
    uint16_t address;
    bool read;
    std::vector<uint32_t> words;
    bool accept = false;
};

struct HostEvent {
    uint64_t due;
    int flags;
    std::vector<Transfer> transfers;
};

Transfer write_of(uint16_t address, std::vector<uint32_t> words) {
    return Transfer{address, false, words};
}

// ============================================================================
// Published frames
// ============================================================================
struct Published {
    std::vector<uint8_t> bytes;
    double pin_start = 0.0;
    int engine = -1;
    int line = -1;
};

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    Case c;
    int hw_engines = 10;
    bool engine_probes = true;

    // time
    double origin = -1.0;
    double time_zero = -1.0;

    // Host writes of RATE or a phase step start a new line from the
    // timestamp to pin time (counter value and pin time at its start).
    struct TimeLine {
        double pin;
        double counter;
        double slope;
    };
    std::vector<TimeLine> time_lines;
    std::vector<double> pins_of(uint64_t counter) const;
    void time_step(double edge_ns, double add_ns, int32_t rate);
    double last_tx_reset = -1.0e18;
    double previous_zero = -1.0;
    double case_of(double abs_ns) const { return abs_ns - origin; }

    // feed stream
    size_t next_feed = 0;
    const Event* current_frame = nullptr;
    std::vector<std::pair<uint64_t, uint32_t>> parity_faults;
    size_t next_parity = 0;

    // host stream
    size_t next_host = 0;
    std::deque<HostEvent> inserted;
    HostEvent current_host;
    std::vector<std::pair<bool, int>> subscribed;
    uint32_t groups[2][2] = {{0, 0}, {0, 0}};
    bool final_queued = false;
    std::vector<uint32_t> status_reads;
    std::vector<uint32_t> counter_reads;

    // register shadow, as written at each request edge
    std::map<uint16_t, uint32_t> shadow;
    std::deque<std::pair<double, std::map<uint16_t, uint32_t>>> history;

    // port C
    std::vector<uint8_t> pub_bytes;
    std::vector<Published> published;
    size_t published_before_reset = 0;
    size_t cut_by_tx = 0;
    int ip_id = -1;
    int frame_count = -1;
    double last_frame_end = 0.0;
    double last_reset_rise = -1.0e18;
    std::vector<double> arrival_offsets;
    std::vector<double> publish_offsets;

    // engines
    std::vector<std::vector<Book>> distinct;
    std::vector<Book> probe_last;
    std::vector<size_t> probe_index;
    std::vector<long> probe_skipped;
    std::vector<long> probe_seen;
    std::vector<size_t> status_index;
    std::vector<int> frame_index;
    std::vector<int> last_frame;

    uint64_t last_event = 0;

    bool open(const std::string& path, int engines);
    int feed_next(int64_t* due, int* kind, int* feed, int* length, int* fcs_good, int* error_at,
                  int* preamble_error, int* value, int* tag);
    int host_next(int64_t* due, int* flags, int* transfers);
    void host_done(int index, double edge_ns, double word_ns);
    void host_read(int index, int word, uint32_t value);
    void book_reset(double when, bool rising);
    void pub_end(int length, int ending, double start_ns);
    void probe(int engine, const Book& book, double when);
    void status(int engine, int value, double when);
    int drained(double when);
    void finish(double when);

private:
    HostEvent configure(uint64_t due) const;
    bool convert(const Event& event, HostEvent& out);
    int engine_of(int instrument) const {
        for (size_t e = 0; e < subscribed.size(); ++e)
            if (subscribed[e].first && subscribed[e].second == instrument)
                return int(e);
        return -1;
    }
    uint32_t view(const std::map<uint16_t, uint32_t>& registers, uint16_t address) const {
        auto it = registers.find(address);
        return it == registers.end() ? 0 : it->second;
    }
    void check_frame(Published& p, int number);
    void check_arrival(const State& s, uint64_t arrival, double at, int number);
    double message_pin(const Message& m) const {
        const Frame& f = c.frames[m.frame];
        double start = f.pin_start >= 0.0 ? f.pin_start : origin + double(f.start);
        return start + BYTE_NS * (9 + m.last_index);
    }
    void measure(double when);
    void check_counters(double when);
};

Bench bench;

bool Bench::open(const std::string& path, int engines) {
    hw_engines = engines;
    size_t slash = path.find_last_of('/');
    case_name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    if (case_name.size() > 5 && case_name.substr(case_name.size() - 5) == ".case")
        case_name.resize(case_name.size() - 5);
    std::string expect = path.size() > 5 ? path.substr(0, path.size() - 5) + ".expect" : path;
    if (!load_case(path, c) || !load_expect(expect, c))
        return false;
    if (c.engines != hw_engines)
        return fail_setup("case needs " + std::to_string(c.engines) + " engines, the image has " +
                          std::to_string(hw_engines));

    subscribed.assign(c.engines, std::make_pair(false, 0));
    probe_last.assign(c.engines, Book(SLOTS));
    probe_index.assign(c.engines, 0);
    probe_skipped.assign(c.engines, 0);
    probe_seen.assign(c.engines, 0);
    status_index.assign(c.engines, 0);
    frame_index.assign(c.engines, -1);
    last_frame.assign(c.engines, -1);
    distinct.assign(c.engines, std::vector<Book>());
    for (int e = 0; e < c.engines; ++e) {
        distinct[e].push_back(Book(SLOTS));
        for (size_t j = 0; j < c.states[e].size(); ++j)
            if (c.states[e][j].slots != distinct[e].back())
                distinct[e].push_back(c.states[e][j].slots);
    }
    last_event = c.events.empty() ? 0 : c.events.back().time;

    // page-store parity faults: +parity=time_ns:address,...
    const char* plus = Verilated::commandArgsPlusMatch("parity=");
    if (plus && *plus) {
        std::string list = std::string(plus).substr(std::strlen("+parity="));
        std::istringstream stream(list);
        std::string item;
        while (std::getline(stream, item, ',')) {
            size_t colon = item.find(':');
            uint64_t when, address;
            if (colon == std::string::npos || !parse_number(item.substr(0, colon), 10, when) ||
                !parse_number(item.substr(colon + 1), 16, address))
                return fail_setup("+parity item not parsed: " + item);
            parity_faults.push_back(std::make_pair(when, uint32_t(address)));
        }
    }

    for (const Event& event : c.events)
        if (event.kind == "GROUP" && event.time == 0) {
            uint64_t group, port;
            parse_number(event.args[1], 16, group);
            parse_number(event.args[2], 10, port);
            groups[event.args[0] == "B"][0] = uint32_t(group);
            groups[event.args[0] == "B"][1] = uint32_t(port);
        }
    HostEvent setup = configure(0);
    setup.flags = FLAG_SETUP;
    inserted.push_back(setup);
    note("case %s: %zu events, %zu frames, %zu sequence numbers\n", case_name.c_str(), c.events.size(),
         c.frames.size(), c.messages.size());
    return true;
}

// The writes a board controller makes after every book reset
HostEvent Bench::configure(uint64_t due) const {
    uint32_t gap = uint32_t(c.gap_timeout_ns / 12);
    HostEvent h;
    h.due = due;
    h.flags = 0;
    h.transfers.push_back(write_of(R_BOOK_CONTROL, {
        1, gap, groups[0][0], groups[0][1], groups[1][0], groups[1][1],
        uint32_t(PUB_MAC >> 32), uint32_t(PUB_MAC)}));
    // PUB_GROUP last, because port C starts its frames once it holds an
    // address
    h.transfers.push_back(write_of(R_PUB_PORTS, {
        uint32_t(PUB_SRC) << 16 | PUB_DST, CARD_IP, uint32_t(CARD_MAC >> 32), uint32_t(CARD_MAC)}));
    h.transfers.push_back(write_of(R_PUB_GROUP, {PUB_GROUP}));
    return h;
}

// ----------------------------------------------------------------------------
// Feed stream
// ----------------------------------------------------------------------------
int Bench::feed_next(int64_t* due, int* kind, int* feed, int* length, int* fcs_good, int* error_at,
                     int* preamble_error, int* value, int* tag) {
    *feed = *length = *fcs_good = *value = *tag = 0;
    *error_at = -1;
    *preamble_error = -1;
    while (next_feed < c.events.size() || next_parity < parity_faults.size()) {
        if (next_parity < parity_faults.size() &&
            (next_feed >= c.events.size() || parity_faults[next_parity].first <= c.events[next_feed].time)) {
            *due = int64_t(parity_faults[next_parity].first);
            *kind = FEED_PARITY;
            *value = int(parity_faults[next_parity].second);
            ++next_parity;
            return 1;
        }
        const Event& event = c.events[next_feed++];
        *due = int64_t(event.time);
        uint64_t v1 = 0, v2 = 0;
        if (event.kind == "FRAME") {
            current_frame = &event;
            *kind = FEED_FRAME;
            *feed = event.args[0] == "B";
            *length = int(event.bytes.size());
            *fcs_good = event.args[1] == "G";
            parse_rx_error(event.args[2], *error_at, *preamble_error);
            if (*preamble_error >= 0)
                *error_at = -1;
            *tag = event.frame;
            return 1;
        }
        if (event.kind == "LINK" || event.kind == "CLOCK") {
            *kind = event.kind == "LINK" ? FEED_LINK : FEED_CLOCK;
            *feed = event.args[0] == "B";
            *value = event.args[1] == "1";
            return 1;
        }
        if (event.kind == "ECC") {
            parse_number(event.args[0], 10, v1);
            parse_number(event.args[1], 10, v2);
            *kind = FEED_ECC;
            *value = int(v1);
            *length = int(v2);
            return 1;
        }
    }
    return 0;
}

// ----------------------------------------------------------------------------
// Host stream
// ----------------------------------------------------------------------------
bool Bench::convert(const Event& event, HostEvent& h) {
    const std::vector<std::string>& a = event.args;
    uint64_t v1 = 0, v2 = 0, v3 = 0, v4 = 0, v5 = 0;
    h.due = event.time;
    h.flags = event.time == 0 ? FLAG_SETUP : 0;
    h.transfers.clear();
    if (event.kind == "GROUP") {
        int f = a[0] == "B";
        parse_number(a[1], 16, v1);
        parse_number(a[2], 10, v2);
        groups[f][0] = uint32_t(v1);
        groups[f][1] = uint32_t(v2);
        h.transfers.push_back(write_of(uint16_t(R_FEED_GROUP + 2 * f), {uint32_t(v1), uint32_t(v2)}));
    } else if (event.kind == "SUB") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        if (v1 < subscribed.size())
            subscribed[v1] = std::make_pair(v2 != 0, int(v3));
        h.transfers.push_back(write_of(uint16_t(R_SUBSCRIBE + v1),
                                       {(v2 ? 0x80000000u : 0u) | uint32_t(v3 & 0xFFFF)}));
    } else if (event.kind == "BASE") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        h.transfers.push_back(write_of(uint16_t(R_LADDER_BASE + 2 * v1 + v2), {uint32_t(v3)}));
    } else if (event.kind == "BEGIN") {
        parse_number(a[0], 16, v1);
        h.transfers.push_back(write_of(R_RECOVERY_CMD, {0x40000000u | uint32_t(v1 & 0x7FF)}));
    } else if (event.kind == "SNAPSEQ") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        int e = engine_of(int(v1));
        if (e < 0)
            return false;
        h.transfers.push_back(write_of(uint16_t(R_SNAPSHOT_SEQ + e), {uint32_t(v2)}));
    } else if (event.kind == "SNAP") {
        parse_number(a[0], 10, v1);
        parse_number(a[1], 10, v2);
        parse_number(a[2], 10, v3);
        parse_number(a[3], 10, v4);
        parse_number(a[4], 10, v5);
        int e = engine_of(int(v1));
        // an instrument without an engine goes to engine 15 and is dropped
        uint32_t engine = e >= 0 ? uint32_t(e) : 15u;
        h.transfers.push_back(write_of(R_SNAPSHOT, {engine << 28 | uint32_t(v3 & 1) << 24 | uint32_t(v2 & 0xFFFFFF),
                                                    uint32_t(v4), uint32_t(v5 & 0xFFFFFF)}));
    } else if (event.kind == "END") {
        parse_number(a[0], 10, v1);
        h.transfers.push_back(write_of(R_RECOVERY_N_LO, {uint32_t(v1), uint32_t(v1 >> 32)}));
        h.transfers.push_back(write_of(R_RECOVERY_CMD, {0x80000000u}));
    } else if (event.kind == "ACCEPT") {
        Transfer t = write_of(R_BOOK_CONTROL, {a[0] == "1" ? 1u : 0u});
        t.accept = true;
        h.transfers.push_back(t);
    } else if (event.kind == "RESET") {
        if (a[0] == "BOOK") {
            h.transfers.push_back(write_of(R_RESET, {0x10}));
            h.flags |= FLAG_BOOK_RESET;
            for (auto& s : subscribed)
                s = std::make_pair(false, 0);
        } else {
            h.transfers.push_back(write_of(R_RESET, {a[0] == "B" ? 2u : 1u}));
        }
    } else {
        return false;
    }
    return true;
}

int Bench::host_next(int64_t* due, int* flags, int* transfers) {
    if (!inserted.empty()) {
        current_host = inserted.front();
        inserted.pop_front();
    } else {
        bool found = false;
        while (next_host < c.events.size() && !found)
            found = convert(c.events[next_host++], current_host);
        if (!found)
            return 0;

        // snapshot adds of one time go out in one burst of up to 63 words
        HostEvent more;
        while (c.events[next_host - 1].kind == "SNAP" && next_host < c.events.size() &&
               c.events[next_host].kind == "SNAP" && c.events[next_host].time == current_host.due &&
               current_host.transfers[0].words.size() + 3 <= 63 && convert(c.events[next_host], more)) {
            std::vector<uint32_t>& words = current_host.transfers[0].words;
            words.insert(words.end(), more.transfers[0].words.begin(), more.transfers[0].words.end());
            ++next_host;
        }
    }
    *due = int64_t(current_host.due);
    *flags = current_host.flags;
    *transfers = int(current_host.transfers.size());
    return 1;
}

// Each word of a burst takes effect at its own last nibble, one word time
// before the next.
void Bench::host_done(int index, double edge_ns, double word_ns) {
    const Transfer& t = current_host.transfers[index];
    size_t words = t.words.size();
    for (size_t w = 0; w < words; ++w) {
        uint16_t address = uint16_t(t.address + ((t.address & 0xFF00) == 0x0400 ? 0 : w));
        shadow[address] = t.accept ? (shadow[address] & ~1u) | t.words[w] : t.words[w];
        history.push_back(std::make_pair(edge_ns - double(words - 1 - w) * word_ns, shadow));
    }
    while (history.size() > 256)
        history.pop_front();
}

void Bench::host_read(int index, int word, uint32_t value) {
    const Transfer& t = current_host.transfers[index];
    if (t.address == R_ENGINE_STATUS)
        status_reads.push_back(value);
    else if (t.address == R_COUNTERS)
        counter_reads.push_back(value);
    (void)word;
}

void Bench::book_reset(double when, bool rising) {
    if (rising) {
        last_reset_rise = when;
        published_before_reset = published.size();
        cut_by_tx = 0;
        for (Book& book : probe_last)
            book = Book(SLOTS);
        shadow.clear();
        history.clear();
        ip_id = -1;
        frame_count = -1;
        note("note %s %.3f us: book reset\n", case_name.c_str(), case_of(when) / 1000.0);
    } else if (origin >= 0.0) {
        // the reset's own event already cleared the bench's copy of the
        // subscriptions when it was converted
        inserted.push_front(configure(0));
    }
}

// ----------------------------------------------------------------------------
// Port C frames
// ----------------------------------------------------------------------------
uint16_t ip_sum(const std::vector<uint8_t>& b, size_t at) {
    uint32_t sum = 0;
    for (int k = 0; k < 20; k += 2)
        sum += be16(b, at + k);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(sum);
}

void Bench::pub_end(int length, int ending, double start_ns) {
    std::vector<uint8_t> bytes(pub_bytes.begin(), pub_bytes.begin() + std::min<size_t>(length, pub_bytes.size()));
    pub_bytes.clear();
    double now = start_ns + BYTE_NS * (8 + length + 4);
    last_frame_end = now;
    if (time_zero < 0.0) {
        note("note %s: port C frame of %d bytes before the first tx reset ended, not checked\n",
             case_name.c_str(), length);
        return;
    }
    if (ending != 0) {
        // a frame cut by a book reset ends with the complement of its FCS
        bool book_cut = ending == 1 && last_reset_rise >= start_ns - 100.0;
        bool tx_cut = last_tx_reset >= start_ns - 100.0;
        check(book_cut || tx_cut, now, "port C frame of %d bytes ends with a %s FCS", length,
              ending == 1 ? "complemented" : "bad");
        if (book_cut || tx_cut)
            note("note %s %.3f us: port C frame cut by the %s reset\n", case_name.c_str(),
                 case_of(now) / 1000.0, tx_cut ? "tx" : "book");
        // FRAMES_PUBLISHED counts a frame that a tx reset cut on the wire.
        if (tx_cut && !book_cut)
            ++cut_by_tx;
        return;
    }
    Published p;
    p.bytes = bytes;
    p.pin_start = start_ns;
    published.push_back(p);
    check_frame(published.back(), int(published.size() - 1));
}

void Bench::check_frame(Published& p, int number) {
    const std::vector<uint8_t>& b = p.bytes;
    double at = case_of(p.pin_start);
    if (b.size() != 278) {
        check(false, at, "published frame %d is %zu bytes, not 278", number, b.size());
        return;
    }
    uint64_t dst = uint64_t(be16(b, 0)) << 32 | be32(b, 2);
    uint64_t src = uint64_t(be16(b, 6)) << 32 | be32(b, 8);
    const size_t P = 42;
    int engine = b[P + 2];
    int instrument = be16(b, P);

    auto addresses = [&](const std::map<uint16_t, uint32_t>& r) {
        std::string wrong;
        uint64_t pub_mac = uint64_t(view(r, R_PUB_MAC_HI) & 0xFFFF) << 32 | view(r, R_PUB_MAC_LO);
        uint64_t card_mac = uint64_t(view(r, R_CARD_MAC_HI) & 0xFFFF) << 32 | view(r, R_CARD_MAC_LO);
        if (dst != pub_mac) wrong += " destination-MAC";
        if (src != card_mac) wrong += " source-MAC";
        if (be32(b, 26) != view(r, R_CARD_IP)) wrong += " source-IP";
        if (be32(b, 30) != view(r, R_PUB_GROUP)) wrong += " destination-IP";
        if (be16(b, 34) != view(r, R_PUB_PORTS) >> 16) wrong += " source-port";
        if (be16(b, 36) != (view(r, R_PUB_PORTS) & 0xFFFF)) wrong += " destination-port";
        if (engine < c.engines && uint32_t(instrument) != (view(r, uint16_t(R_SUBSCRIBE + engine)) & 0xFFFF))
            wrong += " instrument";
        return wrong;
    };
    // The publisher takes the registers some time before the first byte, so
    // any register state of the last microsecond before it will do.
    std::map<uint16_t, uint32_t> before;
    for (auto it = history.begin(); it != history.end() && it->first + 1000.0 < p.pin_start; ++it)
        before = it->second;
    std::string bad = addresses(before);
    for (auto it = history.begin(); it != history.end() && !bad.empty(); ++it)
        if (it->first + 1000.0 >= p.pin_start && it->first <= p.pin_start && addresses(it->second).empty())
            bad.clear();
    if (be32(b, 30) == 0) bad += " destination-IP-0.0.0.0";
    if (be16(b, 12) != 0x0800) bad += " ethertype";
    if (b[14] != 0x45) bad += " version/IHL";
    if (be16(b, 16) != 264) bad += " IPv4-length";
    if (ip_id >= 0 && be16(b, 18) != uint16_t(ip_id + 1)) bad += " identification";
    ip_id = be16(b, 18);
    if (be16(b, 20) != 0x4000) bad += " flags";
    if (b[22] != 1) bad += " TTL";
    if (b[23] != 17) bad += " protocol";
    if (ip_sum(b, 14) != 0xFFFF) bad += " IPv4-checksum";
    if (be16(b, 38) != 244) bad += " UDP-length";
    if (be16(b, 40) != 0) bad += " UDP-checksum";
    int count = be16(b, P + 6);
    if (frame_count >= 0 && count != ((frame_count + 1) & 0xFFFF)) bad += " frame_count";
    frame_count = count;
    if (engine >= c.engines) bad += " engine";

    // publish_time against the first preamble byte, except for a frame
    // picked while the tx domain was in reset, whose time is near zero
    bool picked_in_reset = p.pin_start >= last_tx_reset && p.pin_start <= time_zero + PUBLISH_MAX_NS;
    double publish_offset = 1.0e18;
    for (double publish : pins_of(be64(b, P + 28)))
        if (std::fabs(p.pin_start - publish - 1000.0) < std::fabs(publish_offset - 1000.0))
            publish_offset = p.pin_start - publish;
    bool publish_inside = publish_offset >= PUBLISH_MIN_NS && publish_offset <= PUBLISH_MAX_NS;
    if (publish_inside)
        publish_offsets.push_back(publish_offset);
    if (!publish_inside && !picked_in_reset) {
        char text[120];
        std::snprintf(text, sizeof text, " publish_time (first byte %.1f ns after it)", publish_offset);
        bad += text;
    }
    check(bad.empty(), at, "published frame %d (engine %d):%s", number, engine, bad.c_str());
    if (engine >= c.engines)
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
    const std::vector<State>& lines = c.states[engine];
    int from = std::max(0, frame_index[engine]);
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
        for (int j = from; j < int(lines.size()) && near < 0; ++j)
            if (lines[j].slots == got.slots)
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
    frame_index[engine] = found;
    last_frame[engine] = number;
    p.engine = engine;
    p.line = found;

    const State& s = lines[found];
    if (s.kind == "APPLY" || s.kind == "REPLAY")
        check_arrival(s, be64(b, P + 20), at, number);
}

// ----------------------------------------------------------------------------
// Arrival time of the copy that passed
// ----------------------------------------------------------------------------
// arrival_time must lie in the window of section 7.3 after the last byte of
// a copy that the copy rule of case_files.h lets pass.
void Bench::check_arrival(const State& s, uint64_t arrival, double at, int number) {
    auto it = c.copies.find(s.feed_seq);
    if (it == c.copies.end()) {
        check(false, at, "published frame %d: feed_seq %" PRIu64 " has no copy on the feeds", number, s.feed_seq);
        return;
    }
    const std::vector<Copy>& copies = it->second;
    std::vector<bool> allowed = passing_copies(copies, s.session, ARRIVAL_JITTER_NS);
    int matched = -1;
    bool in_reset = false;
    double best = 1.0e18;
    std::string seen;
    for (size_t k = 0; k < copies.size(); ++k) {
        if (copies[k].session != s.session)
            continue;
        const Frame& f = c.frames[c.events[copies[k].event].frame];
        double start = f.pin_start >= 0.0 ? f.pin_start : origin + double(f.start);
        double pin = start + BYTE_NS * (9 + double(copies[k].last_index));
        // the counter is held at zero through a tx reset
        in_reset |= pin >= last_tx_reset - 1000.0 && pin <= time_zero + 1000.0;
        bool inside = false;
        for (double when : pins_of(arrival)) {
            double offset = when - pin;
            if (offset >= ARRIVAL_MIN_NS && offset <= ARRIVAL_MAX_NS && (matched < 0 || allowed[k])) {
                inside = true;
                best = offset;
            }
        }
        if (inside && (matched < 0 || allowed[k]))
            matched = int(k);
        char text[120];
        std::snprintf(text, sizeof text, "%s feed %c at %.3f us%s", seen.empty() ? "" : ",", "AB"[copies[k].feed],
                      case_of(pin) / 1000.0, allowed[k] ? " (may pass)" : "");
        seen += text;
    }
    bool good = matched >= 0 && allowed[matched];
    if (good)
        arrival_offsets.push_back(best);
    check(good || in_reset, at, "published frame %d: arrival_time of feed_seq %" PRIu64 " is %s, copies:%s",
          number, s.feed_seq, matched < 0 ? "the last byte of no copy" : "that of a copy that loses", seen.c_str());
}

// ----------------------------------------------------------------------------
// Timestamp to pin time
// ----------------------------------------------------------------------------
// A counter value may lie on any line whose span, widened by 1 us for the
// crossing of the write, holds it, and the caller takes the candidate that
// suits its window best.
std::vector<double> Bench::pins_of(uint64_t counter) const {
    std::vector<double> pins;
    if (time_lines.empty())
        pins.push_back(time_zero + double(counter));
    for (size_t k = 0; k < time_lines.size(); ++k) {
        const TimeLine& line = time_lines[k];
        double pin = line.pin + (double(counter) - line.counter) / line.slope;
        if (pin >= line.pin - 1000.0 && (k + 1 == time_lines.size() || pin <= time_lines[k + 1].pin + 1000.0))
            pins.push_back(pin);
    }
    if (pins.empty())
        pins.push_back(time_zero + double(counter));

    // a time taken before the last tx reset
    if (previous_zero >= 0.0 && previous_zero + double(counter) <= time_zero + 1000.0)
        pins.push_back(previous_zero + double(counter));
    return pins;
}

void Bench::time_step(double edge_ns, double add_ns, int32_t rate) {
    if (time_lines.empty())
        time_lines.push_back(TimeLine{time_zero, 0.0, 1.0});
    const TimeLine& last = time_lines.back();
    double counter = last.counter + (edge_ns - last.pin) * last.slope;
    time_lines.push_back(TimeLine{edge_ns, counter + add_ns, 1.0 + double(rate) / 4294967296.0 / 8.0});
}

// ----------------------------------------------------------------------------
// Engine probes
// ----------------------------------------------------------------------------
void Bench::probe(int e, const Book& book, double when) {
    if (e >= c.engines)
        return;
    if (book == probe_last[e])
        return;
    probe_last[e] = book;
    ++probe_seen[e];
    const std::vector<Book>& want = distinct[e];
    size_t j = probe_index[e];
    while (j < want.size() && want[j] != book)
        ++j;
    if (j < want.size()) {
        if (j > probe_index[e] + 1)
            probe_skipped[e] += long(j - probe_index[e] - 1);
        probe_index[e] = j;
        check(true, when, "");
        return;
    }
    size_t next = std::min(probe_index[e] + 1, want.size() - 1);
    int diff = 0;
    while (diff < SLOTS && want[next][diff] == book[diff])
        ++diff;
    check(false, case_of(when), "engine %d slots after a message differ from the model (state %zu of %zu, "
          "first differing slot %d: %08x/%u/%u, model %08x/%u/%u)", e, next, want.size(), diff,
          diff < SLOTS ? book[diff].price : 0, diff < SLOTS ? book[diff].qty : 0,
          diff < SLOTS ? book[diff].count : 0, diff < SLOTS ? want[next][diff].price : 0,
          diff < SLOTS ? want[next][diff].qty : 0, diff < SLOTS ? want[next][diff].count : 0);
}

// Each published status the engine takes must come later in its model
// lines than the last one seen. Recovering may stand for live or suspect
// after the end command, while the replay drains.
void Bench::status(int e, int value, double when) {
    if (e >= c.engines || origin < 0.0)
        return;
    const std::vector<State>& lines = c.states[e];
    size_t j = status_index[e];
    while (j < lines.size() &&
           !(lines[j].status == value || (value == 3 && lines[j].after_end && lines[j].status <= 1)))
        ++j;
    if (j < lines.size()) {
        status_index[e] = j;
        check(true, when, "");
        return;
    }
    check(false, case_of(when), "engine %d status changed to %d, which its model lines do not show after "
          "line %zu", e, value, status_index[e]);
}

// ----------------------------------------------------------------------------
// End of case
// ----------------------------------------------------------------------------
int Bench::drained(double when) {
    double now = case_of(when);
    if (now > double(last_event) + LIMIT_NS) {
        check(false, now, "time-out: case not drained %.1f us after its last event", LIMIT_NS / 1000.0);
    } else if (!(now > double(last_event) + DRAIN_NS / 4 && when > last_frame_end + DRAIN_NS / 2)) {
        return 0;
    }
    if (!final_queued) {
        final_queued = true;
        HostEvent h;
        h.due = 0;
        h.flags = 0;
        Transfer status{R_ENGINE_STATUS, true, std::vector<uint32_t>(c.engines, 0)};
        Transfer counters{R_COUNTERS, true, std::vector<uint32_t>(COUNTERS, 0)};
        h.transfers.push_back(status);
        h.transfers.push_back(counters);
        inserted.push_back(h);
    }
    return 1;
}

void Bench::finish(double when) {
    if (origin < 0.0)
        return;
    double now = case_of(when);
    for (int e = 0; e < c.engines; ++e) {
        const std::vector<State>& lines = c.states[e];
        const State& final_state = lines.back();
        if (last_frame[e] < 0) {
            bool initial = final_state.status == 2 && final_state.session == 0 &&
                           final_state.feed_seq == 0 && final_state.inst_seq == 0 &&
                           final_state.slots == Book(SLOTS);
            check(initial, now, "engine %d never published, model ends with status %d feed_seq %" PRIu64,
                  e, final_state.status, final_state.feed_seq);
        } else {
            const State& got = lines[frame_index[e]];
            bool same = got.status == final_state.status && got.session == final_state.session &&
                        got.feed_seq == final_state.feed_seq && got.inst_seq == final_state.inst_seq &&
                        got.slots == final_state.slots;
            check(same, now, "engine %d last frame (model line %d, status %d feed_seq %" PRIu64
                  ") is not the final state (status %d feed_seq %" PRIu64 ")", e, frame_index[e],
                  got.status, got.feed_seq, final_state.status, final_state.feed_seq);
        }
        if (engine_probes)
            check(probe_last[e] == final_state.slots, now, "engine %d slots at the end differ from the final state",
                  e);
        if (e < int(status_reads.size()))
            check(int(status_reads[e] & 3) == final_state.status, now,
                  "ENGINE_STATUS of engine %d reads %u, model %d", e, status_reads[e] & 3, final_state.status);
        else
            check(false, now, "ENGINE_STATUS of engine %d never read", e);
    }
    check_counters(now);
    measure(now);

    long probes = 0, skipped = 0;
    for (int e = 0; e < c.engines; ++e) {
        probes += probe_seen[e];
        skipped += probe_skipped[e];
    }
    auto range = [](const std::vector<double>& v, double& low, double& high) {
        low = v.empty() ? 0.0 : *std::min_element(v.begin(), v.end());
        high = v.empty() ? 0.0 : *std::max_element(v.begin(), v.end());
    };
    double a_low, a_high, p_low, p_high;
    range(arrival_offsets, a_low, a_high);
    range(publish_offsets, p_low, p_high);
    if (engine_probes)
        note("note %s: %zu frames published, %ld probed slot states, %ld model states not seen by the probe\n",
             case_name.c_str(), published.size(), probes, skipped);
    else
        note("note %s: %zu frames published, no engine probes in this image, slots checked in frames only\n",
             case_name.c_str(), published.size());
    note("offsets %s: arrival_time %.1f to %.1f ns after the message's last byte (%zu frames), first byte "
         "%.1f to %.1f ns after publish_time (%zu frames)\n", case_name.c_str(), a_low, a_high,
         arrival_offsets.size(), p_low, p_high, publish_offsets.size());
}

// The load cases carry no fault, so every record and duplicate is known.
void Bench::check_counters(double now) {
    if (counter_reads.size() != size_t(COUNTERS)) {
        check(false, now, "book counters not read (%zu words)", counter_reads.size());
        return;
    }
    note("counters %s: records A %u B %u, CRC errors A %u B %u, duplicates %u, gaps filled %u lost %u, "
         "frames published %u\n", case_name.c_str(), counter_reads[0], counter_reads[1], counter_reads[2],
         counter_reads[3], counter_reads[4], counter_reads[5], counter_reads[6], counter_reads[7]);
    // FRAMES_PUBLISHED restarts from zero at a book reset.
    size_t since = published.size() - published_before_reset + cut_by_tx;
    check(counter_reads[7] == uint32_t(since), now,
          "FRAMES_PUBLISHED reads %u, %zu frames seen on port C since the last book reset, cut ones included",
          counter_reads[7], since);
    // The two hold cases of review findings 24 and D3 run at full load but
    // lose a copy by design, so only their lag is judged.
    static const std::set<std::string> impaired_loads = {"load_fcs_wait_e11", "load_hold_skew_e11"};
    if (case_name.rfind("load", 0) != 0 || impaired_loads.count(case_name))
        return;
    uint32_t copies[2] = {0, 0};
    for (auto& entry : c.messages)
        for (const Message& m : entry.second)
            ++copies[m.feed];
    uint32_t distinct_numbers = uint32_t(c.messages.size());
    check(counter_reads[0] == copies[0] && counter_reads[1] == copies[1], now,
          "RECORDS_A/B read %u/%u, the feeds carried %u/%u", counter_reads[0], counter_reads[1], copies[0],
          copies[1]);
    check(counter_reads[2] == 0 && counter_reads[3] == 0, now, "CRC errors %u/%u on a clean load",
          counter_reads[2], counter_reads[3]);
    check(counter_reads[4] == copies[0] + copies[1] - distinct_numbers, now,
          "DUPLICATES reads %u, expected %u", counter_reads[4], copies[0] + copies[1] - distinct_numbers);
    check(counter_reads[6] == 0, now, "GAPS_LOST reads %u on a clean load", counter_reads[6]);

    // Offered rate of each feed over its longest run of frames sent back to
    // back at the 12-byte gap, first preamble byte to the end of the gap
    for (int f = 0; f < 2; ++f) {
        double best = 0.0;
        int best_frames = 0, best_messages = 0;
        size_t k = 0;
        std::vector<const Frame*> feed;
        std::vector<size_t> lengths;
        for (const Event& event : c.events)
            if (event.kind == "FRAME" && (event.args[0] == "B") == (f == 1)) {
                feed.push_back(&c.frames[event.frame]);
                lengths.push_back(event.bytes.size());
            }
        while (k < feed.size()) {
            size_t j = k;
            int messages = feed[k]->messages;
            while (j + 1 < feed.size() &&
                   feed[j + 1]->start <= feed[j]->start + uint64_t(BYTE_NS * (8 + lengths[j] + 12)))
                messages += feed[++j]->messages;
            double span = double(feed[j]->start - feed[k]->start) + BYTE_NS * (8 + lengths[j] + 12);
            if (j > k && messages / span > best) {
                best = messages / span;
                best_frames = int(j - k + 1);
                best_messages = messages;
            }
            k = j + 1;
        }
        if (best_frames > 0)
            note("rate %s: feed %c sent %d messages in %d frames back to back, %.3f million a second\n",
                 case_name.c_str(), 'A' + f, best_messages, best_frames, best * 1000.0);
    }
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

// The lag of an applied message runs from its last byte at the feed pins to
// the first preamble byte on port C of the first frame that holds it.
void Bench::measure(double now) {
    std::vector<std::vector<std::pair<int, double>>> frames(c.engines);
    for (const Published& p : published)
        if (p.engine >= 0)
            frames[p.engine].push_back(std::make_pair(p.line, p.pin_start));
    bool latency_case = case_name.rfind("latency", 0) == 0;
    double latency_limit = plus_ns("latency_limit_ns", LATENCY_LIMIT_NS);
    double lag_limit = plus_ns("lag_limit_ns", LAG_LIMIT_NS);
    bool load_case = case_name.rfind("load", 0) == 0 || case_name.find("sweep") != std::string::npos ||
                     case_name.find("burst") != std::string::npos;
    std::map<int, std::pair<double, double>> by_type;
    double worst = 0.0;
    long counted = 0;
    for (int e = 0; e < c.engines; ++e) {
        size_t f = 0;
        const std::vector<State>& lines = c.states[e];
        for (size_t j = 0; j < lines.size(); ++j) {
            if (lines[j].kind != "APPLY")
                continue;
            while (f < frames[e].size() && frames[e][f].first < int(j))
                ++f;
            if (f == frames[e].size())
                break;
            // the copy that the model applied ends at the line's time
            double arrival = origin + double(lines[j].time);
            int type = 0;
            auto it = c.messages.find(lines[j].feed_seq);
            if (it != c.messages.end()) {
                type = it->second.front().type;
                for (const Message& m : it->second)
                    if (m.last_byte == lines[j].time)
                        arrival = message_pin(m);
            }
            double lag = std::max(0.0, frames[e][f].second - arrival);
            worst = std::max(worst, lag);
            ++counted;
            auto& range = by_type[type];
            if (range.first == 0.0 || lag < range.first) range.first = lag;
            range.second = std::max(range.second, lag);
            if (latency_case)
                check(lag <= latency_limit, case_of(arrival), "latency of %s at feed_seq %" PRIu64 " is %.1f ns",
                      type_name(type), lines[j].feed_seq, lag);
        }
    }
    if (load_case)
        check(worst <= lag_limit && counted > 0, now, "lag under load %.3f us over %ld messages",
              worst / 1000.0, counted);
    note("measure %s: %ld messages, worst lag %.3f us\n", case_name.c_str(), counted, worst / 1000.0);
    for (auto& r : by_type)
        note("measure %s: %-8s lag %.3f to %.3f us\n", case_name.c_str(), type_name(r.first),
             r.second.first / 1000.0, r.second.second / 1000.0);
}

}  // namespace

// ============================================================================
// DPI entry points
// ============================================================================
extern "C" {

int r1_open(const char* path, int engines) { return bench.open(path, engines) ? 1 : 0; }

int r1_feed_next(long long* due, int* kind, int* feed, int* length, int* fcs_good, int* error_at,
                 int* preamble_error, int* value, int* tag) {
    int64_t when = 0;
    int got = bench.feed_next(&when, kind, feed, length, fcs_good, error_at, preamble_error, value, tag);
    *due = when;
    return got;
}

int r1_frame_byte(int index) {
    if (!bench.current_frame || index < 0 || index >= int(bench.current_frame->bytes.size()))
        return 0;
    return bench.current_frame->bytes[index];
}

void r1_frame_started(int feed, int tag, double when_ps) {
    // The rising edge that takes the first preamble nibble is half a byte
    // into the frame's first byte time.
    if (tag >= 0 && tag < int(bench.c.frames.size()) && bench.c.frames[tag].feed == feed)
        bench.c.frames[tag].pin_start = when_ps / 1000.0 - BYTE_NS / 2;
}

int r1_host_next(long long* due, int* flags, int* transfers) {
    int64_t when = 0;
    int got = bench.host_next(&when, flags, transfers);
    *due = when;
    return got;
}

int r1_host_transfer(int index, int* address, int* words) {
    const Transfer& t = bench.current_host.transfers.at(index);
    *address = int(t.address | (t.read ? READ_FLAG : 0) | (t.accept ? ACCEPT_FLAG : 0));
    *words = int(t.words.size());
    return 1;
}

int r1_host_word(int index, int word) { return int(bench.current_host.transfers.at(index).words.at(word)); }

void r1_host_done(int index, double edge_ps, double word_ps) {
    bench.host_done(index, edge_ps / 1000.0, word_ps / 1000.0);
}

void r1_host_read(int index, int word, int value) { bench.host_read(index, word, uint32_t(value)); }

void r1_origin(double when_ps) {
    bench.origin = when_ps / 1000.0;
    note("note %s: time zero of the case at %.3f us\n", case_name.c_str(), bench.origin / 1000.0);
}

// +time_shift_ns moves the bench's idea of the timestamp origin, so that the
// self-test can show the arrival and publish windows failing.
void r1_time_zero(double when_ps) {
    bench.previous_zero = bench.time_zero;
    bench.time_zero = when_ps / 1000.0 + plus_ns("time_shift_ns", 0.0);
    bench.time_lines.clear();
}

// a host write of RATE (add_ns 0) or of a phase step, from its request edge
void r1_time_step(double edge_ps, double add_ns, int rate) { bench.time_step(edge_ps / 1000.0, add_ns, rate); }

// A frame on port C cut by a tx reset may end in any way, and its IPv4
// identification and frame count are lost with it.
void r1_tx_reset(double when_ps) {
    bench.last_tx_reset = when_ps / 1000.0;
    bench.ip_id = -1;
    bench.frame_count = -1;
}

void r1_book_reset(double when_ps, int rising) { bench.book_reset(when_ps / 1000.0, rising != 0); }

void r1_pub_byte(int index, int value) {
    if (index == 0)
        bench.pub_bytes.clear();
    bench.pub_bytes.push_back(uint8_t(value));
}

void r1_pub_end(int length, int ending, double start_ps) { bench.pub_end(length, ending, start_ps / 1000.0); }

void r1_probe(int engine, const svBitVecVal* slots, double when_ps) {
    Book book(SLOTS);
    auto bits = [&](int low, int width) {
        uint64_t value = 0;
        for (int k = 0; k < width; ++k)
            value |= uint64_t(slots[(low + k) / 32] >> ((low + k) % 32) & 1) << k;
        return value;
    };
    for (int s = 0; s < SLOTS; ++s) {
        book[s].count = uint16_t(bits(80 * s, 16));
        book[s].qty = uint32_t(bits(80 * s + 16, 32));
        book[s].price = uint32_t(bits(80 * s + 48, 32));
    }
    bench.probe(engine, book, when_ps / 1000.0);
}

void r1_engine_probes(int present) { bench.engine_probes = present != 0; }

void r1_status(int engine, int status, double when_ps) { bench.status(engine, status, when_ps / 1000.0); }

void r1_check(int ok, const char* text, double when_ps) {
    check(ok != 0, bench.origin >= 0.0 ? bench.case_of(when_ps / 1000.0) : when_ps / 1000.0, "%s", text);
}

int r1_drained(double when_ps) { return bench.drained(when_ps / 1000.0); }

void r1_finish(double when_ps) {
    static bool done = false;
    if (done)
        return;
    done = true;
    bench.finish(when_ps / 1000.0);
    note("---- %s: %ld passed, %ld failed\n", case_name.c_str(), passes, fails);
}

int r1_passes() { return int(passes); }

int r1_fails() { return int(fails); }

void r1_note_fail(const char* text, double when_ps) { check(false, when_ps / 1000.0, "%s", text); }

}
