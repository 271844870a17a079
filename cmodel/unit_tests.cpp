// ============================================================================
// unit_tests.cpp  Unit tests of the book model
// ============================================================================
#include "obm.h"

#include <cstdio>
#include <cstring>
#include <sstream>
#include <tuple>
#include <algorithm>
#include <map>

using namespace obm;

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------

namespace {

int g_failures = 0;

void fail(const char* file, int line, const std::string& text)
{
    ++g_failures;
    std::printf("    %s:%d: %s\n", file, line, text.c_str());
}

#define CHECK(cond)                                                  \
    do {                                                             \
        if (!(cond))                                                 \
            fail(__FILE__, __LINE__, "CHECK(" #cond ")");            \
    } while (0)

#define CHECK_EQ(a, b)                                                                       \
    do {                                                                                     \
        const auto va = (a);                                                                 \
        const auto vb = (b);                                                                 \
        if (!(va == vb)) {                                                                   \
            std::ostringstream text;                                                         \
            text << #a " == " #b ", got " << (long long)(va) << " and " << (long long)(vb);  \
            fail(__FILE__, __LINE__, text.str());                                            \
        }                                                                                    \
    } while (0)

struct Test {
    const char* name;
    void (*body)();
    bool must_fail;
};

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

struct Register {
    Register(const char* name, void (*body)(), bool must_fail) { registry().push_back({name, body, must_fail}); }
};

#define TEST(name)                                       \
    void test_##name();                                  \
    Register register_##name(#name, test_##name, false); \
    void test_##name()

#define TEST_MUST_FAIL(name)                            \
    void test_##name();                                 \
    Register register_##name(#name, test_##name, true); \
    void test_##name()

// ----------------------------------------------------------------------------
// Message and record helpers
// ----------------------------------------------------------------------------

Message make(uint8_t type, uint16_t instrument, uint32_t inst_seq, uint32_t handle, int side, uint32_t price,
             uint32_t qty)
{
    Message m;
    m.type       = type;
    m.instrument = instrument;
    m.inst_seq   = inst_seq;
    m.handle     = handle;
    m.side       = uint8_t(side);
    m.price      = price;
    m.quantity   = qty;
    return m;
}

Message add(uint16_t i, uint32_t s, uint32_t h, int side, uint32_t price, uint32_t qty)
{
    return make(kAdd, i, s, h, side, price, qty);
}
Message modify(uint16_t i, uint32_t s, uint32_t h, int side, uint32_t price, uint32_t qty)
{
    return make(kModify, i, s, h, side, price, qty);
}
Message execute(uint16_t i, uint32_t s, uint32_t h, int side, uint32_t qty)
{
    return make(kExecute, i, s, h, side, 0, qty);
}
Message remove(uint16_t i, uint32_t s, uint32_t h, int side)
{
    return make(kDelete, i, s, h, side, 0, 0);
}

Record record(uint64_t seq, const Message& msg, int feed = 0, int64_t time = 0, uint16_t session = 1)
{
    Record r;
    r.session = session;
    r.seq     = seq;
    r.msg     = msg;
    r.size    = message_size(msg.type);
    r.feed    = feed;
    r.time    = time;
    return r;
}

// Card with instruments 10, 20 and 30 on engines 0, 1 and 2, in session 1
// adopted from its first message, so no sweep runs
struct CardBench {
    Params   params;
    Card     card{params};
    uint64_t seq = 1;

    CardBench()
    {
        card.subscribe(0, true, 10);
        card.subscribe(1, true, 20);
        card.subscribe(2, true, 30);
        card.adopt(1, 1, 0);
    }
    void feed(const Message& msg) { card.pass(record(seq++, msg)); }
    Status status(int e) const { return card.engine(e).status; }
    EngineView view(int e) const { return card.view(e); }
};

// Arbiter sink that keeps what it was given
struct Recorder : ArbiterSink {
    std::vector<uint64_t> passed;
    std::vector<std::pair<uint64_t, uint64_t>> lost;
    std::vector<uint16_t> sessions;
    std::vector<Record>   copies;
    void adopt(uint16_t, uint64_t, int64_t) override {}
    void new_session(uint16_t session, int64_t) override { sessions.push_back(session); }
    void pass(const Record& r) override
    {
        passed.push_back(r.seq);
        copies.push_back(r);
    }
    void gap_lost(uint64_t from, uint64_t to, int64_t) override { lost.push_back({from, to}); }
};

std::vector<uint64_t> range(uint64_t first, uint64_t last)
{
    std::vector<uint64_t> out;
    for (uint64_t s = first; s <= last; ++s)
        out.push_back(s);
    return out;
}

// ----------------------------------------------------------------------------
// Frame-level bench for whole-path cases
// ----------------------------------------------------------------------------

struct FrameBench {
    Params     params;
    FeedConfig feed[2] = {{0xEF010101, 30001}, {0xEF010102, 30002}};
    std::vector<Event> events;
    int64_t    free_at[2] = {0, 0};

    FrameBench()
    {
        for (int f = 0; f < 2; ++f) {
            Event g;
            g.kind = EventKind::kGroup;
            g.feed = f;
            g.a    = feed[f].group;
            g.b    = feed[f].port;
            events.push_back(g);
        }
    }
    void host(EventKind kind, int64_t time, uint64_t a = 0, uint64_t b = 0, uint64_t c = 0, uint64_t d = 0,
              uint64_t e = 0)
    {
        Event ev;
        ev.kind = kind;
        ev.time = time;
        ev.a = a, ev.b = b, ev.c = c, ev.d = d, ev.e = e;
        events.push_back(ev);
    }
    // Sends one packet on the feed at or after the time and returns its end.
    int64_t frame(int f, int64_t time, uint64_t seq, const std::vector<Message>& msgs, uint16_t session = 1)
    {
        Event ev;
        ev.kind  = EventKind::kFrame;
        ev.feed  = f;
        ev.time  = std::max(time, free_at[f]);
        ev.bytes = build_frame(feed[f], session, seq, msgs);
        free_at[f] = ev.time + 8 * (8 + int64_t(ev.bytes.size()) + 12);
        events.push_back(ev);
        return free_at[f];
    }
    void link(int f, int64_t time, bool up)
    {
        Event ev;
        ev.kind = EventKind::kLink;
        ev.feed = f;
        ev.time = time;
        ev.up   = up;
        events.push_back(ev);
    }
    void accept(int64_t time, bool on)
    {
        Event ev;
        ev.kind = EventKind::kAccept;
        ev.time = time;
        ev.up   = on;
        events.push_back(ev);
    }
    void reset_book(int64_t time)
    {
        Event ev;
        ev.kind = EventKind::kReset;
        ev.time = time;
        ev.name = "BOOK";
        events.push_back(ev);
    }
    // Flips a bit inside message k of the last frame and keeps its FCS good.
    void corrupt(size_t k)
    {
        std::vector<uint8_t>& bytes = events.back().bytes;
        size_t at = 58;
        for (size_t i = 0; i < k; ++i)
            at += size_t(message_size(bytes[at]));
        bytes[at + 12] ^= 1;
        bytes.resize(bytes.size() - 4);
        append_fcs(bytes);
    }
    RunResult run()
    {
        std::stable_sort(events.begin(), events.end(),
                         [](const Event& x, const Event& y) { return x.time < y.time; });
        for (size_t i = 0; i < events.size(); ++i)
            events[i].line = int(i + 1);
        return simulate(events, params);
    }
};

int owner(const Card& card, uint32_t handle)
{
    const Entry* entry = card.entry(handle);
    return entry && card.current(*entry) ? entry->engine : -1;
}

bool has_line(const RunResult& r, const std::string& prefix)
{
    for (const std::string& line : r.lines)
        if (line.compare(0, prefix.size(), prefix) == 0)
            return true;
    return false;
}

}  // namespace

// ----------------------------------------------------------------------------
// CRCs and wire format
// ----------------------------------------------------------------------------

TEST(crc16_check_value)
{
    const char* text = "123456789";
    CHECK_EQ(crc16(reinterpret_cast<const uint8_t*>(text), 9), 0x29B1);
}

TEST(crc32_check_value)
{
    const char* text = "123456789";
    CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
}

TEST(ipv4_checksum)
{
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
    CHECK_EQ(ip_checksum(header, 20), 0xB861);
}

TEST(message_round_trip)
{
    const Message m = add(513, 77, 0xABCDE, 1, 0x01020304, 0x0A0B0C);
    const std::vector<uint8_t> bytes = encode_message(m);
    CHECK_EQ(bytes.size(), 32u);
    CHECK_EQ(crc16(bytes.data(), 30), uint16_t(bytes[30] << 8 | bytes[31]));
    const Message back = decode_message(bytes.data());
    CHECK_EQ(back.instrument, 513);
    CHECK_EQ(back.inst_seq, 77u);
    CHECK_EQ(back.handle, 0xABCDEu);
    CHECK_EQ(back.price, 0x01020304u);
    CHECK_EQ(back.quantity, 0x0A0B0Cu);
    CHECK_EQ(back.side, 1);
    CHECK_EQ(message_size(kModify), 24);
    CHECK_EQ(message_size(kExecute), 16);
    CHECK_EQ(message_size(kDelete), 16);
    CHECK_EQ(message_size(0x58), 0);
}

TEST(frame_acceptance)
{
    const FeedConfig feed{0xEF010101, 30001};
    const std::vector<Message> msgs = {add(1, 1, 5, 0, 100, 10), execute(1, 2, 5, 0, 4), remove(1, 3, 5, 0)};
    std::vector<uint8_t> frame = build_frame(feed, 3, 1000, msgs);
    CHECK_EQ(frame.size(), size_t(42 + 16 + 32 + 16 + 16 + 4));

    ParsedFrame p = parse_frame(frame, feed);
    CHECK(p.accepted && p.packet_ok && p.fcs_ok);
    CHECK_EQ(p.session, 3);
    CHECK_EQ(p.records.size(), 3u);
    CHECK_EQ(p.records[2].seq, 1002u);
    CHECK_EQ(p.records[0].last_byte, 58 + 31);
    CHECK(p.records[0].crc_ok && p.records[1].crc_ok && p.records[2].crc_ok);

    // wrong port and group
    CHECK(!parse_frame(frame, FeedConfig{0xEF010101, 30002}).accepted);
    CHECK(!parse_frame(frame, FeedConfig{0xEF010102, 30001}).accepted);

    // message CRC, FCS left good
    std::vector<uint8_t> bad = frame;
    bad[58 + 32 + 12] ^= 0x01;
    bad.resize(bad.size() - 4);
    append_fcs(bad);
    p = parse_frame(bad, feed);
    CHECK(p.fcs_ok && p.records[0].crc_ok && !p.records[1].crc_ok && p.records[2].crc_ok);

    // header CRC
    bad = frame;
    bad[45] ^= 0x40;
    bad.resize(bad.size() - 4);
    append_fcs(bad);
    p = parse_frame(bad, feed);
    CHECK(p.accepted && !p.packet_ok && p.records.empty());

    // IPv4 checksum
    bad = frame;
    bad[22] ^= 0x01;
    CHECK(!parse_frame(bad, feed).accepted);

    // unknown type ends the packet
    bad = frame;
    bad[58 + 32] = 0x58;
    p = parse_frame(bad, feed);
    CHECK_EQ(p.records.size(), 1u);
    CHECK(!p.fcs_ok);

    // heartbeat padded to the minimum frame
    const std::vector<uint8_t> beat = build_frame(feed, 3, 1003, {});
    CHECK_EQ(beat.size(), 64u);
    p = parse_frame(beat, feed);
    CHECK(p.packet_ok && p.fcs_ok && p.count == 0 && p.records.empty());
}

// ----------------------------------------------------------------------------
// Arbiter
// ----------------------------------------------------------------------------

TEST(arbiter_duplicates_and_fill)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 100));
    arb.record(record(2, m, 0, 200));
    arb.record(record(1, m, 1, 300));
    arb.record(record(4, m, 0, 400));
    arb.record(record(5, m, 0, 500));
    CHECK(arb.gap_open());
    arb.record(record(2, m, 1, 600));
    arb.record(record(3, m, 1, 700));
    CHECK(!arb.gap_open());
    CHECK(sink.passed == range(1, 5));
    CHECK(sink.lost.empty());
}

