# ============================================================================
# Makefile    Book engine unit testbench
# ============================================================================

ROOT   := $(abspath ../../..)
HERE   := $(abspath .)
BUILD  := $(ROOT)/build/engine_tb
RTL    := $(ROOT)/rtl/book_engine.v
CARRY  := $(ROOT)/rtl/price_compare.v $(ROOT)/sim/ecp5_prims.v
TB     := $(HERE)/tb_book_engine.sv
SEED   ?= 1

VERILATOR_SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                 --timescale 1ns/1ps -O2 --top-module tb_book_engine -j 2

.PHONY: all test negative clean
all: test

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# A run passes on a zero exit status and a closing line with no failure. A
# missing binary, a crash, a time-out or a missing closing line fails.
$(BUILD)/sim/Vtb_book_engine: $(RTL) $(CARRY) $(TB)
	mkdir -p $(@D)
	$(VERILATOR_SIM) --Mdir $(@D) $(RTL) $(TB) $(CARRY) > $(@D)/build.log 2>&1 || \
	    { tail -n 30 $(@D)/build.log; exit 1; }

define run_check
	timeout 1200 $(1) +seed=$(SEED) > $(2) 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|  |RATE|REFILL|TOTAL|COPY)" $(2) | head -n 60; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(2) || echo "no closing line in $(2)"; \
	test $$status -eq 0 && grep -Eq "^[0-9]+ passed, 0 failed$$" $(2)
endef

test: $(BUILD)/sim/Vtb_book_engine
	$(call run_check,$(BUILD)/sim/Vtb_book_engine,$(BUILD)/sim/run.log)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each scratch copy of the engine carries one fault, and the testbench must
# report more failures than on the clean engine, with the listed message.
FAULTS := spill_count refill_count

$(BUILD)/fault/spill_count/book_engine.v: $(RTL)
	mkdir -p $(@D)
	sed "s/push_level_count = last_count;/push_level_count = last_count + 16'd1;/" $< > $@
	! cmp -s $< $@

$(BUILD)/fault/refill_count/book_engine.v: $(RTL)
	mkdir -p $(@D)
	sed "s/take_refill ? refill_count : new_count_q/take_refill ? refill_count - 16'd1 : new_count_q/" $< > $@
	! cmp -s $< $@

$(BUILD)/fault/%/Vtb_book_engine: $(BUILD)/fault/%/book_engine.v $(CARRY) $(TB)
	$(VERILATOR_SIM) --Mdir $(@D) $< $(TB) $(CARRY) > $(@D)/build.log 2>&1 || \
	    { tail -n 30 $(@D)/build.log; exit 1; }

negative: $(BUILD)/sim/Vtb_book_engine $(FAULTS:%=$(BUILD)/fault/%/Vtb_book_engine)
	@timeout 1200 $(BUILD)/sim/Vtb_book_engine +seed=$(SEED) > $(BUILD)/sim/clean.log 2>&1; \
	clean=`grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/sim/clean.log | sed "s/.*, \([0-9]*\) failed/\1/"`; \
	test -n "$$clean" || { echo "no closing line from the clean engine"; exit 1; }; \
	for fault in $(FAULTS); do \
	    log=$(BUILD)/fault/$$fault/run.log; \
	    timeout 1200 $(BUILD)/fault/$$fault/Vtb_book_engine +seed=$(SEED) > $$log 2>&1; \
	    count=`grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | sed "s/.*, \([0-9]*\) failed/\1/"`; \
	    if [ -z "$$count" ] || [ "$$count" -le "$$clean" ]; then \
	        echo "fault $$fault was not caught ($$count failures, clean engine $$clean)"; exit 1; \
	    fi; \
	    echo "fault $$fault caught: $$count failures against $$clean on the clean engine"; \
	    grep -m3 "^FAIL" $$log; \
	done

clean:
	rm -rf $(BUILD)/sim $(BUILD)/fault
