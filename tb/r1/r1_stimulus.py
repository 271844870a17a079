#!/usr/bin/env python3
# ============================================================================
# r1_stimulus.py    Case head as a word list for the Icarus run
# ============================================================================
"""Write the configuration and the first frames of a feed case as 32-bit hex
words for $readmemh, for the four-state run that has no C++ bench.

usage: r1_stimulus.py CASE LIMIT_NS OUTPUT
"""
import sys

# register addresses
BOOK_CONTROL = 0x0800
SUBSCRIBE = 0x0820
LADDER_BASE = 0x0840

WRITE, FRAME, END = 1, 2, 0


def rx_error(field):
    # data byte, -1 for none, -2 - n for preamble byte n (-9 the SFD)
    if len(field) == 2 and field[0] == "P" and field[1] in "01234567":
        return -2 - int(field[1])
    error_at = int(field, 16)
    return -1 if error_at == 0xFFFF else error_at


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, limit, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    groups = [[0, 0], [0, 0]]
    gap_timeout = 7000
    setup = []
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            time, kind, args = int(fields[0]), fields[1], fields[2:]
            if kind == "PARAM" and args[0] == "GAP_TIMEOUT_NS":
                gap_timeout = int(args[1])
            elif kind == "GROUP" and time == 0:
                groups["AB".index(args[0])] = [int(args[1], 16), int(args[2])]
            elif kind == "SUB" and time == 0:
                value = (0x80000000 if args[1] != "0" else 0) | int(args[2]) & 0xFFFF
                setup.append((SUBSCRIBE + int(args[0]), [value]))
            elif kind == "BASE" and time == 0:
                setup.append((LADDER_BASE + 2 * int(args[0]) + int(args[1]), [int(args[2])]))
            elif kind == "FRAME" and time <= limit:
                data = bytes.fromhex(args[4])
                if len(data) != int(args[3], 16):
                    sys.exit("%s:%d: frame length" % (path, number))
                frames.append((time, "AB".index(args[0]), args[1] == "G", rx_error(args[2]), data))
            elif time > limit:
                break
    if not frames:
        sys.exit("%s: no frame before %d ns" % (path, limit))

    words = []
    configuration = [1, gap_timeout // 12, groups[0][0], groups[0][1], groups[1][0], groups[1][1],
                     0x0100, 0x5E020304, 0xEF020304, 40100 << 16 | 40200, 0x0A000063, 0x0200,
                     0x00000063]
    for address, values in [(BOOK_CONTROL, configuration)] + setup:
        words += [WRITE, address, len(values)] + values
    for time, feed, good, error_at, data in frames:
        words += [FRAME, time, feed, len(data), int(good), error_at & 0xFFFFFFFF] + list(data)
    words.append(END)
    with open(output, "w") as handle:
        handle.write("".join("%08x\n" % (word & 0xFFFFFFFF) for word in words))


if __name__ == "__main__":
    main()
