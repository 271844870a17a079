# ============================================================================
# Makefile    Release one testbench runs at the pins
# ============================================================================
SHELL := /bin/bash

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/r1tb
JOBS   ?= 3
RTL    ?= $(ROOT)/rtl
PRIMS  := $(ROOT)/sim/ecp5_prims.v
CASES  := $(ROOT)/tests/cases/feed
LOAD   := $(ROOT)/tests/cases/book
RATE   := $(ROOT)/tests/cases/rate
HOST   := $(ROOT)/tests/cases/r1

SOURCES  = $(sort $(wildcard $(RTL)/*.v))
MODELS  := $(addprefix $(ROOT)/tb/,rgmii_phy.sv sram_model.sv qspi_master.sv mdio_phy.sv)
TB      := r1_tb.sv
TB_DEPS := $(TB) r1_board.svh r1_taps.svh r1_clear.svh r1_probes.svh r1_host.svh r1_run.svh r1_host_tests.svh \
           r1_bench.cpp $(ROOT)/tb/case_files.h $(MODELS) $(ROOT)/tb/tb_common.svh

# The RTL is Verilog-2005 and uses names that are SystemVerilog keywords, so
# it is read between keyword markers.
KEYWORDS_ON  := $(BUILD)/keywords_2005.v
KEYWORDS_OFF := $(BUILD)/keywords_end.v

VERILATOR_FLAGS := --binary --timing --top-module r1_tb -j $(JOBS) \
                   +1364-2005ext+v --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --unroll-count 4 \
                   -I$(CURDIR) -I$(ROOT)/tb -CFLAGS "-O1 -std=c++17"

$(KEYWORDS_ON):
	@mkdir -p $(BUILD)
	echo '`begin_keywords "1364-2005"' > $@

$(KEYWORDS_OFF):
	@mkdir -p $(BUILD)
	echo '`end_keywords' > $@

$(BUILD)/e%/Vr1_tb: $(TB_DEPS) $(SOURCES) $(PRIMS) $(KEYWORDS_ON) $(KEYWORDS_OFF)
	@mkdir -p $(BUILD)/e$*
	@echo "verilator: building the $*-engine image in $(BUILD)/e$*"
	@start=$$(date +%s); \
	verilator $(VERILATOR_FLAGS) -GENGINES=$* --Mdir $(BUILD)/e$* -o Vr1_tb \
	    $(KEYWORDS_ON) $(PRIMS) $(SOURCES) $(KEYWORDS_OFF) $(MODELS) $(TB) r1_bench.cpp \
	    > $(BUILD)/e$*.build.log 2>&1 || { tail -n 40 $(BUILD)/e$*.build.log; exit 1; }; \
	echo "verilator: $$(( $$(date +%s) - start )) s"

model: $(BUILD)/e10/Vr1_tb

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
ALL_10   = $(filter-out %/engines11.case %_e11.case,$(sort $(wildcard $(CASES)/*.case))) \
           $(sort $(wildcard $(LOAD)/*.case)) $(sort $(wildcard $(RATE)/load_*.case)) \
           $(sort $(wildcard $(HOST)/host_*.case))
ALL_11   = $(CASES)/engines11.case $(sort $(wildcard $(CASES)/*_e11.case))
FEEDS    = $(addprefix $(CASES)/,basic_mixed.case gap_one_feed.case clock_drop.case fcs_errors.case \
                                 link_drop_pending.case session_change.case ecc_errors.case \
                                 recovery_reuse_live_first.case sparse_sweep.case deep_five_caches.case \
                                 first_copy_arrival.case) \
           $(LOAD)/load_one.case $(LOAD)/load_ten.case
SMOKE    = $(FEEDS) $(addprefix $(HOST)/,host_config.case host_lock_loss.case host_book_reset.case \
                                           host_recovery.case host_groups.case host_accept.case \
                                           host_rx_error.case)
PARALLEL ?= 3

# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------
# Every case runs in its own process and must exit cleanly with its summary
# line, and the design must print no ERROR line of its own.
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

# run(binary, run name, cases, time-out in s, further plusargs)
define run
	@test -n "$(3)" || { echo "no cases found"; exit 1; }
	@rm -rf $(BUILD)/$(2) && mkdir -p $(BUILD)/$(2)
	@printf '%s\n' $(3) | xargs -P $(PARALLEL) -I{} bash -c \
	    'name=$$(basename {} .case); log=$(BUILD)/$(2)/$$name.log; \
	     start=$$(date +%s); timeout $(4) $(1) +case={} $(PLUSARGS) $(5) > $$log 2>&1; echo $$? > $$log.status; \
	     echo "$$name: $$(( $$(date +%s) - start )) s, $$(grep -E "^[0-9]+ passed" $$log | tail -n 1 || echo no summary)"'
	@grep -hE '^(FAIL|----|measure|counters|rate|offsets)' $(BUILD)/$(2)/*.log | head -n 300
endef

# logs(run name, cases)
logs = $(addprefix $(BUILD)/$(1)/,$(addsuffix .log,$(basename $(notdir $(2)))))

.PHONY: model smoke long drift coverage icarus netlist selftest planted host-cases host-planted clean

smoke: $(BUILD)/e10/Vr1_tb
	$(call run,$(BUILD)/e10/Vr1_tb,smoke,$(SMOKE),1200)
	$(call judge,$(call logs,smoke,$(SMOKE)))

long: $(BUILD)/e10/Vr1_tb $(BUILD)/e11/Vr1_tb
	$(call run,$(BUILD)/e10/Vr1_tb,long,$(ALL_10),7200)
	$(call run,$(BUILD)/e11/Vr1_tb,long11,$(ALL_11),7200)
	$(call judge,$(call logs,long,$(ALL_10)) $(call logs,long11,$(ALL_11)))

# the ten-engine cases with feed A 100 ppm slow and B 100 ppm fast
drift: $(BUILD)/e10/Vr1_tb
	$(call run,$(BUILD)/e10/Vr1_tb,drift,$(ALL_10),7200,+ppm_a=-100 +ppm_b=100)
	$(call judge,$(call logs,drift,$(ALL_10)))

# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------
# Every ten-engine case runs on a model built with line coverage. The figure
# of this testbench alone is reported, and the limit applies to it merged
# with the hand-off testbench's data (HANDOFF_DAT, from make -C tb coverage),
# which covers the register, MDIO, memory-test and loopback paths that no
# case uses. The run fails on any failed check and on a merged total below
# COVER_LIMIT percent.
COVER_LIMIT := 90
HANDOFF_DAT ?= $(ROOT)/build/tb/coverage.dat

$(BUILD)/cov/Vr1_tb: $(TB_DEPS) $(SOURCES) $(PRIMS) $(KEYWORDS_ON) $(KEYWORDS_OFF)
	@mkdir -p $(BUILD)/cov
	@echo "verilator: building the coverage image in $(BUILD)/cov"
	@verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/cov -o Vr1_tb \
	    $(KEYWORDS_ON) $(PRIMS) $(SOURCES) $(KEYWORDS_OFF) $(MODELS) $(TB) r1_bench.cpp \
	    > $(BUILD)/cov.build.log 2>&1 || { tail -n 40 $(BUILD)/cov.build.log; exit 1; }

coverage: $(BUILD)/cov/Vr1_tb
	$(call run,$(BUILD)/cov/Vr1_tb,coverage,$(ALL_10),7200,+no_fatal +verilator+coverage+file+$(BUILD)/coverage/$$name.dat)
	@ls $(BUILD)/coverage/*.dat > /dev/null
	@test -f $(HANDOFF_DAT) || { echo "$(HANDOFF_DAT) missing, run make -C tb coverage"; exit 1; }
	verilator_coverage --write-info $(BUILD)/coverage_r1.info $(BUILD)/coverage/*.dat
	verilator_coverage --write-info $(BUILD)/coverage.info $(BUILD)/coverage/*.dat $(HANDOFF_DAT)
	python3 $(ROOT)/tb/coverage_report.py $(BUILD)/coverage_r1.info $(RTL) > $(BUILD)/coverage_r1.txt
	python3 $(ROOT)/tb/coverage_report.py $(BUILD)/coverage.info $(RTL) > $(BUILD)/coverage.txt
	@echo "release-one testbench alone, lowest files:"
	@sed '1d;$$d' $(BUILD)/coverage_r1.txt | sort -k4 -n | head -n 8
	@tail -n 1 $(BUILD)/coverage_r1.txt
	@echo "merged with the hand-off testbench, lowest files:"
	@sed '1d;$$d' $(BUILD)/coverage.txt | sort -k4 -n | head -n 8
	@tail -n 1 $(BUILD)/coverage.txt
	$(call judge,$(call logs,coverage,$(ALL_10)))
	@percent=$$(awk '$$1 == "total" {sub("%", "", $$4); print $$4}' $(BUILD)/coverage.txt); \
	 awk -v p="$$percent" -v limit=$(COVER_LIMIT) 'BEGIN {exit !(p != "" && p >= limit)}' || \
	 { echo "line coverage $$percent % is below $(COVER_LIMIT) %"; exit 1; }

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
# The four-state run has no C++ bench. It takes the configuration and the
# first ICARUS_NS of its case from a word list and checks the pins.
ICARUS_CASE := $(CASES)/basic_mixed.case
ICARUS_NS   := 20000

$(BUILD)/icarus/r1_icarus.vvp: r1_icarus.sv r1_board.svh r1_clear.svh $(MODELS) $(SOURCES) $(PRIMS) \
                               $(KEYWORDS_ON) $(KEYWORDS_OFF)
	@mkdir -p $(BUILD)/icarus
	timeout 600 iverilog -g2012 -I$(CURDIR) -I$(ROOT)/tb -s r1_icarus -o $@ \
	    $(KEYWORDS_ON) $(PRIMS) $(SOURCES) $(KEYWORDS_OFF) $(MODELS) r1_icarus.sv \
	    > $(BUILD)/icarus/build.log 2>&1 || { head -n 30 $(BUILD)/icarus/build.log; exit 1; }

icarus: $(BUILD)/icarus/r1_icarus.vvp
	python3 r1_stimulus.py $(ICARUS_CASE) $(ICARUS_NS) $(BUILD)/icarus/stimulus.hex
	timeout 7200 vvp -n $(BUILD)/icarus/r1_icarus.vvp +stimulus=$(BUILD)/icarus/stimulus.hex \
	    > $(BUILD)/icarus/run.log 2>&1; echo $$? > $(BUILD)/icarus/run.log.status
	@grep -E '^FAIL' $(BUILD)/icarus/run.log | head -n 20
	$(call judge,$(BUILD)/icarus/run.log)

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# The netlist of make synth-r1 runs the smoke cases. The slots of the engines
# sit in LUT RAM there, so the slot probe is left out and books are checked
# in the published frames and ENGINE_STATUS. The cell library is prepared as
# for the hand-off netlist run (tb/Makefile).
NETLIST_JSON ?= $(ROOT)/build/r1ci/synth/ob_top.json
NET          := $(BUILD)/net
CELLS        := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v
GENERIC      := $(shell yosys-config --datdir 2>/dev/null)/simcells.v
BRAM         := $(ROOT)/sim/ecp5_bram.v
NET_PRIMS    := $(ROOT)/tb/netlist_prims.py
# The netlist model is about 560 MB of C++, which compiles in a fraction of
# the time without optimisation.
NET_FLAGS    := $(filter-out +1364-2005ext+v,$(VERILATOR_FLAGS)) -DNETLIST -CFLAGS -O0 \
                -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(NET)/ob_top_net.v: $(NETLIST_JSON)
	@test -f $(NETLIST_JSON) || { echo "$(NETLIST_JSON) missing, run make synth-r1"; exit 1; }
	@mkdir -p $(NET)
	yosys -q -p "read_json $(NETLIST_JSON); write_verilog -noattr $@"

$(NET)/r1_net.svh: $(NET)/ob_top_net.v r1_netlist_taps.py
	python3 r1_netlist_taps.py $< $@

$(NET)/net_prims.v: $(PRIMS) $(CELLS) $(NET_PRIMS)
	@mkdir -p $(NET)
	python3 $(NET_PRIMS) $(PRIMS) $(CELLS) $@

$(NET)/cells/cells_sim.v: $(CELLS) $(BRAM) $(NET_PRIMS)
	rm -rf $(NET)/cells
	mkdir -p $(NET)/cells
	cp $(dir $(CELLS))*.v $(dir $(CELLS))*.vh $(NET)/cells/
	sed -i 's/if (T === 1.bz) T_pd = 1.b0; else T_pd = T;/T_pd = T;/' $(NET)/cells/common_sim.vh
	grep -q 'always @(\*) T_pd = T;' $(NET)/cells/common_sim.vh
	python3 $(NET_PRIMS) --replace $(BRAM) $(NET)/cells/cells_sim.v

$(NET)/vl/Vr1_tb: $(TB_DEPS) $(NET)/ob_top_net.v $(NET)/r1_net.svh $(NET)/net_prims.v \
                  $(NET)/cells/cells_sim.v $(BRAM)
	python3 $(NET_PRIMS) --check-bram $(NET)/ob_top_net.v
	@echo "verilator: building the netlist image in $(NET)/vl"
	@verilator $(NET_FLAGS) -I$(NET) -I$(NET)/cells --Mdir $(NET)/vl -o Vr1_tb \
	    $(NET)/net_prims.v $(BRAM) $(NET)/cells/cells_sim.v $(GENERIC) $(NET)/ob_top_net.v \
	    $(MODELS) $(TB) r1_bench.cpp > $(NET)/vl_build.log 2>&1 \
	    || { tail -n 40 $(NET)/vl_build.log; exit 1; }

# The host scenarios reach into the RTL's hierarchy, so the netlist runs the
# feed cases of the smoke list only.
netlist: $(NET)/vl/Vr1_tb
	$(call run,$(NET)/vl/Vr1_tb,netlist,$(FEEDS),14400)
	$(call judge,$(call logs,netlist,$(FEEDS)))

# ----------------------------------------------------------------------------
# Harness self-test
# ----------------------------------------------------------------------------
# Broken inputs must each end the run with a failure and the named text: a
# case without its expected file, an unknown case line, an expected line cut
# short, a case for another engine count, a changed model slot, a changed
# final status, a model with one engine never live, a watchdog time-out, a
# timestamp origin moved by 300 ns, a case with CRC errors named as a clean
# load, a load named as an isolated-latency case, a lag limit of 5 us and
# skipped words of the order table left unwritten.
SELF      := $(BUILD)/selftest
SELF_CASE := $(CASES)/gap_both

selftest: $(BUILD)/e10/Vr1_tb
	@rm -rf $(SELF) && mkdir -p $(SELF)
	@cp $(SELF_CASE).case $(SELF)/no_expect.case
	@sed '3i0 BOGUS A' $(SELF_CASE).case > $(SELF)/bad_line.case
	@cp $(SELF_CASE).expect $(SELF)/bad_line.expect
	@cp $(SELF_CASE).case $(SELF)/short_expect.case
	@sed '5s/ [0-9a-f]*$$//' $(SELF_CASE).expect > $(SELF)/short_expect.expect
	@cp $(CASES)/engines11.case $(CASES)/engines11.expect $(SELF)/
	@for name in wrong_slot wrong_final wrong_status slow shifted unfilled; do \
	    cp $(SELF_CASE).case $(SELF)/$$name.case; done
	@for name in slow shifted unfilled; do cp $(SELF_CASE).expect $(SELF)/$$name.expect; done
	@python3 selftest_edit.py slot $(SELF_CASE).expect $(SELF)/wrong_slot.expect
	@python3 selftest_edit.py final $(SELF_CASE).expect $(SELF)/wrong_final.expect
	@python3 selftest_edit.py status $(SELF_CASE).expect $(SELF)/wrong_status.expect
	@cp $(CASES)/crc_errors.case $(SELF)/load_crc.case
	@cp $(CASES)/crc_errors.expect $(SELF)/load_crc.expect
	@cp $(LOAD)/load_one.case $(SELF)/latency_load.case
	@cp $(LOAD)/load_one.expect $(SELF)/latency_load.expect
	@cp $(LOAD)/load_one.case $(LOAD)/load_one.expect $(SELF)/
	@passes=0; fails=0; \
	for probe in "no_expect::cannot open" "bad_line::not parsed" "short_expect::not parsed" \
	             "engines11::case needs 11 engines" "wrong_slot::differ from the model" \
	             "wrong_final::ENGINE_STATUS of engine" "wrong_status::status changed to" \
	             "slow:+timeout_us=60:watchdog" "shifted:+time_shift_ns=300:arrival_time of feed_seq" \
	             "load_crc::on a clean load" "latency_load::latency of" \
	             "load_one:+lag_limit_ns=5000:lag under load" \
	             "unfilled:+no_clear_fill:reads of words never written"; do \
	    name=$${probe%%:*}; rest=$${probe#*:}; args=$${rest%%:*}; text=$${rest#*:}; \
	    timeout 600 $(BUILD)/e10/Vr1_tb +case=$(SELF)/$$name.case $$args > $(SELF)/$$name.log 2>&1; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SELF)/$$name.log | tail -n 1); \
	    if [ -n "$$line" ] && [ "$${line##* passed, }" != "0 failed" ] && grep -q "$$text" $(SELF)/$$name.log; then \
	        passes=$$((passes + 1)); echo "caught $$name: $$(grep -m1 "$$text" $(SELF)/$$name.log)"; \
	    else fails=$$((fails + 1)); echo "FAIL selftest $$name: '$$line', no '$$text'"; fi; \
	done; \
	echo "$$passes passed, $$fails failed"; [ $$fails = 0 ]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The copy removes a level when its order count falls to one instead of
# zero, so the slot probe must fail.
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
	$(MAKE) --no-print-directory BUILD=$(BUILD)/planted RTL=$(BUILD)/planted/rtl $(BUILD)/planted/e10/Vr1_tb
	timeout 1200 $(BUILD)/planted/e10/Vr1_tb +case=$(PLANT_CASE) > $(BUILD)/planted.log 2>&1; \
	    echo $$? > $(BUILD)/planted.log.status
	@grep -E '^FAIL' $(BUILD)/planted.log | head -n 6
	@if grep -q 'slots after a message differ' $(BUILD)/planted.log && \
	    ! grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/planted.log; then \
	    echo "1 passed, 0 failed"; echo "planted fault caught: $$(grep -E '^[0-9]+ passed' $(BUILD)/planted.log)"; \
	else echo "0 passed, 1 failed"; echo "planted fault missed"; exit 1; fi

# ----------------------------------------------------------------------------
# Host scenarios
# ----------------------------------------------------------------------------
# The cases behind the host scenarios are regenerated with the book model
# and must match the committed files.
MODEL ?= $(ROOT)/build/cmodel/obmodel

host-cases:
	@test -x $(MODEL) || { echo "$(MODEL) missing, run make cmodel"; exit 1; }
	@rm -rf $(BUILD)/host-cases && mkdir -p $(BUILD)/host-cases
	python3 r1_host_cases.py --model $(MODEL) --out $(BUILD)/host-cases
	@for file in $(HOST)/host_*; do \
	    cmp -s $$file $(BUILD)/host-cases/$$(basename $$file) || { echo "$$file differs from a fresh run"; exit 1; }; \
	done; echo "host cases reproduce"

# Each scenario must fail on a copy of the RTL with one planted fault, with
# the named text in its log: file, text before, text after, case and
# expected text, separated by @.
HOST_PLANTS := \
    "book_regs.v@TIMEOUT_MAX   = 10'd620;@TIMEOUT_MAX   = 10'd700;@host_config@GAP_TIMEOUT after writing 1000" \
    "book_regs.v@capture_rec[R_SIDE], capture_rec[R_FEED], 4'd0,@capture_rec[R_FEED], capture_rec[R_SIDE], 4'd0,@host_capture@capture entry" \
    "timestamp.v@tx_rate    <= cmd_rate;@tx_rate    <= 32'd0;@host_pps@from the second" \
    "reset_gen.v@assign cause[3] = pulse_start[1] |@assign cause[3] = pulse_start[1] | pulse_start[2] |@host_resets@rx C reset: resets" \
    "ob_top.v@wire rst_book_held = rst_book_root | rst_book;@wire rst_book_held = rst_book;@host_lock_loss@loss of lock" \
    "handle_manager.v@if (host_begin && !recovery_busy) begin@if (host_begin) begin@host_recovery@after a begin while busy" \
    "book_regs.v@A_FEED_A_GROUP: a_group <= reg_wdata;@A_FEED_A_GROUP: a_group <= a_group;@host_groups@RECORDS_A/B" \
    "regfile.v@scratch       <= 32'd0;@scratch       <= 32'd1;@host_book_reset@SCRATCH after the book reset"

host-planted:
	@rm -rf $(BUILD)/host-planted && mkdir -p $(BUILD)/host-planted
	@passes=0; fails=0; number=0; \
	for plant in $(HOST_PLANTS); do \
	    number=$$((number + 1)); dir=$(BUILD)/host-planted/$$number; \
	    IFS='@' read -r file from to name text <<< "$$plant"; \
	    mkdir -p $$dir && cp -r $(RTL) $$dir/rtl; \
	    FROM="$$from" TO="$$to" python3 -c 'import os, sys; path = sys.argv[1]; text = open(path).read(); \
	        sys.exit("line to change not found") if text.count(os.environ["FROM"]) != 1 else \
	        open(path, "w").write(text.replace(os.environ["FROM"], os.environ["TO"]))' $$dir/rtl/$$file || \
	        { fails=$$((fails + 1)); echo "FAIL host-planted $$name: $$file line not found"; continue; }; \
	    $(MAKE) --no-print-directory BUILD=$$dir RTL=$$dir/rtl $$dir/e10/Vr1_tb > $$dir/build.log 2>&1 || \
	        { fails=$$((fails + 1)); echo "FAIL host-planted $$name: build failed"; continue; }; \
	    timeout 1200 $$dir/e10/Vr1_tb +case=$(HOST)/$$name.case +no_fatal > $$dir/$$name.log 2>&1; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/$$name.log | tail -n 1); \
	    if [ -n "$$line" ] && [ "$${line##* passed, }" != "0 failed" ] && grep -q "^FAIL.*$$text" $$dir/$$name.log; then \
	        passes=$$((passes + 1)); echo "caught $$name ($$file): $$(grep -m1 "^FAIL.*$$text" $$dir/$$name.log)"; \
	    else fails=$$((fails + 1)); echo "FAIL host-planted $$name ($$file): '$$line', no '$$text'"; fi; \
	done; \
	echo "$$passes passed, $$fails failed"; [ $$fails = 0 ]

clean:
	rm -rf $(BUILD)
