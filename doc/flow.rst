=======================================
Order-Book Card Build Flow
=======================================

1. Design
=========

The image is built by Yosys (``synth_ecp5``), placed and routed by
nextpnr-ecp5 and packed into a bitstream by ecppack, for the LFE5U-85F,
speed grade 8, in the CABGA756 package. A top-level Makefile drives every
step. Each step runs through a small stage helper (``flow/stage.py``) that
hashes the content of the step's inputs, its command line and the version of
its tool, and keeps the SHA-256 beside the step's output. A rerun whose hash
matches the stored one is skipped, so a stage is redone when the content of an
input changes and never because of a file date. The helper also applies a
time-out to each step and writes a pass or fail record for the tally.

Every output goes under ``build/``. The flow creates the directories it needs,
so it runs the same on a clean checkout where ``build/`` is an empty
directory.

2. Targets
==========

The targets are listed below. The CI set is ``make test``, which runs its
checks four at a time, keeps going past a failure and ends with a tally
line of the form ``N passed, M failed``. A check that leaves no record is
counted as failed.

.. table:: Make targets

   ==================  ===================================================  =====
   Target              Content                                              CI
   ==================  ===================================================  =====
   ``lint``            Verilator ``--lint-only -Wall`` over ``rtl/*.v``     yes
                       with ``ob_top`` as top and ``sim/ecp5_prims.v`` for
                       the primitives, Verilog-2005 rules, once each for
                       the hand-off image, release one and release two,
                       then Icarus ``-g2005`` elaboration of the same
                       three images
   ``tb``              ``make -C tb smoke``                                 yes
   ``book``            ``make -C tb/book short``, the book-path cases       yes
   ``units``           unit testbenches of the arbiter, the handle and      yes
                       spill managers and the page cache (section 2.1)
   ``cache-sparse``    the page cache's sweep of levels 512 ticks apart     no
                       alone
   ``arbiter-misses``  the arbiter testbench with the pace check that       no
                       ``units`` leaves out
   ``synth``           Yosys synthesis to ``build/synth/ob_top.json`` and   yes
                       ``build/synth/utilization.txt``
   ``pack``            nextpnr ``--pack-only`` with the committed LPF       yes
   ``synth-r1``        synthesis of release one into ``build/r1ci/``        yes
   ``pack-r1``         nextpnr ``--pack-only`` of release one               yes
   ``pins``            pin and bank check of the LPF against the netlist    yes
   ``pins-selftest``   self-test of the pin and bank check                  yes
   ``faults``          planted-fault check (section 6)                      yes
   ``flow-selftest``   self-test of the stage helper and timing check       yes
   ``equiv``           ``make -C tb/equiv``: the CCU2C model of             yes
                       ``sim/ecp5_prims.v`` proved equal to Yosys's cell
                       for the tables in use, ``price_compare`` proved
                       equal to a plain compare, and a model with one
                       wrong table bit shown to fail
   ``cmodel``          ``make -C cmodel test``                              yes
   ``model``           ``make -C model all``, the Murphi models             no
   ``pnr SEED=n``      place and route into ``build/pnr/seedn/``            no
   ``timing SEED=n``   timing check of one routed seed (section 4)          no
   ``release``         the full release run (section 5)                     no
   ``ooc``             out-of-context run of one module (``UNIT=m``,        no
                       ``FREQ=f``), Fmax per clock
   ``clean``           removes the outputs of this flow                     no
   ==================  ===================================================  =====

``tb`` runs beside ``synth``, and ``pack``, ``pins`` and ``pins-selftest``
follow ``synth``. ``faults`` waits for ``lint``, ``tb``, ``units``,
``r1-smoke``, ``pack`` and ``pins``, so that every planted fault is judged by
a check that passed on the unchanged design.

2.1 Unit Check
--------------

``units`` runs ``make -C tb/unit/arbiter sim small``, ``make -C
tb/unit/handle test``, ``make -C tb/unit/spill sim`` and ``make -C
tb/unit/cache sim`` one after the other and fails if any of them fails. The
arbiter's ``small`` build has two entries a queue and runs the cases that
fill a queue. A planted-fault run leaves it out. The page cache testbench
runs every case. ``make cache-sparse`` runs its sweep of levels 512 ticks
apart alone with ``+case=sweep_spacing_512``, and ``make release`` runs it
last. Every top-up of that sweep empties its group, so it is the slowest of
the sweeps (7.08 cycles a level at 7936db8 in ``make cache-sparse``,
against the 7.5 of the specification, sections 9.1 and 10.4.6). The
plusargs ``+case=`` and ``+skip=`` take names separated by commas, and a
name that matches no case fails the run.

The arbiter testbench is run with ``+skip_misses``, which leaves out one
check. A run of 40 held records whose other copies are uncommitted, while
the other feed still delivers the rest of its frame, passes 4.51 cycles a
record apart against the 4 cycles of specification section 9.1, because a
decision waits for a cycle without an arrival. ``make arbiter-misses`` runs
the testbench with that check and fails until it is met. The planted-fault
runs of the arbiter Makefile skip it as well, so that only the fault can
fail them.

The spill manager's testbench drives five caches against a page-store model
whose two lanes answer in order, 8 to 10 cycles after the request, with the
words of a pair up to two cycles apart. It checks that one request is taken
a cycle, that each page-store access carries the write flag, addresses and
data of the request taken for it, and that each read's answer reaches its
cache with its tag, words and error flag. No request may wait 64 cycles,
and while all five caches ask, every run of five grants must name each cache
once. Its six phases vary the request gaps, the mix of reads and writes,
page-store stalls and read errors.

The arbiter and page cache testbenches compile their C++ at ``-O0``
(``CXX_OPT``). The
page cache cases are inlined into one coroutine of about 170,000 lines,
which g++ took 830 s to compile at Verilator's default ``-Os``, and the
arbiter's unsplit file took 236 s. Every case and count is kept, and only
the runs slow down. The times below, build time plus run time, are
Verilator's own wall-clock figures from two ``make units BUILD=<folder>``
runs, the first at commit f44202c and the second at commit e41187d with the
same RTL. Other runs kept the machine's load average between 9 and 15, and
each build used two jobs.

.. table:: Unit check time

   ================  ===========================  ===========================
   Part              -Os, f44202c                 -O0, e41187d
   ================  ===========================  ===========================
   arbiter           236 s + 0.5 s                59 s + 2.4 s
   handle manager    26 s (Icarus)                22 s (Icarus)
   page cache        830 s + 2.6 s                111 s + 16.9 s
   whole check       1,096 s, failed              212 s, passed
   ================  ===========================  ===========================

The first run failed on the two sparse sweeps (706,134 passed, 2 failed in the
page cache testbench). The second passed with 124, 2,229 and 704,259 checks
in the three testbenches. At commit b09dbc8, with the spill manager's
testbench added (11 s + 0.2 s, 71,199 checks), ``units`` passed in 215 s
under the same load.

3. Settings
===========

3.1 Synthesis
-------------

``synth_ecp5`` runs with ``-nowidelut``, so logic is mapped to LUT4s only and
no PFU multiplexers are used. The choice was measured on the book engine,
which holds the hardest paths of the design, placed out of context at
111 MHz (a third above the book clock) with the static placer.

.. table:: Wide-LUT mapping of one book engine

   ===========  ==========  =====  ==================  ==================
   Mapping      LUT4s       PFUMX  Fmax, seed 1 (MHz)  Fmax, seed 2 (MHz)
   ===========  ==========  =====  ==================  ==================
   wide LUTs    6,225       1,526  124.9               132.4
   LUT4 only    6,039       0      141.2               133.7
   ===========  ==========  =====  ==================  ==================

The LUT4 count includes the carry LUTs. LUT4-only mapping was smaller and at
least as fast on both seeds. The choice was checked again on release one at
f4517ab, synthesized with its hierarchy kept (``-noflatten``) both ways. Wide
LUTs gave more LUT4s in every book-path unit, as listed below, so LUT4-only
mapping stays.

.. table:: Wide-LUT mapping of release one, LUT4s per unit at f4517ab

   ==================  ==========  =========
   Unit                LUT4 only   wide LUTs
   ==================  ==========  =========
   book_engine         2,947       3,261
   spill_manager       7,801       7,880
   handle_manager      3,604       4,357
   book_regs           2,321       2,595
   feed_arbiter        1,297       1,894
   publisher           1,886       1,911
   ==================  ==========  =========

3.2 Place and route
-------------------

nextpnr-ecp5 runs with ``--85k --package CABGA756 --speed 8`` and the
committed LPF. The hand-off image is placed with ``--placer static``, which on
this machine was faster than the default placer and gave less wire, and
routed with router1. Release one uses the same settings. At 91 % of the logic
cells neither router converged, and at 74 % router1 after the static placer
routed it while router2 after the heap placer did not converge
(``runs/release1-pnr``). ``PNR_OPTIONS`` passes further nextpnr options to
one run, for example ``--router2-heatmap``, and ``make ooc`` takes ``SEED``.
A run that misses a clock keeps its report, routed netlist and placement only
with ``PNR_OPTIONS=--timing-allow-fail``, which the release run never uses;
release one's records name every run that used it. No project target uses ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. A single ``make pnr`` uses three threads. The
release places four seeds side by side with one thread each. The committed
seed is 1 and the three others are 2, 3 and 4.

Each seed writes ``report.json`` (with ``--detailed-timing-report``),
``log``, ``placed.svg``, ``routed.sdf``, ``clocks.tsv`` and the text
configuration for ecppack under ``build/pnr/seedn/``. ``clocks.tsv`` is
written by ``flow/clocks.py``, a post-route hook that lists every clock net
with its driver, because the SDF names a clock only by its driver pin.

4. Timing Check
===============

4.1 Method
----------

``tools/check_timing.py`` reads the JSON report, the log, the SDF and the
clock list of one routed seed, together with the committed crossing table
``constraints/crossings.tsv``. The SDF holds every routed interconnect delay
and every cell arc and setup and hold limit, so the check runs its own static
timing pass over it: clock arrival is traced from each register's clock pin
back to its root, and arrival times are propagated from every register output
to every register input, per launching clock, as minimum and maximum.

The check fails when any of the conditions below holds. A missing report
section, an empty detailed timing list, a log without a routed result, an
unparsed line of the SDF or the table, or a clock pin that cannot be traced is
an error and counts as a failure.

.. table:: Timing check conditions

   ==========================  =================================================
   Item                        Failure
   ==========================  =================================================
   clock Fmax                  achieved below the constraint, or timed at a
                               target other than its constraint
   clock constraint            a clock of a register with no ``FREQUENCY``
                               constraint and no derived PLL constraint
   nextpnr hold analysis       any ``Hold/min time violation`` in the log
   hold from the SDF           minimum data arrival below the capture clock's
                               latest arrival plus the hold limit, for paths
                               within one clock and ``sync`` pairs
   clock crossing              a pair of clocks with paths between them that
                               is not in the table, a path over the pair's
                               bound, or a table row with no path
   agreement                   a cross-clock pair in the nextpnr report that
                               the SDF pass does not find, or whose worst
                               path the SDF pass puts lower by over 0.05 ns
   ==========================  =================================================

Every crossing path is listed in the check's output (``timing.txt``) with
its endpoint, start register, routed delay, bound and slack. For the
asynchronous kinds the routed delay is clock-to-output plus logic plus
routing plus setup, without clock insertion, because the clocks have no
fixed phase. For ``sync`` pairs the delay includes both clock insertions.

4.2 Hold
--------

nextpnr 0.11.1 runs a hold analysis of its own and stops with an error on a
violation. Its coverage is limited, as a run of two small designs showed
(``flow/selftest/late_clock.v`` and the same design with the LUT-delayed
clock on the launching side):

* The insertion delay of the ECP5 global clock network is taken as zero, so
  skew between global clocks is not analysed.
* For two related clocks (one common driver, such as a clock and a
  LUT-delayed copy of it), the clock-to-clock delay is applied with the wrong
  sign. A capture clock 7 ns late, a real hold failure, passed. The same delay
  on the launching clock, which only adds margin, was reported as eight hold
  violations.
* Clocks from different PLL outputs are treated as unrelated.

The SDF pass therefore checks hold itself, over every path within one clock
and every ``sync`` pair. Between two clocks it takes the launching clock's
earliest arrival and the capture clock's latest arrival. Within one clock net
the path up to the net's driver is common to both ends and is left out, and
only each end's last hop counts, because the minimum and maximum of one
shared wire cannot both apply. It uses the SDF's hold limit, which
is the positive figure of the timing database (0.21 to 0.23 ns at the slice
flip-flop inputs), where nextpnr's own report applies it with a negative
sign. The positive figure is the pessimistic reading.

What is not checked, and why:

* Global clock skew. The timing database gives the global network no delay,
  and no skew allowance is added (``CLOCK_SKEW`` is 0 in the Makefile).
* The phase between the outputs of the PLL. They are taken as edge aligned at
  the PLL pins, as the clock plan intends.
* I/O timing. Input and output paths to pins are covered by the interface
  budgets in the documents, not by this check.
* Falling-edge registers are timed as if on the rising edge. The design
  captures on the falling edge only in the DDR input cells, whose data comes
  from pins.

4.3 Crossing Table
------------------

The table has one row per ordered pair of clocks: launching clock, capturing
clock, kind and bound in ns. Clock names are the routed net names without
nextpnr's ``$glbnet$`` prefix and ``$TRELLIS_IO_IN`` suffix. A pair that
carries several methods is listed once, with the kind and bound of its
tightest method. The bounds follow from the crossing method.

.. table:: Crossing kinds and bounds

   =======  =====================================  ============================
   Kind     Method                                 Bound
   =======  =====================================  ============================
   gray     dual-clock FIFO pointer in Gray code   one period of the faster
                                                   clock, so every bit of one
                                                   pointer value settles before
                                                   the next one is sampled
   sync2    two-flop synchronizer, or a bus held   one period of the capturing
            stable while its handshake crosses     clock, so the held data has
                                                   settled when the handshake
                                                   is seen
   sync     synchronous pair from one PLL          the launch-to-capture edge
                                                   spacing, one sram period
                                                   (6.0 ns) for the 2:1 book
                                                   and sram boundary
   =======  =====================================  ============================

5. Release Rule
===============

``make release`` rebuilds every result from committed files. It runs the CI
set, places and routes the committed seed and the three others side by side,
and runs the timing check on all four. The release passes timing when every
clock is met, hold too, on the committed seed and on at least one of the three
others, with all four reported. A seed whose check did not run counts as not
reported. The release then packs the committed seed's bitstream with ecppack
into ``build/release/ob_top.bit`` and runs ``make -C tb long icarus netlist
coverage`` and ``make model``.

6. Planted Faults
=================

``tools/plant_faults.py draw`` picks lines at random with a fixed seed and
gives each line a fault from a fixed list of operators. Each draw appends
rows to ``tests/faults.tsv`` and never rewrites the rows before them. A row is
removed only when its mutant no longer builds or its line is gone, and
``make faults`` fails with that message until the row is removed. A fault
shown to be equivalent keeps its row, with a note that starts with
``equivalent:`` and gives the reason, and another fault is drawn in its place.

.. table:: Fault operators

   ============  =================  ========================================  =======
   Kind          Operator           Change                                    Check
   ============  =================  ========================================  =======
   RTL           invert-condition   ``if (c)`` becomes ``if (!(c))``          tb
   RTL           swap-comparison    ``==`` and ``!=``, ``<`` and ``>=``,      tb
                                    ``>`` and ``<=`` exchanged in a
                                    condition or a continuous assignment
   RTL           off-by-one         a sized constant plus one, or minus one   tb
                                    at its largest value
   RTL           stuck-bit          one bit of an assignment held at 0, or a  tb
                                    one-bit assignment held at the opposite
                                    value
   constraints   move-bank          a ``LOCATE`` moved to a free pin of       pins
                                    another bank
   constraints   change-io-type     another ``IO_TYPE`` of the three used     pins
   constraints   drop-locate        a ``LOCATE`` removed                      pins
   flow          change-package     the package in the device settings        pack
                                    replaced by CABGA381
   flow          drop-lpf           the LPF option removed from a nextpnr     pack
                                    command
   ============  =================  ========================================  =======

An RTL mutant joins the table only if it passes ``make lint``, so a testbench
failure comes from its behaviour and not from a build error. ``make faults``
copies the design into ``build/faults/<id>/``, applies the row and runs the
row's check in the copy, five faults at a time. A fault is caught when that
check fails. The check of an RTL fault is named in its row. The smoke run of
the testbench, stopped at its first failure, is the default. Faults in the
arbiter, the handle manager, the page cache and F08 in the spill manager
are judged by ``units``, and F09 in the spill manager by ``r1-smoke``. A fault
judged by ``units`` runs it with ``UNITS_STOP=1``, which gives the handle
manager's testbench ``+stop_on_fail`` and the page cache's ``+quick``, so
that each ends at its first failure, and with ``UNITS_ONLY`` set to the
testbench of the faulty unit, which is the only one rebuilt and run. The
constraint and flow faults reuse the netlist of the unchanged design. A
change of the speed grade is not in the operator list, because only the
release timing check can see it.

A draw can be kept to named files (``--file``) and to line ranges in them
(``--lines FIRST-LAST``, repeatable), and given the check that must catch it
(``--check``). The script still picks the line and the operator. The ranges
keep a draw on logic that a check can see and off code that is being
reworked. ``run --id`` judges the named rows only and lists the others.

6.1 Outcomes
------------

The rows of ``tests/faults.tsv`` and their outcomes are listed below, from
the CI run of commit 6e133ae (section 7), three faults at a time. Every
baseline check passed first. The stage took 619.7 s, and the times include
each copy's lint and testbench builds.

.. table:: Planted faults at commit 6e133ae

   ====  ===============================  ================  =========  ==============
   Row   Place                            Operator          Check      Outcome
   ====  ===============================  ================  =========  ==============
   F01   ``rtl/regfile.v:297``            stuck-bit         tb         caught, 181 s
   F02   ``rtl/sram_core.v:785``          invert-condition  tb         caught, 238 s
   F03   ``rtl/mac_tx.v:172``             off-by-one        tb         caught, 236 s
   F04   ``constraints/ob_top.lpf``       drop-locate       pins       caught, 1.0 s
   F05   ``Makefile``, device             change-package    pack       caught, 2.3 s
   F06   ``rtl/feed_arbiter.v:237``       invert-condition  units      caught, 53 s
   F07   ``rtl/handle_manager.v:1639``    invert-condition  units      caught, 12 s
   F08   ``rtl/spill_manager.v:97``       stuck-bit         units      caught, 17 s
   F09   ``rtl/spill_manager.v:231``      invert-condition  r1-smoke   caught, 308 s
   F10   ``rtl/handle_manager.v:755``     stuck-bit         units      caught, 1.1 s
   F11   ``rtl/feed_arbiter.v:299``       stuck-bit         units      caught, 60 s
   F12   ``rtl/page_cache.v:1287``        off-by-one        units      caught, 111 s
   F13   ``rtl/page_cache.v:1683``        invert-condition  units      caught, 103 s
   ====  ===============================  ================  =========  ==============

The handle manager's testbench runs under Icarus and stops at its first
failure, which is why F07 and F10 end within seconds. F13 was drawn again
in the page cache's side clear, because the line of the earlier F13 (an
overflow-store check) was rewritten by the cache's timing work.

F08 holds ``lower`` at 0 in the pick loop of the spill manager's grant, so
every eligible cache is granted at once and none is ever above the last
grant. With one eligible cache the result is the same as the design's, so
the fault acts only when two caches ask in the same cycle. At commit b3a8749
it passed ``r1-smoke`` (286,232 checks) and two longer feed cases, and it is
not equivalent, because two grants at once merge two requests into one
page-store access. The spill manager's unit testbench (``make -C
tb/unit/spill sim``) fails on the same mutant with ``4 requests taken in one
cycle`` and wrong page-store addresses, and also on F09 and on a
fixed-priority grant. The row's check was therefore ``units``. The feed
case ``deep_five_caches``, which puts a deep book on one engine of each
page cache, makes two caches ask in one cycle, and with it in the smoke
list ``r1-smoke`` failed on F08 (``doc/testbench.rst`` section 7.11) until
the page cache change of faad6cc, and ``book`` until the register stages
took their ready from their own flip-flops at d50e469, which moved the
caches' requests apart. The row therefore names ``units`` again, which
catches it in 9 s.

Rows F08 to F13 were drawn with ``tools/plant_faults.py draw --kind rtl``
and the default seed, one file, range and check at a time, in these ranges:
the round-robin pick (lines 69 to 112) and the answer path (lines 183 to
258) of the spill manager, the evaluation and decision of the handle
manager (lines 601 to 715), the head classes and merge of the arbiter (lines
262 to 341), the ``deep_error`` pulse counts of the page cache (lines 1252
to 1281) and its overflow store limit checks (lines 838 to 845, 946 to 953,
978 to 987 and 1138 to 1145), all at commit 44d5939. F13 was drawn again at
commit 32045db in lines 1537 to 1545 and 1670 to 1685 of the page cache.
The page cache rows are the last, so that they are easy to draw again if
the cache is reworked. Its clear count was left out, because the count only
travels in the page-store tag, whose bits 4 and 3 the cache never reads back,
so a fault there could not be seen.

7. CI
=====

``.ci/run`` installs make, g++, python3 and perl from Debian (Verilator's
driver is a Perl script), sets a short ``TMPDIR`` and runs ``make test``. It
prints the CI time and closes with the tally line. The EDA tools are expected
in ``/usr/local/bin``. CI checks lint of three images, the hand-off smoke
testbench, the book-path cases, the unit testbenches, the release-one smoke
run at the pins, synthesis and packing of the hand-off image and release
one, the pin and bank plan, the planted faults, the flow self-test and the
book model. Place and route, the timing check, the bitstream, the long,
coverage, four-state and netlist runs and the Murphi models are checked only
by ``make release``.

The CI time is measured from a fresh clone with an empty ``HOME`` and a bare
environment, by ``bash .ci/run``. The run of commit 6e133ae, with the checks
three at a time and the faults three at a time, is listed below. Two
full-device place-and-route runs and the release-one long run used about
seven of the machine's fifteen cores meanwhile.

.. table:: Measured CI time (6e133ae)

   ===============  ============  ========================================
   Check            Time          Result
   ===============  ============  ========================================
   lint             20.4 s        pass
   units            253.3 s       pass
   book             321.3 s       pass
   synth            67.4 s        pass
   tb               432.1 s       pass
   pins             0.5 s         pass
   pins-selftest    3.6 s         pass
   flow-selftest    10.4 s        pass
   cmodel           28.0 s        pass
   pack             10.0 s        pass
   r1-smoke         353.3 s       pass
   synth-r1         538.4 s       pass
   pack-r1          23.2 s        pass
   faults           619.7 s       pass, 13 of 13 planted faults caught
   ===============  ============  ========================================

The whole run took 1,255 s (20.9 minutes), including the package
installation, and closed with ``27 passed, 0 failed``, just over the
twenty-minute aim. Its critical path was ``lint``, ``units``, ``r1-smoke``
and ``faults`` in series, because ``r1-smoke`` waited for a free slot and
``faults`` waits for it. The checks now run four at a time and the faults
five at a time. The run of commit 0fa6f3b with these settings took 703 s
(11.7 minutes) and closed with ``27 passed, 0 failed``, with ``tb`` 372.4 s,
``r1-smoke`` 302.6 s, ``synth-r1`` 403.8 s and ``faults`` 289.3 s, while two
full-device place-and-route runs and the release-one netlist run used about
five cores. Each RTL fault rebuilds the testbench of its check
in its own copy, and a planted-fault run stops at the testbench's first
failure, so a fault that hangs the register port ends at the 6 ms watchdog
instead of running on.
