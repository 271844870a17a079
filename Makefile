# -----------------------------------------------------------------------------
# Makefile  Build, check and release flow of the order-book card
# -----------------------------------------------------------------------------

TOP       := ob_top
BUILD     ?= build
PYTHON    ?= python3
RTL       ?= $(sort $(wildcard rtl/*.v))
PRIMS     ?= sim/ecp5_prims.v
LPF       ?= constraints/ob_top.lpf

STAGE     := $(PYTHON) flow/stage.py --results $(BUILD)/results

.PHONY: test checks list-checks lint tb book units synth pack synth-r1 pack-r1 pins equiv \
        pins-selftest faults cmodel model pnr timing release ooc clean flow-selftest \
        cache-sparse arbiter-misses book-misses r1-smoke r1-long r1-coverage r1-icarus r1-netlist

# =============================================================================
# CI set
# =============================================================================
CHECKS    := lint tb book units r1-smoke synth pack synth-r1 pack-r1 pins pins-selftest \
             faults flow-selftest equiv $(if $(wildcard cmodel/Makefile),cmodel)

# The checks run four at a time and keep going past a failure, so that
# every check leaves a record for the tally.
test:
	rm -rf $(BUILD)/results
	$(MAKE) -k -j4 checks; \
	$(PYTHON) flow/results.py $(BUILD)/results $(CHECKS)

checks: $(CHECKS)

list-checks:
	@echo $(CHECKS)

# =============================================================================
# Lint
# =============================================================================
# The RTL is Verilog-2005 and carries no timescale. The simulation models
# set one, so the RTL modules take the same default. The hand-off image
# (or the image of LINT_PARAMS), release one and release two are linted.
# Verilator accepts a name used before its declaration, which IEEE 1364
# forbids, so every image is also elaborated by Icarus.
LINT_PARAMS ?=
VERILATOR_LINT := verilator --lint-only -Wall +1364-2005ext+v --timescale 1ps/1ps --top-module $(TOP)
ICARUS_ELAB    := iverilog -g2005 -o /dev/null -s $(TOP)

lint:
	$(STAGE) lint --timeout 600 --tool verilator --tool iverilog \
	    --in rtl --in $(PRIMS) \
	    --stamp $(BUILD)/lint/lint.sha256 --log $(BUILD)/lint/verilator.log -- \
	    sh -c '$(VERILATOR_LINT) $(LINT_PARAMS) $(RTL) $(PRIMS) && \
	        $(VERILATOR_LINT) -GBOOK_PATH=1 -GENGINES=10 $(RTL) $(PRIMS) && \
	        $(VERILATOR_LINT) -GBOOK_PATH=1 -GENGINES=11 $(RTL) $(PRIMS) && \
	        $(ICARUS_ELAB) $(PRIMS) $(RTL) && \
	        $(ICARUS_ELAB) -P$(TOP).BOOK_PATH=1 -P$(TOP).ENGINES=10 $(PRIMS) $(RTL) && \
	        $(ICARUS_ELAB) -P$(TOP).BOOK_PATH=1 -P$(TOP).ENGINES=11 $(PRIMS) $(RTL)'

# =============================================================================
# Testbench smoke run
# =============================================================================
# The model is built with two jobs, so that with synthesis beside it the CI
# set stays within three cores.
tb:
	$(STAGE) tb --timeout 1800 --tool verilator \
	    --in rtl --in sim --in tb --in tests/cases \
	    --stamp $(BUILD)/tb/smoke-stage.sha256 --log $(BUILD)/tb/smoke-stage.log -- \
	    $(MAKE) -C tb smoke BUILD=$(abspath $(BUILD))/tb JOBS=2 PLUSARGS="$(TB_PLUSARGS)"

# Book-path short cases against the expectations of the C++ model. The
# cases are committed, so the model binary is not needed here.
book:
	$(STAGE) book --timeout 2400 --tool verilator \
	    --in rtl --in sim --in tb/book --in tb/case_files.h --in tests/cases \
	    --stamp $(BUILD)/book/short-stage.sha256 --log $(BUILD)/book/short-stage.log -- \
	    $(MAKE) -C tb/book short BUILD=$(abspath $(BUILD))/book JOBS=2

# The whole book path's rate cases that stay below 1.5 times the line rate
# (the long dense sweep), known misses that short leaves out
book-misses:
	$(STAGE) book-misses --timeout 1800 --tool verilator \
	    --in rtl --in sim --in tb/book --in tb/case_files.h --in tests/cases/rate \
	    --stamp $(BUILD)/book/misses-stage.sha256 --log $(BUILD)/book/misses-stage.log -- \
	    $(MAKE) -C tb/book misses BUILD=$(abspath $(BUILD))/book JOBS=2
	@grep -hE '^misses: |^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/book/misses-stage.log

# Unit testbenches of the book-path units whose rules the top-level and
# book-path runs reach only now and then: the arbiter, the handle manager,
# the spill manager and the page cache.
#
# units leaves out the arbiter's pace check of a held run that passes while
# the other feed still delivers, which misses its 4 cycles a record, and
# arbiter-misses runs the arbiter testbench with it.

# The arbiter's second build, with two entries a queue, runs its full-queue
# cases. A planted-fault run sets UNITS_STOP=1, so that the handle manager
# and page cache testbenches end at their first failure and the arbiter's
# second build is left out, and UNITS_ONLY to the testbench of the unit that
# holds the fault, because only that one is rebuilt and rerun.
UNITS_STOP   ?=
UNITS_ONLY   ?= arbiter handle spill cache

units:
	$(STAGE) units --timeout 1800 --tool verilator \
	    --in rtl --in sim --in tb/unit \
	    --stamp $(BUILD)/units/units.sha256 --log $(BUILD)/units/units.log -- \
	    sh -c 'status=0; \
	        $(if $(filter arbiter,$(UNITS_ONLY)),make -k -C tb/unit/arbiter sim $(if $(UNITS_STOP),,small) \
	            BUILD=$(abspath $(BUILD))/units/arbiter PLUSARGS=+skip_misses || status=1;) \
	        $(if $(filter handle,$(UNITS_ONLY)),make -C tb/unit/handle test \
	            BUILD=$(abspath $(BUILD))/units/handle \
	            $(if $(UNITS_STOP),PLUSARGS=+stop_on_fail) || status=1;) \
	        $(if $(filter spill,$(UNITS_ONLY)),make -C tb/unit/spill sim \
	            BUILD=$(abspath $(BUILD))/units/spill || status=1;) \
	        $(if $(filter cache,$(UNITS_ONLY)),make -C tb/unit/cache sim \
	            BUILD=$(abspath $(BUILD))/units/cache \
	            EXTRA="$(if $(UNITS_STOP),+quick)" || status=1;) \
	        test -n "$(strip $(UNITS_ONLY))" || status=1; \
	        exit $$status'

# The page cache's sweep of levels 512 ticks apart alone, in both forms.
# Every top-up there empties its group, so it is the slowest of the sweeps.
CACHE_SPARSE := sweep_spacing_512

cache-sparse:
	$(STAGE) cache-sparse --timeout 1800 --tool verilator \
	    --in rtl --in sim --in tb/unit/cache \
	    --stamp $(BUILD)/cache-sparse/sparse.sha256 --log $(BUILD)/cache-sparse/sparse.log -- \
	    make -C tb/unit/cache sim BUILD=$(abspath $(BUILD))/cache-sparse CASE=$(CACHE_SPARSE)

arbiter-misses:
	$(STAGE) arbiter-misses --timeout 1800 --tool verilator \
	    --in rtl --in tb/unit/arbiter \
	    --stamp $(BUILD)/arbiter-misses/misses.sha256 --log $(BUILD)/arbiter-misses/misses.log -- \
	    make -C tb/unit/arbiter sim BUILD=$(abspath $(BUILD))/arbiter-misses

# =============================================================================
# Synthesis
# =============================================================================
NETLIST   ?= $(BUILD)/synth/$(TOP).json

# Release one is built with SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10" and its own
# BUILD folder; the default is the hand-off image.
SYNTH_PARAMS ?=

# A netlist given from outside (as for a planted fault) is used as it is.
SYNTH_DEP := $(if $(filter $(BUILD)/synth/$(TOP).json,$(NETLIST)),synth)

synth:
	$(STAGE) synth --timeout 2400 --tool yosys \
	    --in flow/synth.tcl $(addprefix --in ,$(RTL)) \
	    --out $(BUILD)/synth/$(TOP).json --out $(BUILD)/synth/utilization.txt \
	    --log $(BUILD)/synth/yosys.log -- \
	    env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	        SYNTH_JSON=$(BUILD)/synth/$(TOP).json \
	        SYNTH_REPORT=$(BUILD)/synth/utilization.txt \
	    yosys -q -c flow/synth.tcl

# Release one, synthesized and packed in CI beside the hand-off image
R1_DIR    := $(BUILD)/r1ci
R1_PARAMS := BOOK_PATH 1 ENGINES 10

synth-r1:
	$(STAGE) synth-r1 --timeout 2400 --tool yosys \
	    --in flow/synth.tcl $(addprefix --in ,$(RTL)) \
	    --out $(R1_DIR)/synth/$(TOP).json --out $(R1_DIR)/synth/utilization.txt \
	    --log $(R1_DIR)/synth/yosys.log -- \
	    env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_PARAMS="$(R1_PARAMS)" \
	        SYNTH_JSON=$(R1_DIR)/synth/$(TOP).json \
	        SYNTH_REPORT=$(R1_DIR)/synth/utilization.txt \
	    yosys -q -c flow/synth.tcl

# =============================================================================
# Device, pins and packing
# =============================================================================
DEVICE    := --85k --package CABGA756 --speed 8

pack-r1: synth-r1
	$(STAGE) pack-r1 --timeout 900 --tool nextpnr-ecp5 \
	    --in $(R1_DIR)/synth/$(TOP).json --in $(LPF) \
	    --out $(R1_DIR)/pack/report.json --log $(R1_DIR)/pack/nextpnr.log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(R1_DIR)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	        --threads 3 --report $(R1_DIR)/pack/report.json

pack: $(SYNTH_DEP)
	$(STAGE) pack --timeout 900 --tool nextpnr-ecp5 \
	    --in $(NETLIST) --in $(LPF) \
	    --out $(BUILD)/pack/report.json --log $(BUILD)/pack/nextpnr.log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only \
	        --threads 3 --report $(BUILD)/pack/report.json

pins: $(SYNTH_DEP)
	$(STAGE) pins --timeout 600 \
	    --in tools/pinplan.py --in $(NETLIST) --in $(LPF) \
	    --stamp $(BUILD)/pins/check.sha256 --log $(BUILD)/pins/check.log -- \
	    $(PYTHON) tools/pinplan.py check --lpf $(LPF) --netlist $(NETLIST)

pins-selftest: $(SYNTH_DEP)
	$(STAGE) pins-selftest --timeout 900 \
	    --in tools/pinplan.py --in tests/pins --in tests/cases/pins \
	    --in constraints --in $(NETLIST) \
	    --stamp $(BUILD)/pins/selftest.sha256 \
	    --log $(BUILD)/pins/selftest.log -- \
	    $(PYTHON) tests/pins/run.py --netlist $(NETLIST) \
	        --work $(BUILD)/pins/test

# =============================================================================
# Planted faults
# =============================================================================
# Each fault is judged by a check that passes on the unchanged design, so
# the baseline checks come first. An RTL fault rebuilds the testbench model
# in its copy with two jobs, so five faults side by side take ten cores,
# which CI shares only with the release-one synthesis by then.
FAULT_JOBS ?= 5

faults: lint tb book units r1-smoke pack pins
	$(STAGE) faults --timeout 3600 --always \
	    --log $(BUILD)/faults/faults.log -- \
	    $(PYTHON) tools/plant_faults.py run --table tests/faults.tsv \
	        --work $(BUILD)/faults --netlist $(abspath $(NETLIST)) \
	        --results $(BUILD)/results --jobs $(FAULT_JOBS)

# =============================================================================
# Flow self-test
# =============================================================================
flow-selftest:
	$(STAGE) flow-selftest --timeout 900 --tool yosys --tool nextpnr-ecp5 \
	    --in flow --in tools/check_timing.py \
	    --stamp $(BUILD)/selftest.sha256 --log $(BUILD)/selftest.log -- \
	    $(PYTHON) flow/selftest/run.py --work $(BUILD)/selftest

# The carry-cell model of sim/ against Yosys's own cell, the price compare
# against a plain compare, and a wrong cell table that must fail
equiv:
	$(STAGE) equiv --timeout 600 --tool yosys \
	    --in tb/equiv --in sim --in rtl/price_compare.v \
	    --stamp $(BUILD)/equiv/equiv.sha256 --log $(BUILD)/equiv/equiv.log -- \
	    $(MAKE) -C tb/equiv all BUILD=$(abspath $(BUILD))/equiv

# =============================================================================
# Book model and Murphi models
# =============================================================================
cmodel:
	$(STAGE) cmodel --timeout 1200 --tool g++ \
	    --in cmodel --in tests/cases \
	    --stamp $(BUILD)/cmodel/test.sha256 --log $(BUILD)/cmodel/test.log -- \
	    $(MAKE) -C cmodel test BUILD=$(abspath $(BUILD))/cmodel

model:
	$(MAKE) -C model all

# =============================================================================
# Place and route
# =============================================================================
SEED      ?= 1
PNR_DIR    = $(BUILD)/pnr/seed$*
PNR_THREADS ?= 3

pnr: $(SYNTH_DEP)
	$(MAKE) pnr-seed$(SEED)

# The static placer is used because it is faster here and gives less wire.
# Release one routes with the same placer and router1 at 74 % of the logic
# cells, where the heap placer with router2 did not converge
# (runs/release1-pnr). The floorplan script holds the SRAM read-data capture
# flops beside their pins, and the pad-route script locks their routes.
PLACER ?= static
ROUTER ?= router1

# Further nextpnr options of one run, for example a router2 heatmap
PNR_OPTIONS ?=

# The timing report and picture of an earlier netlist are removed first, so
# that a route stopped by the time limit leaves no result to be read.
pnr-seed%:
	rm -f $(PNR_DIR)/timing.txt $(PNR_DIR)/timing.log $(PNR_DIR)/placement.png \
	    $(PNR_DIR)/placement_legend.md
	$(STAGE) pnr-seed$* --timeout 10800 --tool nextpnr-ecp5 \
	    --in $(NETLIST) --in $(LPF) --in flow/clocks.py --in flow/floorplan.py \
	    --in flow/pad_routes.py \
	    --out $(PNR_DIR)/report.json --out $(PNR_DIR)/routed.sdf \
	    --out $(PNR_DIR)/clocks.tsv --out $(PNR_DIR)/$(TOP).config \
	    --out $(PNR_DIR)/placed.json --log $(PNR_DIR)/log -- \
	    env CLOCKS_TSV=$(PNR_DIR)/clocks.tsv \
	    nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) \
	        --placer $(PLACER) --router $(ROUTER) --seed $* --threads $(PNR_THREADS) \
	        --pre-place flow/floorplan.py --pre-route flow/pad_routes.py $(PNR_OPTIONS) \
	        --report $(PNR_DIR)/report.json --detailed-timing-report \
	        --sdf $(PNR_DIR)/routed.sdf --post-route flow/clocks.py \
	        --write $(PNR_DIR)/placed.json \
	        --textcfg $(PNR_DIR)/$(TOP).config
	$(PYTHON) tools/placement_png.py $(PNR_DIR)/placed.json $(PNR_DIR)/placement.png \
	    > $(PNR_DIR)/placement_legend.md

# =============================================================================
# Timing check
# =============================================================================
CROSSINGS := constraints/crossings.tsv

# Global clock skew is not in the timing database, so no allowance is added
# and the hold check covers routing and fabric clock paths only.
CLOCK_SKEW := 0.0

timing: pnr
	$(MAKE) timing-seed$(SEED)

timing-seed%:
	$(STAGE) timing-seed$* --timeout 1800 --always \
	    --log $(PNR_DIR)/timing.log -- \
	    $(PYTHON) tools/check_timing.py check \
	        --report $(PNR_DIR)/report.json --log $(PNR_DIR)/log \
	        --sdf $(PNR_DIR)/routed.sdf --clocks $(PNR_DIR)/clocks.tsv \
	        --crossings $(CROSSINGS) --skew $(CLOCK_SKEW) \
	        --output $(PNR_DIR)/timing.txt

# =============================================================================
# Release one at the pins
# =============================================================================
# ob_top with the book path and ten engines, driven at its pins and compared
# with the book model's expected files (tb/r1). Each target builds what it
# needs, the netlist run its own synthesis of release one.
R1TB      := $(abspath $(BUILD))/r1tb
R1TB_MAKE := $(MAKE) -C tb/r1 BUILD=$(R1TB)

# The model is built with two jobs and two cases run side by side.
r1-smoke:
	$(STAGE) r1-smoke --timeout 1800 --tool verilator \
	    --in rtl --in sim --in tb --in tests/cases \
	    --stamp $(R1TB)/smoke-stage.sha256 --log $(R1TB)/smoke-stage.log -- \
	    $(R1TB_MAKE) smoke JOBS=2 PARALLEL=2

r1-long:
	$(R1TB_MAKE) -k long drift selftest planted host-planted

r1-coverage:
	$(MAKE) -C tb coverage BUILD=$(abspath $(BUILD))/tb
	$(R1TB_MAKE) coverage HANDOFF_DAT=$(abspath $(BUILD))/tb/coverage.dat

r1-icarus:
	$(R1TB_MAKE) icarus

r1-netlist: synth-r1
	$(R1TB_MAKE) netlist NETLIST_JSON=$(abspath $(R1_DIR))/synth/$(TOP).json

# =============================================================================
# Release
# =============================================================================
# The release is the product, release one, placed and routed in a build
# folder of its own. The hand-off image's runs stay beside it.
RELEASE_SEED := 1
OTHER_SEEDS  := 2 3 4
SEEDS        := $(RELEASE_SEED) $(OTHER_SEEDS)
R1_BUILD     := $(BUILD)/r1
R1_MAKE      := $(MAKE) BUILD=$(R1_BUILD) SYNTH_PARAMS="$(R1_PARAMS)"

release:
	$(MAKE) test
	$(R1_MAKE) synth
	$(R1_MAKE) -j4 $(SEEDS:%=pnr-seed%) PNR_THREADS=1
	-$(R1_MAKE) -k $(SEEDS:%=timing-seed%)
	$(PYTHON) tools/check_timing.py release \
	    --committed $(R1_BUILD)/pnr/seed$(RELEASE_SEED)/timing.txt \
	    --others $(OTHER_SEEDS:%=$(R1_BUILD)/pnr/seed%/timing.txt)
	mkdir -p $(R1_BUILD)/release
	ecppack --input $(R1_BUILD)/pnr/seed$(RELEASE_SEED)/$(TOP).config \
	    --bit $(R1_BUILD)/release/$(TOP).bit
	$(MAKE) r1-long r1-coverage r1-icarus r1-netlist
	$(MAKE) -C tb long icarus netlist coverage BUILD=$(abspath $(BUILD))/tb
	$(MAKE) model
	$(MAKE) cache-sparse arbiter-misses book-misses

# =============================================================================
# Out-of-context run of one module
# =============================================================================
UNIT      ?=
FREQ      ?=
OOC_DIR   := $(BUILD)/ooc/$(UNIT)/seed$(SEED)

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || \
	    { echo "usage: make ooc UNIT=module FREQ=MHz"; exit 2; }
	$(STAGE) ooc-synth-$(UNIT) --timeout 2400 --tool yosys \
	    --in flow/synth.tcl $(addprefix --in ,$(RTL)) \
	    --out $(OOC_DIR)/$(UNIT).json --out $(OOC_DIR)/utilization.txt \
	    --log $(OOC_DIR)/yosys.log -- \
	    env SYNTH_TOP=$(UNIT) SYNTH_SOURCES="$(RTL)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	        SYNTH_JSON=$(OOC_DIR)/$(UNIT).json \
	        SYNTH_REPORT=$(OOC_DIR)/utilization.txt \
	    yosys -q -c flow/synth.tcl
	$(STAGE) ooc-pnr-$(UNIT) --timeout 7200 --tool nextpnr-ecp5 \
	    --in $(OOC_DIR)/$(UNIT).json \
	    --out $(OOC_DIR)/report.json --out $(OOC_DIR)/placed.json --log $(OOC_DIR)/log -- \
	    nextpnr-ecp5 $(DEVICE) --out-of-context --json $(OOC_DIR)/$(UNIT).json \
	        --freq $(FREQ) --placer static --seed $(SEED) --threads 3 \
	        --report $(OOC_DIR)/report.json --write $(OOC_DIR)/placed.json; \
	status=$$?; \
	$(PYTHON) tools/check_timing.py fmax --log $(OOC_DIR)/log; \
	test $$status -ne 0 || $(PYTHON) tools/placement_png.py $(OOC_DIR)/placed.json \
	    $(OOC_DIR)/placement.png > $(OOC_DIR)/placement_legend.md; \
	exit $$status

# =============================================================================
# Clean
# =============================================================================
# The build directory can be shared with other flows, so only this flow's
# own stages are removed.
clean:
	rm -rf $(addprefix $(BUILD)/,lint synth pack book units cache-sparse r1ci r1 r1tb faults pnr release ooc \
	    results selftest selftest.sha256 selftest.log)
