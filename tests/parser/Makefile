# parser and router unit bench: make -C tests/parser run

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/pkt
SEED  ?= 1

.PHONY: run clean

run:
	python3 run_bench.py --build $(BUILD) --seed $(SEED)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases
