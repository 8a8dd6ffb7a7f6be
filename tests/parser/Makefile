# parser and router unit bench: make -C tests/parser run

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/pkt
SEED  ?= 1
NUM_VC ?= 2

.PHONY: run clean

run:
	python3 run_bench.py --build $(BUILD) --seed $(SEED) --num-vc $(NUM_VC)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases
