# Caldera-LSU build

BUILD ?= build
THREADS ?= 4

.PHONY: all model bench synth place signoff ci-flow check-floorplan early

all: place

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk

# Model checks of the interlock, outside CI
model:
	model/run_models.sh $(BUILD)/model

# Testbench on the RTL
bench:
	tb/run_bench.sh $(BUILD)/bench

synth: synth-lsu_bank synth-caldera_lsu

place: place-lsu_bank place-caldera_lsu
