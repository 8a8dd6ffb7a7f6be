ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/stream
SRAM_V  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := \
  $(ROOT)/rtl/cyl_pkg.sv \
  $(ROOT)/rtl/cyl_sync.sv \
  $(ROOT)/rtl/cyl_clkgate.sv \
  $(ROOT)/rtl/cyl_sram_dp512x32.sv \
  $(ROOT)/rtl/cyl_packer.sv \
  $(ROOT)/rtl/cyl_unpacker.sv \
  $(ROOT)/rtl/cyl_panel_timing.sv \
  $(ROOT)/rtl/cyl_stream_out.sv \
  $(ROOT)/rtl/cyl_clk_track.sv

# the kit's own two-port model, read in place
MODELS := \
  sg13g2_slgcp_1.sv \
  $(SRAM_V)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_V)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: run
run: $(BUILD)/obj/Vstream_tb
	$(BUILD)/obj/Vstream_tb

$(BUILD)/obj/Vstream_tb: stream_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 --top-module stream_tb --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
	  -Mdir $(BUILD)/obj $(RTL) $(MODELS) stream_tb.sv
