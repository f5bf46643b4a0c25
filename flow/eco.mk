# Metal-only ECO of the routed top on the release 1.1 base layout

# The base is release 1.1, rebuilt from that release's own commit: its files are taken from the repository's history
# by git archive and built by that commit's own make in a folder of its own, so that the base is the release 1.1
# layout exactly. release_1_1.sha256 holds the release 1.1 run's checksums, against which check-release-base holds it.
BASE_COMMIT := 2cf050378a71f20ba28059f09fd78ea2a88de2fc
# BASE_DIR and BASE_BUILD are set in flow.mk, ahead of the rules that read the base's placement.
BASE_SRC := $(BASE_DIR)/src
BASE_TARGETS := synth gds-lsu_bank views-lsu_bank gds-caldera_lsu views-caldera_lsu
BASE_SUMS := $(FLOW_ROOT)/flow/release_1_1.sha256

# Folder of the base's routed files, laid out as build/ is; another base may be named for a trial
ECO_BASE ?= $(BASE_BUILD)
ECO_CHANGE ?= $(FLOW_ROOT)/flow/caldera_lsu/eco_start_ignored.tcl
ECO_BASE_DIR = $(abspath $(ECO_BASE))
ECO_OUT := $(FLOW_BUILD)/caldera_lsu/eco
ECO_MODES := func shift mbist
ECO_BASE_FILES = $(ECO_BASE_DIR)/caldera_lsu/final/caldera_lsu.odb \
	$(foreach tag,$(VIEW_TAGS),$(ECO_BASE_DIR)/caldera_lsu/views/caldera_lsu_$(tag).spef) \
	$(ECO_BASE_DIR)/lsu_bank/views/lsu_bank.lef $(foreach tag,$(VIEW_TAGS),$(ECO_BASE_DIR)/lsu_bank/views/lsu_bank_$(tag).lib)

# Lay out the base commit's files, again only when the commit named here changes
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "base: commit $(BASE_COMMIT)"; fi

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit
	@git -C $(FLOW_ROOT) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
		{ echo "base: commit $(BASE_COMMIT) is not in the repository at $(FLOW_ROOT); a clone with its history is needed"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git -C $(FLOW_ROOT) archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

# Build the base with its own make; its stages rerun only where their inputs' content changed
.PHONY: base-layout
base-layout: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) BUILD=$(BASE_BUILD) THREADS=$(THREADS) $(BASE_TARGETS)

$(BASE_BUILD)/caldera_lsu/final/caldera_lsu.odb: base-layout
	@test -f $@ || { echo "base: $@ was not built"; exit 1; }

