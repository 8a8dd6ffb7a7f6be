ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/stream
RTL_DIR ?= $(ROOT)/rtl
SRAM_V  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := \
  $(RTL_DIR)/cyl_pkg.sv \
  $(RTL_DIR)/cyl_sync.sv \
  $(RTL_DIR)/cyl_clkgate.sv \
  $(RTL_DIR)/cyl_sram_dp512x32.sv \
  $(RTL_DIR)/cyl_packer.sv \
  $(RTL_DIR)/cyl_unpacker.sv \
  $(RTL_DIR)/cyl_panel_timing.sv \
  $(RTL_DIR)/cyl_stream_out.sv \
  $(RTL_DIR)/cyl_clk_track.sv

# the kit's own two-port model, read in place
MODELS := \
  sg13g2_slgcp_1.sv \
  $(SRAM_V)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_V)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL

.PHONY: run cases
run: $(BUILD)/obj/Vstream_tb
	$(BUILD)/obj/Vstream_tb

$(BUILD)/obj/Vstream_tb: stream_tb.sv stream_path.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) -j 2 --top-module stream_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(MODELS) stream_path.sv stream_tb.sv

# stream path cases, one run each; a run without a result line fails
CASES        := 1a 1a2 1b 1c 2 2b 2c 2d 2e 2f 3a 3b 4 4b 5 5b
CASE_SECONDS ?= 300

cases: $(BUILD)/cases/Vstream_cases_tb
	@failed=0; \
	for name in $(CASES); do \
	  timeout $(CASE_SECONDS) $(BUILD)/cases/Vstream_cases_tb +case=$$name > $(BUILD)/cases/$$name.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E "^CASE $$name (PASS|FAIL)" $(BUILD)/cases/$$name.log | head -n 1); \
	  if [ -z "$$line" ]; then line="CASE $$name FAIL: no result, exit status $$status"; fi; \
	  echo "$$line"; \
	  case "$$line" in "CASE $$name PASS") ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "stream cases: $$failed of $(words $(CASES)) failed"; \
	test $$failed -eq 0

$(BUILD)/cases/Vstream_cases_tb: stream_cases_tb.sv stream_path.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/cases
	verilator $(VERILATOR_FLAGS) -j 4 --top-module stream_cases_tb \
	  -Mdir $(BUILD)/cases $(RTL) $(MODELS) stream_path.sv stream_cases_tb.sv
