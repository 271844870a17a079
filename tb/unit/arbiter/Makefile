# ============================================================================
# Makefile    Feed parser and arbiter lint, testbench and unit timing
# ============================================================================

ROOT    := $(abspath ../../..)
HERE    := $(abspath .)
BUILD   := $(ROOT)/build/arbiter
RTL     := $(ROOT)/rtl/feed_parser.v $(ROOT)/rtl/feed_arbiter.v
WRAPPER := $(HERE)/feed_receive.v
TB      := $(HERE)/tb_feed_arbiter.sv
DEVICE  := --85k --package CABGA756 --speed 8
FREQ    := 111.1

.PHONY: all lint sim small negative timing clean
all: lint sim small negative

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall $(ROOT)/rtl/feed_parser.v
	verilator --lint-only -Wall $(ROOT)/rtl/feed_arbiter.v
	verilator --lint-only -Wall --top-module feed_receive $(RTL) $(WRAPPER)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# A run passes on a closing line with no failure and a zero exit status.
# Functions are not split, because Verilator 5.046 then loses the sync
# variable of a fork in the long initial block. The unsplit file takes g++
# about 4 minutes at Verilator's -Os and under a minute at -O0, and the run
# stays within a few seconds.
CXX_OPT ?= -O0

VERILATOR_SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -O2 \
                 --output-split-cfuncs 0 --top-module tb_feed_arbiter -j 2 -MAKEFLAGS "OPT_FAST=$(CXX_OPT)"

$(BUILD)/sim/Vtb_feed_arbiter: $(RTL) $(WRAPPER) $(TB)
	mkdir -p $(BUILD)/sim
	$(VERILATOR_SIM) --Mdir $(BUILD)/sim $(RTL) $(WRAPPER) $(TB) > $(BUILD)/sim/build.log 2>&1

# The pace of a held run while the other feed still delivers is a known
# miss, which PLUSARGS=+skip_misses leaves out.
PLUSARGS ?=

sim: $(BUILD)/sim/Vtb_feed_arbiter
	timeout 1200 $< $(PLUSARGS) > $(BUILD)/sim/run.log 2>&1; \
	status=$$?; \
	grep -E "^FAIL" $(BUILD)/sim/run.log; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/sim/run.log; \
	test $$status -eq 0 && grep -Eq "^[0-9]+ passed, 0 failed$$" $(BUILD)/sim/run.log

# The queue-full cases run on their own build with two entries a queue.
$(BUILD)/small/Vtb_feed_arbiter: $(RTL) $(WRAPPER) $(TB)
	mkdir -p $(BUILD)/small
	$(VERILATOR_SIM) -GQUEUE_LOG2=1 --Mdir $(BUILD)/small $(RTL) $(WRAPPER) $(TB) > $(BUILD)/small/build.log 2>&1

small: $(BUILD)/small/Vtb_feed_arbiter
	timeout 600 $< > $(BUILD)/small/run.log 2>&1; \
	status=$$?; \
	grep -E "^FAIL" $(BUILD)/small/run.log; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/small/run.log; \
	test $$status -eq 0 && grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/small/run.log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each copy of the arbiter carries one fault and the testbench must fail on
# it: a bad FCS that no longer withdraws, the other feed's copy of a number
# held for an open frame dropped instead of kept, events left waiting while
# the output stalls, which lets a parser overwrite its record bus, a hold
# limit that never expires, and a record at E that waits in its queue even
# when nothing is held on the other side. The known miss is left out, so that
# only the fault can fail a run.
FAULTS := no_rewind drop_held_copy stall_stage no_hold_limit defer_every_record

$(BUILD)/fault/no_rewind/feed_arbiter.v: $(ROOT)/rtl/feed_arbiter.v
	mkdir -p $(@D)
	sed 's/write_ptr <= commit_ptr;/write_ptr <= write_ptr;/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/drop_held_copy/feed_arbiter.v: $(ROOT)/rtl/feed_arbiter.v
	mkdir -p $(@D)
	sed 's/wire         arr_hold   = arr_newer | (arr_cur \& ~arr_below \& ~arr_equal);/wire         arr_hold   = arr_newer | (arr_cur \& ~arr_below \& ~arr_equal \& ~(|(c_above \& ~committed)));/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/stall_stage/feed_arbiter.v: $(ROOT)/rtl/feed_arbiter.v
	mkdir -p $(@D)
	sed 's/wire         pick      = |pend_any;/wire         pick      = |pend_any \& ~out_valid;/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/no_hold_limit/feed_arbiter.v: $(ROOT)/rtl/feed_arbiter.v
	mkdir -p $(@D)
	sed 's/wire        overdue   = |q_overdue;/wire        overdue   = 1'"'"'b0;/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/defer_every_record/feed_arbiter.v: $(ROOT)/rtl/feed_arbiter.v
	mkdir -p $(@D)
	sed 's/wire                arr_release   = arr_pass \& ~other_waiting;/wire                arr_release   = 1'"'"'b0;/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/%/Vtb_feed_arbiter: $(BUILD)/fault/%/feed_arbiter.v $(ROOT)/rtl/feed_parser.v $(WRAPPER) $(TB)
	$(VERILATOR_SIM) --Mdir $(@D) $(ROOT)/rtl/feed_parser.v $< $(WRAPPER) $(TB) > $(@D)/build.log 2>&1

negative: $(FAULTS:%=$(BUILD)/fault/%/Vtb_feed_arbiter)
	@for fault in $(FAULTS); do \
	    timeout 1200 $(BUILD)/fault/$$fault/Vtb_feed_arbiter +skip_misses > $(BUILD)/fault/$$fault/run.log 2>&1; \
	    if ! grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BUILD)/fault/$$fault/run.log; then \
	        echo "fault $$fault was not caught"; exit 1; \
	    fi; \
	    echo "fault $$fault caught: `grep -E "^[0-9]+ passed" $(BUILD)/fault/$$fault/run.log`"; \
	    grep -m3 "^FAIL" $(BUILD)/fault/$$fault/run.log; \
	done

# ----------------------------------------------------------------------------
# Out-of-context timing of both parsers and the arbiter
# ----------------------------------------------------------------------------
timing:
	mkdir -p $(BUILD)/ooc
	env SYNTH_TOP=feed_receive SYNTH_SOURCES="$(RTL) $(WRAPPER)" \
	    SYNTH_JSON=$(BUILD)/ooc/feed_receive.json SYNTH_REPORT=$(BUILD)/ooc/utilization.txt \
	    yosys -q -l $(BUILD)/ooc/yosys.log -c $(ROOT)/flow/synth.tcl
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/ooc/feed_receive.json \
	    --freq $(FREQ) --placer static --seed 1 --threads 2 \
	    --report $(BUILD)/ooc/report.json -l $(BUILD)/ooc/nextpnr.log > /dev/null 2>&1
	python3 $(ROOT)/tools/check_timing.py fmax --log $(BUILD)/ooc/nextpnr.log

clean:
	rm -rf $(BUILD)/sim $(BUILD)/small $(BUILD)/fault $(BUILD)/ooc
