# Layout flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/pnr.mk

BUILD ?= $(FLOW_ROOT)/build
FLOW_BUILD := $(abspath $(BUILD))
OPENROAD ?= openroad
PYTHON ?= python3

lsu_bank_NETLIST ?= $(FLOW_BUILD)/lsu_bank/synth/lsu_bank.v
caldera_lsu_NETLIST ?= $(FLOW_BUILD)/caldera_lsu/synth/caldera_lsu.v
lsu_bank_STAGES := floorplan pdn place clock route eco
caldera_lsu_STAGES := floorplan pdn place

BANK_LEF := $(FLOW_BUILD)/lsu_bank/pnr/lsu_bank.lef
BANK_LIB := $(FLOW_BUILD)/lsu_bank/pnr/lsu_bank_slow.lib
caldera_lsu_VIEWS := $(BANK_LEF) $(BANK_LIB)

FLOW_COMMON := $(sort $(wildcard $(FLOW_ROOT)/flow/common/*.tcl))
FLOW_SCAN := $(sort $(wildcard $(FLOW_ROOT)/scripts/scan_*.tcl))
flow_inputs = $(FLOW_COMMON) $(FLOW_SCAN) $(FLOW_ROOT)/flow/$(1)/setup.tcl \
	$(sort $(wildcard $(FLOW_ROOT)/constraints/$(1)/*))

# Replace a sum only when the content of the inputs changed, so that its date tells make the truth
define write_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(1) | sed 's|$(FLOW_ROOT)/||; s|$(FLOW_BUILD)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; echo "$(@F): inputs unchanged"; \
	else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/pnr/logs
	rm -f $(FLOW_BUILD)/$(1)/pnr/$(2).odb
	cd $(FLOW_BUILD)/$(1)/pnr && FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=$(1) FLOW_STAGE=$(2) \
	FLOW_OUT=$(FLOW_BUILD)/$(1)/pnr FLOW_NETLIST=$($(1)_NETLIST) \
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) \
	$(PNR) $(PNR_LOG) logs/$(2).log $(FLOW_ROOT)/flow/common/run.tcl
endef

# One stage of one block: $(1) block, $(2) stage, $(3) what it starts from
define stage_rules
$(FLOW_BUILD)/$(1)/pnr/$(2).sum: $(3) FORCE
	$$(call write_sum,$(3) $(FLOW_ROOT)/flow/$(1)/$(2).tcl $(call flow_inputs,$(1)))

$(FLOW_BUILD)/$(1)/pnr/$(2).odb: $(FLOW_BUILD)/$(1)/pnr/$(2).sum
	$$(call run_stage,$(1),$(2))

.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_BUILD)/$(1)/pnr/$(2).odb
endef

# Chain the stages of a block, each starting from the one before
stage_chain = $(eval $(call stage_rules,$(1),$(firstword $(2)),$(3)))$(if $(word 2,$(2)),\
	$(call stage_chain,$(1),$(wordlist 2,99,$(2)),$(FLOW_BUILD)/$(1)/pnr/$(firstword $(2)).odb))

# Draw the placed block, and the congestion of the block that global routing was tried on, with the open tool
picture_env = QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=$(1) BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB)

define picture_rules
.PHONY: picture-$(1) congestion-$(1)
picture-$(1): $(FLOW_BUILD)/$(1)/pnr/place.odb
	cd $(FLOW_BUILD)/$(1)/pnr && $(call picture_env,$(1)) FLOW_PICTURE=placed FLOW_DEF=$(FLOW_BUILD)/$(1)/pnr/place.def \
	FLOW_IMAGE=$(FLOW_ROOT)/doc/images/$(1)_placed.png $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/flow/common/picture.tcl
	$(PYTHON) $(FLOW_ROOT)/flow/common/png_palette.py $(FLOW_ROOT)/doc/images/$(1)_placed.png

congestion-$(1): $(FLOW_BUILD)/$(1)/pnr/route.odb
	cd $(FLOW_BUILD)/$(1)/pnr && $(call picture_env,$(1)) FLOW_PICTURE=congestion FLOW_DEF=$(FLOW_BUILD)/$(1)/pnr/clock.def \
	FLOW_IMAGE=$(FLOW_ROOT)/doc/images/$(1)_congestion.png $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit \
	$(FLOW_ROOT)/flow/common/picture.tcl
	$(PYTHON) $(FLOW_ROOT)/flow/common/png_palette.py $(FLOW_ROOT)/doc/images/$(1)_congestion.png
endef

# Hold the placed block to the floorplan and scan targets
define check_rules
.PHONY: check-$(1)
check-$(1): $(FLOW_BUILD)/$(1)/pnr/place.odb
	cd $(FLOW_BUILD)/$(1)/pnr && FLOW_ROOT=$(FLOW_ROOT) CHECK_BLOCK=$(1) CHECK_DEF=$(FLOW_BUILD)/$(1)/pnr/place.def \
	BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl
endef

$(call stage_chain,lsu_bank,$(lsu_bank_STAGES),$(lsu_bank_NETLIST))
$(call stage_chain,caldera_lsu,$(caldera_lsu_STAGES),$(caldera_lsu_NETLIST) $(caldera_lsu_VIEWS))
$(foreach block,lsu_bank caldera_lsu,$(eval $(call picture_rules,$(block)))$(eval $(call check_rules,$(block))))

# Views of the placed bank for the top
$(BANK_LEF) $(BANK_LIB) &: $(FLOW_BUILD)/lsu_bank/pnr/abstract.sum
	$(call run_stage,lsu_bank,abstract)

$(FLOW_BUILD)/lsu_bank/pnr/abstract.sum: $(FLOW_BUILD)/lsu_bank/pnr/place.odb FORCE
	$(call write_sum,$(FLOW_BUILD)/lsu_bank/pnr/place.odb $(FLOW_ROOT)/flow/lsu_bank/abstract.tcl $(call flow_inputs,lsu_bank))

.PHONY: abstract-lsu_bank FORCE
abstract-lsu_bank: $(BANK_LEF) $(BANK_LIB)
FORCE:
