# decoder unit bench: make -C tests/decoder run
# SRAM_MODEL=kit uses the kit's behavioural macro model in place of the bench's own.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/dec
SEED ?= 1
VECTORS := $(BUILD)/vectors_seed$(SEED)
SRAM_MODEL ?= own
OBJ ?= $(BUILD)/obj_$(SRAM_MODEL)_seed$(SEED)

RTL_DIR ?= $(ROOT)/rtl
RTL := $(addprefix $(RTL_DIR)/,cyl_gf_pkg.sv cyl_clkgate.sv cyl_sram_sp64x64.sv cyl_rx_front.sv cyl_rs_syndrome.sv \
  cyl_rs_solver.sv cyl_rs_chien.sv cyl_rs_buffer.sv cyl_rs_decoder.sv cyl_descrambler.sv)

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ifeq ($(SRAM_MODEL),kit)
MODELS := sg13g2_slgcp_1.sv +define+FUNCTIONAL $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
else
MODELS := sg13g2_slgcp_1.sv RM_IHPSG13_1P_64x64_c2_bm_bist.sv
endif

.PHONY: run vectors build clean

run: build
	cd $(VECTORS) && $(OBJ)/Vdecoder_tb

vectors: $(VECTORS)/sizes.vh

$(VECTORS)/sizes.vh: gen_vectors.py
	python3 gen_vectors.py --seed $(SEED) --out $(VECTORS)

build: vectors
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O3 -j 2 \
	  --top-module decoder_tb -I$(VECTORS) -Mdir $(OBJ) \
	  decoder_tb.sv $(MODELS) $(RTL)

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/vectors_*
