# Held records leave the arbiter every four cycles

After a gap lost on both feeds, the records held in the gap buffer passed the
arbiter eight cycles apart, so one-lot executes and sweeps of the top ran at
about 8.1 cycles a message on the whole book path against the floor of 7.5
(specification section 9.1). The rate cases were run with `make book` and
`make book-misses`, the page store answering in 4 book cycles.

## Cause and fix

Each held number normally sits at both queue heads, one copy from each feed.
The decision that passed one copy left the other at its head. That copy was
then below `E`, so it needed a second decision of its own, after the head
reload and the registered classes of the first, before the next number
could reach a head. Every held record therefore cost two decisions of about
four cycles each.

The arbiter now pops both heads in the decision that passes a number at `E`
when both hold it (`twin` in `rtl/feed_arbiter.v`), and counts the dropped
copy in DUPLICATES as the second decision did. A copy that is still
uncommitted leaves as it would have left by the later drop. Section 4.2,
rule 3, and a new arbiter row in the table of section 9.1 state it.

| Case, whole path | Before, faad6cc | After, 5e1c8f4 | Floor |
|---|---|---|---|
| one-lot executes, ladder level | 8.07 | 4.30 | 7.5 |
| one-lot executes, queued level | 8.07 | 4.16 | 7.5 |
| sweep, levels 1 tick apart | 8.09 | 6.78 | 7.5 |
| sweep, one level a page | 8.09 | 6.78 | 7.5 |
| sweep, levels 512 ticks apart | 8.00 | 7.62 | 7.5 |

Cycles a message. The four cases that now pass are back in `make book`,
which passed with 24,643 checks at 5e1c8f4. The sweep of levels 512 ticks
apart still misses and stays in `make book-misses`.

## Timing

The parsers and the arbiter were placed and routed out of context with
`make -C tb/unit/arbiter timing` at 111.1 MHz, a third above the book
clock, on seeds 1 and 2 (seed 2 with `--seed 2`). The worst path is still
the registered classes into the queue pointers.

| Seed | Before, bc81afb | After, 5e1c8f4 |
|---|---|---|
| 1 | 118.67 MHz | 114.92 MHz |
| 2 | 120.02 MHz | 114.71 MHz |

    Info: Max frequency for clock 'clk': 114.92 MHz (PASS at 111.10 MHz)
    Info:     Total LUT4s:      3007/83640     3%

## Other runs at 5e1c8f4

`make units`, `make tb` (14,501 passed), `make r1-smoke` (339,866 passed)
and `make equiv` pass. The sweeps above are 88 deletes long, so no copy of
the publisher falls inside their timed window. A sweep long enough to meet
copies still pays the copy's hold on the engine (section 9.1). Seeds 3 and 4
of the out-of-context run were not placed.

![placement](placement.png)

The picture shows seed 1 of the out-of-context run: the arbiter in red, feed A's parser in green, feed B's in blue.
