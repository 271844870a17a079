// ============================================================================
// sim.cpp  Case file reader and event-ordered model run
// ============================================================================
#include "obm.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <istream>
#include <sstream>

namespace obm {

namespace {

// One byte takes 8 ns at 1 Gb/s, and byte i of the frame follows the
// 8-byte preamble and SFD, so it is complete at start + 8 (9 + i).
constexpr int64_t kByteNs     = 8;
constexpr int64_t kPreamble   = 8;
constexpr int64_t kGap        = 12;
constexpr int64_t kCutMarginNs = 16;

uint64_t number(const std::string& text, int base, const std::string& what, int line)
{
    size_t used = 0;
    uint64_t value = 0;
    try {
        value = std::stoull(text, &used, base);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size() || text[0] == '-' || text[0] == '+')
        throw InputError("line " + std::to_string(line) + ": bad " + what + " '" + text + "'");
    return value;
}

int feed_index(const std::string& text, int line)
{
    if (text == "A")
        return 0;
    if (text == "B")
        return 1;
    throw InputError("line " + std::to_string(line) + ": feed must be A or B, not '" + text + "'");
}

std::vector<uint8_t> hex_bytes(const std::string& text, size_t length, int line)
{
    if (text.size() != 2 * length)
        throw InputError("line " + std::to_string(line) + ": frame hex has " + std::to_string(text.size()) +
                         " digits, length says " + std::to_string(2 * length));
    std::vector<uint8_t> bytes(length);
    for (size_t i = 0; i < length; ++i)
        bytes[i] = uint8_t(number(text.substr(2 * i, 2), 16, "frame byte", line));
    return bytes;
}

void set_param(Params& params, const std::string& name, uint64_t value, int line)
{
    if (name == "ENGINES")               params.engines = int(value);
    else if (name == "GAP_TIMEOUT_NS")   params.gap_timeout_ns = int64_t(value);
    else if (name == "CLOCK_LOSS_NS")    params.clock_loss_ns = int64_t(value);
    else if (name == "GAP_BUFFER_RECORDS") params.gap_buffer_records = int64_t(value);
    else if (name == "RING_RECORDS")     params.ring_records = int64_t(value);
    else if (name == "OVERFLOW_LEVELS")  params.overflow_levels = int64_t(value);
    else if (name == "WINDOW_TICKS")     params.window_ticks = int64_t(value);
    else if (name == "MARGIN_NS")        params.margin_ns = int64_t(value);
    else if (name == "SWEEP_NS")         params.sweep_ns = int64_t(value);
    else if (name == "CLEAR_NS")         params.clear_ns = int64_t(value);
    else
        throw InputError("line " + std::to_string(line) + ": unknown parameter " + name);
}

}  // namespace

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "%" PRIx64, value);
    return text;
}

// ----------------------------------------------------------------------------
// Case reader
// ----------------------------------------------------------------------------