TEST(arbiter_timeout_without_progress)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    arb.record(record(3, m, 0, 1000));
    arb.record(record(5, m, 0, 1100));
    CHECK_EQ(arb.deadline(), 1000 + params.gap_timeout_ns);

    // a slow fill that progresses restarts the timer
    arb.record(record(2, m, 1, 7500));
    CHECK_EQ(arb.deadline(), 7500 + params.gap_timeout_ns);
    arb.timeout(arb.deadline());
    CHECK(sink.passed == std::vector<uint64_t>({1, 2, 3, 5}));
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(4), uint64_t(5)));
    CHECK(!arb.gap_open());
}

TEST(arbiter_other_feed_down)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);

    // leader A goes down while lagging B can still fill
    arb.record(record(1, m, 0, 0));
    arb.record(record(3, m, 0, 100));
    arb.feed_down(0, 200);
    CHECK(sink.lost.empty());
    arb.record(record(1, m, 1, 300));
    arb.record(record(2, m, 1, 400));
    CHECK(sink.passed == range(1, 3));
    arb.feed_up(0, 500);

    // B down while A has a gap that only B could fill
    arb.feed_down(1, 600);
    arb.record(record(5, m, 0, 700));
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(4), uint64_t(5)));
    CHECK(sink.passed == std::vector<uint64_t>({1, 2, 3, 5}));
}

TEST(arbiter_fcs_withdraws_gap)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    Record r = record(3, m, 0, 100);
    r.frame  = 42;
    arb.record(r);
    CHECK(arb.gap_open());
    arb.frame_end(0, 42, false, 150);
    CHECK(!arb.gap_open());
    arb.record(record(2, m, 1, 200));
    arb.record(record(3, m, 1, 300));
    CHECK(sink.passed == range(1, 3));
    CHECK(sink.lost.empty());
}

TEST(arbiter_heartbeat_opens_gap)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    Record beat = record(4, m, 0, 100);
    beat.marker = true;
    arb.record(beat);
    CHECK(arb.gap_open());
    arb.timeout(arb.deadline());
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(2), uint64_t(4)));
    CHECK_EQ(arb.expected(), 4u);
}

TEST(arbiter_sessions)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(7, m, 0, 0, 5));
    arb.record(record(9, m, 0, 100, 5));
    arb.record(record(1, m, 0, 200, 6));
    CHECK(sink.sessions.empty());
    arb.record(record(3, m, 0, 300, 4));
    arb.record(record(8, m, 1, 400, 5));
    CHECK(sink.sessions == std::vector<uint16_t>({6}));
    CHECK(sink.passed == std::vector<uint64_t>({7, 8, 9, 1}));
    CHECK_EQ(arb.session(), 6);
    CHECK_EQ(arb.expected(), 2u);

    // serial arithmetic across the wrap
    Arbiter wrap(params, sink);
    wrap.record(record(1, m, 0, 0, 0xFFFF));
    wrap.record(record(1, m, 0, 100, 0x0000));
    CHECK_EQ(wrap.session(), 0);
}

// Each feed's queue holds gap_buffer_records entries. The gap is lost as
// soon as a queue is full, so the next record finds room again.
TEST(arbiter_buffer_full)
{
    Params params;
    params.gap_buffer_records = 2;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    arb.record(record(3, m, 0, 100));
    CHECK(sink.lost.empty());
    CHECK_EQ(arb.queued(0), 1);
    arb.record(record(4, m, 0, 200));
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(2), uint64_t(3)));
    CHECK(sink.passed == std::vector<uint64_t>({1, 3, 4}));
    arb.record(record(5, m, 0, 300));
    CHECK(sink.passed == std::vector<uint64_t>({1, 3, 4, 5}));
    CHECK_EQ(arb.full_drops(), 0);
    CHECK_EQ(arb.expected(), 6u);
}

// The queues are counted per feed, as the RTL counts them. A's held record
// and B's released one leave both queues with room, and a heartbeat takes
// an entry like a record.
TEST(arbiter_buffer_full_per_feed)
{
    Params params;
    params.gap_buffer_records = 2;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    arb.record(record(3, m, 0, 100));
    arb.record(record(2, m, 1, 150));
    CHECK_EQ(arb.queued(0), 0);
    CHECK_EQ(arb.queued(1), 0);
    CHECK(sink.passed == range(1, 3));

    Record beat = record(7, m, 0, 400);
    beat.marker = true;
    arb.record(beat);
    arb.record(record(4, m, 1, 450));
    CHECK_EQ(arb.queued(0), 1);
    arb.record(record(7, m, 0, 500));
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(5), uint64_t(7)));
    CHECK(sink.passed == std::vector<uint64_t>({1, 2, 3, 4, 7}));
    CHECK_EQ(arb.queued(0), 0);
}

// Both feeds lost 2. B's copies of 3 and 4 arrive while A's wait
// uncommitted, and the gap is lost because neither feed can fill it. A's
// frame then ends bad, but B's copies must still be held for B's FCS.
TEST(tc_arbiter_duplicate_of_pending)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    for (uint64_t seq : {3, 4}) {
        Record r = record(seq, m, 0, 100 + int64_t(seq));
        r.frame  = 10;
        arb.record(r);
    }
    for (uint64_t seq : {3, 4}) {
        Record r = record(seq, m, 1, 200 + int64_t(seq));
        r.frame  = 20;
        arb.record(r);
    }
    CHECK_EQ(arb.queued(1), 2);
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(2), uint64_t(3)));

    arb.frame_end(0, 10, false, 300);
    CHECK_EQ(arb.withdrawn(), 0);
    CHECK_EQ(arb.buffered(), 2u);
    CHECK_EQ(arb.queued(0), 0);
    CHECK(sink.passed == range(1, 1));
    arb.frame_end(1, 20, true, 400);
    CHECK(sink.passed == std::vector<uint64_t>({1, 3, 4}));
}

// A record at E passes on its own CRC, although the other feed's copy
// waits uncommitted for its FCS.
TEST(arbiter_copy_at_expected_passes)
{
    Params   params;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    for (uint64_t seq : {3, 4}) {
        Record r = record(seq, m, 0, 100 + int64_t(seq));
        r.frame  = 10;
        arb.record(r);
    }
    for (uint64_t seq : {2, 3, 4}) {
        Record r = record(seq, m, 1, 200 + int64_t(seq));
        r.frame  = 20;
        arb.record(r);
    }
    CHECK(sink.passed == range(1, 4));
    CHECK_EQ(arb.buffered(), 0u);
    arb.frame_end(0, 10, false, 300);
    arb.frame_end(1, 20, false, 400);
    CHECK(sink.passed == range(1, 4));
    CHECK(sink.lost.empty());
}

// The records of one open frame fill the buffer. The next record of that
// frame is dropped and the gap lost, so the frame end can still arrive and
// commit what was held.
TEST(tc_arbiter_buffer_full_of_open_frame)
{
    Params params;
    params.gap_buffer_records = 2;
    Recorder sink;
    Arbiter  arb(params, sink);
    const Message m = add(1, 1, 1, 0, 1, 1);
    arb.record(record(1, m, 0, 0));
    for (uint64_t seq : {3, 4, 5}) {
        Record r = record(seq, m, 0, 100 + int64_t(seq));
        r.frame  = 10;
        arb.record(r);
    }
    CHECK_EQ(arb.full_drops(), 1);
    CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(2), uint64_t(3)));
    CHECK(sink.passed == range(1, 1));

    arb.frame_end(0, 10, true, 200);
    CHECK(sink.passed == std::vector<uint64_t>({1, 3, 4}));
    Record r = record(5, m, 1, 300);
    r.frame  = 20;
    arb.record(r);
    CHECK(sink.passed == std::vector<uint64_t>({1, 3, 4, 5}));
    CHECK_EQ(arb.buffered(), 0u);
}

// A leads, its copy of 2 fails its CRC, so 3 and 4 wait in the buffer when
// its link drops in the middle of 5. B lost the same packet on the way.
// The cut frame must end bad, or 3 and 4 block the stream for good.
TEST(tc_arbiter_link_drop_mid_frame)
{
    FrameBench b;
    b.host(EventKind::kSub, 0, 0, 1, 10);
    b.frame(0, 1000, 1, {add(10, 1, 1, 0, 100, 5)});
    b.frame(1, 1300, 1, {add(10, 1, 1, 0, 100, 5)});
    const std::vector<Message> others = {add(99, 1, 11, 0, 7, 1), add(99, 2, 12, 0, 7, 1),
                                         add(99, 3, 13, 0, 7, 1), add(99, 4, 14, 0, 7, 1)};
    b.frame(0, 3000, 2, others);
    b.corrupt(0);
    b.link(0, 3000 + 8 * (9 + 58 + 3 * 32 + 16), false);
    b.link(0, 30000, true);
    b.frame(1, 6000, 6, {add(10, 2, 2, 0, 101, 5)});
    const RunResult r = b.run();

    CHECK(r.hazards.empty());
    CHECK_EQ(r.cut_frames, 1);
    CHECK_EQ(r.withdrawn, 2);
    CHECK_EQ(r.lost_gaps, 1);
    CHECK_EQ(r.final_views[0].status, kLive);
    CHECK_EQ(r.final_views[0].feed_seq, 6u);
    CHECK_EQ(r.final_views[0].bid[0].price, 101u);
}

TEST(arbiter_lost_gap_jumps_to_uncommitted)
{
    for (int good = 0; good < 2; ++good) {
        Params   params;
        Recorder sink;
        Arbiter  arb(params, sink);
        const Message m = add(1, 1, 1, 0, 1, 1);
        arb.record(record(1, m, 0, 0));
        Record r = record(3, m, 0, 100);
        r.frame  = 10;
        arb.record(r);
        arb.timeout(arb.deadline());
        CHECK(sink.lost.size() == 1 && sink.lost[0] == std::make_pair(uint64_t(2), uint64_t(3)));
        CHECK_EQ(arb.expected(), 3u);
        CHECK(sink.passed == range(1, 1));
        CHECK(!arb.gap_open());

        arb.frame_end(0, 10, good, 9000);
        if (!good) {
            CHECK(sink.passed == range(1, 1));
            arb.record(record(3, m, 1, 9500));
        }
        CHECK(sink.passed == std::vector<uint64_t>({1, 3}));
    }
}

TEST(arbiter_session_waits_for_commit)
{
    for (int good = 0; good < 2; ++good) {
        Params   params;
        Recorder sink;
        Arbiter  arb(params, sink);
        const Message m = add(1, 1, 1, 0, 1, 1);
        arb.record(record(1, m, 0, 0, 5));
        Record r = record(1, m, 0, 100, 6);
        r.frame  = 10;
        arb.record(r);
        CHECK(sink.sessions.empty());
        arb.frame_end(0, 10, good, 200);
        if (good) {
            CHECK(sink.sessions == std::vector<uint16_t>({6}));
            CHECK(sink.passed == std::vector<uint64_t>({1, 1}));
        } else {
            CHECK(sink.sessions.empty());
            CHECK_EQ(arb.withdrawn(), 1);
        }
    }
}

// ----------------------------------------------------------------------------
// Hold limit
// ----------------------------------------------------------------------------

namespace {

// Drives timed records into an arbiter, runs its deadlines in between and
// keeps how long each passed number was held since its first copy.
struct HoldBench : ArbiterSink {
    Params  params;
    Arbiter arb{params, *this};
    int64_t now = 0;
    std::vector<std::pair<uint64_t, uint64_t>> lost;
    std::map<uint64_t, int64_t> first_seen;
    std::map<uint64_t, int64_t> held;
    std::vector<int64_t> deadlines;

    void adopt(uint16_t, uint64_t, int64_t) override {}
    void new_session(uint16_t, int64_t) override {}
    void pass(const Record& r) override { held[r.seq] = now - first_seen[r.seq]; }
    void gap_lost(uint64_t from, uint64_t to, int64_t) override { lost.push_back({from, to}); }

    void run_until(int64_t time)
    {
        while (arb.next_deadline() != INT64_MAX && arb.next_deadline() <= time) {
            now = arb.next_deadline();
            deadlines.push_back(now);
            arb.timeout(now);
        }
        now = time;
    }
    void record(uint64_t seq, int feed, int64_t time, int64_t frame = -1)
    {
        run_until(time);
        if (!first_seen.count(seq))
            first_seen[seq] = time;
        Record r;
        r.session = 1;
        r.seq     = seq;
        r.msg     = remove(1, uint32_t(seq), 1, 0);
        r.size    = 16;
        r.feed    = feed;
        r.frame   = frame;
        r.time    = time;
        arb.record(r);
    }
    void frame_end(int feed, int64_t frame, bool good, int64_t time)
    {
        run_until(time);
        arb.frame_end(feed, frame, good, time);
    }
    int64_t worst() const
    {
        int64_t most = 0;
        for (const auto& h : held)
            most = std::max(most, h.second);
        return most;
    }
};

}  // namespace

// Review finding D3. B runs 6.7 us behind A, A loses 10 and 11, and B
// loses the packet from 11 to 100. B's 10 restarts the gap timer at 8.0 us,
// so without the hold limit A's 12 waits for the timeout at 15.0 us, 13.4 us
// in all. B then stays silent, so it never shows that it has passed 11.
TEST(tc_arbiter_hold_limit_skew)
{
    HoldBench b;
    std::vector<std::tuple<int64_t, uint64_t, int>> arrivals;
    for (uint64_t seq = 1; seq <= 120; ++seq) {
        if (seq != 10 && seq != 11)
            arrivals.emplace_back(130 * int64_t(seq), seq, 0);
        if (seq < 11 || seq > 100)
            arrivals.emplace_back(130 * int64_t(seq) + 6700, seq, 1);
    }
    std::sort(arrivals.begin(), arrivals.end());
    for (const auto& a : arrivals)
        b.record(std::get<1>(a), std::get<2>(a), std::get<0>(a));
    b.run_until(INT64_MAX - 1);

    CHECK(b.lost.size() == 1 && b.lost[0] == std::make_pair(uint64_t(11), uint64_t(12)));
    CHECK(!b.deadlines.empty() && b.deadlines.front() == 130 * 12 + b.params.hold_limit_ns);
    CHECK_EQ(b.held.size(), 119u);
    CHECK_EQ(b.worst(), b.params.hold_limit_ns);
}

// Review finding 24. Both feeds lose 2, the first message of a full frame,
// with A 1 us ahead. The gap is lost when B's 3 shows that neither feed can
// fill it, and E moves to 3, which waits uncommitted for A's FCS at 12.0 us
// unless the hold limit passes it on its own CRC. Records forced out before
// a bad FCS stand.
TEST(tc_arbiter_fcs_wait)
{
    for (int good = 0; good < 2; ++good) {
        HoldBench b;
        std::vector<std::tuple<int64_t, uint64_t, int>> arrivals = {{0, 1, 0}, {50, 1, 1}};
        for (uint64_t seq = 3; seq <= 92; ++seq)
            for (int feed = 0; feed < 2; ++feed)
                arrivals.emplace_back(100 + 1000 * feed + 130 * int64_t(seq - 3), seq, feed);
        std::sort(arrivals.begin(), arrivals.end());
        for (const auto& a : arrivals)
            b.record(std::get<1>(a), std::get<2>(a), std::get<0>(a), std::get<1>(a) == 1 ? -1 : 10 + 10 * std::get<2>(a));
        b.frame_end(0, 10, good, 12000);
        b.frame_end(1, 20, true, 13000);
        b.run_until(INT64_MAX - 1);

        CHECK(b.lost.size() == 1 && b.lost[0] == std::make_pair(uint64_t(2), uint64_t(3)));
        CHECK(!b.deadlines.empty() && b.deadlines.front() == 100 + b.params.hold_limit_ns);
        CHECK_EQ(b.held.size(), 91u);
        CHECK_EQ(b.held[3], b.params.hold_limit_ns);
        // after a bad FCS on A the hold runs from B's copy, 1 us later
        CHECK(b.worst() <= b.params.hold_limit_ns + (good ? 0 : 1000));
        CHECK(b.arb.forced() >= 14);
        CHECK_EQ(b.arb.buffered(), 0u);
    }
}

// ----------------------------------------------------------------------------
// Engine levels
// ----------------------------------------------------------------------------

