# Project checks outside sign-off

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

BLOCK ?= caldera_lsu
OPENROAD ?= openroad
CHECK_BUILD ?= $(BUILD)/checks
CHECKS = $(CHECK_BUILD)/$(BLOCK)
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
POPPY_SIM = $(POPPY) sim $(POPPY_FLAGS) --timescale 1ns/1ps -nospecify

.PHONY: check-xprop check-mbist-gates check-scan-shift check-macro-margin check-slvt

# Netlists of the top for simulation: the top's own cells and the bank that it instantiates
TOP_NETLIST ?= $(BUILD)/caldera_lsu/synth/caldera_lsu.v
BANK_NETLIST ?= $(BUILD)/lsu_bank/synth/lsu_bank.v
TOP_NETLIST_FILES = $(TOP_NETLIST) $(BANK_NETLIST)
BENCH_MODELS = tests/benches/fakeram_256x64.sv

# Cell models of every flavour, from the kit's RVT models
$(CHECK_BUILD)/cells.v: scripts/check_cell_models.py $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_cell_models.py $(CELL_MODEL_FILES) -o $@

$(CHECK_BUILD)/cells_edge.v: scripts/check_cell_models.py $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_cell_models.py $(CELL_MODEL_FILES) --edge-flops -o $@

# Run one simulation: $(1) folder, $(2) testbench top, $(3) sources, $(4) plusargs, $(5) word of the pass line
define simulate
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(3)) > $(1)/files.f
	@echo "simulating $(2) in $(1) $(4)"
	@$(POPPY_SIM) -f $(1)/files.f --top $(2) $(4) > $(1)/sim.log 2>&1; status=$$?; \
		grep -v '^ *Time:' $(1)/sim.log | tail -n 14; \
		if [ $$status -ne 0 ] || ! grep -q '^$(5) PASS' $(1)/sim.log; then \
			echo "$(1): failed (exit $$status), see $(1)/sim.log"; exit 1; fi
endef

define require_top
	@if [ "$(BLOCK)" != caldera_lsu ]; then echo "$@ runs on caldera_lsu only, not $(BLOCK)"; exit 1; fi
endef

# Control outputs after reset, on the RTL and on the netlists
check-xprop: $(CHECK_BUILD)/cells.v $(BUILD)/caldera_lsu/synth/netlist.done $(BUILD)/lsu_bank/synth/netlist.done
	$(require_top)
	$(call simulate,$(CHECKS)/xprop/rtl,xprop_tb,$(TOP_RTL) $< $(BENCH_MODELS) tests/benches/xprop_tb.sv,,XPROP)
	$(call simulate,$(CHECKS)/xprop/netlist,xprop_tb,$(TOP_NETLIST_FILES) $< $(BENCH_MODELS) tests/benches/xprop_tb.sv,,XPROP)

# MBIST over the ring on the netlists, clean and with one stuck cell
FAULT_INSTANCE ?= u_bank2/u_ram5/u_macro
FAULT_MACRO ?= 21

check-mbist-gates: $(CHECK_BUILD)/cells.v $(BUILD)/caldera_lsu/synth/netlist.done $(BUILD)/lsu_bank/synth/netlist.done
	$(require_top)
	$(call simulate,$(CHECKS)/mbist/clean,mbist_tb,$(TOP_NETLIST_FILES) $< $(BENCH_MODELS) tests/benches/mbist_tb.sv,,MBIST)
	$(call simulate,$(CHECKS)/mbist/fault,mbist_tb,$(TOP_NETLIST_FILES) $< $(BENCH_MODELS) tests/benches/mbist_tb.sv,\
		+stuck_macro=$(FAULT_INSTANCE) +expect_fail=$(FAULT_MACRO),MBIST)

# Shift through every chain of the stitched netlist
SCAN_NETLISTS_lsu_bank = $(BUILD)/lsu_bank/pnr/place.v
SCAN_NETLISTS_caldera_lsu = $(BUILD)/caldera_lsu/pnr/place.v $(BUILD)/lsu_bank/pnr/place.v
SCAN_REPORT_FIRST_lsu_bank = 0
SCAN_REPORT_FIRST_caldera_lsu = 64
SCAN_NETLISTS ?= $(SCAN_NETLISTS_$(BLOCK))
SCAN_REPORT ?= $(wildcard $(BUILD)/$(BLOCK)/pnr/logs/place.log)
SCAN_CLOCKS ?= $(if $(CLOCKS_$(BLOCK)),$(CLOCKS_$(BLOCK)),clk)
SCAN_RESETS ?= $(if $(SYNTH_RESETS_$(BLOCK)),$(SYNTH_RESETS_$(BLOCK)),rst_n)

check-scan-shift: $(CHECK_BUILD)/cells_edge.v
	@mkdir -p $(CHECKS)/scan
	@echo "tracing the chains of $(BLOCK) in $(SCAN_NETLISTS)"
	@$(PYTHON) scripts/check_scan_chains.py $(SCAN_NETLISTS) --top $(BLOCK) \
		--clocks $(SCAN_CLOCKS) --resets $(SCAN_RESETS) \
		$(if $(SCAN_REPORT),--report $(SCAN_REPORT) --report-first $(SCAN_REPORT_FIRST_$(BLOCK))) \
		--table $(CHECKS)/scan/chains.hex --wrapper $(CHECKS)/scan/scan_dut.sv > $(CHECKS)/scan/trace.log; \
		status=$$?; grep -v ': chain [0-9]*: [0-9]* flops,' $(CHECKS)/scan/trace.log; \
		if [ $$status -ne 0 ]; then echo "chain tracing failed, see $(CHECKS)/scan/trace.log"; exit 1; fi
	$(call simulate,$(CHECKS)/scan,scan_shift_tb,$(SCAN_NETLISTS) $< $(BENCH_MODELS) $(CHECKS)/scan/scan_dut.sv \
		tests/benches/scan_shift_tb.sv,+chain_table=$(abspath $(CHECKS)/scan/chains.hex),SCAN)

# Latest layout of the block, or its synthesized netlist when none exists
LAYOUT_STAGES = eco route clock place
LAYOUT_STAGE ?= $(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(BLOCK)/pnr/$(stage).def),$(stage))))
LAYOUT_DEF = $(if $(LAYOUT_STAGE),$(BUILD)/$(BLOCK)/pnr/$(LAYOUT_STAGE).def)
BANK_VIEWS = BANK_LEF=$(abspath $(BUILD)/lsu_bank/pnr/lsu_bank.lef) BANK_LIB=$(abspath $(BUILD)/lsu_bank/pnr/lsu_bank_slow.lib)

check-macro-margin:
	@mkdir -p $(CHECKS)/margin
	@echo "macro margin of $(BLOCK) on $(if $(LAYOUT_DEF),$(LAYOUT_DEF),its synthesized netlist)"
	@FLOW_ROOT=$(CURDIR) CHECK_BLOCK=$(BLOCK) $(BANK_VIEWS) \
		$(if $(LAYOUT_DEF),CHECK_DEF=$(abspath $(LAYOUT_DEF)),CHECK_NETLIST=$(abspath $(BUILD)/$(BLOCK)/synth/$(BLOCK).v)) \
		$(if $(filter eco route clock,$(LAYOUT_STAGE)),CHECK_PROPAGATED=1) $(if $(MARGIN_SPEF),CHECK_SPEF=$(abspath $(MARGIN_SPEF))) \
		$(OPENROAD) -no_splash -exit scripts/check_macro_margin.tcl > $(CHECKS)/margin/margin.log 2>&1; \
		status=$$?; grep -E '^(macro margin|MACRO MARGIN|Error)' $(CHECKS)/margin/margin.log; \
		if [ $$status -ne 0 ] || ! grep -q '^MACRO MARGIN PASS' $(CHECKS)/margin/margin.log; then \
			echo "see $(CHECKS)/margin/margin.log"; exit 1; fi

check-slvt:
	@if [ -z "$(LAYOUT_DEF)" ]; then echo "no placed layout of $(BLOCK) under $(BUILD)/$(BLOCK)/pnr"; exit 1; fi
	$(PYTHON) scripts/check_slvt.py $(LAYOUT_DEF)