std::vector<Event> read_case(std::istream& in, Params& params)
{
    std::vector<Event> events;
    std::string text;
    int     line      = 0;
    int64_t last_time = 0;

    while (std::getline(in, text)) {
        ++line;
        const size_t first = text.find_first_not_of(" \t\r");
        if (first == std::string::npos || text[first] == '#')
            continue;

        std::istringstream fields(text);
        std::vector<std::string> f;
        for (std::string word; fields >> word;)
            f.push_back(word);
        if (f.size() < 2)
            throw InputError("line " + std::to_string(line) + ": no event kind");

        Event ev;
        ev.line = line;
        ev.time = int64_t(number(f[0], 10, "time", line));
        if (ev.time < last_time)
            throw InputError("line " + std::to_string(line) + ": time goes back");
        last_time = ev.time;
        const std::string& kind = f[1];

        auto want = [&](size_t count) {
            if (f.size() != count + 2)
                throw InputError("line " + std::to_string(line) + ": " + kind + " takes " +
                                 std::to_string(count) + " fields");
        };
        auto dec = [&](size_t i, const char* what) { return number(f[i], 10, what, line); };

        if (kind == "PARAM") {
            want(2);
            if (!events.empty())
                throw InputError("line " + std::to_string(line) + ": PARAM after the first event");
            set_param(params, f[2], dec(3, "parameter value"), line);
            continue;
        }
        if (kind == "FRAME") {
            want(5);
            ev.kind = EventKind::kFrame;
            ev.feed = feed_index(f[2], line);
            if (f[3] != "G" && f[3] != "B")
                throw InputError("line " + std::to_string(line) + ": FCS mark must be G or B");
            ev.fcs_good = f[3] == "G";
            // RX_ER on preamble byte n (P7 the SFD) acts as RX_ER at data byte 0
            if (f[4].size() == 2 && f[4][0] == 'P' && f[4][1] >= '0' && f[4][1] <= '7') {
                ev.rxer = 0;
            } else {
                const uint64_t rxer = number(f[4], 16, "RX_ER byte", line);
                ev.rxer = rxer == 0xFFFF ? -1 : int(rxer);
            }
            const uint64_t length = number(f[5], 16, "length", line);
            if (length < 64 || length > 1522)
                throw InputError("line " + std::to_string(line) + ": frame length out of range");
            ev.bytes = hex_bytes(f[6], length, line);
        } else if (kind == "LINK" || kind == "CLOCK") {
            want(2);
            ev.kind = kind == "LINK" ? EventKind::kLink : EventKind::kClock;
            ev.feed = feed_index(f[2], line);
            ev.up   = int(dec(3, "state"));
            if (ev.up > 1)
                throw InputError("line " + std::to_string(line) + ": state must be 0 or 1");
        } else if (kind == "ACCEPT") {
            want(1);
            ev.kind = EventKind::kAccept;
            ev.up   = int(dec(2, "state"));
            if (ev.up > 1)
                throw InputError("line " + std::to_string(line) + ": state must be 0 or 1");
        } else if (kind == "RESET") {
            want(1);
            ev.kind = EventKind::kReset;
            ev.name = f[2];
            if (ev.name != "A" && ev.name != "B" && ev.name != "BOOK")
                throw InputError("line " + std::to_string(line) + ": RESET takes A, B or BOOK");
        } else if (kind == "ECC") {
            want(2);
            ev.kind = EventKind::kEcc;
            ev.a = dec(2, "handle");
            ev.b = dec(3, "bit count");
            if (ev.b < 1 || ev.b > 2)
                throw InputError("line " + std::to_string(line) + ": ECC bit count must be 1 or 2");
        } else if (kind == "GROUP") {
            want(3);
            ev.kind = EventKind::kGroup;
            ev.feed = feed_index(f[2], line);
            ev.a = number(f[3], 16, "group", line);
            ev.b = dec(4, "port");
        } else if (kind == "SUB") {
            want(3);
            ev.kind = EventKind::kSub;
            ev.a = dec(2, "engine");
            ev.b = dec(3, "enable");
            ev.c = dec(4, "instrument");
        } else if (kind == "BASE") {
            want(3);
            ev.kind = EventKind::kBase;
            ev.a = dec(2, "engine");
            ev.b = dec(3, "side");
            ev.c = dec(4, "price");
        } else if (kind == "BEGIN") {
            want(1);
            ev.kind = EventKind::kBegin;
            ev.a = number(f[2], 16, "engine mask", line);
        } else if (kind == "SNAPSEQ") {
            want(2);
            ev.kind = EventKind::kSnapSeq;
            ev.a = dec(2, "instrument");
            ev.b = dec(3, "instrument sequence");
        } else if (kind == "SNAP") {
            want(5);
            ev.kind = EventKind::kSnap;
            ev.a = dec(2, "instrument");
            ev.b = dec(3, "handle");
            ev.c = dec(4, "side");
            ev.d = dec(5, "price");
            ev.e = dec(6, "quantity");
        } else if (kind == "END") {
            want(1);
            ev.kind = EventKind::kEnd;
            ev.a = dec(2, "feed sequence");
        } else {
            throw InputError("line " + std::to_string(line) + ": unknown event " + kind);
        }
        events.push_back(std::move(ev));
    }
    return events;
}

// ----------------------------------------------------------------------------
// Expansion into timed steps
// ----------------------------------------------------------------------------

namespace {

enum class StepKind { kHeader, kRecord, kFrameEnd, kHeartbeat, kDown, kUp, kResetBook, kHost };

struct Step {
    int64_t  time  = 0;
    int      cls   = 0;
    int      feed  = 0;
    int      line  = 0;
    int      sub   = 0;
    StepKind kind  = StepKind::kHost;
    int      event = 0;
    bool     good  = false;
    bool     crc_ok = false;
    Record   record;
};

struct FeedEdge {
    int64_t time;
    int     feed;
    int     what;
    bool    down;
};

}  // namespace

