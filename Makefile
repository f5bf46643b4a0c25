# Caldera-LSU build

BUILD ?= build
THREADS ?= 4

.PHONY: all model bench synth place signoff ci ci-layout

all: place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

# Model checks of the interlock, outside CI
model:
	model/run_models.sh $(BUILD)/model

# Testbench on the RTL
bench:
	tb/run_bench.sh $(BUILD)/bench

synth: synth-lsu_bank synth-caldera_lsu

# Hand the synthesized netlists to the layout flow
$(abspath $(BUILD))/lsu_bank/synth/lsu_bank.v: $(BUILD)/lsu_bank/synth/netlist.done
	@true

$(abspath $(BUILD))/caldera_lsu/synth/caldera_lsu.v: $(BUILD)/caldera_lsu/synth/netlist.done
	@true

place: place-lsu_bank place-caldera_lsu

# Checks of every landing
SIGNOFF ?= signoff
CI_OUT = $(BUILD)/ci

# Run both levels' function checks beside the bank's flow, each at its own thread count, to keep CI within 20 minutes
ci:
	$(MAKE) -j 3 --output-sync=line ci-function-lsu_bank ci-function-caldera_lsu ci-layout

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/$*

# Keep the flow's steps in order: under the parallel parent, the placed netlist that the equivalence rule needs does not exist yet
ci-layout:
	$(MAKE) -j 1 place-lsu_bank check-lsu_bank equivalence-placed-lsu_bank
	$(SIGNOFF) run signoff/lsu_bank.toml --early $(BUILD)/lsu_bank/pnr/place.def --out $(CI_OUT)/lsu_bank.early
	$(MAKE) -j 1 synth-caldera_lsu
	$(SIGNOFF) run signoff/caldera_lsu.toml --early $(BUILD)/caldera_lsu/synth/caldera_lsu.v --out $(CI_OUT)/caldera_lsu.early

# Every level from a clean checkout, then sign-off and the project's own checks
# A failing level does not stop the next one, so that one run shows every miss; the target still fails at the end.
PROJECT_CHECKS = check-lsu_bank check-caldera_lsu check-routed-lsu_bank check-routed-caldera_lsu check-xprop check-mbist-gates check-slvt check-flat-timing report-port-paths \
                 check-scan-shift-lsu_bank check-scan-shift-caldera_lsu check-macro-margin-lsu_bank \
                 report-cells-lsu_bank report-cells-caldera_lsu report-decap-lsu_bank report-decap-caldera_lsu \
                 report-clock-lsu_bank report-clock-caldera_lsu check-release-base metal-eco-timing-caldera_lsu

check-scan-shift-%:
	$(MAKE) check-scan-shift BLOCK=$*

check-macro-margin-%:
	$(MAKE) check-macro-margin BLOCK=$*

report-decap-%:
	$(MAKE) report-decap BLOCK=$*

report-clock-%:
	$(MAKE) report-clock BLOCK=$*

# Placed cells of a level's final layout by kind
report-cells-%:
	$(PYTHON) scripts/placed_cells.py $(BUILD)/$*/final/$*.def

signoff:
	$(MAKE) synth handoff
	status=0; \
	$(SIGNOFF) run signoff/lsu_bank.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/lsu_bank_mbist.toml --only power,ir,lvs -j $(THREADS) --out build/signoff/lsu_bank_mbist || status=1; \
	$(SIGNOFF) run signoff/caldera_lsu.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/caldera_lsu_mbist.toml --only power,ir -j $(THREADS) -D bank_run=build/signoff/lsu_bank_mbist \
		--out build/signoff/caldera_lsu_mbist || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) handoff-reports || status=1; \
	exit $$status
