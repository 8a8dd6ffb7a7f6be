# revision B: an ECO on the routed base database, written to its own folder
# so that the base stays as make built it
ECO_RESULTS ?= $(RESULTS)/revision_b
SDC_REVISION ?= constraints/revision_b.sdc
ECO_DB = $(ECO_RESULTS)/8_eco.odb

.PHONY: eco eco-picture views

$(ECO_DB): $(FINISH_DB) eco/revision_b.tcl flow/extracted_slew.tcl $(SDC_REVISION) flow/timing_report.tcl flow/cell_area.tcl
	@mkdir -p $(ECO_RESULTS)
	BASE=$(RESULTS) ECO_RESULTS=$(ECO_RESULTS) SDC_REVISION=$(SDC_REVISION) FLOW_DIR=flow \
	  RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(ECO_RESULTS)/8_eco.log eco/revision_b.tcl > /dev/null \
	  || { tail -20 $(ECO_RESULTS)/8_eco.log; exit 1; }

$(ECO_RESULTS)/final.gds: $(ECO_DB) flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py --def $(ECO_RESULTS)/final.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(ALL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(ECO_RESULTS)/final_gds.log 2>&1 \
	  || { tail -5 $(ECO_RESULTS)/final_gds.log; exit 1; }

$(ECO_RESULTS)/final.png: $(ECO_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/final.def PICTURE=$(abspath $@) PICTURE_WIDTH=800 \
	  $(VIEWER_EXE) -no_init -exit -log $(ECO_RESULTS)/final_picture.log flow/picture.tcl > /dev/null

eco: $(ECO_RESULTS)/final.gds
eco-picture: $(ECO_RESULTS)/final.png

# the revision's hand-off views, beside the base's
ECO_VIEWS_DIR = $(ECO_RESULTS)/views
$(eval $(call all_views,$(ECO_VIEWS_DIR),$(ECO_RESULTS),$(ECO_DB),$(SDC_REVISION)))

views: $(call block_views,$(ECO_VIEWS_DIR))

# setup and hold of each path group and the worst transitions of both
# revisions at one corner, with the constraints of the sign-off's functional
# mode: scan_en held at 0, and revision B's limits on top for revision B
define worst_report
$(1): $(2) flow/worst_report.tcl flow/timing_report.tcl $(4)
	CORNER=$(5) CORNER_LIBS="$(6)" REPORT_DB=$(2) REPORT_SPEF=$(3) REPORT_SDC="$(4)" REPORT=$$@ \
	  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(basename $(1)).log flow/worst_report.tcl > /dev/null \
	  || { tail -20 $(basename $(1)).log; exit 1; }
endef
$(eval $(call worst_report,$(RESULTS)/reports/7_finish_worst_slow.rpt,$(FINISH_DB),$(RESULTS)/final.spef,$(SDC_FUNC),slow,$(SLOW_LIBS)))
$(eval $(call worst_report,$(RESULTS)/reports/7_finish_worst_fast.rpt,$(FINISH_DB),$(RESULTS)/final.spef,$(SDC_FUNC),fast,$(FAST_LIBS)))
$(eval $(call worst_report,$(ECO_RESULTS)/reports/8_eco_worst_slow.rpt,$(ECO_DB),$(ECO_RESULTS)/final.spef,$(SDC_FUNC) $(SDC_REVISION),slow,$(SLOW_LIBS)))
$(eval $(call worst_report,$(ECO_RESULTS)/reports/8_eco_worst_fast.rpt,$(ECO_DB),$(ECO_RESULTS)/final.spef,$(SDC_FUNC) $(SDC_REVISION),fast,$(FAST_LIBS)))

.PHONY: eco-worst
eco-worst: $(foreach corner,slow fast,$(RESULTS)/reports/7_finish_worst_$(corner).rpt $(ECO_RESULTS)/reports/8_eco_worst_$(corner).rpt)
