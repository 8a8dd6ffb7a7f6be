BUILD ?= build
PYTHON ?= python3
DESIGN ?= cyllene_des
NETLIST ?= $(BUILD)/syn/$(DESIGN).v
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
RESULTS ?= $(BUILD)/flow
NUM_THREADS ?= 4
# cores to pin the layout tool to, for example 8-11; empty runs it unpinned
PIN_CORES ?=
PIN := $(if $(PIN_CORES),taskset -c $(PIN_CORES))

# views: the kit's platform first, then its SRAM folder, as sign-off finds them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(firstword $(wildcard \
  $(PLATFORM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lef/$(macro).lef)))
# the SRAMs' Liberty comes from the kit's SRAM folder: the platform's copy of
# the 64x64 view gives its output load limit in the wrong unit (6.4e-14 pF)
SRAM_LIBS_AT = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(1).lib)
SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_LIBS_AT,slow_1p08V_125C)
FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call SRAM_LIBS_AT,fast_1p32V_m55C)
TYP_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call SRAM_LIBS_AT,typ_1p20V_25C)
ALL_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
CELL_GDS ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(firstword $(wildcard \
  $(PLATFORM_DIR)/gds/$(macro).gds $(SRAM_DIR)/gds/$(macro).gds)))
# the SRAMs' layouts place empty cells of their bit kit
GDS_ALLOW_EMPTY ?= RM_IHPSG13_?P_BITKIT_*

# cells that no step may add
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# floorplan: outline at the starting utilization, macros, channels
UTILIZATION ?= 52
ASPECT ?= 1.6
# a level whose die area is capped gives the cap and its shape here, and no
# utilization, which then follows from the cap
OUTLINE_ARGS ?= --utilization $(UTILIZATION) --aspect $(ASPECT)
MACRO_RING ?= 20
CORE_MARGIN ?= 7.56
LEAST_CHANNEL ?= 60
MACRO_COUNT ?= 7

# placement
PLACE_DENSITY ?= 0.60

# the line-buffer column: a centre channel between the streams' pairs, or
# (crossing) the inner macros back to back across a bus crossing, with stage B
# east of the column
LINE_COLUMN ?= channel

# the frozen outline that the floorplan reads, and that the floorplan check
# holds the die to; the netlists after the freeze each give their own
# starting utilization in it, which the check states
OUTLINE ?= flow/frozen_outline.tcl
FLOORPLAN_CHECK_ARGS ?= --keeps-outline

# spare cells for a later metal-only fix, placed after the scan swap; a level
# without a plan has none
SPARE_PLAN ?=

# macros whose clock pins take planned early branches of the tree (cts.tcl)
EARLY_CLOCK_MACROS ?=

# share of Metal2 and Metal3 that global routing keeps back for pin access
GRT_PIN_RESERVE ?= 0.3

# the floorplan log of the block whose channels, macros and pins a speed grade
# keeps; empty for the block itself
BLOCK_FLOORPLAN_LOG ?=

# repair margins: the block's leave room for the second revision's 0.8 ns
# transition and 60 ps hold uncertainty. A level whose constraints already
# hold those limits needs only the margin for the sign-off's corners: its slow
# corner takes the wires' capacitance 12% higher than the repair's estimates
# (12% of transition for the grade and the derivative), and its fast corner's
# wires are lighter
SLEW_MARGIN ?= 35
HOLD_MARGIN ?= 0.025
ROUTE_HOLD_MARGIN ?= 0.045

# the signal nets' transition limit of the level's constraints, which the
# route stage holds on the extraction scaled as the sign-off scales it
TRANSITION_LIMIT ?= 1.2

export DESIGN NETLIST SDC_FUNC RESULTS PLATFORM_DIR
export TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE_CELLS LEAST_CHANNEL PLACE_DENSITY
export SLEW_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN TRANSITION_LIMIT EARLY_CLOCK_MACROS GRT_PIN_RESERVE BLOCK_FLOORPLAN_LOG
export SPARE_PLAN LINE_COLUMN

