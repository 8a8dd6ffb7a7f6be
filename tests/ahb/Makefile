ROOT  ?= ../..
RTL   ?= $(ROOT)/rtl
NUM_VC ?= 2
BUILD ?= $(ROOT)/build/ahb/vc$(NUM_VC)

SOURCES := \
	$(RTL)/cyl_pkg.sv \
	$(RTL)/cyl_sync.sv \
	$(RTL)/cyl_rst_sync.sv \
	$(RTL)/cyl_cfg_capture.sv \
	$(RTL)/cyl_cnt_capture.sv \
	$(RTL)/cyl_event_sync.sv \
	$(RTL)/cyl_ahb_regs.sv \
	tb_ahb.sv

.PHONY: run

run: $(BUILD)/Vtb_ahb
	$(BUILD)/Vtb_ahb

# The bench's initial block is kept in one function, because the simulator splits a large one and then declares
# the join of a fork in a different function from its use, which does not compile.
$(BUILD)/Vtb_ahb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_ahb -GNUM_VC=$(NUM_VC) \
	  --output-split-cfuncs 1000000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(BUILD) $(SOURCES)
