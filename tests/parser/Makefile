# parser and router unit bench: make -C tests/parser run

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/pkt
SEED  ?= 1
NUM_VC ?= 2
# the speed grade's build: make -C tests/parser run DEFINES=CYL_GRADE_6G25 BUILD=...
DEFINES ?=

.PHONY: run clean

run:
	python3 run_bench.py --build $(BUILD) --seed $(SEED) --num-vc $(NUM_VC) $(addprefix --define ,$(DEFINES))

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases
