PYTHON ?= python3
BUILD := build
DESIGN_JSON ?= design.json
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines', [])))")
SIGNOFF_CONFIG := signoff/cyllene_des.toml

# a kept build folder is judged by the content of the sources, so that a new
# checkout of unchanged files redoes no stage
SOURCE_DATES := $(shell $(PYTHON) scripts/source_dates.py --record $(BUILD)/source_dates.json)

include tools/tools.mk
include flow/flow.mk
include flow/recover.mk
include tests/checks.mk
include eco/eco.mk
include tools/eco_equiv.mk
include tools/compact_equiv.mk
include tests/integration/integration.mk
include tests/mutants/mutants.mk
include tests/grade/grade.mk
include tests/spares/spares.mk
include tests/lp/gates.mk
include tests/lp/pins.mk
include tests/lp/power.mk
include tests/lp/extra_bench.mk
include tools/lp_equiv.mk

.PHONY: ci model-test lint bench unit-benches eqcheck-place signoff release committed-views committed-grade-views \
  grade-layout grade-integration-check compact-layout compact-integration-check \
  committed-compact-views lp-layout lp-integration-check committed-lp-views clean

ci: model-test lint unit-benches bench synth base-netlist-check early eqcheck place check-floorplan \
  early-place eqcheck-place scan-test x-check grade-synth grade-early compact-place compact-check-floorplan \
  compact-early-place lp-synth lp-early lp-place lp-check-floorplan lp-gate-check lp-early-place

model-test:
	$(PYTHON) -m pytest -q tests/model

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module cyllene_des \
	  -Mdir $(BUILD)/lint tests/lint/waivers.vlt tests/lint/kit_cells.sv $(RTL_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

unit-benches:
	$(MAKE) -C tests/decoder run
	$(MAKE) -C tests/parser run
	$(MAKE) -C tests/parser run DEFINES=CYL_GRADE_6G25 BUILD=$(abspath $(BUILD))/pkt_6g25
	$(MAKE) -C tests/stream
	$(MAKE) -C tests/stream cases
	$(MAKE) -C tests/track
	$(MAKE) -C tests/ahb

# the last netlist of the flow that CI runs, with its scan chains stitched
eqcheck-place: place
	$(MAKE) eqcheck EQCHECK_NETLIST=$(BUILD)/flow/4_3_place.v

# the whole sign-off of both revisions, the 6.25 Gb/s grade, the compact
# derivative and the low-power revision on their routed layouts, one after the
# other, with the project's own checks beside them
SIGNOFF_CONFIG_B := signoff/cyllene_des_revb.toml

SIGNOFF_CONFIG_GRADE := signoff/cyllene_des_6g25.toml

SIGNOFF_CONFIG_COMPACT := signoff/cyllene_des_compact.toml

SIGNOFF_CONFIG_LP := signoff/cyllene_des_lp.toml

signoff: finish eco views eco-equiv integration-check scan-test x-check unit-benches base-netlist-check \
  grade-layout grade-pin-check grade-block-cases grade-rtl-equiv compact-layout compact-rtl-equiv lp-layout lp-rtl-equiv \
  lp-extra-bench
	$(MAKE) grade-integration-check; echo $$? > $(BUILD)/grade_integration_status
	$(MAKE) compact-integration-check; echo $$? > $(BUILD)/compact_integration_status
	$(MAKE) lp-integration-check; echo $$? > $(BUILD)/lp_integration_status
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/full; base=$$?; \
	  signoff run $(SIGNOFF_CONFIG_B) --record --out $(BUILD)/signoff/revision_b; revision_b=$$?; \
	  signoff run $(SIGNOFF_CONFIG_GRADE) --record --out $(BUILD)/signoff/grade_6g25; grade=$$?; \
	  signoff run $(SIGNOFF_CONFIG_COMPACT) --record --out $(BUILD)/signoff/compact; compact=$$?; \
	  signoff run $(SIGNOFF_CONFIG_LP) --record --out $(BUILD)/signoff/lp; lp=$$?; \
	  grade_integration=$$(cat $(BUILD)/grade_integration_status); \
	  compact_integration=$$(cat $(BUILD)/compact_integration_status); \
	  lp_integration=$$(cat $(BUILD)/lp_integration_status); \
	  echo "grade-integration-check exit $$grade_integration, compact-integration-check exit $$compact_integration," \
	    "lp-integration-check exit $$lp_integration"; \
	  test $$base -eq 0 -a $$revision_b -eq 0 -a $$grade -eq 0 -a $$compact -eq 0 -a $$lp -eq 0 \
	    -a $$grade_integration -eq 0 -a $$compact_integration -eq 0 -a $$lp_integration -eq 0

# the release bars of the five levels, after make signoff on the same build
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release; base=$$?; \
	  signoff run $(SIGNOFF_CONFIG_B) --release --out $(BUILD)/signoff/release_b; revision_b=$$?; \
	  signoff run $(SIGNOFF_CONFIG_GRADE) --release --out $(BUILD)/signoff/release_6g25; grade=$$?; \
	  signoff run $(SIGNOFF_CONFIG_COMPACT) --release --out $(BUILD)/signoff/release_compact; compact=$$?; \
	  signoff run $(SIGNOFF_CONFIG_LP) --release --out $(BUILD)/signoff/release_lp; lp=$$?; \
	  test $$base -eq 0 -a $$revision_b -eq 0 -a $$grade -eq 0 -a $$compact -eq 0 -a $$lp -eq 0

# the abstracts and timing models of both modes that the repository keeps for
# the chip top, refreshed from the views just built; sign-off compares them
# ([[rebuilt]])
COMMITTED_VIEWS = $(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib)

committed-views: views
	mkdir -p views/base views/revision_b
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/base/
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/revision_b/

committed-grade-views:
	$(MAKE) layout-views $(GRADE_VARS)
	mkdir -p views/grade_6g25
	cp $(addprefix $(GRADE_BUILD)/flow/views/,$(COMMITTED_VIEWS)) views/grade_6g25/

# the 6.25 Gb/s grade: the same rules on the grade's design JSON, constraints and
# sign-off configuration, in a build folder of its own (make grade-place,
# grade-finish, ...); the folders are given whole, since the layout rules
# export theirs
GRADE_BUILD := $(BUILD)/6g25
GRADE_VARS := BUILD=$(GRADE_BUILD) RESULTS=$(GRADE_BUILD)/flow NETLIST=$(GRADE_BUILD)/syn/cyllene_des.v \
  DESIGN_JSON=design_6g25.json SDC_FUNC=constraints/func_6g25.sdc \
  SDC_EXTRA=constraints/revision_b.sdc SIGNOFF_CONFIG=signoff/cyllene_des_6g25.toml \
  SLEW_MARGIN=12 ROUTE_HOLD_MARGIN=0.025 TRANSITION_LIMIT=0.8 EARLY_CLOCK_MACROS=RM_IHPSG13_1P_64x64_c2_bm_bist \
  GRT_PIN_RESERVE=0.15 BLOCK_FLOORPLAN_LOG=$(BUILD)/flow/1_floorplan.log \
  INTEGRATION_CONFIG="signoff/cyllene_des_6g25.limits.toml signoff/cyllene_des.common.toml"

grade-%:
	$(MAKE) $* $(GRADE_VARS)

# the grade's layout, views and own checks, which make signoff runs; the
# chip-top check of its views runs there too, whose failure is recorded and
# fails make signoff after the sign-off runs
grade-layout:
	$(MAKE) finish layout-views scan-test x-check $(GRADE_VARS)

grade-integration-check:
	$(MAKE) integration-check-base $(GRADE_VARS)

# the compact derivative: the base's synthesized netlist in a smaller outline
# with spare cells, on its own constraints and sign-off configuration, in a
# build folder of its own (make compact-place, compact-finish, ...)
COMPACT_BUILD ?= $(BUILD)/compact
COMPACT_DIE_AREA := 2100000
COMPACT_SHAPE ?= --die-height 1243.62
COMPACT_OUTLINE ?= flow/compact_outline.tcl
COMPACT_COLUMN ?= channel
COMPACT_PLACE_DENSITY ?= 0.72
COMPACT_VARS := BUILD=$(COMPACT_BUILD) RESULTS=$(COMPACT_BUILD)/flow NETLIST=$(BUILD)/syn/cyllene_des.v \
  BASE_NETLIST=$(BUILD)/syn/cyllene_des.v DESIGN_JSON=design_compact.json SDC_FUNC=constraints/func_compact.sdc \
  SDC_EXTRA=constraints/revision_b.sdc SIGNOFF_CONFIG=signoff/cyllene_des_compact.toml \
  OUTLINE=$(COMPACT_OUTLINE) UTILIZATION= SPARE_PLAN=flow/spare_cells.plan LINE_COLUMN=$(COMPACT_COLUMN) \
  OUTLINE_ARGS="--die-area $(COMPACT_DIE_AREA) $(COMPACT_SHAPE) --spares flow/spare_cells.plan" \
  PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) SLEW_MARGIN=12 ROUTE_HOLD_MARGIN=0.025 TRANSITION_LIMIT=0.8 \
  GRT_PIN_RESERVE=0.15 \
  INTEGRATION_CONFIG="signoff/cyllene_des_compact.limits.toml signoff/cyllene_des.common.toml"