# Time a layout in every mode: $(1) label, $(2) database, $(3) SPEF with @ for the corner's tag
eco_env = cd $(ECO_OUT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=caldera_lsu FLOW_OUT=$(ECO_OUT) \
	BANK_LEF=$(ECO_BASE_DIR)/lsu_bank/views/lsu_bank.lef BANK_VIEWS=$(ECO_BASE_DIR)/lsu_bank/views

define eco_timing
	for mode in $(ECO_MODES); do \
		$(eco_env) FLOW_STAGE=mode_timing TIMING_LABEL=$(1) TIMING_MODE=$$mode TIMING_DB=$(2) TIMING_SPEF=$(3) \
		$(PNR) $(PNR_LOG) logs/timing_$(1)_$$mode.log $(FLOW_ROOT)/flow/common/run.tcl || exit 1; \
	done
endef

# The change, again only when the content of the base, the new netlist or a script changed
# The session reads the base's bank views, not this build's, which check-release-base holds equal
ECO_INPUTS = $(ECO_BASE_FILES) $(caldera_lsu_NETLIST) $(ECO_CHANGE) $(FLOW_ROOT)/flow/common/metal_eco.tcl \
	$(filter-out $(caldera_lsu_VIEWS),$(call flow_inputs,caldera_lsu))

$(ECO_OUT)/metal_eco.sum: $(if $(filter $(BASE_BUILD),$(ECO_BASE_DIR)),$(BASE_BUILD)/caldera_lsu/final/caldera_lsu.odb) \
		$(caldera_lsu_NETLIST) FORCE
	@for file in $(ECO_BASE_FILES); do test -f $$file || { echo "eco: $$file of the base is missing"; exit 1; }; done
	$(call write_sum,$(ECO_INPUTS))

$(ECO_OUT)/caldera_lsu.odb: $(ECO_OUT)/metal_eco.sum
	rm -rf $(ECO_OUT)/logs $(ECO_OUT)/reports $(ECO_OUT)/caldera_lsu.*
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	$(eco_env) FLOW_STAGE=metal_eco ECO_BASE=$(ECO_BASE_DIR) ECO_CHANGE=$(ECO_CHANGE) ECO_NETLIST=$(caldera_lsu_NETLIST) \
		$(PNR) $(PNR_LOG) logs/metal_eco.log $(FLOW_ROOT)/flow/common/run.tcl

# Name the targets metal-eco, since eco-caldera_lsu is already the timing repair stage of the routed flow
.PHONY: metal-eco-caldera_lsu metal-eco-timing-caldera_lsu
metal-eco-caldera_lsu: $(ECO_OUT)/caldera_lsu.odb

# Timing of the base and of the ECO'd layout in every mode, each on its own extraction
metal-eco-timing-caldera_lsu: $(ECO_OUT)/caldera_lsu.odb
	rm -f $(ECO_OUT)/reports/timing_*.rpt
	$(call eco_timing,base,$(ECO_BASE_DIR)/caldera_lsu/final/caldera_lsu.odb,$(ECO_BASE_DIR)/caldera_lsu/views/caldera_lsu_@.spef)
	$(call eco_timing,eco,$(ECO_OUT)/caldera_lsu.odb,$(ECO_OUT)/caldera_lsu.spef)
	@grep -h '^timing ' $(ECO_OUT)/reports/timing_*.rpt

# Hold the base and the bank of this build to the checksums of the release 1.1 run
.PHONY: check-release-base
RELEASE_BASE_FILES ?= base/build/lsu_bank/final/lsu_bank.gds base/build/lsu_bank/views/lsu_bank.lef \
	base/build/caldera_lsu/final/caldera_lsu.def base/build/caldera_lsu/final/caldera_lsu.gds base/build/caldera_lsu/final/caldera_lsu.v \
	lsu_bank/final/lsu_bank.gds lsu_bank/views/lsu_bank.lef lsu_bank/final/lsu_bank.def lsu_bank/final/lsu_bank.v \
	$(foreach tag,$(VIEW_TAGS),lsu_bank/views/lsu_bank_$(tag).lib lsu_bank/views/lsu_bank_$(tag).spef)
check-release-base:
	$(PYTHON) $(FLOW_ROOT)/scripts/check_release_files.py --sums $(BASE_SUMS) --build $(FLOW_BUILD) $(RELEASE_BASE_FILES)

# Write the checksums from a release run's build, where BUILD is that build
RELEASE_SUM_FILES = $(sort $(patsubst base/build/%,%,$(RELEASE_BASE_FILES)) caldera_lsu/final/caldera_lsu.v \
	$(foreach tag,$(VIEW_TAGS),caldera_lsu/views/caldera_lsu_$(tag).spef))
.PHONY: release-sums
release-sums:
	$(PYTHON) $(FLOW_ROOT)/scripts/check_release_files.py --sums $(BASE_SUMS) --build $(FLOW_BUILD) \
		--write "Checksums of the release 1.1 run's build (commit $(BASE_COMMIT)), relative to its build folder.\nGenerated by make release-sums (scripts/check_release_files.py) in that build; read by make check-release-base." \
		$(RELEASE_SUM_FILES)
