# Metal-only ECO of the routed top

# Folder of the base's routed files, laid out as build/ is: caldera_lsu/final, caldera_lsu/views, lsu_bank/final, lsu_bank/views
ECO_BASE ?=
ECO_CHANGE ?= $(FLOW_ROOT)/flow/caldera_lsu/eco_start_ignored.tcl
ECO_BASE_DIR = $(abspath $(ECO_BASE))
ECO_OUT := $(FLOW_BUILD)/caldera_lsu/eco
ECO_MODES := func shift mbist

eco_env = cd $(ECO_OUT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=caldera_lsu FLOW_OUT=$(ECO_OUT) \
	BANK_LEF=$(ECO_BASE_DIR)/lsu_bank/views/lsu_bank.lef BANK_VIEWS=$(ECO_BASE_DIR)/lsu_bank/views

# Time a layout in every mode: $(1) label, $(2) database, $(3) SPEF with @ for the corner's tag
define eco_timing
	for mode in $(ECO_MODES); do \
		$(eco_env) FLOW_STAGE=mode_timing TIMING_LABEL=$(1) TIMING_MODE=$$mode TIMING_DB=$(2) TIMING_SPEF=$(3) \
		$(PNR) $(PNR_LOG) logs/timing_$(1)_$$mode.log $(FLOW_ROOT)/flow/common/run.tcl || exit 1; \
	done
endef

define eco_timing_both
	$(call eco_timing,base,$(ECO_BASE_DIR)/caldera_lsu/final/caldera_lsu.odb,$(ECO_BASE_DIR)/caldera_lsu/views/caldera_lsu_@.spef)
	$(call eco_timing,eco,$(ECO_OUT)/caldera_lsu.odb,$(ECO_OUT)/caldera_lsu.spef)
	@grep -h '^timing ' $(ECO_OUT)/reports/timing_*.rpt
endef

# Name the targets metal-eco, since eco-caldera_lsu is already the timing repair stage of the routed flow
.PHONY: metal-eco-caldera_lsu metal-eco-timing-caldera_lsu
metal-eco-caldera_lsu: $(caldera_lsu_NETLIST)
	@test -d "$(ECO_BASE_DIR)/caldera_lsu/final" || { echo "eco: ECO_BASE must name the base's routed files"; exit 1; }
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	$(eco_env) FLOW_STAGE=metal_eco ECO_BASE=$(ECO_BASE_DIR) ECO_CHANGE=$(ECO_CHANGE) ECO_NETLIST=$(caldera_lsu_NETLIST) \
		$(PNR) $(PNR_LOG) logs/metal_eco.log $(FLOW_ROOT)/flow/common/run.tcl
	$(KLAYOUT) -zz -r $(FLOW_ROOT)/flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd def=$(ECO_OUT)/caldera_lsu.def -rd lefs="$(KIT_LEFS) $(ECO_BASE_DIR)/lsu_bank/views/lsu_bank.lef" \
		-rd cells="$(KIT_GDS)" -rd blocks="$(ECO_BASE_DIR)/lsu_bank/final/lsu_bank.gds" -rd black_boxes=fakeram_256x64 \
		-rd out=$(ECO_OUT)/caldera_lsu.part.gds
	mv -f $(ECO_OUT)/caldera_lsu.part.gds $(ECO_OUT)/caldera_lsu.gds
	$(eco_timing_both)

metal-eco-timing-caldera_lsu:
	$(eco_timing_both)