compact-%: $(BUILD)/syn/cyllene_des.v
	$(MAKE) $* $(COMPACT_VARS)

# the derivative's layout, views and own checks, which make signoff runs; the
# four-state check reads its placed netlist, which holds the spare cells
compact-layout: $(BUILD)/syn/cyllene_des.v
	$(MAKE) finish layout-views scan-test x-check spare-check base-netlist-check $(COMPACT_VARS) \
	  XCHECK_NETLIST=$(COMPACT_BUILD)/flow/4_3_place.v

compact-integration-check: $(BUILD)/syn/cyllene_des.v
	$(MAKE) integration-check-base $(COMPACT_VARS)

committed-compact-views: $(BUILD)/syn/cyllene_des.v
	$(MAKE) layout-views $(COMPACT_VARS)
	mkdir -p views/compact
	cp $(addprefix $(COMPACT_BUILD)/flow/views/,$(COMMITTED_VIEWS)) views/compact/

# the low-power revision: the block's RTL synthesized again with register
# clock gating, laid out in the block's outline and channels with revision
# B's limits and the derivative's spare cells, in a build folder of its own
# (make lp-synth, lp-place, ...)
LP_BUILD ?= $(BUILD)/lp
LP_GATING_MIN_BITS ?= 4
# the finish stage reads the sizing recovery stage's layout; 6_2_route measures the layout without it
LP_FINISH_STAGE ?= 6_3_recover
LP_VARS := BUILD=$(LP_BUILD) RESULTS=$(LP_BUILD)/flow NETLIST=$(LP_BUILD)/syn/cyllene_des.v \
  DESIGN_JSON=design_lp.json SDC_FUNC=constraints/func_lp.sdc SDC_EXTRA=constraints/revision_b.sdc \
  SIGNOFF_CONFIG=signoff/cyllene_des_lp.toml UTILIZATION= GATING_CELL=sg13g2_slgcp_1 GATING_MIN_BITS=$(LP_GATING_MIN_BITS) \
  SPARE_PLAN=flow/spare_cells.plan SLEW_MARGIN=5 ROUTE_HOLD_MARGIN=0.025 TRANSITION_LIMIT=0.8 GRT_PIN_RESERVE=0.10 \
  BLOCK_FLOORPLAN_LOG=$(BUILD)/flow/1_floorplan.log FINISH_STAGE=$(LP_FINISH_STAGE) \
  INTEGRATION_CONFIG="signoff/cyllene_des_lp.limits.toml signoff/cyllene_des.common.toml"

lp-%:
	$(MAKE) $* $(LP_VARS)

# the revision's layout, views and own checks, which make signoff runs; the
# four-state check reads its placed netlist, which holds the joined test
# enables and the spare cells
lp-layout:
	$(MAKE) finish layout-views scan-test x-check spare-check $(LP_VARS) XCHECK_NETLIST=$(LP_BUILD)/flow/4_3_place.v
	$(MAKE) lp-gate-check lp-pin-check base-netlist-check

lp-integration-check:
	$(MAKE) integration-check-base $(LP_VARS)

committed-lp-views:
	$(MAKE) layout-views $(LP_VARS)
	mkdir -p views/lp
	cp $(addprefix $(LP_BUILD)/flow/views/,$(COMMITTED_VIEWS)) views/lp/

# every gate of the synthesized netlist, the block's and the inferred ones,
# with its test enable on scan_en in the placed layout
lp-gate-check:
	$(MAKE) lp-gate-enable-check LP_GATE_COUNT=$$(grep -c '^ *sg13g2_slgcp_1 ' $(LP_BUILD)/syn/cyllene_des.v)

clean:
	rm -rf $(BUILD)/*
