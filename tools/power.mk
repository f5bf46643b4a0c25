# Power breakdown of a routed level

.PHONY: report-power

# Functional power of a routed level by group, unit and clock gate, at SS and TT, each corner in its own session,
# with the workload activity of the level's sign-off run
POWER_CORNERS = SS TT
# At the 1.1 GHz grade the sign-off configurations and their runs carry the suffix _1100
GRADE_SUFFIX = $(if $(filter 1100,$(GRADE)),_1100)
POWER_SIGNOFF = $(BUILD)/signoff/$(BLOCK)$(GRADE_SUFFIX)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
# The layout's own extraction by default. With the sign-off's (parasitics/SS.spef in its run) the SS figures are the sign-off's.
POWER_SPEF_SS ?= $(BUILD)/$(BLOCK)/views/$(BLOCK)_SS.spef
POWER_SPEF_TT ?= $(BUILD)/$(BLOCK)/views/$(BLOCK)_TT.spef
POWER_TOLERANCE ?= 2
POWER_OUT = $(CHECKS)/power_$(GRADE)
POWER_RAW = $(POWER_OUT)/$(BLOCK)_tables
POWER_BANK_INPUTS = $(BUILD)/signoff/lsu_bank$(GRADE_SUFFIX)/report.json $(BUILD)/lsu_bank/views/lsu_bank_SS.lib $(BUILD)/lsu_bank/views/lsu_bank_TT.lib
POWER_INPUTS = $(BUILD)/$(BLOCK)/final/$(BLOCK).odb $(POWER_SPEF_SS) $(POWER_SPEF_TT) constraints/$(BLOCK)/func_$(GRADE).sdc \
	$(POWER_ACTIVITY) $(POWER_SIGNOFF)/report.json signoff/$(BLOCK)$(GRADE_SUFFIX).limits.toml \
	$(if $(filter caldera_lsu,$(BLOCK)),$(POWER_BANK_INPUTS))

report-power:
	$(call require_files,$(POWER_INPUTS))
	@mkdir -p $(POWER_RAW)
	@rm -f $(POWER_RAW)/*
	@for tag in $(POWER_CORNERS); do \
		case $$tag in \
			SS) corner=slow; spef=$(abspath $(POWER_SPEF_SS)); nets=$(abspath $(POWER_RAW))/nets.tsv;; \
			TT) corner=typical; spef=$(abspath $(POWER_SPEF_TT)); nets=;; \
		esac; \
		log=$(POWER_RAW)/$$tag.log; \
		echo "power breakdown: $(BLOCK) $$tag session, log in $$log"; \
		FLOW_ROOT=$(CURDIR) FLOW_GRADE=$(GRADE) CHECK_BLOCK=$(BLOCK) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
		CHECK_DB=$(abspath $(BUILD)/$(BLOCK)/final/$(BLOCK).odb) CHECK_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
		CHECK_OUT=$(abspath $(POWER_RAW)) CHECK_NETS=$$nets $(BANK_VIEWS) \
		$(LAYPNR) $(LAYPNR_FLAGS) scripts/power_breakdown.tcl > $$log 2>&1; \
		status=$$?; grep -E '^(power breakdown|Error)' $$log; \
		if [ $$status -ne 0 ]; then echo "see $$log"; exit 1; fi; \
	done
	@$(PYTHON) scripts/power_breakdown.py --block $(BLOCK) --raw $(POWER_RAW) --corners $(POWER_CORNERS) \
		--clocks $(CLOCKS_$(BLOCK)) --signoff $(POWER_SIGNOFF)/report.json \
		--bank-signoff $(BUILD)/signoff/lsu_bank$(GRADE_SUFFIX)/report.json --limits signoff/$(BLOCK)$(GRADE_SUFFIX).limits.toml \
		--tolerance $(POWER_TOLERANCE) --out $(POWER_OUT) \
		--inputs $(abspath $(BUILD)/$(BLOCK)/final/$(BLOCK).odb) SS:$(abspath $(POWER_SPEF_SS)) \
		TT:$(abspath $(POWER_SPEF_TT)) constraints/$(BLOCK)/func_$(GRADE).sdc $(abspath $(POWER_ACTIVITY)) \
		$(abspath $(POWER_SIGNOFF)/report.json)

report-power-%:
	$(MAKE) report-power BLOCK=$*
