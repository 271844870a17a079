#!/usr/bin/env python3
# =============================================================================
# r1_host_cases.py    Feed cases behind the host scenarios
# =============================================================================

import argparse
import importlib.machinery
import importlib.util
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

loader = importlib.machinery.SourceFileLoader("gen_cases", os.path.join(ROOT, "tools", "gen_cases"))
spec = importlib.util.spec_from_loader("gen_cases", loader)
gen = importlib.util.module_from_spec(spec)
loader.exec_module(gen)


# -----------------------------------------------------------------------------
# Traffic helpers
# -----------------------------------------------------------------------------

def steady(case, insts, start, stop, spacing, count=(3, 8)):
    # bursts of a few messages every `spacing` ns until `stop`
    t = start
    while t < stop:
        msgs = gen.random_flow(case, insts, case.rng.randint(*count))
        case.send(msgs, t, count=case.rng.randint(1, 6))
        t += spacing
    return t


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def c_host_config():
    case = gen.Case("host_config", 61, "Host configuration, counters, MDIO and IGMP reports beside mixed traffic")
    insts = case.instruments[:4]
    case.send(gen.book_up(case, insts[0], 3) + gen.book_up(case, insts[1], 3), 1000, count=8)

    # traffic, a quiet spell for the counter clear, traffic again
    steady(case, insts, 8000, 40000, 4000)
    steady(case, insts, 90000, 130000, 4000)
    return case


def c_host_capture():
    case = gen.Case("host_capture", 62, "Message capture of one instrument switched on in mid-traffic")
    insts = case.instruments[:3]
    case.send(gen.book_up(case, insts[0], 2) + gen.book_up(case, insts[1], 2), 1000, count=8)
    steady(case, insts, 6000, 120000, 3000, count=(2, 5))
    return case


def c_host_pps(duration):
    case = gen.Case("host_pps", 63, "PPS-disciplined timestamp beside light traffic")
    insts = case.instruments[:2]
    case.send(gen.book_up(case, insts[0], 2) + gen.book_up(case, insts[1], 2), 1000, count=8)
    steady(case, insts, 5000, duration, 9000, count=(1, 3))
    return case


def c_host_resets():
    case = gen.Case("host_resets", 64, "Receive resets of A and B in mid-frame beside the host's other resets")
    insts = case.instruments[:4]
    gw = case.gw
    case.send(gen.book_up(case, insts[0], 3) + gen.book_up(case, insts[1], 3), 1000, count=8)

    # Each feed is reset in the middle of one frame and then stays quiet
    # for 2.5 us, so that a frame can start in its first cycle.
    steady(case, insts, 8000, 30000, 2500)
    start = max(case.free) + 2000
    case.send(gen.random_flow(case, insts, 6), start, count=6)
    case.at(start + 600, "RESET A")
    steady(case, insts, start + 4000, start + 30000, 2500)
    start = max(case.free) + 2000
    case.send(gen.random_flow(case, insts, 6), start, count=6)
    case.at(start + 2100, "RESET B")
    steady(case, insts, start + 6000, start + 80000, 2500)
    return case


def c_host_lock_loss():
    case = gen.Case("host_lock_loss", 65, "PLL loss of lock in mid-traffic, the book reset it causes")
    insts = case.instruments[:3]
    case.send(gen.book_up(case, insts[0], 3) + gen.book_up(case, insts[1], 3), 1000, count=8)
    steady(case, insts, 8000, 47000, 3000)
    case.at(50000, "RESET BOOK")

    # traffic during the order-table clear that follows, dropped
    steady(case, insts, 56000, 80000, 3000)
    case.default = gen.STALE
    case.checked = set()
    return case


def c_host_book_reset():
    case = gen.Case("host_book_reset", 68, "Book reset by the host while port C publishes, then the first accesses")
    insts = case.instruments[:4]
    case.send(gen.book_up(case, insts[0], 3) + gen.book_up(case, insts[1], 3), 1000, count=8)
    steady(case, insts, 8000, 36000, 2500)
    assert max(case.free) < 48000
    case.at(50000, "RESET BOOK")

    # traffic during the order-table clear that follows, dropped
    steady(case, insts, 53000, 70000, 3000)
    case.default = gen.STALE
    case.checked = set()
    return case


def c_host_recovery():
    case = gen.Case("host_recovery", 66, "Recovery of two instruments, snapshot adds in one burst each, "
                    "handles reused before and after their snapshot adds")
    i, j, k = case.instruments[:3]
    gw = case.gw
    t = case.send(gen.book_up(case, i, 4) + gen.book_up(case, j, 3) + gen.book_up(case, k, 2), 1000) + 5000
    t = gen.lose_one(case, i, [j, k], t)
    t = gen.lose_one(case, j, [i, k], t)
    assert t < RECOVERY_BEGIN - 3000

    # Snapshot of i and j at N, each loaded in one burst. A burst of 33
    # words takes 5.4 us at 50 MHz and its line's time is its last word,
    # so the bursts and the host's own reads are spaced to leave the QSPI
    # port free at each line's time.
    n = gw.seq - 1
    case.at(RECOVERY_BEGIN, "BEGIN 0")
    h1, h2 = gw.handles(i)[0], gw.handles(j)[0]
    for inst, time in ((i, RECOVERY_BEGIN + 10000), (j, RECOVERY_BEGIN + 20000)):
        case.at(time - 6000, "SNAPSEQ %d %d" % (inst, gw.iseq[inst]))
        for handle, side, price, qty in gw.snapshot(inst):
            case.at(time, "SNAP %d %d %d %d %d" % (inst, handle, side, price, qty))

    # k takes h1 before i's snapshot add of it, and h2 after j's
    case.send([gw.delete(h1), gw.add(k, 0, gen.mid(k) - 1, 77, handle=h1)] + gen.random_flow(case, [i, j, k], 4),
              RECOVERY_BEGIN + 1500, count=2)
    case.send([gw.delete(h2), gw.add(k, 1, gen.mid(k) + 1, 88, handle=h2)] + gen.random_flow(case, [i, j, k], 4),
              RECOVERY_BEGIN + 23000, count=2)
    case.at(RECOVERY_END, "END %d" % n)
    case.send(gen.random_flow(case, [i, j, k], 40), RECOVERY_END + 5000, count=4)
    return case


RECOVERY_BEGIN = 80000
RECOVERY_END = 110000


def send_split(case, msgs, time, addresses, shadow):
    # Each packet goes to feed A at addresses[0] and to feed B at
    # addresses[1] (group, port). A feed marked in shadow carries copies
    # with every quantity one higher, so that a frame it should have
    # ignored would change the books.
    packets = [msgs[k:k + 3] for k in range(0, len(msgs), 3)]
    for packet in packets:
        for feed in (0, 1):
            carried = packet
            if shadow[feed]:
                carried = []
                for msg in packet:
                    other = gen.Msg(msg.type, msg.inst, msg.iseq, msg.handle, msg.side, msg.price,
                                    (msg.qty + 1) & 0xFFFFFF)
                    other.seq = msg.seq
                    carried.append(other)
            payload = gen.packet_payload(case.gw.session, packet[0].seq, carried)
            saved = gen.GROUP[feed], gen.PORT[feed]
            gen.GROUP[feed], gen.PORT[feed] = addresses[feed]
            case.send_payload(feed, payload, time + (0, 1500)[feed], None, packet)
            gen.GROUP[feed], gen.PORT[feed] = saved
    return max(case.free)


def c_host_groups():
    case = gen.Case("host_groups", 67, "Feed groups and ports changed in mid-traffic, frames to the old ones ignored")
    insts = case.instruments[:4]
    old = [(gen.GROUP[0], gen.PORT[0]), (gen.GROUP[1], gen.PORT[1])]
    new = [(0xEF010109, 30009), (0xEF01010A, 30010)]
    t = case.send(gen.book_up(case, insts[0], 3) + gen.book_up(case, insts[1], 3), 1000, count=8)
    t = steady(case, insts, t + 2000, 30000, 3000)

    # A moves to its new group, and its frames to the old one carry wrong
    # quantities until the gateway follows
    case.at(GROUP_A_NS, "GROUP A %x %d" % new[0])
    t = GROUP_A_NS + 1000
    while t < GROUP_A_NS + 25000:
        t = send_split(case, gen.random_flow(case, insts, 4), t, (old[0], old[1]), (True, False)) + 1500
    while t < GROUP_B_NS - 3000:
        t = send_split(case, gen.random_flow(case, insts, 4), t, (new[0], old[1]), (False, False)) + 1500

    # B moves, and a subscription changes while B's frames still go to its
    # old group
    case.at(GROUP_B_NS, "GROUP B %x %d" % new[1])
    case.at(GROUP_B_NS + 2000, "SUB 3 1 %d" % case.instruments[9])
    case.at(GROUP_B_NS + 2000, "SUB 9 0 0")
    t = GROUP_B_NS + 1000
    while t < GROUP_B_NS + 25000:
        t = send_split(case, gen.random_flow(case, insts, 4), t, (new[0], old[1]), (False, True)) + 1500
    while t < GROUP_B_NS + 50000:
        t = send_split(case, gen.random_flow(case, insts[:3], 4), t, (new[0], new[1]), (False, False)) + 1500
    case.expect = {3: gen.STALE, 9: gen.STALE}
    case.checked = set(insts[:3])
    return case


