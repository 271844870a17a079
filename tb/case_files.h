// ============================================================================
// case_files.h    Expected files and feed copies for both benches
// ============================================================================
// The including bench defines SLOTS and fail_setup() before this header.

#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

// ============================================================================
// Levels and states
// ============================================================================
struct Level {
    uint32_t price = 0;
    uint32_t qty   = 0;
    uint16_t count = 0;
    bool operator==(const Level& other) const {
        return price == other.price && qty == other.qty && count == other.count;
    }
    bool operator!=(const Level& other) const { return !(*this == other); }
};

typedef std::vector<Level> Book;

struct State {
    std::string kind;
    uint64_t time;
    int status;
    uint32_t session;
    uint64_t feed_seq;
    uint32_t inst_seq;
    Book slots;
    bool after_end;
};

// ============================================================================
// Fields
// ============================================================================
std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> fields;
    std::istringstream stream(line);
    std::string field;
    while (stream >> field)
        fields.push_back(field);
    return fields;
}

bool parse_number(const std::string& text, int base, uint64_t& value) {
    if (text.empty())
        return false;
    char* end = nullptr;
    value = std::strtoull(text.c_str(), &end, base);
    return *end == 0;
}

// RX_ER field of a FRAME line: the first data byte with RX_ER in hex, FFFF
// for none, or Pn for preamble byte n (P7 the SFD). data is the data byte
// at which the frame's data ends, 0 for the preamble, and -1 for none.
bool parse_rx_error(const std::string& text, int& data, int& preamble) {
    data = -1;
    preamble = -1;
    if (text.size() == 2 && text[0] == 'P' && text[1] >= '0' && text[1] <= '7') {
        preamble = text[1] - '0';
        data = 0;
        return true;
    }
    uint64_t value;
    if (!parse_number(text, 16, value) || value > 0xFFFF)
        return false;
    data = value == 0xFFFF ? -1 : int(value);
    return true;
}

bool parse_hex_level(const std::string& text, Level& level) {
    if (text.empty() || text.size() > 20)
        return false;
    uint64_t high = 0, low = 0;
    size_t split_at = text.size() > 12 ? text.size() - 12 : 0;
    for (size_t k = 0; k < text.size(); ++k) {
        int digit;
        char c = text[k];
        if (c >= '0' && c <= '9') digit = c - '0';
        else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
        else return false;
        if (k < split_at) high = high * 16 + digit;
        else low = low * 16 + digit;
    }
    level.price = uint32_t(high);
    level.qty   = uint32_t(low >> 16);
    level.count = uint16_t(low & 0xFFFF);
    return true;
}

uint16_t be16(const std::vector<uint8_t>& b, size_t at) { return uint16_t(b[at] << 8 | b[at + 1]); }
uint32_t be32(const std::vector<uint8_t>& b, size_t at) {
    return uint32_t(b[at]) << 24 | uint32_t(b[at + 1]) << 16 | uint32_t(b[at + 2]) << 8 | b[at + 3];
}
uint64_t be64(const std::vector<uint8_t>& b, size_t at) {
    return uint64_t(be32(b, at)) << 32 | be32(b, at + 4);
}

// ============================================================================
// Expected file
// ============================================================================
template <typename CaseFile>
bool load_expect(const std::string& path, CaseFile& c) {
    std::ifstream in(path);
    if (!in)
        return fail_setup("cannot open " + path);
    c.states.assign(c.engines, std::vector<State>());
    std::vector<bool> in_end(c.engines, false);
    std::vector<int> finals(c.engines, 0);
    static const char* state_kinds[] = {"INIT", "CLEAR", "APPLY", "STATUS", "SNAP", "TAKE",
                                        "END", "REPLAY", "SKIP", "FINAL"};
    static const char* note_kinds[] = {"ADOPT", "SESSION", "GAP", "BEGIN", "REFUSED", "END_IGNORED",
                                       "OVERFLOW", "OVERFLOW_LIST", "RESET"};
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::vector<std::string> f = split(line);
        bool is_state = false, is_note = false;
        for (const char* k : state_kinds) is_state |= f[0] == k;
        for (const char* k : note_kinds) is_note |= f[0] == k;
        if (f[0] == "END" && f.size() == 3)
            is_state = false, is_note = true;
        if (is_note)
            continue;
        if (!is_state || f.size() != 27)
            return fail_setup("expected line " + std::to_string(number) + " not parsed");
        State s;
        uint64_t engine, value;
        bool good = parse_number(f[1], 10, s.time) && parse_number(f[2], 10, engine);
        s.kind = f[0];
        good = good && engine < uint64_t(c.engines);
        good = good && parse_number(f[3], 10, value), s.status = int(value);
        good = good && parse_number(f[4], 10, value), s.session = uint32_t(value);
        good = good && parse_number(f[5], 10, s.feed_seq);
        good = good && parse_number(f[6], 10, value), s.inst_seq = uint32_t(value);
        s.slots.resize(SLOTS);
        for (int k = 0; good && k < SLOTS; ++k)
            good = parse_hex_level(f[7 + k], s.slots[k]);
        if (!good)
            return fail_setup("expected line " + std::to_string(number) + " not parsed");
        if (s.kind == "END")
            in_end[engine] = true;
        if (s.kind == "CLEAR" || s.kind == "INIT")
            in_end[engine] = false;
        s.after_end = in_end[engine];
        if (s.kind == "FINAL")
            ++finals[engine];
        c.states[engine].push_back(s);
    }
    for (int e = 0; e < c.engines; ++e)
        if (finals[e] != 1 || c.states[e].back().kind != "FINAL")
            return fail_setup("expected file has no FINAL line for engine " + std::to_string(e));
    return true;
}