# one database a stage, each read by the next; a DEF beside each for pictures
# and sign-off
define run_stage
$(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/$(1).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(RESULTS)/$(1).log; exit 1; }
endef
FLOORPLAN_DB = $(RESULTS)/1_floorplan.odb
SCAN_SWAP_DB = $(RESULTS)/2_scan_swap.odb
SPARE_DB = $(RESULTS)/2_1_spare_cells.odb
PDN_INPUT = $(if $(SPARE_PLAN),$(SPARE_DB),$(SCAN_SWAP_DB))
export PDN_INPUT
PDN_DB = $(RESULTS)/3_pdn.odb
GLOBAL_DB = $(RESULTS)/4_1_global.odb
SCAN_STITCH_DB = $(RESULTS)/4_2_scan_stitch.odb
PLACE_DB = $(RESULTS)/4_3_place.odb
CTS_DB = $(RESULTS)/5_cts.odb
GLOBAL_ROUTE_DB = $(RESULTS)/6_1_global_route.odb
ROUTE_DB = $(RESULTS)/6_2_route.odb
FINISH_DB = $(RESULTS)/7_finish.odb
# the finish stage reads the routed layout, or a later stage's where a level
# names one; an assignment, not a default, so that a level's make does not take
# the value that the block's make exports
FINISH_STAGE ?=
FINISH_INPUT = $(if $(FINISH_STAGE),$(RESULTS)/$(FINISH_STAGE).odb,$(ROUTE_DB))
export FINISH_INPUT

.PHONY: outline-now floorplan pdn place place-picture place-maps placed-timing check-floorplan early-place cts global-route route finish route-picture clock-report eco-estimate layout-views views clean-flow

# the outline was computed at the RTL freeze and is kept since; outline-now
# gives the one that the present netlist would have, for comparison
$(RESULTS)/outline.tcl: $(OUTLINE)
	@mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/outline_now.tcl: $(NETLIST) flow/outline.py
	@mkdir -p $(RESULTS)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) $(foreach lef,$(ALL_LEFS),--lef $(lef)) \
	  --site CoreSite $(OUTLINE_ARGS) --ring $(MACRO_RING) \
	  --margin $(CORE_MARGIN) --channel $(LEAST_CHANNEL) --macros $(MACRO_COUNT) \
	  --output $@ > $(RESULTS)/outline_now.log
	@cat $(RESULTS)/outline_now.log

$(FLOORPLAN_DB): $(NETLIST) $(RESULTS)/outline.tcl flow/floorplan.tcl $(BLOCK_FLOORPLAN_LOG)
	$(call run_stage,1_floorplan,floorplan)