TEST(engine_levels)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 5));
    b.feed(add(10, 2, 2, 0, 100, 7));
    CHECK_EQ(b.view(0).bid[0].qty, 12u);
    CHECK_EQ(b.view(0).bid[0].count, 2);

    // same price keeps the count, a new price moves the order
    b.feed(modify(10, 3, 1, 0, 100, 3));
    CHECK_EQ(b.view(0).bid[0].qty, 10u);
    CHECK_EQ(b.view(0).bid[0].count, 2);
    b.feed(modify(10, 4, 1, 0, 102, 3));
    CHECK_EQ(b.view(0).bid[0].price, 102u);
    CHECK_EQ(b.view(0).bid[1].qty, 7u);
    CHECK_EQ(b.view(0).bid[1].count, 1);

    // partial and full execution
    b.feed(execute(10, 5, 2, 0, 4));
    CHECK_EQ(b.view(0).bid[1].qty, 3u);
    b.feed(execute(10, 6, 2, 0, 3));
    CHECK(b.view(0).bid[1].price == 0);
    CHECK(b.card.entry(2) == nullptr);

    // eleven ask levels, best first, the eleventh refills
    uint32_t s = 7;
    for (uint32_t p = 0; p < 11; ++p)
        b.feed(add(10, s++, 100 + p, 1, 300 - 2 * p, 1));
    CHECK_EQ(b.view(0).ask[0].price, 280u);
    CHECK_EQ(b.view(0).ask[9].price, 298u);
    b.feed(remove(10, s++, 110, 1));
    CHECK_EQ(b.view(0).ask[0].price, 282u);
    CHECK_EQ(b.view(0).ask[9].price, 300u);
    CHECK_EQ(b.status(0), kLive);
}

// ----------------------------------------------------------------------------
// Status transitions
// ----------------------------------------------------------------------------

TEST(status_power_up_and_session)
{
    Params params;
    Card   card(params);
    card.subscribe(0, true, 10);
    CHECK_EQ(card.engine(0).status, kStale);
    card.pass(record(1, add(10, 1, 1, 0, 100, 5)));
    CHECK(card.view(0).bid[0].price == 0);
    card.new_session(1, 0);
    CHECK_EQ(card.engine(0).status, kLive);
    card.pass(record(1, add(10, 1, 1, 0, 100, 5)));
    CHECK(card.entry(1) && card.current(*card.entry(1)));

    // a new session leaves the entry in the table but absent until swept
    card.set_time(1000);
    card.new_session(2, 1000);
    CHECK_EQ(card.engine(0).status, kLive);
    CHECK(card.view(0).bid[0].price == 0);
    CHECK(card.entry(1) && !card.current(*card.entry(1)));
    CHECK(card.sweeping());
    card.set_time(1000 + params.sweep_ns);
    CHECK(!card.sweeping());
    CHECK(card.entry(1) == nullptr);
}

TEST(status_adopt_mid_session)
{
    Params params;
    Card   card(params);
    card.subscribe(0, true, 10);
    card.adopt(1, 500, 0);
    CHECK_EQ(card.engine(0).status, kStale);
    card.adopt(1, 1, 0);
    CHECK_EQ(card.engine(0).status, kLive);
}

TEST(status_live_to_suspect_and_back)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 5));
    b.card.gap_lost(2, 3, 0);
    CHECK_EQ(b.status(0), kSuspect);
    CHECK_EQ(b.status(1), kSuspect);
    b.seq = 3;
    b.feed(add(10, 2, 2, 0, 101, 5));
    CHECK_EQ(b.status(0), kLive);
    b.feed(add(20, 3, 3, 0, 101, 5));
    CHECK_EQ(b.status(1), kStale);
    CHECK(b.view(1).bid[0].price == 0);
    b.card.pass(record(20, add(30, 1, 4, 0, 1, 1)));
    b.card.gap_lost(21, 22, 0);
    b.card.pass(record(22, remove(30, 2, 99, 0)));
    CHECK_EQ(b.status(2), kStale);
}

TEST(status_live_faults)
{
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(add(10, 3, 2, 0, 100, 5));
        CHECK_EQ(b.status(0), kStale);
        CHECK_EQ(b.view(0).inst_seq, 1u);
    }
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.card.inject_ecc(1, 2);
        b.feed(execute(10, 2, 1, 0, 1));
        CHECK_EQ(b.status(0), kStale);
        CHECK(b.card.entry(1) == nullptr);
    }
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.card.inject_ecc(1, 1);
        b.feed(execute(10, 2, 1, 0, 1));
        CHECK_EQ(b.status(0), kLive);
        CHECK_EQ(b.view(0).bid[0].qty, 4u);
    }
    {
        CardBench b;
        b.feed(remove(10, 1, 7, 0));
        CHECK_EQ(b.status(0), kStale);
    }
    {
        CardBench b;
        b.feed(add(10, 1, kHandles, 0, 100, 5));
        CHECK_EQ(b.status(0), kStale);
    }
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(add(10, 2, 1, 0, 101, 5));
        CHECK_EQ(b.status(0), kStale);
    }
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(execute(10, 2, 1, 0, 6));
        CHECK_EQ(b.status(0), kStale);
    }
    {
        CardBench b;
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(remove(10, 2, 1, 1));
        CHECK_EQ(b.status(0), kStale);
    }
}

TEST(status_overflow_list_full)
{
    Params params;
    params.overflow_levels = 4;
    Card card(params);
    card.subscribe(0, true, 10);
    card.ladder_base(0, 0, 1000);
    card.new_session(1, 0);
    uint64_t seq = 1;
    uint32_t s   = 1;

    // ten slots in the window, then four deep levels below it
    for (uint32_t p = 0; p < 10; ++p)
        card.pass(record(seq++, add(10, s++, p + 1, 0, 2000 - p, 1)));
    for (uint32_t p = 0; p < 4; ++p)
        card.pass(record(seq++, add(10, s++, p + 20, 0, 900 - p, 1)));
    CHECK_EQ(card.engine(0).status, kLive);

    // a deep level inside the window does not count
    card.pass(record(seq++, add(10, s++, 100, 0, 1500, 1)));
    CHECK_EQ(card.engine(0).status, kLive);
    card.pass(record(seq++, add(10, s++, 101, 0, 500, 1)));
    CHECK_EQ(card.engine(0).status, kStale);
    CHECK_EQ(card.view(0).feed_seq, seq - 1);
}

// Out-of-window asks on both sides of the window, 64 below the slots
TEST(status_overflow_store_both_ends)
{
    Params params;
    Card card(params);
    std::vector<std::string> kinds;
    card.set_writers([&](const char* kind, int64_t, const EngineView&) { kinds.push_back(kind); }, nullptr);
    card.subscribe(0, true, 10);
    card.ladder_base(0, 1, 100000);
    card.new_session(1, 0);
    uint64_t seq = 1;
    uint32_t s   = 1;
    auto ask = [&](uint32_t handle, uint32_t price) { card.pass(record(seq++, add(10, s++, handle, 1, price, 1))); };
    CHECK_EQ(params.overflow_levels, 64);

    // 40 better than the window, ten of them in the slots, 34 worse
    for (uint32_t k = 0; k < 40; ++k)
        ask(k + 1, 99999 - k);
    for (uint32_t k = 0; k < 34; ++k)
        ask(k + 100, 140000 + k);
    ask(200, 110000);
    CHECK_EQ(card.engine(0).status, kLive);

    // a store level that moves into the slots frees its place
    card.pass(record(seq++, remove(10, s++, 40, 1)));
    ask(201, 150000);
    CHECK_EQ(card.engine(0).status, kLive);

    // the 65th turns the side stale after the message is shown applied
    kinds.clear();
    ask(202, 90000);
    CHECK_EQ(card.engine(0).status, kStale);
    CHECK_EQ(card.view(0).feed_seq, seq - 1);
    CHECK_EQ(card.view(0).ask[0].price, 90000u);
    CHECK(kinds == std::vector<std::string>({"APPLY", "STATUS"}));
}

TEST(status_stale_and_suspect_begin)
{
    CardBench b;
    b.feed(add(10, 2, 1, 0, 100, 5));
    CHECK_EQ(b.status(0), kStale);
    b.card.gap_lost(2, 3, 0);
    CHECK_EQ(b.status(0), kStale);
    CHECK_EQ(b.status(1), kSuspect);
    CHECK_EQ(b.status(2), kSuspect);
    b.card.begin(0);
    CHECK_EQ(b.status(0), kRecovering);
    CHECK_EQ(b.status(1), kRecovering);
    CHECK_EQ(b.status(2), kRecovering);
}

TEST(status_recovering_exits)
{
    // drains with and without a lost gap, live added by the host
    {
        CardBench b;
        b.card.begin(0x3);
        CHECK_EQ(b.status(0), kRecovering);
        CHECK_EQ(b.status(2), kLive);
        b.card.end(0);
        CHECK_EQ(b.status(0), kLive);
        CHECK_EQ(b.status(1), kLive);
    }
    {
        CardBench b;
        b.card.begin(0x1);
        b.card.gap_lost(1, 2, 0);
        CHECK_EQ(b.status(0), kRecovering);
        b.card.end(0);
        CHECK_EQ(b.status(0), kSuspect);
    }
    // ring overflow
    {
        CardBench b;
        b.params.ring_records = 2;
        b.card.begin(0x3);
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(add(20, 1, 2, 0, 100, 5));
        CHECK_EQ(b.status(0), kRecovering);
        b.feed(add(10, 2, 3, 0, 100, 5));
        CHECK_EQ(b.status(0), kStale);
        CHECK_EQ(b.status(1), kStale);
        CHECK(!b.card.recovery_active());
    }
    // a record outside the arrival-time window overflows the ring
    {
        CardBench b;
        const int64_t first = 5000000000;
        b.card.begin(0x3);
        b.card.pass(record(b.seq++, add(10, 1, 1, 0, 100, 5), 0, first));
        b.card.pass(record(b.seq++, add(20, 1, 2, 0, 100, 5), 0, first - 1048576));
        b.card.pass(record(b.seq++, add(20, 2, 3, 0, 100, 5), 0, first + 4293918719));
        CHECK_EQ(b.status(0), kRecovering);
        b.card.pass(record(b.seq++, add(10, 2, 4, 0, 100, 5), 0, first + 4293918720));
        CHECK_EQ(b.status(0), kStale);
        CHECK_EQ(b.status(1), kStale);
        CHECK(!b.card.recovery_active());
    }
    {
        CardBench b;
        const int64_t first = 9000000000;
        b.card.begin(0x1);
        b.card.pass(record(b.seq++, add(10, 1, 1, 0, 100, 5), 0, first));
        b.card.pass(record(b.seq++, add(10, 2, 2, 0, 100, 5), 0, first - 1048577));
        CHECK_EQ(b.status(0), kStale);
    }
    // fault during replay
    {
        CardBench b;
        b.card.begin(0x1);
        b.feed(add(10, 1, 1, 0, 100, 5));
        b.feed(add(10, 3, 2, 0, 100, 5));
        b.card.end(0);
        CHECK_EQ(b.status(0), kStale);
        CHECK_EQ(b.view(0).inst_seq, 1u);
    }
    // begin refused while a recovery runs
    {
        CardBench b;
        b.card.begin(0x1);
        b.card.begin(0x2);
        CHECK_EQ(b.status(1), kLive);
        CHECK_EQ(b.card.counters().refused, 1);
    }
}