// ============================================================================
// Copies of each message
// ============================================================================
// Every record of the case frames, with what the arbiter may do with it. A
// copy is passable when its packet header and its own CRC are good, no
// RX_ER came at or before its last byte, its frame went to the feed's
// group and port, feed acceptance was on and no cut or table clear came
// before its last byte. Its commit is the end of its frame when the frame
// ends whole with a good FCS and no RX_ER. A copy is not sure when a cut
// follows its last byte by less than the MAC's FCS delay line and a margin,
// when its frame starts within the reset that follows a receive reset or a
// restarted clock, or when it arrives within a microsecond of a change of
// acceptance.
const uint64_t NEVER = ~0ull;
const uint64_t CUT_MARGIN_NS = 8 * 4 + 200;
const uint64_t RESTART_NS = 1500;
const uint64_t ACCEPT_MARGIN_NS = 1000;

struct Copy {
    int      feed;
    uint32_t session;
    int      event;
    size_t   last_index;
    uint64_t last_byte;
    uint64_t commit;
    bool     passable;
    bool     sure;
};

typedef std::map<uint64_t, std::vector<Copy>> Copies;

inline uint16_t crc16(const std::vector<uint8_t>& b, size_t at, size_t length) {
    uint16_t crc = 0xFFFF;
    for (size_t k = at; k < at + length; ++k) {
        crc ^= uint16_t(b[k] << 8);
        for (int bit = 0; bit < 8; ++bit)
            crc = crc & 0x8000 ? uint16_t(crc << 1 ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

// Records of an IPv4 UDP feed frame as the parser cuts them: at most the
// header's count, each whole within the UDP length.
struct Record {
    uint64_t sequence;
    int      type;
    size_t   offset;
    size_t   size;
};

inline std::vector<Record> frame_records(const std::vector<uint8_t>& b) {
    std::vector<Record> records;
    if (b.size() < 62 || be16(b, 12) != 0x0800 || b[14] != 0x45 || b[23] != 17)
        return records;
    size_t limit = std::min<size_t>(34 + be16(b, 38), b.size() - 4);
    int count = be16(b, 52);
    size_t offset = 58;
    for (int k = 0; k < count && offset < limit; ++k) {
        int type = b[offset];
        size_t size = type == 0x41 ? 32 : type == 0x4D ? 24 : (type == 0x45 || type == 0x44) ? 16 : 0;
        if (!size || offset + size > limit)
            break;
        records.push_back(Record{be64(b, 44) + uint64_t(k), type, offset, size});
        offset += size;
    }
    return records;
}

template <typename Event>
Copies feed_copies(const std::vector<Event>& events, uint64_t clear_ns) {
    struct Span {
        uint64_t from, to;
    };
    std::vector<Span> off, clears;
    std::vector<uint64_t> cuts[2], restarts[2], changes;
    uint64_t off_since = NEVER;
    for (const Event& e : events) {
        const std::string& k = e.kind;
        if (k == "ACCEPT")
            changes.push_back(e.time);
        if (k == "ACCEPT" && e.args[0] == "0" && off_since == NEVER)
            off_since = e.time;
        else if (k == "ACCEPT" && e.args[0] == "1" && off_since != NEVER)
            off.push_back(Span{off_since, e.time}), off_since = NEVER;
        else if ((k == "LINK" || k == "CLOCK") && e.args[1] == "0")
            cuts[e.args[0] == "B"].push_back(e.time);
        else if (k == "CLOCK")
            restarts[e.args[0] == "B"].push_back(e.time);
        else if (k == "RESET" && e.args[0] != "BOOK") {
            cuts[e.args[0] == "B"].push_back(e.time);
            restarts[e.args[0] == "B"].push_back(e.time);
        }
        else if (k == "RESET") {
            cuts[0].push_back(e.time);
            cuts[1].push_back(e.time);
            clears.push_back(Span{e.time, e.time + clear_ns});
        }
    }
    if (off_since != NEVER)
        off.push_back(Span{off_since, NEVER});
    auto inside = [](const std::vector<Span>& spans, uint64_t t) {
        for (const Span& s : spans)
            if (t >= s.from && t < s.to)
                return true;
        return false;
    };

    Copies copies;
    uint32_t group[2] = {0, 0}, port[2] = {0, 0};
    for (size_t n = 0; n < events.size(); ++n) {
        const Event& e = events[n];
        if (e.kind == "GROUP") {
            uint64_t g = 0, p = 0;
            parse_number(e.args[1], 16, g);
            parse_number(e.args[2], 10, p);
            group[e.args[0] == "B"] = uint32_t(g);
            port[e.args[0] == "B"] = uint32_t(p);
            continue;
        }
        if (e.kind != "FRAME")
            continue;
        const std::vector<uint8_t>& b = e.bytes;
        int feed = e.args[0] == "B";
        std::vector<Record> records = frame_records(b);
        if (records.empty() || be32(b, 30) != group[feed] || be16(b, 36) != port[feed])
            continue;
        if (b[54] != 1 || crc16(b, 42, 14) != be16(b, 56))
            continue;
        int rxer, preamble;
        if (!parse_rx_error(e.args[2], rxer, preamble))
            rxer = 0;
        uint64_t end = e.time + 8 * (8 + b.size());
        uint64_t cut = NEVER;
        for (uint64_t t : cuts[feed])
            if (t > e.time && t < end && t < cut)
                cut = t;
        bool whole = cut == NEVER && e.args[1] == "G" && rxer < 0;
        bool restarting = false;
        for (uint64_t t : restarts[feed])
            restarting |= e.time >= t && e.time < t + RESTART_NS;

        for (const Record& r : records) {
            Copy c;
            c.feed = feed;
            c.session = be16(b, 42);
            c.event = int(n);
            c.last_index = r.offset + r.size - 1;
            c.last_byte = e.time + 8 * (9 + c.last_index);
            c.commit = whole ? end : NEVER;
            c.passable = crc16(b, r.offset, r.size - 2) == be16(b, r.offset + r.size - 2) &&
                         (rxer < 0 || size_t(rxer) > c.last_index) && c.last_byte < cut &&
                         !inside(off, c.last_byte) && !inside(clears, c.last_byte);
            c.sure = !restarting && (cut == NEVER || cut > c.last_byte + CUT_MARGIN_NS);
            for (uint64_t t : changes)
                if (c.last_byte + ACCEPT_MARGIN_NS > t && c.last_byte < t + ACCEPT_MARGIN_NS)
                    c.sure = false;
            copies[r.sequence].push_back(c);
        }
    }
    return copies;
}

// The arbiter stamps each held copy in units of 32 book cycles (384 ns).
// When both queue heads hold the record at E and both are committed it
// passes the copy with the earlier stamp, feed A on equal stamps, and a copy
// that arrives at E passes at once while the other waits uncommitted
// (specification section 4.2). Seen from the pins, a copy other than the
// first passable one can therefore pass only when it arrived within a stamp
// unit of the first, or before the first was committed. jitter_ns is the
// bench's own spread between the pins and the arbiter. A copy that is not
// sure may always pass and never leads.
const uint64_t STAMP_NS = 384;

inline std::vector<bool> passing_copies(const std::vector<Copy>& copies, uint32_t session, uint64_t jitter_ns) {
    std::vector<bool> allowed(copies.size(), false);
    int first = -1;
    for (size_t k = 0; k < copies.size(); ++k)
        if (copies[k].passable && copies[k].sure && copies[k].session == session &&
            (first < 0 || copies[k].last_byte < copies[first].last_byte))
            first = int(k);
    if (first < 0) {
        for (size_t k = 0; k < copies.size(); ++k)
            allowed[k] = copies[k].passable && copies[k].session == session;
        return allowed;
    }
    const Copy& lead = copies[first];
    for (size_t k = 0; k < copies.size(); ++k) {
        const Copy& c = copies[k];
        if (!c.passable || c.session != session)
            continue;
        allowed[k] = int(k) == first || !c.sure || c.last_byte < lead.last_byte + STAMP_NS + jitter_ns ||
                     (lead.commit == NEVER || c.last_byte < lead.commit + jitter_ns);
    }
    return allowed;
}
