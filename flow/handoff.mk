# Hand-off of both levels

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_BLOCKS := lsu_bank caldera_lsu
# Constraints of each mode, func and mbist at each speed grade
HANDOFF_MODES := func_1000 mbist_1000 func_1100 mbist_1100 shift
INTERFACE_DOC ?= $(FLOW_ROOT)/doc/interface.rst
BUDGETS_DOC ?= $(FLOW_ROOT)/doc/budgets.rst
INTEGRATION_DOC ?= $(FLOW_ROOT)/doc/integration.rst
HANDOFF_GRADES := 1000 1100
HANDOFF_CONFIGS := $(foreach block,$(HANDOFF_BLOCKS),$(block) $(block)_1100)
SIGNOFF_REPORTS ?= $(foreach config,$(HANDOFF_CONFIGS),$(FLOW_BUILD)/signoff/$(config)/report.json)

# Constraints of one mode, from a slow-corner session that reads the slow view's parasitics
define mode_sdc_rules
$(FLOW_BUILD)/$(1)/views/$(1)_$(2).sdc: $(FLOW_BUILD)/$(1)/views/$(1)_SS.lib $(FLOW_ROOT)/flow/common/views.tcl \
		$(sort $(wildcard $(FLOW_ROOT)/constraints/$(1)/*))
	rm -f $$@
	$$(call run_stage,$(1),views,views_$(2),FLOW_MODE=$(2) FLOW_FINAL=$($(1)_FINAL_STAGE) FLOW_VIEWS=$(FLOW_BUILD)/$(1)/views)
endef

mode_sdcs = $(foreach mode,$(HANDOFF_MODES),$(FLOW_BUILD)/$(1)/views/$(1)_$(mode).sdc)

.PHONY: $(addprefix sdc-,$(HANDOFF_BLOCKS))
$(foreach block,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rules,$(block),$(mode)))))
$(foreach block,$(HANDOFF_BLOCKS),$(eval sdc-$(block): $(call mode_sdcs,$(block))))

# Files of one level, each as folder, make step, script and source
handoff_entries = \
	--entry $(1) gds-$(1) flow/common/merge_gds.py $(FLOW_BUILD)/$(1)/final/$(1).gds \
	--entry $(1) $($(1)_FINAL_STEP) $(patsubst $(FLOW_ROOT)/%,%,$($(1)_FINAL_SCRIPT)) \
		$(FLOW_BUILD)/$(1)/final/$(1).v \
	--entry $(1) views-$(1) flow/common/views.tcl $(FLOW_BUILD)/$(1)/views/$(1).lef \
	$(foreach tag,$(VIEW_TAGS),$(foreach extension,lib spef,\
		--entry $(1) views-$(1) flow/common/views.tcl $(FLOW_BUILD)/$(1)/views/$(1)_$(tag).$(extension))) \
	$(foreach sdc,$(call mode_sdcs,$(1)),--entry $(1) sdc-$(1) flow/common/views.tcl $(sdc))

HANDOFF_DOCS_CHECK = $(PYTHON) $(FLOW_ROOT)/scripts/check_handoff_docs.py --root $(FLOW_ROOT) --build $(FLOW_BUILD) \
	--interface $(INTERFACE_DOC) --budgets $(BUDGETS_DOC) --modes $(HANDOFF_MODES) \
	--signoff-config $(foreach config,$(HANDOFF_CONFIGS),$(FLOW_ROOT)/signoff/$(config).toml)

.PHONY: handoff handoff-reports check-handoff-docs

# Views of both levels and the documents that describe them
handoff: $(foreach block,$(HANDOFF_BLOCKS),views-$(block) sdc-$(block) gds-$(block))
	rm -rf $(HANDOFF)
	$(HANDOFF_DOCS_CHECK)
	$(PYTHON) $(FLOW_ROOT)/scripts/handoff_collect.py --handoff $(HANDOFF) --root $(FLOW_ROOT) --build $(FLOW_BUILD) \
		$(foreach block,$(HANDOFF_BLOCKS),$(call handoff_entries,$(block))) \
		$(foreach doc,$(INTERFACE_DOC) $(BUDGETS_DOC) $(INTEGRATION_DOC),--entry doc repository - $(doc)) \
		--signoff-config $(foreach config,$(HANDOFF_CONFIGS),$(FLOW_ROOT)/signoff/$(config).toml)

# Check the documents against the RTL, the final layout and the constraints, without starting the layout flow
check-handoff-docs:
	$(HANDOFF_DOCS_CHECK)

# Add the flat timing reports of both grades once the project's checks and sign-off have run on the handed-off build
# The flat check is defined with the project's checks, so this target runs from the top Makefile only.
flat_report = $(CHECK_BUILD)/caldera_lsu/flat_$(1)/$(2)_$(3)

handoff-reports:
	@if [ -z "$(CHECK_BUILD)" ] || [ -z "$(FLAT_MODES)" ] || [ -z "$(FLAT_CORNERS)" ]; then \
		echo "handoff-reports: no flat timing check defined, run it from the top Makefile"; exit 1; fi
	@for grade in $(HANDOFF_GRADES); do for mode in $(FLAT_MODES); do for tag in $(FLAT_CORNERS); do \
		log=$(CHECK_BUILD)/caldera_lsu/flat_$$grade/$${mode}_$$tag.log; \
		if ! grep -q '^FLAT TIMING PASS' $$log; then \
			echo "handoff-reports: $$log has not passed, run make check-flat-timing GRADE=$$grade"; exit 1; fi; \
	done; done; done
	$(PYTHON) $(FLOW_ROOT)/scripts/handoff_collect.py --append --handoff $(HANDOFF) --root $(FLOW_ROOT) --build $(FLOW_BUILD) \
		$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(FLAT_MODES),$(foreach tag,$(FLAT_CORNERS),\
			--entry flat_timing_$(grade) check-flat-timing scripts/flat_timing.tcl $(call flat_report,$(grade),$(mode),$(tag)).rpt))) \
		--newer-than $(FLAT_INPUTS) --signoff-report $(SIGNOFF_REPORTS)