std::string format_view(const char* kind, int64_t time, const EngineView& v)
{
    std::string out = std::string(kind) + " " + std::to_string(time) + " " + std::to_string(v.engine) + " " +
                      std::to_string(int(v.status)) + " " + std::to_string(v.session) + " " +
                      std::to_string(v.feed_seq) + " " + std::to_string(v.inst_seq);
    auto slot = [&out](const Slot& s) {
        char text[32];
        std::snprintf(text, sizeof text, "%08x%08x%04x", s.price, s.qty, unsigned(s.count));
        const char* digits = text;
        while (*digits == '0' && digits[1] != '\0')
            ++digits;
        out += " ";
        out += digits;
    };
    for (const Slot& s : v.bid)
        slot(s);
    for (const Slot& s : v.ask)
        slot(s);
    return out;
}

RunResult simulate(const std::vector<Event>& events, const Params& params)
{
    RunResult result;
    std::vector<Step> steps;

    // feed up and down edges, clock loss seen after the detection time
    std::vector<FeedEdge> edges;
    std::vector<int64_t>  cuts[2];
    int64_t clock_down_at[2] = {-1, -1};
    size_t  clock_edge[2]    = {0, 0};
    for (const Event& ev : events) {
        if (ev.kind == EventKind::kLink) {
            edges.push_back({ev.time, ev.feed, 0, !ev.up});
            if (!ev.up)
                cuts[ev.feed].push_back(ev.time);
        } else if (ev.kind == EventKind::kClock) {
            if (!ev.up) {
                clock_down_at[ev.feed] = ev.time;
                clock_edge[ev.feed]    = edges.size();
                cuts[ev.feed].push_back(ev.time);
                edges.push_back({ev.time + params.clock_loss_ns, ev.feed, 1, true});
            } else {
                // a stop shorter than the detection time is never seen as a loss
                if (clock_down_at[ev.feed] >= 0 && ev.time - clock_down_at[ev.feed] < params.clock_loss_ns)
                    edges[clock_edge[ev.feed]].what = -1;
                clock_down_at[ev.feed] = -1;
                edges.push_back({ev.time, ev.feed, 1, false});
            }
        } else if (ev.kind == EventKind::kReset) {
            for (int feed = 0; feed < 2; ++feed)
                if (ev.name == "BOOK" || (ev.name == "A") == (feed == 0))
                    cuts[feed].push_back(ev.time);
        }
    }
    std::stable_sort(edges.begin(), edges.end(), [](const FeedEdge& x, const FeedEdge& y) { return x.time < y.time; });
    {
        bool down[2][2] = {{false, false}, {false, false}};
        for (const FeedEdge& edge : edges) {
            if (edge.what < 0)
                continue;
            const bool was = down[edge.feed][0] || down[edge.feed][1];
            down[edge.feed][edge.what] = edge.down;
            const bool now = down[edge.feed][0] || down[edge.feed][1];
            if (was != now) {
                Step step;
                step.time = edge.time;
                step.cls  = 1;
                step.feed = edge.feed;
                step.kind = now ? StepKind::kDown : StepKind::kUp;
                steps.push_back(step);
            }
        }
    }

    // frames
    FeedConfig config[2];
    int64_t    free_at[2]   = {INT64_MIN, INT64_MIN};
    bool       link_down[2] = {false, false};
    bool       clock_off[2] = {false, false};
    for (size_t index = 0; index < events.size(); ++index) {
        const Event& ev = events[index];
        switch (ev.kind) {
        case EventKind::kGroup:
            config[ev.feed].group = uint32_t(ev.a);
            config[ev.feed].port  = uint16_t(ev.b);
            continue;
        case EventKind::kLink:
            link_down[ev.feed] = !ev.up;
            continue;
        case EventKind::kClock:
            clock_off[ev.feed] = !ev.up;
            continue;
        case EventKind::kFrame:
            break;
        case EventKind::kReset:
            if (ev.name == "BOOK") {
                Step step;
                step.time = ev.time;
                step.cls  = 1;
                step.line = ev.line;
                step.kind = StepKind::kResetBook;
                steps.push_back(step);
            }
            continue;
        default: {
            Step step;
            step.time  = ev.time;
            step.cls   = 2;
            step.line  = ev.line;
            step.kind  = StepKind::kHost;
            step.event = int(index);
            steps.push_back(step);
            continue;
        }
        }

        ++result.frames;
        const int     feed   = ev.feed;
        const int64_t start  = ev.time;
        const int64_t length = int64_t(ev.bytes.size());
        const int64_t finish = start + kByteNs * (kPreamble + length);
        if (link_down[feed] || clock_off[feed])
            throw InputError("line " + std::to_string(ev.line) + ": frame on a feed whose link or clock is down");
        if (start < free_at[feed])
            throw InputError("line " + std::to_string(ev.line) + ": frame starts before the inter-frame gap ends");
        free_at[feed] = finish + kByteNs * kGap;

        int64_t cut = INT64_MAX;
        for (int64_t t : cuts[feed])
            if (t > start && t < finish)
                cut = std::min(cut, t);
        const int64_t received = cut == INT64_MAX ? length : std::max<int64_t>(0, (cut - start) / kByteNs - kPreamble);

        const ParsedFrame parsed = parse_frame(ev.bytes, config[feed]);
        if (parsed.fcs_ok != ev.fcs_good)
            throw InputError("line " + std::to_string(ev.line) + ": FCS mark disagrees with the frame bytes");
        if (!parsed.accepted || !parsed.packet_ok)
            continue;

        if ((ev.rxer < 0 || ev.rxer > parsed.header_end) && parsed.header_end < received) {
            Step head;
            head.time   = start + kByteNs * (kPreamble + 1 + parsed.header_end);
            head.cls    = 0;
            head.feed   = feed;
            head.line   = ev.line;
            head.sub    = -1;
            head.kind   = StepKind::kHeader;
            head.record = Record{parsed.session, parsed.seq, Message{}, 0, feed, int64_t(index), head.time, true};
            steps.push_back(head);
        }

        for (size_t k = 0; k < parsed.records.size(); ++k) {
            const ParsedRecord& pr = parsed.records[k];
            if (ev.rxer >= 0 && pr.last_byte >= ev.rxer)
                break;
            if (pr.last_byte >= received)
                break;
            result.bad_records += !pr.crc_ok;
            Step step;
            step.time   = start + kByteNs * (kPreamble + 1 + pr.last_byte);
            step.cls    = 0;
            step.feed   = feed;
            step.line   = ev.line;
            step.sub    = int(k);
            step.kind   = StepKind::kRecord;
            step.crc_ok = pr.crc_ok;
            step.record = Record{parsed.session, pr.seq, pr.msg, pr.size, feed, int64_t(index), step.time, false};
            if (cut != INT64_MAX && std::llabs(cut - step.time) < kCutMarginNs)
                result.hazards.push_back(std::to_string(cut) + " cut within two bytes of a record end, line " +
                                         std::to_string(ev.line));
            steps.push_back(step);
        }
        // a cut frame ends at once as if its FCS were bad
        if (cut != INT64_MAX) {
            ++result.cut_frames;
            Step end;
            end.time  = cut;
            end.cls   = 0;
            end.feed  = feed;
            end.line  = ev.line;
            end.sub   = 1 << 20;
            end.kind  = StepKind::kFrameEnd;
            end.event = int(index);
            end.good  = false;
            steps.push_back(end);
            continue;
        }

        Step end;
        end.time  = finish;
        end.cls   = 0;
        end.feed  = feed;
        end.line  = ev.line;
        end.sub   = 1 << 20;
        end.kind  = StepKind::kFrameEnd;
        end.event = int(index);
        end.good  = parsed.fcs_ok && ev.rxer < 0;
        steps.push_back(end);
        if (parsed.count == 0 && end.good) {
            Step beat = end;
            beat.sub    = end.sub + 1;
            beat.kind   = StepKind::kHeartbeat;
            beat.record = Record{parsed.session, parsed.seq, Message{}, 0, feed, int64_t(index), finish, true};
            steps.push_back(beat);
        }
    }

    std::stable_sort(steps.begin(), steps.end(), [](const Step& x, const Step& y) {
        if (x.time != y.time) return x.time < y.time;
        if (x.cls != y.cls)   return x.cls < y.cls;
        if (x.feed != y.feed) return x.feed < y.feed;
        if (x.line != y.line) return x.line < y.line;
        return x.sub < y.sub;
    });

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    Card    card(params);
    Arbiter arbiter(params, card);
    card.set_writers(
        [&result](const char* kind, int64_t time, const EngineView& v) {
            result.lines.push_back(format_view(kind, time, v));
        },
        [&result](const std::string& line) { result.lines.push_back(line); });
    card.set_time(0);
    card.emit_all("INIT");

    // BOOK_CONTROL bit 0, which the testbench sets again after a book reset
    bool    accepting   = true;
    int64_t accept_edge = INT64_MIN;
    int64_t last_feed   = INT64_MIN;

    int64_t last_time = 0;
    auto run_timeouts = [&](int64_t until) {
        while (arbiter.next_deadline() != INT64_MAX && arbiter.next_deadline() <= until) {
            const int64_t  at       = arbiter.next_deadline();
            const uint64_t expected = arbiter.expected();
            card.set_time(at);
            arbiter.timeout(at);
            last_time = at;
            if (arbiter.expected() == expected && arbiter.next_deadline() <= at)
                throw std::logic_error("arbiter deadline at " + std::to_string(at) + " made no progress");
        }
    };

    for (const Step& step : steps) {
        run_timeouts(step.time);
        card.set_time(step.time);
        last_time = step.time;

        // records that arrive during the order-table clear are dropped
        const bool feed_data = step.kind == StepKind::kHeader || step.kind == StepKind::kRecord ||
                               step.kind == StepKind::kFrameEnd || step.kind == StepKind::kHeartbeat;
        if (feed_data && card.clear_end() != INT64_MIN) {
            if (std::llabs(step.time - card.clear_end()) < params.margin_ns)
                result.hazards.push_back(std::to_string(step.time) + " feed data at the end of the table clear");
            if (card.clearing())
                continue;
        }

        // records that arrive while feed acceptance is off are dropped
        if (feed_data) {
            last_feed = step.time;
            if (accept_edge != INT64_MIN && step.time - accept_edge < params.margin_ns)
                result.hazards.push_back(std::to_string(step.time) + " feed data at a change of feed acceptance");
            if (!accepting)
                continue;
        }

        switch (step.kind) {
        case StepKind::kHeader:
            arbiter.header(step.feed, step.record.session, step.record.seq, step.time);
            break;
        case StepKind::kRecord:
            if (step.crc_ok)
                arbiter.record(step.record);
            else
                arbiter.position(step.feed, step.record.session, step.record.seq + 1, step.time);
            break;
        case StepKind::kFrameEnd:
            arbiter.frame_end(step.feed, step.event, step.good, step.time);
            break;
        case StepKind::kHeartbeat:
            arbiter.record(step.record);
            break;
        case StepKind::kDown:
            arbiter.feed_down(step.feed, step.time);
            break;
        case StepKind::kUp:
            arbiter.feed_up(step.feed, step.time);
            break;
        case StepKind::kResetBook:
            result.lines.push_back("RESET " + std::to_string(step.time));
            card.reset();
            arbiter.reset();
            card.start_clear(step.time);
            card.emit_all("INIT");
            accepting = true;
            break;
        case StepKind::kHost: {
            const Event& ev = events[step.event];
            switch (ev.kind) {
            case EventKind::kEcc:     card.inject_ecc(uint32_t(ev.a), int(ev.b)); break;
            case EventKind::kSub:     card.subscribe(int(ev.a), ev.b != 0, uint16_t(ev.c)); break;
            case EventKind::kBase:    card.ladder_base(int(ev.a), int(ev.b), uint32_t(ev.c)); break;
            case EventKind::kBegin:   card.begin(uint32_t(ev.a)); break;
            case EventKind::kSnapSeq: card.snapshot_sequence(uint16_t(ev.a), uint32_t(ev.b)); break;
            case EventKind::kSnap:
                card.snapshot_add(uint16_t(ev.a), uint32_t(ev.b), int(ev.c), uint32_t(ev.d), uint32_t(ev.e));
                break;
            case EventKind::kEnd:     card.end(ev.a); break;
            case EventKind::kAccept:
                if (last_feed != INT64_MIN && step.time - last_feed < params.margin_ns)
                    result.hazards.push_back(std::to_string(step.time) + " change of feed acceptance at feed data");
                if (accepting && !ev.up)
                    arbiter.flush();
                accepting   = ev.up != 0;
                accept_edge = step.time;
                break;
            default:                  break;
            }
            break;
        }
        }
    }

    // traffic has stopped, so any open gap runs out
    run_timeouts(INT64_MAX);

    for (int e = 0; e < params.engines; ++e) {
        result.final_views.push_back(card.view(e));
        result.lines.push_back(format_view("FINAL", last_time, card.view(e)));
    }

    result.hazards.insert(result.hazards.end(), arbiter.hazards.begin(), arbiter.hazards.end());
    result.hazards.insert(result.hazards.end(), card.hazards.begin(), card.hazards.end());
    result.counters       = card.counters();
    result.lost_gaps      = arbiter.lost_gaps();
    result.opened_gaps    = arbiter.opened_gaps();
    result.withdrawn      = arbiter.withdrawn();
    result.full_drops     = arbiter.full_drops();
    result.min_fill_slack = arbiter.min_fill_slack();
    return result;
}

}  // namespace obm
