# ============================================================================
# Makefile    Book path testbench runs
# ============================================================================
SHELL := /bin/bash

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/booktb
JOBS   ?= 3
RTL    ?= $(ROOT)/rtl
CASES  := $(ROOT)/tests/cases/feed
LOAD   := $(ROOT)/tests/cases/book
RATE   := $(ROOT)/tests/cases/rate
LONG   := $(ROOT)/build/cmodel/long-cases
MODEL  := $(ROOT)/build/cmodel/obmodel

SOURCES = $(sort $(wildcard $(RTL)/*.v))
PRIMS   := $(ROOT)/sim/ecp5_prims.v
TB      := tb_book_top.sv book_dut.svh book_tb.cpp

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --top-module tb_book_top \
                   +1364-2005ext+v --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -I$(CURDIR) \
                   -CFLAGS "-O2 -std=c++17"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Rate cases that miss the specification's floor are known misses, so short
# leaves them out and misses runs them.
RATE_MISSED :=

SHORT_10 = $(filter-out %/engines11.case %_e11.case,$(sort $(wildcard $(CASES)/*.case))) \
           $(sort $(wildcard $(LOAD)/*.case)) \
           $(filter-out $(RATE_MISSED),$(sort $(wildcard $(RATE)/*.case)))
SHORT_11 = $(CASES)/engines11.case $(sort $(wildcard $(CASES)/*_e11.case))
LONG_10  = $(sort $(wildcard $(LONG)/*.case))

SHARDS := 0 1 2

# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------
# Every shard must exit cleanly and end with its summary line, and the
# design must print no ERROR line of its own. The totals are summed into
# the last line.
define judge
	@total_pass=0; total_fail=0; \
	for log in $(1); do \
	    status=$$(cat $$log.status 2>/dev/null || echo missing); \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	    errors=$$(grep -c '^ERROR' $$log); \
	    if [ -z "$$line" ]; then echo "$$log: no summary line"; total_fail=$$((total_fail + 1)); \
	    else set -- $$line; total_pass=$$((total_pass + $$1)); total_fail=$$((total_fail + $$3)); fi; \
	    if [ "$$errors" != 0 ]; then echo "$$log: $$errors ERROR lines from the design"; \
	        total_fail=$$((total_fail + errors)); fi; \
	    if [ "$$status" != 0 ] && [ -n "$$line" ] && [ "$$(set -- $$line; echo $$3)" = 0 ]; then \
	        echo "$$log: exit status $$status"; total_fail=$$((total_fail + 1)); fi; \
	done; \
	echo "$$total_pass passed, $$total_fail failed"; \
	[ $$total_fail = 0 ]
endef

.PHONY: short misses long load-cases offsets planted selftest clean

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
$(BUILD)/e%/Vtb_book_top: $(TB) ../case_files.h $(SOURCES) $(PRIMS)
	@mkdir -p $(BUILD)/e$*
	@echo "verilator: building the $* engine model in $(BUILD)/e$*"
	@verilator $(VERILATOR_FLAGS) -GENGINES=$* -CFLAGS -DTB_ENGINES=$* --Mdir $(BUILD)/e$* \
	    -o Vtb_book_top tb_book_top.sv $(SOURCES) $(PRIMS) book_tb.cpp > $(BUILD)/e$*.build.log 2>&1 \
	    || { tail -n 40 $(BUILD)/e$*.build.log; exit 1; }

# ----------------------------------------------------------------------------
# Short run, CI
# ----------------------------------------------------------------------------
# The ten-engine cases are dealt over three shards that run side by side,
# and the last shard runs the eleven-engine cases after its own. Every case
# shortens the order-table clear after a reset, and the second shard runs
# basic_mixed once more with the whole clear.
short: $(BUILD)/e10/Vtb_book_top $(BUILD)/e11/Vtb_book_top
	@test -n "$(SHORT_10)" || { echo "no short cases found"; exit 1; }
	@for f in $(SHORT_11); do test -f $$f || { echo "$$f missing"; exit 1; }; done
	@rm -f $(BUILD)/short.*.log* $(BUILD)/short.report
	@cases=($(SHORT_10)); \
	for shard in $(SHARDS); do \
	    list=(); for ((k = shard; k < $${#cases[@]}; k += 3)); do list+=("$${cases[k]}"); done; \
	    ( timeout 600 $(BUILD)/e10/Vtb_book_top --report $(BUILD)/short.report "$${list[@]}" \
	          > $(BUILD)/short.$$shard.log 2>&1; echo $$? > $(BUILD)/short.$$shard.log.status; \
	      if [ $$shard = 1 ]; then \
	          timeout 600 $(BUILD)/e10/Vtb_book_top --full-clear $(CASES)/basic_mixed.case \
	              > $(BUILD)/short.full.log 2>&1; echo $$? > $(BUILD)/short.full.log.status; \
	      fi; \
	      if [ $$shard = 2 ]; then \
	          timeout 600 $(BUILD)/e11/Vtb_book_top --report $(BUILD)/short.report $(SHORT_11) \
	              > $(BUILD)/short.e11.log 2>&1; echo $$? > $(BUILD)/short.e11.log.status; \
	      fi ) & \
	done; wait
	@grep -hE '^(FAIL|----|measure)' $(BUILD)/short.*.log | head -n 200
	@awk '$$2 == "worst" { printf "lag %-38s %8.3f us over %d messages\n", $$1, $$3 / 1000, $$4 }' \
	    $(BUILD)/short.report | sort -k 3 -n -r
	@awk '$$2 == "rate" { printf "rate %-37s %-8s %6.2f cycles a message, bound %s\n", $$1, $$3, $$4, $$5 }' \
	    $(BUILD)/short.report
	$(call judge,$(BUILD)/short.0.log $(BUILD)/short.1.log $(BUILD)/short.2.log $(BUILD)/short.e11.log \
	    $(BUILD)/short.full.log)

# ----------------------------------------------------------------------------
# Known misses, outside CI
# ----------------------------------------------------------------------------
# With no known miss the target says so and runs nothing. A listed case that
# is missing, or that ends without a passed check of its own, fails the run.
ifeq ($(strip $(RATE_MISSED)),)
misses:
	@echo "misses: no rate case is a known miss, none run"
else
misses: $(BUILD)/e10/Vtb_book_top
	@for f in $(RATE_MISSED); do test -f $$f || { echo "$$f missing"; exit 1; }; done
	@rm -f $(BUILD)/misses.log* $(BUILD)/misses.report
	timeout 900 $(BUILD)/e10/Vtb_book_top --report $(BUILD)/misses.report $(RATE_MISSED) \
	    > $(BUILD)/misses.log 2>&1; echo $$? > $(BUILD)/misses.log.status
	@grep -hE '^(FAIL|----|measure|rate)' $(BUILD)/misses.log
	@for f in $(RATE_MISSED); do name=$$(basename $$f .case); \
	    grep -qE "^---- $$name: [1-9][0-9]* passed" $(BUILD)/misses.log || \
	        { echo "$$name: no check passed"; exit 1; }; \
	done
	$(call judge,$(BUILD)/misses.log)
endif

# ----------------------------------------------------------------------------
# Long run
# ----------------------------------------------------------------------------
long: $(BUILD)/e10/Vtb_book_top
	@test -n "$(LONG_10)" || { echo "no long cases in $(LONG), run make -C cmodel long-cases"; exit 1; }
	@rm -f $(BUILD)/long.*.log* $(BUILD)/long.report
	@cases=($(LONG_10)); \
	for shard in $(SHARDS); do \
	    list=(); for ((k = shard; k < $${#cases[@]}; k += 3)); do list+=("$${cases[k]}"); done; \
	    ( timeout 7200 $(BUILD)/e10/Vtb_book_top --report $(BUILD)/long.report "$${list[@]}" \
	          > $(BUILD)/long.$$shard.log 2>&1; echo $$? > $(BUILD)/long.$$shard.log.status ) & \
	done; wait
	@grep -hE '^(FAIL|----|measure)' $(BUILD)/long.*.log | head -n 200
	$(call judge,$(BUILD)/long.0.log $(BUILD)/long.1.log $(BUILD)/long.2.log)

# ----------------------------------------------------------------------------
# Measurement cases
# ----------------------------------------------------------------------------
load-cases:
	@test -x $(MODEL) || { echo "$(MODEL) missing, run make -C cmodel"; exit 1; }
	python3 gen_load.py --model $(MODEL) --out $(LOAD)

# ----------------------------------------------------------------------------
# MAC delays between the pins and the book side
# ----------------------------------------------------------------------------
MAC_RTL := mac_port mac_rx mac_tx rgmii_rx rgmii_tx async_fifo sync_bit sync_pulse

offsets:
	@mkdir -p $(BUILD)
	iverilog -g2012 -s mac_offset -o $(BUILD)/mac_offset.vvp mac_offset.sv $(ROOT)/sim/ecp5_prims.v \
	    $(MAC_RTL:%=$(RTL)/%.v)
	timeout 300 vvp -n $(BUILD)/mac_offset.vvp > $(BUILD)/offsets.log 2>&1; echo $$? > $(BUILD)/offsets.log.status
	@grep -E 'offset|FAIL' $(BUILD)/offsets.log
	$(call judge,$(BUILD)/offsets.log)

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# A level whose last order leaves must be removed. The copy keeps every
# level with a count of two instead, so a book check has to fail.
PLANT_FILE := book_engine.v
PLANT_FROM := (matched_count == 16'd1);
PLANT_TO   := (matched_count == 16'd2);
PLANT_CASE := $(CASES)/basic_mixed.case

export PLANT_FROM PLANT_TO

planted:
	@rm -rf $(BUILD)/planted && mkdir -p $(BUILD)/planted
	cp -r $(RTL) $(BUILD)/planted/rtl
	python3 -c 'import os, sys; path = sys.argv[1]; text = open(path).read(); \
	    old, new = os.environ["PLANT_FROM"], os.environ["PLANT_TO"]; \
	    sys.exit("planted: line to change not found") if text.count(old) != 1 else \
	    open(path, "w").write(text.replace(old, new))' $(BUILD)/planted/rtl/$(PLANT_FILE)
	$(MAKE) --no-print-directory BUILD=$(BUILD)/planted RTL=$(BUILD)/planted/rtl $(BUILD)/planted/e10/Vtb_book_top
	timeout 600 $(BUILD)/planted/e10/Vtb_book_top $(PLANT_CASE) > $(BUILD)/planted.log 2>&1; \
	    echo $$? > $(BUILD)/planted.log.status
	@grep -E '^(FAIL|----)' $(BUILD)/planted.log | head -n 8
	@if grep -qE 'slots after a message differ|no model state' $(BUILD)/planted.log; then \
	    echo "1 passed, 0 failed"; echo "planted fault caught"; \
	else echo "0 passed, 1 failed"; echo "planted fault missed"; exit 1; fi

# ----------------------------------------------------------------------------
# Harness self-test
# ----------------------------------------------------------------------------
# Broken inputs must each stop the harness with a failure: a case without
# its expected file, an unknown case line, an expected line cut short, a
# case that asks for eleven engines on the ten-engine model, a rate run held
# to 2 cycles a modify, a rate run whose last message is not in the case, a
# RATE line without its bound and a GAPS_LOST of 0 asked of a case that
# loses gaps.
SELF := $(BUILD)/selftest
SELF_CASE := $(CASES)/gap_both
SELF_RATE := $(RATE)/rate_modify_ladder

selftest: $(BUILD)/e10/Vtb_book_top
	@rm -rf $(SELF) && mkdir -p $(SELF)
	@cp $(SELF_CASE).case $(SELF)/no_expect.case
	@sed '3i0 BOGUS A' $(SELF_CASE).case > $(SELF)/bad_line.case
	@cp $(SELF_CASE).expect $(SELF)/bad_line.expect
	@cp $(SELF_CASE).case $(SELF)/short_expect.case
	@sed '5s/ [0-9a-f]*$$//' $(SELF_CASE).expect > $(SELF)/short_expect.expect
	@cp $(CASES)/engines11.case $(CASES)/engines11.expect $(SELF)/
	@sed 's/^# RATE modify \([0-9]*\) \([0-9]*\) .*/# RATE modify \1 \2 2.0/' $(SELF_RATE).case > $(SELF)/tight_rate.case
	@sed 's/^# RATE modify \([0-9]*\) .*/# RATE modify \1 999999 11.4/' $(SELF_RATE).case > $(SELF)/absent_rate.case
	@sed 's/^# RATE modify \([0-9]*\) .*/# RATE modify \1 11.4/' $(SELF_RATE).case > $(SELF)/bad_rate.case
	@for name in tight_rate absent_rate bad_rate; do cp $(SELF_RATE).expect $(SELF)/$$name.expect; done
	@sed '3i# GAPS_LOST 0' $(SELF_CASE).case > $(SELF)/gaps_lost.case
	@cp $(SELF_CASE).expect $(SELF)/gaps_lost.expect
	@passes=0; fails=0; \
	for probe in "no_expect:cannot open" "bad_line:not parsed" "short_expect:not parsed" \
	             "engines11:case needs 11 engines" "tight_rate:cycles a message, over 2.0" \
	             "absent_rate:not in the case" "bad_rate:bad RATE line" "gaps_lost:GAPS_LOST reads"; do \
	    name=$${probe%%:*}; text=$${probe#*:}; \
	    timeout 60 $(BUILD)/e10/Vtb_book_top $(SELF)/$$name.case > $(SELF)/$$name.log 2>&1; status=$$?; \
	    if [ $$status != 0 ] && grep -q "$$text" $(SELF)/$$name.log; then passes=$$((passes + 1)); \
	    else fails=$$((fails + 1)); echo "FAIL selftest $$name: exit $$status, no '$$text'"; fi; \
	done; \
	echo "$$passes passed, $$fails failed"; [ $$fails = 0 ]

clean:
	rm -rf $(BUILD)