$(SCAN_SWAP_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl
	$(call run_stage,2_scan_swap,scan_swap)

$(SPARE_DB): $(SCAN_SWAP_DB) flow/spare_cells.tcl $(SPARE_PLAN)
	$(call run_stage,2_1_spare_cells,spare_cells)

$(PDN_DB): $(PDN_INPUT) flow/pdn.tcl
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

# a floorplan trial's maps: routing demand over the placement, and cell
# density with the forwarding bus and the decoder
$(RESULTS)/4_3_place_congestion.png: $(PLACE_DB) flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/4_3_place.def PICTURE=$(abspath $@) \
	  $(VIEWER_EXE) -no_init -exit -log $(RESULTS)/4_3_place_congestion.log flow/congestion_picture.tcl > /dev/null

$(RESULTS)/4_3_place_density.png: $(PLACE_DB) flow/density_map.py
	$(PYTHON) flow/density_map.py --def $(RESULTS)/4_3_place.def $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --title "$(notdir $(patsubst %/,%,$(dir $(RESULTS))))" --picture $@ --report $(RESULTS)/reports/4_3_place_density.rpt
	@cat $(RESULTS)/reports/4_3_place_density.rpt

$(CTS_DB): $(PLACE_DB) flow/cts.tcl flow/timing_report.tcl $(SDC_FUNC)
	$(call run_stage,5_cts,cts)

$(GLOBAL_ROUTE_DB): $(CTS_DB) flow/global_route.tcl flow/timing_report.tcl
	$(call run_stage,6_1_global_route,global_route)

$(ROUTE_DB): $(GLOBAL_ROUTE_DB) flow/route.tcl flow/extracted_slew.tcl
	$(call run_stage,6_2_route,route)

$(FINISH_DB): $(FINISH_INPUT) flow/finish.tcl flow/timing_report.tcl
	$(call run_stage,7_finish,finish)

$(RESULTS)/final.png: $(FINISH_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/final.def PICTURE=$(abspath $@) PICTURE_WIDTH=800 \
	  $(VIEWER_EXE) -no_init -exit -log $(RESULTS)/final_picture.log flow/picture.tcl > /dev/null

# the layout with the kit's layouts of its cells and macros, streamed by KLayout
$(RESULTS)/final.gds: $(FINISH_DB) flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py --def $(RESULTS)/final.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(ALL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(RESULTS)/final_gds.log 2>&1 \
	  || { tail -5 $(RESULTS)/final_gds.log; exit 1; }

outline-now: $(RESULTS)/outline_now.tcl
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
place-picture: $(RESULTS)/4_3_place.png
place-maps: $(RESULTS)/4_3_place_congestion.png $(RESULTS)/4_3_place_density.png
cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
finish: $(FINISH_DB) $(RESULTS)/final.gds
route-picture: $(RESULTS)/final.png

check-floorplan: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py --results $(RESULTS) $(foreach lef,$(ALL_LEFS),--lef $(lef)) \
	  --outline $(RESULTS)/outline.tcl $(FLOORPLAN_CHECK_ARGS) \
	  --ring $(MACRO_RING) \
	  --channel $(LEAST_CHANNEL) \
	  --macros $(MACRO_COUNT)

# clock arrivals by register group, one session a corner, on the tree's
# estimated wires and on the extracted routes
define clock_report
$(RESULTS)/reports/$(1)_clocks_$(2).rpt: $(RESULTS)/$(1).odb flow/clock_report.tcl
	CORNER=$(2) CORNER_LIBS="$(3)" REPORT_DB=$$< PARASITICS=$(4) REPORT=$$@ \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/$(1)_clocks_$(2).log \
	  flow/clock_report.tcl > /dev/null || { tail -20 $(RESULTS)/$(1)_clocks_$(2).log; exit 1; }
endef
$(eval $(call clock_report,5_cts,slow,$(SLOW_LIBS),estimate))
$(eval $(call clock_report,5_cts,typ,$(TYP_LIBS),estimate))
$(eval $(call clock_report,5_cts,fast,$(FAST_LIBS),estimate))
$(eval $(call clock_report,7_finish,slow,$(SLOW_LIBS),extract))
$(eval $(call clock_report,7_finish,typ,$(TYP_LIBS),extract))
$(eval $(call clock_report,7_finish,fast,$(FAST_LIBS),extract))
clock-report: $(foreach stage,5_cts 7_finish,$(foreach corner,slow typ fast,$(RESULTS)/reports/$(stage)_clocks_$(corner).rpt))

# setup and hold of each clock on the placed layout with ideal clocks, one
# session a corner, for judging a floorplan
define placed_timing
$(RESULTS)/reports/4_3_place_timing_$(1).rpt: $(PLACE_DB) flow/placed_timing.tcl flow/timing_report.tcl $(SDC_FUNC)
	CORNER=$(1) CORNER_LIBS="$(2)" REPORT_DB=$(PLACE_DB) REPORT=$$@ \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/4_3_place_timing_$(1).log \
	  flow/placed_timing.tcl > /dev/null || { tail -20 $(RESULTS)/4_3_place_timing_$(1).log; exit 1; }
	@cat $$@
endef
$(eval $(call placed_timing,slow,$(SLOW_LIBS)))
$(eval $(call placed_timing,fast,$(FAST_LIBS)))
placed-timing: $(RESULTS)/reports/4_3_place_timing_slow.rpt $(RESULTS)/reports/4_3_place_timing_fast.rpt

# the second revision's edits, estimated on the tree's database and on the routed one
$(RESULTS)/reports/5_cts_eco_estimate.rpt: $(CTS_DB) flow/eco_estimate.tcl flow/cell_area.tcl
	REPORT_DB=$< PARASITICS=estimate REPORT=$@ $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit \
	  -log $(RESULTS)/5_cts_eco_estimate.log flow/eco_estimate.tcl > /dev/null
$(RESULTS)/reports/7_finish_eco_estimate.rpt: $(FINISH_DB) flow/eco_estimate.tcl flow/cell_area.tcl
	REPORT_DB=$< PARASITICS=extract REPORT=$@ $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit \
	  -log $(RESULTS)/7_finish_eco_estimate.log flow/eco_estimate.tcl > /dev/null
eco-estimate: $(RESULTS)/reports/5_cts_eco_estimate.rpt $(RESULTS)/reports/7_finish_eco_estimate.rpt

# hand-off views of a finished layout: $(1) the views' folder, $(2) the
# layout's folder with its final netlist and GDS, $(3) its database
VIEWS_DIR = $(RESULTS)/views
CORNER_SLOW = slow_1p08V_125C
CORNER_TYP = typ_1p20V_25C
CORNER_FAST = fast_1p32V_m40C
VIEW_CORNERS = $(CORNER_SLOW) $(CORNER_TYP) $(CORNER_FAST)
block_views = $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_shift_$(corner).lib \
  $(1)/$(DESIGN)_$(corner).spef) $(foreach view,lef sdc gds v,$(1)/$(DESIGN).$(view)) $(1)/$(DESIGN)_shift.sdc

# the kit's extraction rules are nominal; its maximum and minimum rule sets
# hold 11.4% more and less capacitance on this layout, and the slow and fast
# corners' parasitics scale every capacitance by 1.12 and 0.88, as the
# sign-off's do, with resistance nominal
RC_MAX_SCALE ?= 1.12
RC_MIN_SCALE ?= 0.88
export RC_MAX_SCALE RC_MIN_SCALE

define corner_parasitics
$(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).spef) &: $(2) flow/extract.tcl
	@mkdir -p $(1)
	VIEWS_DB=$(2) SPEF_TYP=$(1)/$(DESIGN)_$(CORNER_TYP).spef SPEF_SLOW=$(1)/$(DESIGN)_$(CORNER_SLOW).spef \
	  SPEF_FAST=$(1)/$(DESIGN)_$(CORNER_FAST).spef RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(1)/extract.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(1)/extract.log; exit 1; }
