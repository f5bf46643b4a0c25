# Caldera-LSU build

BUILD ?= build
THREADS ?= 4

.PHONY: all model bench synth place signoff ci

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

ci:
	$(SIGNOFF) run signoff/lsu_bank.toml --only lock,design,bench --out $(CI_OUT)/lsu_bank
	$(SIGNOFF) run signoff/caldera_lsu.toml --only lock,design,bench --out $(CI_OUT)/caldera_lsu
	$(MAKE) place-lsu_bank check-lsu_bank
	$(SIGNOFF) run signoff/lsu_bank.toml --early $(BUILD)/lsu_bank/pnr/place.def --out $(CI_OUT)/lsu_bank.early
	$(MAKE) synth-caldera_lsu
	$(SIGNOFF) run signoff/caldera_lsu.toml --early $(BUILD)/caldera_lsu/synth/caldera_lsu.v --out $(CI_OUT)/caldera_lsu.early
