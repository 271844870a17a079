# ============================================================================
# Makefile    Book path register checks and integration lint
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/integ/unit
RTL   := $(ROOT)/rtl
PRIMS := $(ROOT)/sim/ecp5_prims.v
TB    := $(abspath book_regs_tb.v)
PATH_TB  := $(abspath book_path_tb.v)
PATH_RTL := book_regs feed_parser feed_arbiter msg_decoder handle_manager \
            op_slice book_engine price_compare page_cache spill_manager publisher sync_bit reset_copy

LINT  := verilator --lint-only -Wall +1364-2005ext+v --timescale 1ps/1ps

.PHONY: all lint sim path path_fault faults clean
all: lint sim path faults

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# The top level is linted with and without the book path, because each
# setting elaborates a different generate branch.
lint:
	$(LINT) --top-module book_regs $(RTL)/book_regs.v
	$(LINT) --top-module ob_top -GBOOK_PATH=0 $(sort $(wildcard $(RTL)/*.v)) $(PRIMS)
	$(LINT) --top-module ob_top -GBOOK_PATH=1 $(sort $(wildcard $(RTL)/*.v)) $(PRIMS)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# A run passes only when its last result line says PASS, so a crash, a
# time-out or a missing tool fails it.
sim:
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/book_regs.vvp $(TB) $(RTL)/book_regs.v
	cd $(BUILD) && timeout 600 vvp -n book_regs.vvp > book_regs.log; \
	    status=$$?; grep -E "^FAIL|passed" book_regs.log; \
	    test $$status -eq 0 && grep -q '^PASS book_regs_tb' book_regs.log

# The assembled book path is built with Verilator, because several units
# use a net before its declaration, which Icarus rejects.
VERILATOR_SIM := verilator --binary --timing +1364-2005ext+v -Wno-fatal -Wno-lint -Wno-style \
                 -O1 --top-module book_path_tb -j 1

# $(1) work folder, $(2) book_path source
define path_run
	mkdir -p $(1)
	$(VERILATOR_SIM) --Mdir $(1) $(PATH_TB) $(2) \
	    $(addprefix $(RTL)/,$(addsuffix .v,$(PATH_RTL))) $(PRIMS) > $(1)/build.log 2>&1
	cd $(1) && timeout 600 ./Vbook_path_tb > run.log 2>&1; \
	    status=$$?; grep -E "^FAIL|passed" run.log; \
	    test $$status -eq 0 && grep -q '^PASS book_path_tb' run.log
endef

path:
	$(call path_run,$(BUILD)/path,$(RTL)/book_path.v)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each copy of book_regs carries one fault and the testbench must fail on
# it: the timeout clamp one too high, the capture ring losing feed B when
# both feeds release together, the snapshot reserved bits kept, and the
# written bits of the ladder bases and sequence numbers kept through a
# reset. The copy of book_path drops the publisher's read data from the
# bus.

define plant
	mkdir -p $(BUILD)/fault/$(1)
	sed "$(2)" $(RTL)/book_regs.v > $(BUILD)/fault/$(1)/book_regs.v
	! cmp -s $(RTL)/book_regs.v $(BUILD)/fault/$(1)/book_regs.v
	iverilog -g2005 -o $(BUILD)/fault/$(1)/tb.vvp $(TB) $(BUILD)/fault/$(1)/book_regs.v
	cd $(BUILD)/fault/$(1) && timeout 600 vvp -n tb.vvp > tb.log; \
	    if grep -q '^PASS book_regs_tb' tb.log; then \
	        echo "fault $(1) not caught"; exit 1; \
	    else \
	        echo "fault $(1) caught: $$(grep -m1 '^FAIL' tb.log)"; \
	    fi
endef

faults:
	$(call plant,clamp_621,s/TIMEOUT_MAX   = 10'd620/TIMEOUT_MAX   = 10'd621/)
	$(call plant,capture_b_lost,s/| (b_pending \& a_pending)//)
	$(call plant,reserved_kept,s/snap_first \& 32'hF1FF_FFFF/snap_first/)
	$(call plant,written_kept,s/base_written  <= {2\*ENGINES{1'b0}}/base_written  <= base_written/;s/seq_written   <= {ENGINES{1'b0}}/seq_written   <= seq_written/)
	mkdir -p $(BUILD)/fault/publisher_unread
	sed "s/ | publisher_rdata;/;/" $(RTL)/book_path.v > $(BUILD)/fault/publisher_unread/book_path.v
	! cmp -s $(RTL)/book_path.v $(BUILD)/fault/publisher_unread/book_path.v
	if $(MAKE) --no-print-directory path_fault; then \
	    echo "fault publisher_unread not caught"; exit 1; \
	else \
	    echo "fault publisher_unread caught"; \
	fi

path_fault:
	$(call path_run,$(BUILD)/fault/publisher_unread,$(BUILD)/fault/publisher_unread/book_path.v)

clean:
	rm -rf $(BUILD)
