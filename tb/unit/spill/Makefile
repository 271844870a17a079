# ============================================================================
# Makefile    Spill manager lint, testbench, planted bug and timing
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/spill
RTL   := $(ROOT)/rtl
HERE  := $(abspath .)

DESIGN := $(RTL)/spill_manager.v $(RTL)/spill_overflow.v
BENCH  := $(HERE)/spill_tb.sv $(HERE)/page_store_model.sv $(RTL)/book_engine.v

VERILATOR_SIM := verilator --binary --timing -j 2 --timescale 1ns/1ps +1364-2005ext+v \
                 -Wno-fatal -Wno-lint -Wno-style --top-module spill_tb

.PHONY: all lint sim planted ooc clean
all: lint sim planted

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall +1364-2005ext+v --timescale 1ps/1ps \
	    --top-module spill_manager $(DESIGN)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# A run passes only on a closing line with zero failures, so a crash, a
# time-out or a missing tool fails it.
$(BUILD)/sim/obj_dir/spill_tb: $(BENCH) $(DESIGN)
	mkdir -p $(BUILD)/sim
	cd $(BUILD)/sim && $(VERILATOR_SIM) -o spill_tb $(BENCH) $(DESIGN)

sim: $(BUILD)/sim/obj_dir/spill_tb
	timeout 1800 $< > $(BUILD)/sim/spill_tb.log 2>&1; \
	grep -v '^  ' $(BUILD)/sim/spill_tb.log | grep -E '^(FAIL|INFO)|passed'; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/sim/spill_tb.log

# ----------------------------------------------------------------------------
# Planted bug
# ----------------------------------------------------------------------------
# A copy of the manager writes the tick mask of a new bid page without the
# bit reversal. The testbench must report failures on it.
# A copy of the manager ranks bid prices like ask prices, so the bid ladder
# runs the wrong way. The run must fail more checks than the unchanged
# design, whose count is read from the log of an earlier sim run.
planted:
	mkdir -p $(BUILD)/planted
	sed 's/ask ? offset\[14:0\] : ~offset\[14:0\]/offset[14:0]/' \
	    $(RTL)/spill_manager.v > $(BUILD)/planted/spill_manager.v
	@if cmp -s $(RTL)/spill_manager.v $(BUILD)/planted/spill_manager.v; then \
	    echo "planted: pattern not found in $(RTL)/spill_manager.v, no bug planted" >&2; \
	    exit 1; \
	fi
	cd $(BUILD)/planted && $(VERILATOR_SIM) -o spill_tb $(BENCH) \
	    $(BUILD)/planted/spill_manager.v $(RTL)/spill_overflow.v
	timeout 1800 $(BUILD)/planted/obj_dir/spill_tb > $(BUILD)/planted/spill_tb.log 2>&1; \
	grep -E "^[0-9]+ passed" $(BUILD)/planted/spill_tb.log; \
	base=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(BUILD)/sim/spill_tb.log); \
	plant=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(BUILD)/planted/spill_tb.log); \
	test -n "$$base" -a -n "$$plant" && test "$$plant" -gt "$$base"

# ----------------------------------------------------------------------------
# Out-of-context timing at a third above the book clock
# ----------------------------------------------------------------------------
ooc:
	$(MAKE) -C $(ROOT) ooc UNIT=spill_manager FREQ=111.1

clean:
	rm -rf $(BUILD)