TEST(recovery_replay_and_floor)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 5));
    b.feed(add(10, 3, 2, 0, 101, 5));
    CHECK_EQ(b.status(0), kStale);
    b.card.begin(0);
    b.feed(add(10, 4, 3, 1, 200, 7));   // seq 3, inside the snapshot
    b.feed(execute(10, 5, 3, 1, 2));    // seq 4, after it
    b.card.snapshot_sequence(10, 4);
    b.card.snapshot_add(10, 1, 0, 100, 5);
    b.card.snapshot_add(10, 2, 0, 101, 5);
    b.card.snapshot_add(10, 3, 1, 200, 7);
    b.card.end(3);
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.view(0).ask[0].qty, 5u);
    CHECK_EQ(b.view(0).feed_seq, 4u);
    CHECK_EQ(b.view(0).inst_seq, 5u);
    b.card.pass(record(3, add(10, 4, 3, 1, 200, 7)));
    CHECK_EQ(b.view(0).ask[0].qty, 5u);
    CHECK_EQ(b.status(0), kLive);
}

// ----------------------------------------------------------------------------
// Handle reuse
// ----------------------------------------------------------------------------

TEST(reuse_live_add_on_recovering_entry)
{
    CardBench b;
    b.card.begin(0x1);
    b.card.snapshot_add(10, 7, 0, 100, 5);
    CHECK_EQ(b.view(0).bid[0].qty, 5u);
    b.feed(add(20, 1, 7, 1, 300, 9));
    CHECK(b.view(0).bid[0].price == 0);
    CHECK_EQ(owner(b.card, 7), 1);
    CHECK_EQ(b.view(1).ask[0].qty, 9u);
}

TEST(reuse_snapshot_on_live_entry_skipped)
{
    CardBench b;
    b.feed(add(20, 1, 7, 1, 300, 9));
    b.card.begin(0x1);
    b.card.snapshot_add(10, 7, 0, 100, 5);
    CHECK(b.view(0).bid[0].price == 0);
    CHECK_EQ(owner(b.card, 7), 1);
}

TEST(reuse_snapshot_on_stale_entry_taken)
{
    CardBench b;
    b.feed(add(20, 1, 7, 1, 300, 9));
    b.feed(add(20, 5, 8, 1, 301, 9));
    CHECK_EQ(b.status(1), kStale);
    b.card.begin(0x1);
    // engine 1 is stale, so it joins the set and its entries become absent
    CHECK_EQ(b.status(1), kRecovering);
    b.card.snapshot_add(10, 7, 0, 100, 5);
    CHECK_EQ(owner(b.card, 7), 0);

    // a stale owner that is outside the set keeps its book but loses the handle
    CardBench c;
    c.card.begin(0x1);
    c.feed(add(20, 1, 7, 1, 300, 9));
    c.feed(add(20, 5, 8, 1, 301, 9));
    CHECK_EQ(c.status(1), kStale);
    c.card.snapshot_add(10, 7, 0, 100, 5);
    CHECK_EQ(owner(c.card, 7), 0);
    CHECK_EQ(c.view(1).ask[0].qty, 9u);
    CHECK_EQ(c.view(0).bid[0].qty, 5u);
}

TEST(reuse_replay_absent_or_foreign_skipped)
{
    CardBench b;
    b.card.begin(0x1);
    b.feed(remove(10, 1, 50, 0));       // absent at replay
    b.feed(add(20, 1, 60, 0, 90, 1));   // live, takes 60
    b.feed(execute(10, 2, 60, 0, 1));   // 60 is another instrument's at replay
    b.feed(add(10, 3, 61, 1, 200, 4));
    b.card.end(0);
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.view(0).inst_seq, 3u);
    CHECK_EQ(b.view(0).ask[0].qty, 4u);
    CHECK_EQ(b.view(1).bid[0].qty, 1u);
    CHECK_EQ(b.card.counters().skipped, 2);
}

TEST(reuse_live_add_on_suspect_entry)
{
    CardBench b;
    b.feed(add(20, 1, 7, 1, 300, 9));
    b.card.gap_lost(2, 3, 0);
    b.seq = 3;
    b.feed(add(10, 1, 7, 0, 100, 5));
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.status(1), kStale);
    CHECK_EQ(owner(b.card, 7), 0);
}

// During a recovery of i (10), j's (20) delete of h and i's add of h are lost
// in one gap, so j is suspect and still holds h when i's snapshot add comes.
TEST(tc_recovery_snapshot_meets_suspect)
{
    CardBench b;
    b.feed(add(20, 1, 7, 1, 300, 9));    // seq 1, j owns h
    b.feed(add(10, 2, 8, 0, 100, 5));    // seq 2, i jumps and turns stale
    CHECK_EQ(b.status(0), kStale);
    b.card.begin(0);
    CHECK_EQ(b.status(1), kLive);
    b.card.gap_lost(3, 5, 0);            // j's delete and i's add of h
    CHECK_EQ(b.status(1), kSuspect);
    b.card.snapshot_sequence(10, 3);
    b.card.snapshot_add(10, 8, 0, 100, 5);
    b.card.snapshot_add(10, 7, 0, 99, 4);
    CHECK_EQ(owner(b.card, 7), 0);
    CHECK_EQ(b.status(1), kStale);
    b.card.end(4);
    CHECK_EQ(b.status(0), kSuspect);
    CHECK_EQ(b.view(0).bid[1].price, 99u);
    CHECK_EQ(b.view(0).bid[1].qty, 4u);
}

// Both instruments recover and the snapshot gives h to i (10). i's delete of
// h after N is lost, and j's (20) add of h waits in the ring.
TEST(tc_recovery_replay_add_meets_set_owner)
{
    CardBench b;
    b.feed(add(10, 2, 7, 0, 100, 5));    // seq 1, i stale
    b.feed(add(20, 2, 9, 1, 300, 4));    // seq 2, j stale
    b.card.begin(0);
    CHECK_EQ(b.status(0), kRecovering);
    CHECK_EQ(b.status(1), kRecovering);
    b.card.snapshot_sequence(10, 2);
    b.card.snapshot_sequence(20, 2);
    b.card.snapshot_add(10, 7, 0, 100, 5);
    b.card.snapshot_add(20, 9, 1, 300, 4);
    b.card.gap_lost(3, 4, 0);            // i's delete of h
    b.seq = 4;
    b.feed(add(20, 3, 7, 1, 301, 6));    // into the ring
    b.card.end(2);
    CHECK_EQ(owner(b.card, 7), 1);
    CHECK_EQ(b.status(0), kStale);
    CHECK_EQ(b.status(1), kSuspect);
    CHECK_EQ(b.view(1).ask[1].price, 301u);
    CHECK_EQ(b.view(1).inst_seq, 3u);
}

TEST(tc_recovery_gap_while_recovering)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 5));
    b.feed(add(10, 3, 2, 0, 101, 5));
    b.card.begin(0);
    b.card.snapshot_sequence(10, 3);
    b.card.snapshot_add(10, 1, 0, 100, 5);
    b.card.snapshot_add(10, 2, 0, 101, 5);
    b.card.gap_lost(3, 4, 0);
    b.card.end(2);
    CHECK_EQ(b.status(0), kSuspect);
    b.seq = 4;
    b.feed(add(10, 5, 3, 0, 102, 5));
    CHECK_EQ(b.status(0), kStale);
}

// Eight begins of one instrument bring its generation back to the value of
// an entry written before the first one. The sweeps must have freed it.
TEST(tc_recovery_generation_wrap)
{
    CardBench b;
    b.feed(add(10, 1, 7, 0, 100, 5));
    const uint32_t written = b.card.entry(7)->generation;
    int64_t t = 0;
    for (uint32_t k = 0; k < kGenerations; ++k) {
        t += b.params.sweep_ns + 1000;
        b.card.set_time(t);
        b.card.begin(0x1);
        CHECK_EQ(b.status(0), kRecovering);
        b.card.snapshot_sequence(10, 1);
        b.card.end(1);
    }
    CHECK_EQ(b.card.engine(0).generation, written);
    CHECK_EQ(owner(b.card, 7), -1);
    b.feed(add(10, 2, 7, 0, 100, 6));
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.view(0).bid[0].qty, 6u);
    CHECK(b.card.hazards.empty());
}

// Eight session changes inside one sweep time could revive an entry.
TEST(generation_wrap_inside_one_sweep)
{
    CardBench b;
    for (int k = 0; k < 8; ++k) {
        b.card.set_time(1000 * (k + 1));
        b.card.new_session(uint16_t(2 + k), 1000 * (k + 1));
    }
    CHECK(!b.card.hazards.empty());
}

