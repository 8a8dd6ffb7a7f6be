ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/track
RTL_DIR ?= $(ROOT)/rtl

RTL := \
  $(RTL_DIR)/cyl_pkg.sv \
  $(RTL_DIR)/cyl_clk_track.sv

.PHONY: run
run: $(BUILD)/obj/Vtrack_tb
	$(BUILD)/obj/Vtrack_tb > $(BUILD)/run.log 2>&1; status=$$?; cat $(BUILD)/run.log; \
	  test $$status -eq 0 && test $$(grep -c -x -E 'CASE 6[ab] PASS' $(BUILD)/run.log) -eq 2

$(BUILD)/obj/Vtrack_tb: track_tb.sv $(RTL)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 --top-module track_tb --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BUILD)/obj $(RTL) track_tb.sv
