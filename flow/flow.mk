BUILD ?= build
PYTHON ?= python3
DESIGN ?= cyllene_des
NETLIST ?= $(BUILD)/syn/$(DESIGN).v
SDC_FUNC ?= constraints/func.sdc
RESULTS ?= $(BUILD)/flow
NUM_THREADS ?= 4

# views: the kit's platform first, then its SRAM folder, as sign-off finds them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(firstword $(wildcard \
  $(PLATFORM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lef/$(macro).lef)))
SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(firstword $(wildcard \
  $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)))
ALL_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# floorplan: outline at the starting utilization, macros, channels
UTILIZATION ?= 52
ASPECT ?= 1.6
MACRO_RING ?= 20
CORE_MARGIN ?= 7.56
LEAST_CHANNEL ?= 60
MACRO_COUNT ?= 7

# placement
PLACE_DENSITY ?= 0.60

export DESIGN NETLIST SDC_FUNC RESULTS PLATFORM_DIR
export TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS LEAST_CHANNEL PLACE_DENSITY

# one database a stage, each read by the next; a DEF beside each for pictures
# and sign-off
define run_stage
$(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/$(1).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(RESULTS)/$(1).log; exit 1; }
endef
FLOORPLAN_DB = $(RESULTS)/1_floorplan.odb
SCAN_SWAP_DB = $(RESULTS)/2_scan_swap.odb
PDN_DB = $(RESULTS)/3_pdn.odb
GLOBAL_DB = $(RESULTS)/4_1_global.odb
SCAN_STITCH_DB = $(RESULTS)/4_2_scan_stitch.odb
PLACE_DB = $(RESULTS)/4_3_place.odb

.PHONY: floorplan pdn place place-picture check-floorplan clean-flow

$(RESULTS)/outline.tcl: $(NETLIST) flow/outline.py
	@mkdir -p $(RESULTS)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) $(foreach lef,$(ALL_LEFS),--lef $(lef)) \
	  --site CoreSite --utilization $(UTILIZATION) --aspect $(ASPECT) --ring $(MACRO_RING) \
	  --margin $(CORE_MARGIN) --channel $(LEAST_CHANNEL) --macros $(MACRO_COUNT) \
	  --output $@ > $(RESULTS)/outline.log
	@cat $(RESULTS)/outline.log

$(FLOORPLAN_DB): $(RESULTS)/outline.tcl flow/floorplan.tcl
	$(call run_stage,1_floorplan,floorplan)

$(SCAN_SWAP_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl
	$(call run_stage,2_scan_swap,scan_swap)

$(PDN_DB): $(SCAN_SWAP_DB) flow/pdn.tcl
	$(call run_stage,3_pdn,pdn)

$(GLOBAL_DB): $(PDN_DB) flow/global_place.tcl
	$(call run_stage,4_1_global,global_place)

$(SCAN_STITCH_DB): $(GLOBAL_DB) flow/scan_stitch.tcl
	$(call run_stage,4_2_scan_stitch,scan_stitch)

$(PLACE_DB): $(SCAN_STITCH_DB) flow/place.tcl $(SDC_FUNC)
	$(call run_stage,4_3_place,place)

$(RESULTS)/4_3_place.png: $(PLACE_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/4_3_place.def PICTURE=$(abspath $@) \
	  $(VIEWER_EXE) -no_init -exit -log $(RESULTS)/4_3_place_picture.log flow/picture.tcl > /dev/null

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
place-picture: $(RESULTS)/4_3_place.png

check-floorplan: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py --results $(RESULTS) $(foreach lef,$(ALL_LEFS),--lef $(lef)) \
	  --utilization $(UTILIZATION) --ring $(MACRO_RING) --channel $(LEAST_CHANNEL) \
	  --macros $(MACRO_COUNT)

clean-flow:
	rm -rf $(RESULTS)
