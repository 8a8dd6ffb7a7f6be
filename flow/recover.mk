# power recovery on the routed layout: passes of downsizing off the critical
# paths, each legalized, routed incrementally and extracted again; included
# after flow.mk, whose folders, libraries and stage rule it takes

# share of the endpoints with slack that a pass visits, most passes, and the
# least gain in percent of the power for another pass (flow/recover_power.tcl
# gives the reasons)
RECOVER_PERCENT ?= 100
RECOVER_PASSES ?= 3
RECOVER_LEAST_GAIN ?= 0.05

# the stage times on the sign-off's corner parasitics, which on the block's
# routed layout read setup 59 ps below the sign-off and hold 6 ps above it.
# Setup keeps 50 ps at the slow corner for the nets that a pass routes again
# (2 ps on the block); hold is repaired to 10 ps where a pass breaks it, for
# those 6 ps; a transition that a pass breaks is repaired to 5% under its
# limit, the level's own repair margin
RECOVER_SETUP_MARGIN ?= 0.05
RECOVER_HOLD_MARGIN ?= 0.01
RECOVER_SLEW_MARGIN ?= 5

RECOVER_DB = $(RESULTS)/6_3_recover.odb

.PHONY: recover

$(RECOVER_DB): $(ROUTE_DB) flow/recover_power.tcl flow/cell_area.tcl flow/timing_report.tcl $(SDC_FUNC)
	RECOVER_PERCENT=$(RECOVER_PERCENT) RECOVER_PASSES=$(RECOVER_PASSES) RECOVER_LEAST_GAIN=$(RECOVER_LEAST_GAIN) \
	  RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
	  RECOVER_SLEW_MARGIN=$(RECOVER_SLEW_MARGIN) TYP_LIBS="$(TYP_LIBS)" \
	  RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) \
	  $(call run_stage,6_3_recover,recover_power)

recover: $(RECOVER_DB)
