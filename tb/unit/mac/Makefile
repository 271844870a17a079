# ============================================================================
# Makefile    MAC unit lint, testbenches and out-of-context timing
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mac
RTL   := $(ROOT)/rtl
PRIMS := $(ROOT)/sim/ecp5_prims.v
HERE  := $(abspath .)

PORT_RTL := $(RTL)/mac_port.v $(RTL)/mac_rx.v $(RTL)/mac_tx.v $(RTL)/rgmii_rx.v \
            $(RTL)/rgmii_tx.v $(RTL)/async_fifo.v $(RTL)/sync_pulse.v
TESTS    := tb_sync_pulse tb_async_fifo tb_mac_rx tb_mac_port tb_mac_loop

tb_sync_pulse_SRC := $(RTL)/sync_pulse.v $(RTL)/sync_bit.v
tb_async_fifo_SRC := $(RTL)/async_fifo.v
tb_mac_rx_SRC     := $(PRIMS) $(RTL)/async_fifo.v $(RTL)/rgmii_rx.v $(RTL)/mac_rx.v
tb_mac_port_SRC   := $(PRIMS) $(PORT_RTL)
tb_mac_loop_SRC   := $(PRIMS) $(PORT_RTL)

.PHONY: all lint sim negative timing clean
all: lint sim negative

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
VERILATOR_LINT := verilator --lint-only -Wall --timescale 1ps/1ps $(HERE)/lint.vlt -v $(PRIMS)

lint:
	$(VERILATOR_LINT) $(RTL)/sync_bit.v
	$(VERILATOR_LINT) $(RTL)/sync_pulse.v
	$(VERILATOR_LINT) $(RTL)/async_fifo.v
	$(VERILATOR_LINT) $(RTL)/rgmii_rx.v
	$(VERILATOR_LINT) -GRX_DATA_DELAY=8 $(RTL)/rgmii_rx.v
	$(VERILATOR_LINT) $(RTL)/rgmii_tx.v
	$(VERILATOR_LINT) $(RTL)/mac_rx.v
	$(VERILATOR_LINT) $(RTL)/mac_tx.v
	$(VERILATOR_LINT) --top-module mac_port $(PORT_RTL)

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# A run passes only on its PASS line and a zero exit status. The negative
# runs feed each testbench one corrupted expectation and must see it fail.
$(BUILD)/sim/%.vvp: $(HERE)/%.sv $(HERE)/tb_common.vh
	mkdir -p $(BUILD)/sim
	iverilog -g2012 -Wall -Wno-timescale -I $(HERE) -o $@ $($*_SRC) $<

sim: $(TESTS:%=$(BUILD)/sim/%.vvp)
	@for t in $(TESTS); do \
	    timeout 1200 vvp -n $(BUILD)/sim/$$t.vvp > $(BUILD)/sim/$$t.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS $$t" $(BUILD)/sim/$$t.log; then \
	        echo "FAIL $$t (exit $$status)"; tail -20 $(BUILD)/sim/$$t.log; exit 1; \
	    fi; \
	    grep "^PASS" $(BUILD)/sim/$$t.log; \
	done

negative: $(TESTS:%=$(BUILD)/sim/%.vvp)
	@for t in $(TESTS); do \
	    timeout 1200 vvp -n $(BUILD)/sim/$$t.vvp +bad > $(BUILD)/sim/$$t.bad.log 2>&1; \
	    if ! grep -q "^FAIL $$t" $(BUILD)/sim/$$t.bad.log; then \
	        echo "negative run of $$t did not fail"; exit 1; \
	    fi; \
	    echo "negative $$t failed as it must"; \
	done

# ----------------------------------------------------------------------------
# Out-of-context timing of one port
# ----------------------------------------------------------------------------
timing:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l yosys.log \
	    -p "read_verilog $(PORT_RTL); hierarchy -top mac_port; \
	        chtype -map IDDRX1F ooc_iddrx1f -map ODDRX1F ooc_oddrx1f -map DELAYG ooc_delayg; \
	        read_verilog $(HERE)/ooc_io_cells.v; \
	        synth_ecp5 -top mac_port -json mac_port.json; tee -o stat.txt stat"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json mac_port.json --pre-pack $(HERE)/ooc_clocks.py --seed 1 \
	    --report report.json -l nextpnr.log
	python3 $(HERE)/ooc_check.py $(BUILD)/ooc/report.json $(BUILD)/ooc/stat.txt

clean:
	rm -rf $(BUILD)/sim $(BUILD)/ooc
