# Tool commands and rules

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Tool commands
GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYPNR_FLAGS ?= -exit -no_init -threads $(THREADS)
POPPY ?= poppy
POPPY_SEED ?= 1
POPPY_FLAGS ?= --seed $(POPPY_SEED)
EQCHECK ?= eqcheck
EQCHECK_BUDGET ?= 3600

# Source lists
BANK_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL = $(BANK_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/caldera_lsu.sv

# Slow-corner cells in three thresholds, and the SRAM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Settings of each block
SYNTH_FILES_lsu_bank = $(BANK_RTL)
SYNTH_FILES_caldera_lsu = $(TOP_RTL)
SYNTH_BLACKBOXES_lsu_bank =
SYNTH_BLACKBOXES_caldera_lsu = lsu_bank
SYNTH_RESETS_lsu_bank = rst_n
SYNTH_RESETS_caldera_lsu = rst_n ring_rst_n
CLOCKS_lsu_bank = clk
CLOCKS_caldera_lsu = clk ring_clk

# Test inputs held off in the proof of the placed netlist, each a port of that level (scan_mode, the reset synchronizers' bypass, is a port of the top alone)
SCAN_HOLDS_lsu_bank = scan_en=0
SCAN_HOLDS_caldera_lsu = scan_en=0 scan_mode=0

# Speed grade of each level's synthesis. The bank's netlist at the 1.1 GHz constraints needs 85.716 um of core width at
# the 54% starting utilization, over the outline fixed at RTL freeze (85.590 um), so the bank is synthesized at the
# 1.0 GHz constraints and its layout repaired at the flow's grade.
SYNTH_GRADE_lsu_bank ?= 1000
SYNTH_GRADE_caldera_lsu ?= $(FLOW_GRADE)

SYNTH_ENV = SYNTH_TOP=$* \
            SYNTH_OUT=$(abspath $(BUILD)/$*/synth) \
            SYNTH_FILES="$(SYNTH_FILES_$*)" \
            SYNTH_SDC=constraints/$*/func_$(SYNTH_GRADE_$*).sdc \
            SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
            SYNTH_RESETS="$(SYNTH_RESETS_$*)" \
            ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) \
            THREADS=$(THREADS)

# Write a stamp of the command and the content of its inputs
# The stamp keeps its date while nothing in it changes, so a stage reruns only on new content.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: $(BUILD)/%/synth/inputs.sha256 $(BUILD)/%/synth/netlist.done $(BUILD)/%/eqcheck/inputs.sha256 $(BUILD)/%/eqcheck/passed $(BUILD)/%/eqcheck_placed/passed

# Synthesis
$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_ENV),$(SYNTH_FILES_$*) $(wildcard constraints/$*/*) tools/synth.tcl $(SYNTH_LIBS))

$(BUILD)/%/synth/netlist.done: $(BUILD)/%/synth/inputs.sha256
	@echo "synthesizing $* into $(@D)"
	@rm -f $@
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|Error)|FLOW-040|SEQ-011' $(@D)/synth.log || true
	@$(PYTHON) scripts/netlist_stats.py $(@D)/$*.v --top $* | tee $(@D)/netlist_stats.txt
	@touch $@

synth-%: $(BUILD)/%/synth/netlist.done
	@true

# Equivalence of the synthesized netlist with the RTL
$(BUILD)/%/eqcheck/inputs.sha256: $(BUILD)/%/synth/netlist.done FORCE
	$(call content_stamp,$(EQCHECK) $(EQCHECK_BUDGET) $(THREADS),$(BUILD)/$*/synth/$*.v $(SYNTH_FILES_$*) tools/eqcheck_job.py $(SYNTH_LIBS))

$(BUILD)/%/eqcheck/passed: $(BUILD)/%/eqcheck/inputs.sha256
	@echo "writing the reference of $*"
	@rm -f $@
	@mkdir -p $(@D)/ref
	@$(GATESYN) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) \
		--remove-port scan_out --findings $(@D)/ref/findings.txt --threads $(THREADS) \
		-o $(@D)/ref/ref.v $(SYNTH_FILES_$*) > $(@D)/ref/ref.log 2>&1 || { tail -30 $(@D)/ref/ref.log; exit 1; }
	@$(PYTHON) tools/eqcheck_job.py --top $* --netlist $(BUILD)/$*/synth/$*.v \
		--reference $(@D)/ref/ref.v --hints $(BUILD)/$*/synth/hints --job $(@D)/job.yaml \
		$(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$(CLOCKS_$*)) \
		--hold scan_en=0 --remove-port scan_out --budget $(EQCHECK_BUDGET) --threads $(THREADS)
	@echo "proving $* against its RTL"
	@cd $(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	@touch $@

equivalence-%: $(BUILD)/%/eqcheck/passed
	@true

# Equivalence of the placed netlist with the RTL, with scan held off
# The placed netlist has scan flip-flops and buffers that synthesis did not write, so its own folder keeps the proof apart from the synthesized one.
$(BUILD)/%/eqcheck_placed/passed: $(BUILD)/%/eqcheck/passed $(BUILD)/%/pnr/place.odb
	@rm -f $@
	@mkdir -p $(@D)
	@$(PYTHON) tools/eqcheck_job.py --top $* --netlist $(BUILD)/$*/pnr/place.v \
		--reference $(BUILD)/$*/eqcheck/ref/ref.v --hints $(BUILD)/$*/synth/hints --job $(@D)/job.yaml \
		$(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$(CLOCKS_$*)) \
		$(addprefix --hold ,$(SCAN_HOLDS_$*)) --remove-port scan_out --budget $(EQCHECK_BUDGET) --threads $(THREADS)
	@echo "proving the placed $* against its RTL"
	@cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	@touch $@

equivalence-placed-%: $(BUILD)/%/eqcheck_placed/passed
	@true