TEST(session_change_keeps_table_errors)
{
    for (int late = 0; late < 2; ++late) {
        CardBench b;
        b.feed(add(10, 1, 7, 0, 100, 5));
        b.card.inject_ecc(7, 2);
        b.card.set_time(1000);
        b.card.new_session(2, 1000);
        b.card.set_time(late ? 1000 + b.params.sweep_ns : 2000);
        b.card.pass(record(1, add(10, 1, 7, 0, 100, 5), 0, 0, 2));
        CHECK_EQ(b.status(0), late ? kLive : kStale);
        CHECK_EQ(b.card.hazards.empty(), bool(late));
    }
}

TEST(begin_refused_during_sweep)
{
    CardBench b;
    b.card.set_time(1000);
    b.card.new_session(2, 1000);
    b.card.set_time(2000);
    b.card.begin(0x1);
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.card.counters().refused, 1);
    CHECK(!b.card.hazards.empty());
}

TEST(snapshot_older_than_begin_rejected)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 5));
    b.feed(add(10, 3, 2, 0, 101, 5));
    b.card.begin(0);
    bool thrown = false;
    try {
        b.card.end(1);
    } catch (const InputError&) {
        thrown = true;
    }
    CHECK(thrown);
}

TEST(level_count_overflow)
{
    CardBench b;
    uint32_t s = 1;
    for (uint32_t h = 0; h < kLevelCountMax; ++h)
        b.feed(add(10, s++, h, 0, 100, 1));
    CHECK_EQ(b.view(0).bid[0].count, 0xFFFF);
    CHECK_EQ(b.status(0), kLive);
    b.feed(add(10, s, kLevelCountMax, 0, 100, 1));
    CHECK_EQ(b.status(0), kStale);
    CHECK_EQ(b.view(0).bid[0].count, 0xFFFF);
    CHECK_EQ(b.view(0).inst_seq, s - 1);

    // a modify into a full level
    CardBench c;
    s = 1;
    for (uint32_t h = 0; h < kLevelCountMax; ++h)
        c.feed(add(10, s++, h, 0, 100, 1));
    c.feed(add(10, s++, kLevelCountMax, 0, 90, 1));
    c.feed(modify(10, s, kLevelCountMax, 0, 100, 1));
    CHECK_EQ(c.status(0), kStale);
    CHECK_EQ(c.view(0).bid[1].price, 90u);
}

TEST(reuse_replay_add_on_live_owner_skipped)
{
    CardBench b;
    b.feed(add(10, 2, 1, 0, 100, 5));    // seq 1, i stale
    b.card.begin(0);
    b.feed(add(10, 3, 7, 0, 101, 5));    // seq 2, into the ring
    b.feed(add(20, 1, 7, 1, 300, 9));    // seq 3, j takes 7 live
    b.card.snapshot_sequence(10, 2);
    b.card.snapshot_add(10, 1, 0, 100, 5);
    b.card.end(1);
    CHECK_EQ(owner(b.card, 7), 1);
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.status(1), kLive);
    CHECK(b.view(0).bid[1].price == 0);
    CHECK_EQ(b.view(0).inst_seq, 3u);
}

// Records during the table clear after a book reset are dropped, and the
// first header after it adopts the session in its middle.
TEST(book_reset_clear_drops_records)
{
    FrameBench b;
    b.params.clear_ns = 100000;
    b.host(EventKind::kSub, 0, 0, 1, 10);
    for (int f = 0; f < 2; ++f)
        b.frame(f, 1000 + 300 * f, 1, {add(10, 1, 1, 0, 100, 5)});
    b.reset_book(5000);
    b.host(EventKind::kSub, 6000, 0, 1, 10);
    b.host(EventKind::kBegin, 30000, 0);
    for (int f = 0; f < 2; ++f)
        b.frame(f, 20000 + 300 * f, 2, {add(10, 2, 2, 0, 101, 5)});
    for (int f = 0; f < 2; ++f)
        b.frame(f, 200000 + 300 * f, 3, {add(10, 3, 3, 0, 102, 5)});
    const RunResult r = b.run();
    CHECK(r.hazards.empty());
    CHECK(has_line(r, "REFUSED 30000"));
    CHECK(has_line(r, "ADOPT 2"));
    CHECK(!has_line(r, "ADOPT 2000"));
    CHECK_EQ(r.final_views[0].status, kStale);
    CHECK(r.final_views[0].bid[0].price == 0);
    CHECK_EQ(r.counters.applied, 1);

    // a record at the end of the clear is not a decided case
    FrameBench c;
    c.params.clear_ns = 100000;
    c.reset_book(5000);
    c.frame(0, 105000 - 8 * (9 + 58 + 31) + 100, 2, {add(10, 2, 2, 0, 101, 5)});
    CHECK(!c.run().hazards.empty());
}

// Instrument 10 frees handle 7 after the snapshot, and 20 takes it. The live
// add may come before or after the snapshot add and the books must agree.
void reuse_both_orders(bool live_first)
{
    CardBench b;
    b.feed(add(10, 1, 7, 0, 100, 5));    // seq 1
    b.feed(add(10, 3, 8, 0, 101, 5));    // seq 2, jump makes 10 stale
    b.card.begin(0);
    b.feed(remove(10, 4, 7, 0));         // seq 3, into the ring
    if (live_first)
        b.feed(add(20, 1, 7, 1, 300, 9));
    b.card.snapshot_sequence(10, 3);
    b.card.snapshot_add(10, 7, 0, 100, 5);
    b.card.snapshot_add(10, 8, 0, 101, 5);
    if (!live_first)
        b.feed(add(20, 1, 7, 1, 300, 9));
    b.card.end(2);
    CHECK_EQ(b.status(0), kLive);
    CHECK_EQ(b.status(1), kLive);
    CHECK_EQ(owner(b.card, 7), 1);
    CHECK_EQ(b.view(0).bid[0].price, 101u);
    CHECK(b.view(0).bid[1].price == 0);
    CHECK_EQ(b.view(1).ask[0].qty, 9u);
}

TEST(reuse_live_add_before_snapshot) { reuse_both_orders(true); }
TEST(reuse_live_add_after_snapshot) { reuse_both_orders(false); }

// ----------------------------------------------------------------------------
// Whole-path cases
// ----------------------------------------------------------------------------

// Instrument k (20) owns handle h (7). One packet holding k's delete of h and
// then i's (10) add of h is lost on both feeds.
TEST(tc_recovery_handoff_in_one_gap)
{
    FrameBench b;
    b.host(EventKind::kSub, 0, 0, 1, 10);
    b.host(EventKind::kSub, 0, 1, 1, 20);
    int64_t t = 1000;
    for (int f = 0; f < 2; ++f)
        b.frame(f, t + 300 * f, 1, {add(20, 1, 7, 0, 500, 4), add(10, 1, 9, 1, 600, 2)});
    t = 5000;
    // seq 3 and 4 are lost on both feeds
    for (int f = 0; f < 2; ++f)
        b.frame(f, t + 300 * f, 5, {add(20, 3, 11, 0, 499, 1), add(10, 3, 12, 1, 601, 1)});
    b.host(EventKind::kBegin, 30000, 0);
    b.host(EventKind::kSnapSeq, 32000, 10, 3);
    b.host(EventKind::kSnapSeq, 32000, 20, 3);
    b.host(EventKind::kSnap, 33000, 10, 9, 1, 600, 2);
    b.host(EventKind::kSnap, 34000, 10, 7, 0, 480, 6);
    b.host(EventKind::kSnap, 35000, 10, 12, 1, 601, 1);
    b.host(EventKind::kSnap, 36000, 20, 11, 0, 499, 1);
    b.host(EventKind::kEnd, 40000, 6);
    // after the recovery i deletes h and k adds a new order
    for (int f = 0; f < 2; ++f)
        b.frame(f, 50000 + 300 * f, 7, {remove(10, 4, 7, 0), add(20, 4, 13, 0, 498, 2)});
    const RunResult r = b.run();

    CHECK(has_line(r, "GAP "));
    CHECK(has_line(r, "BEGIN 30000 3"));
    const EngineView& i = r.final_views[0];
    const EngineView& k = r.final_views[1];
    CHECK_EQ(i.status, kLive);
    CHECK_EQ(k.status, kLive);
    CHECK(i.bid[0].price == 0);
    CHECK_EQ(i.ask[0].price, 600u);
    CHECK_EQ(i.ask[1].price, 601u);
    CHECK_EQ(k.bid[0].price, 499u);
    CHECK_EQ(k.bid[1].price, 498u);
    CHECK(k.bid[2].price == 0);
    CHECK_EQ(i.feed_seq, 7u);
    CHECK_EQ(k.inst_seq, 4u);
    CHECK(r.hazards.empty());
}

TEST(case_a_handle_owner)
{
    CardBench b;
    b.feed(add(20, 1, 7, 0, 500, 4));    // seq 1, k owns h
    b.card.gap_lost(2, 4, 0);            // k's delete and i's add of h
    b.seq = 4;
    b.feed(add(20, 3, 11, 0, 499, 1));
    b.feed(add(10, 2, 12, 1, 601, 1));
    CHECK_EQ(b.status(0), kStale);
    CHECK_EQ(b.status(1), kStale);
    b.card.begin(0);
    b.card.snapshot_sequence(10, 2);
    b.card.snapshot_sequence(20, 3);
    b.card.snapshot_add(10, 7, 0, 480, 6);
    b.card.snapshot_add(10, 12, 1, 601, 1);
    b.card.snapshot_add(20, 11, 0, 499, 1);
    b.card.end(5);
    CHECK_EQ(owner(b.card, 7), 0);
    CHECK_EQ(b.view(1).bid[0].price, 499u);
    CHECK(b.view(1).bid[1].price == 0);
    CHECK_EQ(b.view(0).bid[0].price, 480u);
}

