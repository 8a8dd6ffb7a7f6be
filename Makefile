PYTHON ?= python3
BUILD := build
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG := signoff/cyllene_des.toml

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

.PHONY: ci model-test lint bench unit-benches eqcheck-place signoff clean

ci: model-test lint unit-benches bench synth early eqcheck place check-floorplan early-place eqcheck-place \
  scan-test x-check

model-test:
	$(PYTHON) -m pytest -q tests/model

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module cyllene_des \
	  -Mdir $(BUILD)/lint tests/lint/waivers.vlt tests/lint/kit_cells.sv $(RTL_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

unit-benches:
	$(MAKE) -C tests/decoder run
	$(MAKE) -C tests/parser run
	$(MAKE) -C tests/stream
	$(MAKE) -C tests/ahb

# the last netlist of the flow that CI runs, with its scan chains stitched
eqcheck-place: place
	$(MAKE) eqcheck EQCHECK_NETLIST=$(BUILD)/flow/4_3_place.v

# the whole sign-off on the routed layout, with the project's own checks beside it
signoff: finish scan-test x-check unit-benches
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