endef

# the models are written without the inputs' driving cell, which
# write_timing_model would count into every arc; $(2) is the mode's part of
# the names (empty for the functional mode, shift_ for scan shift), $(3) the
# mode's constraints and $(4) those that a revision reads after them
define model_sdc
$(1)/$(DESIGN)_$(2)model.sdc: $(3) $(4)
	@mkdir -p $$(@D)
	cat $$^ | sed -e '/^set_driving_cell/d' \
	  -e 's|\[file dirname \[info script\]\]|$(abspath $(dir $(3)))|' > $$@
endef

# each model reads its own corner's parasitics; $(6) is the mode's part of the
# names, and the file's name is also the library's
define timing_view
$(1)/$(DESIGN)_$(6)$(3).lib: $(2) $(1)/$(DESIGN)_$(3).spef flow/views.tcl $(1)/$(DESIGN)_$(6)model.sdc
	CORNER=$(3) CORNER_LIBS="$(4)" VIEWS_DB=$(2) VIEWS_SPEF=$(1)/$(DESIGN)_$(3).spef \
	  VIEWS_SDC=$(1)/$(DESIGN)_$(6)model.sdc VIEWS_LIB=$$@ VIEWS_TARGET=views $(5) \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(1)/$(6)$(3).log flow/views.tcl > /dev/null \
	  || { tail -20 $(1)/$(6)$(3).log; exit 1; }
endef

define layout_views
$(1)/$(DESIGN).lef $(1)/$(DESIGN).sdc: $(1)/$(DESIGN)_$(CORNER_SLOW).lib
$(1)/$(DESIGN)_shift.sdc: $(1)/$(DESIGN)_shift_$(CORNER_SLOW).lib
$(1)/$(DESIGN).gds: $(2)/final.gds
	cp $$< $$@