// Instrument i (10) is stale, a packet of only j's (20) messages is lost on
// both feeds, then a recovery of i sees a second lost gap.
TEST(case_b_stale_stays_stale)
{
    FrameBench b;
    b.host(EventKind::kSub, 0, 0, 1, 10);
    b.host(EventKind::kSub, 0, 1, 1, 20);
    for (int f = 0; f < 2; ++f)
        b.frame(f, 1000 + 300 * f, 1, {add(10, 1, 1, 0, 100, 1), add(10, 3, 2, 0, 101, 1)});
    // seq 3 (j) lost on both feeds
    for (int f = 0; f < 2; ++f)
        b.frame(f, 5000 + 300 * f, 4, {add(10, 4, 3, 0, 99, 1)});
    b.host(EventKind::kBegin, 30000, 0);
    // seq 5 (an unsubscribed instrument) lost while i is recovering
    for (int f = 0; f < 2; ++f)
        b.frame(f, 32000 + 300 * f, 6, {add(10, 5, 4, 0, 98, 1)});
    b.host(EventKind::kSnapSeq, 50000, 10, 4);
    b.host(EventKind::kSnapSeq, 50000, 20, 1);
    b.host(EventKind::kSnap, 51000, 10, 1, 0, 100, 1);
    b.host(EventKind::kSnap, 52000, 10, 2, 0, 101, 1);
    b.host(EventKind::kSnap, 53000, 10, 3, 0, 99, 1);
    b.host(EventKind::kEnd, 60000, 4);
    const RunResult r = b.run();

    // the first lost gap leaves i stale and makes j suspect
    bool i_stale_after_gap = false, j_suspect = false, seen_gap = false;
    for (const std::string& line : r.lines) {
        if (line.rfind("GAP ", 0) == 0) {
            if (seen_gap)
                break;
            seen_gap = true;
        }
        if (seen_gap && line.rfind("STATUS ", 0) == 0) {
            std::istringstream fields(line);
            std::string kind;
            int64_t time;
            int engine, status;
            fields >> kind >> time >> engine >> status;
            if (engine == 0 && status == kStale)
                i_stale_after_gap = true;
            if (engine == 1 && status == kSuspect)
                j_suspect = true;
        }
    }
    CHECK(seen_gap);
    CHECK(j_suspect);
    CHECK(!i_stale_after_gap);   // no line, because i did not change
    CHECK_EQ(r.lost_gaps, 2);
    CHECK_EQ(r.final_views[0].status, kSuspect);
    CHECK_EQ(r.final_views[0].inst_seq, 5u);
    CHECK_EQ(r.final_views[0].bid[0].price, 101u);
    CHECK_EQ(r.final_views[0].bid[3].price, 98u);
    CHECK_EQ(r.final_views[1].status, kSuspect);
}

TEST(case_b_status_trace)
{
    CardBench b;
    b.feed(add(10, 1, 1, 0, 100, 1));
    b.feed(add(10, 3, 2, 0, 101, 1));
    CHECK_EQ(b.status(0), kStale);
    b.card.gap_lost(3, 4, 0);
    CHECK_EQ(b.status(0), kStale);
    CHECK_EQ(b.status(1), kSuspect);
    b.card.begin(0x1);
    b.card.gap_lost(5, 6, 0);
    b.card.end(4);
    CHECK_EQ(b.status(0), kSuspect);
}

// ----------------------------------------------------------------------------
// Case reader and timing hazards
// ----------------------------------------------------------------------------

TEST(case_reader_rejects_bad_input)
{
    const char* bad[] = {
        "10 FRAME A G FFFF 40 00",
        "10 FRAME C G FFFF 40 " ,
        "10 LINK A 2",
        "10 SUB 0 1",
        "10 SUB 0 1 x",
        "10 BEGIN zz",
        "10 WOBBLE 1",
        "10 ACCEPT 2",
        "10 ACCEPT",
        "20 LINK A 0\n10 LINK A 1",
        "10 LINK A 0\n0 PARAM ENGINES 11",
        "0 PARAM COLOUR 3",
        "-5 LINK A 0",
    };
    for (const char* text : bad) {
        std::istringstream in(text);
        Params params;
        bool thrown = false;
        try {
            read_case(in, params);
        } catch (const InputError&) {
            thrown = true;
        }
        if (!thrown)
            fail(__FILE__, __LINE__, std::string("accepted: ") + text);
    }

    // a frame whose FCS mark disagrees with its bytes
    FrameBench b;
    b.frame(0, 1000, 1, {add(1, 1, 1, 0, 1, 1)});
    b.events.back().fcs_good = false;
    bool thrown = false;
    try {
        b.run();
    } catch (const InputError&) {
        thrown = true;
    }
    CHECK(thrown);
}

// A frame of two adds on A at E with RX_ER on one byte, and the same frame
// on B 3 us later without errors. Add 0 ends at data byte 89 and add 1 at
// 121, and the FCS starts at 122. A record passes from A only when it ends
// ahead of the RX_ER byte, and B's copy passes otherwise.
TEST(rx_error_drops_records_from_its_byte)
{
    const std::vector<Message> adds = {add(1, 1, 1, 0, 100, 1), add(1, 2, 2, 0, 101, 1)};
    const std::vector<std::pair<int, int>> outcomes = {
        {-1, 2}, {0, 0}, {88, 0}, {89, 0}, {90, 1}, {121, 1}, {122, 2}, {125, 2}};
    for (const auto& outcome : outcomes) {
        FrameBench b;
        b.host(EventKind::kSub, 0, 0, 1, 1);
        b.frame(0, 1000, 1, adds);
        b.events.back().rxer = outcome.first;
        b.frame(1, 4000, 1, adds);
        const RunResult r = b.run();
        std::vector<int64_t> times;
        for (const std::string& line : r.lines) {
            std::istringstream fields(line);
            std::string kind;
            int64_t time = 0;
            fields >> kind >> time;
            if (kind == "APPLY")
                times.push_back(time);
        }
        CHECK_EQ(times.size(), 2u);
        for (size_t k = 0; k < times.size(); ++k) {
            const int64_t last_byte = 8 * (9 + 89 + 32 * int64_t(k));
            const bool from_a = int(k) < outcome.second;
            CHECK_EQ(times[k], (from_a ? 1000 : 4000) + last_byte);
        }
        CHECK_EQ(r.final_views[0].status, kLive);
        CHECK_EQ(r.final_views[0].bid[0].price, 101u);
    }
}

// A preamble byte or the SFD with RX_ER is written P0 to P7 and acts as
// RX_ER at data byte 0.
TEST(rx_error_on_preamble_byte)
{
    const std::vector<uint8_t> frame = build_frame({0xEF010101, 30001}, 1, 1, {add(1, 1, 1, 0, 100, 1)});
    std::string digits;
    for (uint8_t byte : frame) {
        char pair[3];
        std::snprintf(pair, sizeof pair, "%02x", byte);
        digits += pair;
    }
    char length[8];
    std::snprintf(length, sizeof length, "%zx", frame.size());
    for (const char* field : {"P0", "P3", "P7", "5a", "FFFF", "P8", "P", "Q3", "P33"}) {
        std::istringstream in(std::string("1000 FRAME A G ") + field + " " + length + " " + digits);
        Params params;
        bool thrown = false;
        std::vector<Event> events;
        try {
            events = read_case(in, params);
        } catch (const InputError&) {
            thrown = true;
        }
        const std::string text = field;
        const bool good = text[0] == 'F' || text == "5a" || (text.size() == 2 && text[0] == 'P' && text[1] < '8');
        CHECK_EQ(thrown, !good);
        if (good && !thrown)
            CHECK_EQ(events.back().rxer, text[0] == 'P' ? 0 : text == "5a" ? 0x5a : -1);
    }
}

TEST(hazard_fill_near_timeout)
{
    for (int late = 0; late < 2; ++late) {
        FrameBench b;
        b.frame(0, 1000, 1, {add(1, 1, 1, 0, 1, 1)});
        b.frame(0, 2000, 3, {add(1, 3, 3, 0, 1, 1)});
        b.frame(1, 1300, 1, {add(1, 1, 1, 0, 1, 1)});
        // the gap opens at 2784 and times out at 9784
        b.frame(1, late ? 8800 : 6000, 2, {add(1, 2, 2, 0, 1, 1)});
        const RunResult r = b.run();
        CHECK_EQ(r.lost_gaps, 0);
        CHECK_EQ(r.hazards.empty(), !late);
    }
}

TEST(adopt_by_header_with_corrupt_first_message)
{
    FrameBench b;
    b.host(EventKind::kSub, 0, 0, 1, 1);
    b.frame(0, 1000, 1, {add(1, 1, 1, 0, 100, 1), add(1, 2, 2, 0, 101, 1)});
    // corrupt message 0 on A only, keeping the FCS good
    std::vector<uint8_t>& bytes = b.events.back().bytes;
    bytes[58 + 12] ^= 1;
    bytes.resize(bytes.size() - 4);
    append_fcs(bytes);
    b.frame(1, 2000, 1, {add(1, 1, 1, 0, 100, 1), add(1, 2, 2, 0, 101, 1)});
    const RunResult r = b.run();
    CHECK_EQ(r.final_views[0].status, kLive);
    CHECK_EQ(r.final_views[0].bid[1].price, 100u);
    CHECK_EQ(r.lost_gaps, 0);
}

// ----------------------------------------------------------------------------
// Feed acceptance and the first copy
// ----------------------------------------------------------------------------