GROUP_A_NS = 35000
GROUP_B_NS = 95000


# Times of the acceptance case, which the scenario reads around
ACCEPT_OFF_1, ACCEPT_ON_1, ACCEPT_OFF_2, ACCEPT_ON_2 = 12000, 24000, 80000, 94000


def c_host_accept():
    case = gen.Case("host_accept", 69, "Feed acceptance off and on twice, across sequence 9 and then across "
                    "the start of session 2", instruments=gen.ACCEPT_INSTRUMENTS)
    gw = case.gw
    assert gen.accept_start(case) < ACCEPT_OFF_1

    # sequence 9 dropped on both feeds, then 10 and 11
    case.accept(ACCEPT_OFF_1, False)
    bid = [h for h in gw.handles(101) if gw.orders[h][1] == 0][0]
    case.send([gw.delete(bid)], ACCEPT_OFF_1 + 3000)
    case.accept(ACCEPT_ON_1, True)
    case.send([gw.add(102, 0, gen.mid(102) - 2, 30, handle=900001), gw.add(103, 1, gen.mid(103) + 2, 40,
                                                                           handle=900002)], ACCEPT_ON_1 + 3000, count=2)

    # session 2 starts while acceptance is off, its messages 1 to 4 dropped
    case.accept(ACCEPT_OFF_2, False)
    gw.new_session()
    dropped = [gw.add(100, 0, gen.mid(100) - 3, 11), gw.add(100, 1, gen.mid(100) + 3, 12),
               gw.add(101, 0, gen.mid(101) - 3, 13), gw.add(101, 1, gen.mid(101) + 3, 14)]
    case.send(dropped, ACCEPT_OFF_2 + 4000, count=4)
    case.accept(ACCEPT_ON_2, True)
    case.send([gw.add(100, 0, gen.mid(100) - 4, 15), gw.add(102, 1, gen.mid(102) + 4, 16)], ACCEPT_ON_2 + 3000,
              count=2)
    case.default = gen.SUSPECT
    case.expect = {0: gen.STALE, 2: gen.LIVE}
    case.checked = set(case.instruments) - {100, 101}
    return case


# Feed A's times of the two frames with RX_ER, which the scenario reads
# around. Feed B sends each frame 3 us later.
RX_ERROR_A = (30000, 60000)


def c_host_rx_error():
    case = gen.Case("host_rx_error", 70, "Two adds at E on A with RX_ER on the fourth preamble byte, then two "
                    "more with RX_ER on the first byte of the second, each sent whole on B 3 us later")
    inst = case.instruments[0]
    gw = case.gw
    t = case.send(gen.book_up(case, inst, 2), 1000, count=4)
    assert t < RX_ERROR_A[0] - 10000
    for start, kind, ticks in zip(RX_ERROR_A, ("rxer_preamble3", "rxer_start1"), (5, 6)):
        adds = [gw.add(inst, 0, gen.mid(inst) - ticks, 10), gw.add(inst, 1, gen.mid(inst) + ticks, 20)]
        fault = lambda index, feed, packet, kind=kind: kind if feed == 0 else None
        case.send(adds, start, offset=(0, 3000), count=2, fault=fault)
    return case


CASES = {
    "host_config":    c_host_config,
    "host_capture":   c_host_capture,
    "host_pps":       lambda: c_host_pps(1750000),
    "host_resets":    c_host_resets,
    "host_lock_loss": c_host_lock_loss,
    "host_book_reset": c_host_book_reset,
    "host_recovery":  c_host_recovery,
    "host_groups":    c_host_groups,
    "host_accept":    c_host_accept,
    "host_rx_error":  c_host_rx_error,
}


def main():
    parser = argparse.ArgumentParser(description="Write the host scenarios' feed cases and their expected files.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="only the case of this name")
    args = parser.parse_args()
    if not os.access(args.model, os.X_OK):
        sys.exit("r1_host_cases: model %s is missing" % args.model)
    os.makedirs(args.out, exist_ok=True)
    errors = []
    for name, maker in CASES.items():
        if args.case and name != args.case:
            continue
        problems = gen.run_model(args.model, maker(), args.out, "tb/r1/r1_host_cases.py")
        print("%-16s %s" % (name, "ok" if not problems else "FAIL"))
        errors += problems
    for error in errors:
        print(error, file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
