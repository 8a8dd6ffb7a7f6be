PYTHON ?= python3
BUILD := build
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG := signoff/cyllene_des.toml

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

.PHONY: ci model-test lint bench unit-benches signoff clean

ci: model-test lint unit-benches bench synth early eqcheck place check-floorplan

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

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