namespace {

// Instruments 100 to 103 on engines 0 to 3, each with 'orders' orders from
// number 1 of session 1 on both feeds. Acceptance is off from 10 to 15 us
// while both feeds carry 'dropped', and 'after' follows at 17 us.
RunResult accept_pause(int orders, uint64_t dropped_seq, uint16_t dropped_session,
                       const std::vector<Message>& dropped, uint64_t after_seq,
                       const std::vector<Message>& after)
{
    FrameBench b;
    std::vector<Message> books;
    for (uint16_t e = 0; e < 4; ++e) {
        b.host(EventKind::kSub, 0, e, 1, 100 + e);
        for (int k = 0; k < orders; ++k)
            books.push_back(add(100 + e, 1 + k, 10 + 2 * e + k, k, 1000 + 10 * k, 5));
    }
    for (int f = 0; f < 2; ++f)
        b.frame(f, 1000 + 300 * f, 1, books);
    b.accept(10000, false);
    for (int f = 0; f < 2; ++f)
        b.frame(f, 12000 + 300 * f, dropped_seq, dropped, dropped_session);
    b.accept(15000, true);
    for (int f = 0; f < 2; ++f)
        b.frame(f, 17000 + 300 * f, after_seq, after, dropped_session);
    return b.run();
}

}  // namespace

// A bid and an ask each. Both feeds carry the delete of 101's bid as 9
// while acceptance is off, and 10 and 11 come after it. Number 9 is lost,
// so no book is left live with the order that was deleted.
TEST(accept_off_loses_dropped_numbers)
{
    const RunResult r = accept_pause(2, 9, 1, {remove(101, 3, 12, 0)}, 10,
                                     {add(102, 3, 30, 0, 999, 1), add(103, 3, 31, 0, 999, 1)});
    CHECK(r.hazards.empty());
    CHECK_EQ(r.lost_gaps, 1);
    CHECK(has_line(r, "GAP "));
    CHECK(!has_line(r, "ADOPT 17"));
    CHECK_EQ(r.final_views[1].status, kSuspect);
    CHECK_EQ(r.final_views[1].bid[0].price, 1000u);
    CHECK_EQ(r.final_views[0].status, kSuspect);
    CHECK_EQ(r.final_views[2].status, kLive);
    CHECK_EQ(r.final_views[3].status, kLive);
    CHECK_EQ(r.final_views[2].feed_seq, 10u);
}

// One bid each. Session 2 begins while acceptance is off, and its first
// four messages are dropped. Its 5 and 6 change the session, so the books
// of session 1 are emptied and 1 to 4 are lost.
TEST(accept_off_across_session_change)
{
    std::vector<Message> early;
    for (uint16_t e = 0; e < 4; ++e)
        early.push_back(add(100 + e, 1, 20 + e, 0, 2000, 5));
    const RunResult r = accept_pause(1, 1, 2, early, 5,
                                     {add(102, 2, 30, 0, 2001, 1), add(103, 2, 31, 0, 2001, 1)});
    CHECK(r.hazards.empty());
    CHECK(has_line(r, "SESSION "));
    CHECK_EQ(r.lost_gaps, 1);
    for (int e = 0; e < 2; ++e) {
        CHECK_EQ(r.final_views[e].session, 2);
        CHECK_EQ(r.final_views[e].status, kSuspect);
        CHECK_EQ(r.final_views[e].bid[0].price, 0u);
    }
}

// Feed acceptance that goes off and on again near feed data is not a
// decided case.
TEST(accept_edge_near_feed_data)
{
    FrameBench b;
    b.frame(0, 1000, 1, {add(1, 1, 1, 0, 1, 1)});
    b.accept(1000 + 8 * (9 + 58 + 31) + 200, false);
    b.accept(9000, true);
    CHECK(!b.run().hazards.empty());
}

// A gap lost on both feeds, and the next message on one feed first and on
// the other 'skew' ns later. Both copies are committed when the second
// makes both feeds ahead of E, and the first to arrive passes. Equal times
// take feed A.
TEST(arbiter_first_copy_passes)
{
    const Message m = add(1, 1, 1, 0, 1, 1);
    for (int64_t skew : {0, 400, 1200, 2500, 4000}) {
        for (int lead = 0; lead < 2; ++lead) {
            Params   params;
            Recorder sink;
            Arbiter  arb(params, sink);
            arb.record(record(1, m, 0, 0));
            arb.record(record(1, m, 1, 100));
            arb.record(record(3, m, lead, 1000));
            arb.record(record(3, m, 1 - lead, 1000 + skew));
            CHECK(sink.passed == std::vector<uint64_t>({1, 3}));
            CHECK_EQ(sink.copies.back().feed, skew == 0 ? 0 : lead);
            CHECK_EQ(sink.copies.back().time, 1000);
            CHECK_EQ(sink.lost.size(), 1u);
        }
    }
}

// Feed B's copy of 3 arrives first and waits for its FCS. Feed A's copy,
// committed, passes after a loss of 2, or on arrival at E once A has sent
// 2, and shows its own time. At the hold limit both copies may pass, and
// the first to arrive goes.
TEST(arbiter_uncommitted_copy_waits)
{
    const Message m = add(1, 1, 1, 0, 1, 1);
    Params params;
    for (int fill = 0; fill < 2; ++fill) {
        Recorder sink;
        Arbiter  arb(params, sink);
        arb.record(record(1, m, 0, 0));
        Record b3 = record(3, m, 1, 1000);
        b3.frame  = 20;
        arb.record(b3);
        if (fill)
            arb.record(record(2, m, 0, 1200));
        arb.record(record(3, m, 0, 1400));
        CHECK_EQ(sink.passed.back(), 3u);
        CHECK_EQ(sink.copies.back().feed, 0);
        CHECK_EQ(sink.copies.back().time, 1400);
        CHECK_EQ(sink.lost.size(), size_t(1 - fill));
    }

    Recorder held;
    Arbiter  late(params, held);
    late.record(record(1, m, 0, 0));
    for (int feed = 1; feed >= 0; --feed) {
        Record r = record(3, m, feed, feed ? 1000 : 1800);
        r.frame  = 20 + feed;
        late.record(r);
    }
    late.timeout(late.next_deadline());
    late.timeout(late.next_deadline());
    CHECK(held.passed == std::vector<uint64_t>({1, 3}));
    CHECK_EQ(held.copies.back().feed, 1);
}

// E moves onto feed B's committed 3, and feed A's copy of 3 comes later at
// E. B's copy arrived first and must pass with its own time. E moves by the
// gap timeout, with A's copy 6,836 to 7,316 ns behind B's, by the hold limit
// after A has filled 1 and restarted the timeout, and by A's copy of 2,
// which fills the gap 128 ns ahead of A's 3.
TEST(tc_arbiter_arrival_behind_held_copy)
{
    const Message m = add(1, 1, 1, 0, 1, 1);
    Params params;
    auto b_passes = [](const Recorder& sink) {
        CHECK(!sink.copies.empty() && sink.copies.back().seq == 3);
        CHECK_EQ(sink.copies.back().feed, 1);
        CHECK_EQ(sink.copies.back().time, 1000);
    };

    for (int64_t lag = 6836; lag <= 7316; lag += 8) {
        Recorder sink;
        Arbiter  arb(params, sink);
        arb.record(record(1, m, 0, 0));
        arb.record(record(1, m, 1, 100));
        arb.record(record(3, m, 1, 1000));
        if (arb.next_deadline() <= 1000 + lag)
            arb.timeout(arb.next_deadline());
        arb.record(record(3, m, 0, 1000 + lag));
        CHECK(sink.passed == std::vector<uint64_t>({1, 3}));
        CHECK_EQ(sink.lost.size(), 1u);
        b_passes(sink);
    }

    for (int64_t lag : {0, 12, 24, 100}) {
        Recorder sink;
        Arbiter  arb(params, sink);
        arb.record(record(0, m, 0, 0));
        arb.record(record(3, m, 1, 1000));
        arb.record(record(1, m, 0, 4000));
        const int64_t held_out = arb.next_deadline();
        CHECK(held_out < 4000 + params.gap_timeout_ns);
        arb.timeout(held_out);
        arb.record(record(3, m, 0, held_out + lag));
        CHECK(sink.passed == std::vector<uint64_t>({0, 1, 3}));
        b_passes(sink);
    }

    for (int64_t lag : {400, 408, 880}) {
        Recorder sink;
        Arbiter  arb(params, sink);
        arb.record(record(1, m, 0, 0));
        arb.record(record(1, m, 1, 100));
        arb.record(record(3, m, 1, 1000));
        arb.record(record(2, m, 0, 1000 + lag - 128));
        arb.record(record(3, m, 0, 1000 + lag));
        CHECK(sink.passed == std::vector<uint64_t>({1, 2, 3}));
        CHECK(sink.lost.empty());
        b_passes(sink);
    }
}

// ----------------------------------------------------------------------------
// Checks that must fail
// ----------------------------------------------------------------------------

// The harness passes only if this test reports a failure.
TEST_MUST_FAIL(wrong_expectation)
{
    const char* text = "123456789";
    CHECK_EQ(crc16(reinterpret_cast<const uint8_t*>(text), 9), 0x29B0);
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv)
{
    const char* only = argc > 1 ? argv[1] : nullptr;
    int bad = 0, run = 0;
    for (const Test& test : registry()) {
        if (only && std::strcmp(only, test.name) != 0)
            continue;
        ++run;
        const int before = g_failures;
        test.body();
        const bool failed = g_failures != before;
        g_failures = before;
        if (test.must_fail && !only) {
            std::printf("%s %s (a failure is required)\n", failed ? "ok  " : "FAIL", test.name);
            bad += !failed;
        } else {
            std::printf("%s %s\n", failed ? "FAIL" : "ok  ", test.name);
            bad += failed;
        }
    }
    if (run == 0) {
        std::printf("no test named %s\n", only ? only : "");
        return 1;
    }
    std::printf("%d of %d tests passed\n", run - bad, run);
    return bad ? 1 : 0;
}