$(1)/$(DESIGN).v: $(3)
	cp $(2)/final.v $$@
endef

# every view of one layout, with the same arguments as block_views' rules and
# a revision's own constraints as the fourth, which it reads in both modes
define all_views
$(call model_sdc,$(1),,$(SDC_FUNC),$(4))
$(call model_sdc,$(1),shift_,$(SDC_SHIFT),$(4))
$(call corner_parasitics,$(1),$(3))
$(call timing_view,$(1),$(3),$(CORNER_SLOW),$(SLOW_LIBS),VIEWS_LEF=$(1)/$(DESIGN).lef VIEWS_SDC_OUT=$(1)/$(DESIGN).sdc,)
$(call timing_view,$(1),$(3),$(CORNER_TYP),$(TYP_LIBS),,)
$(call timing_view,$(1),$(3),$(CORNER_FAST),$(FAST_LIBS),,)
$(call timing_view,$(1),$(3),$(CORNER_SLOW),$(SLOW_LIBS),VIEWS_SDC_OUT=$(1)/$(DESIGN)_shift.sdc,shift_)
$(call timing_view,$(1),$(3),$(CORNER_TYP),$(TYP_LIBS),,shift_)
$(call timing_view,$(1),$(3),$(CORNER_FAST),$(FAST_LIBS),,shift_)
$(call layout_views,$(1),$(2),$(3))
endef

$(eval $(call all_views,$(VIEWS_DIR),$(RESULTS),$(FINISH_DB),$(SDC_EXTRA)))

# the views of this layout alone; make views adds revision B's
layout-views: $(call block_views,$(VIEWS_DIR))
views: layout-views

# the sign-off's early checks on the placed layout, whose chains are stitched
early-place: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_3_place.def --out $(BUILD)/signoff/early_place

clean-flow:
	rm -rf $(RESULTS)

# the worst path of each unit on one clock at the slow corner, at placement
# (ideal clocks) and on the extracted layout
UNIT_CLOCK ?= link_clk
UNIT_MARGIN ?= 0.45
define unit_paths
$(RESULTS)/reports/$(1)_units.rpt: $(RESULTS)/$(1).odb flow/unit_paths.tcl $(SDC_FUNC)
	REPORT_DB=$$< PARASITICS=$(2) REPORT=$$@ REPORT_CLOCK=$(UNIT_CLOCK) REPORT_MARGIN=$(UNIT_MARGIN) \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/$(1)_units.log flow/unit_paths.tcl > /dev/null \
	  || { tail -20 $(RESULTS)/$(1)_units.log; exit 1; }
	@cat $$@
endef
$(eval $(call unit_paths,4_3_place,placement))
$(eval $(call unit_paths,5_cts,tree))
$(eval $(call unit_paths,7_finish,$(RESULTS)/final.spef))
unit-paths: $(RESULTS)/reports/4_3_place_units.rpt
tree-unit-paths: $(RESULTS)/reports/5_cts_units.rpt
final-unit-paths: $(RESULTS)/reports/7_finish_units.rpt

# setup and hold slack of the port groups and their registers' clock
# arrivals, one session a corner on the extracted layout
REPORT_PORTS ?= fwd_out* fwd_in* phy_*
define port_report
$(RESULTS)/reports/7_finish_ports_$(1).rpt: $(FINISH_DB) flow/port_report.tcl $(SDC_FUNC)
	CORNER=$(1) CORNER_LIBS="$(2)" REPORT_DB=$(FINISH_DB) REPORT_SPEF=$(RESULTS)/final.spef \
	  REPORT_PORTS="$(REPORT_PORTS)" REPORT=$$@ \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(RESULTS)/7_finish_ports_$(1).log flow/port_report.tcl \
	  > /dev/null || { tail -20 $(RESULTS)/7_finish_ports_$(1).log; exit 1; }
	@cat $$@
endef
$(eval $(call port_report,slow,$(SLOW_LIBS)))
$(eval $(call port_report,fast,$(FAST_LIBS)))
port-report: $(RESULTS)/reports/7_finish_ports_slow.rpt $(RESULTS)/reports/7_finish_ports_fast.rpt
