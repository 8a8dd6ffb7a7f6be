# the block as chip integration sees it: its timing models against the flat
# routed block in a small chip top, and its abstract against the routed DEF;
# outside CI, after make views
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_CONFIG ?= signoff/cyllene_des.limits.toml signoff/cyllene_des.common.toml
INTEGRATION_CORNERS ?= $(VIEW_CORNERS)
INTEGRATION_SCRIPTS = tests/integration/make_top.py tests/integration/time_top.tcl
LIBS_$(CORNER_SLOW) = $(SLOW_LIBS)
LIBS_$(CORNER_TYP) = $(TYP_LIBS)
LIBS_$(CORNER_FAST) = $(FAST_LIBS)

.PHONY: integration-check integration-faults

# one timer session a view: $(1) the folder, $(2) the views, $(3) the corner,
# $(4) model or flat, $(5) the model's Liberty
define integration_timing
VIEW=$(4) TOP=cyllene_des_top TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  BLOCK_LEFS="$(if $(filter model,$(4)),$(2)/$(DESIGN).lef,$(MACRO_LEFS))" \
  CORNER_LIBS="$(if $(filter model,$(4)),$(firstword $(LIBS_$(3))) $(5),$(LIBS_$(3)))" \
  NETLISTS="$(if $(filter flat,$(4)),$(2)/$(DESIGN).v) $(1)/top.v" BLOCK_SPEF=$(2)/$(DESIGN)_$(3).spef \
  TOP_SDC=$(1)/top.sdc REGISTERS=$(1)/registers.txt RESULT=$(1)/$(4).txt \
  $(PIN) $(PNR_EXE) -threads $(NUM_THREADS) -exit -log $(1)/$(4).log tests/integration/time_top.tcl > /dev/null \
  || { tail -20 $(1)/$(4).log; exit 1; }
endef

# the top, its constraints and both views' timing at one corner: $(1) the
# top's folder, $(2) the revision's views, $(3) the corner, $(4) the mode's
# part of the view names (empty for the functional mode, shift_ for scan
# shift), $(5) the mode's constraints among the views, $(6) make_top's
# options for the mode
define integration_corner
$(1)/model.txt $(1)/flat.txt &: $(2)/$(DESIGN)_$(4)$(3).lib $(2)/$(DESIGN).lef $(2)/$(DESIGN).v \
  $(2)/$(DESIGN)_$(3).spef $(2)/$(5) $(INTEGRATION_SCRIPTS) $(INTEGRATION_CONFIG)
	@mkdir -p $(1)
	rm -f $(1)/model.txt $(1)/flat.txt
	$(PYTHON) tests/integration/make_top.py --netlist $(2)/$(DESIGN).v --sdc $(2)/$(5) \
	  --liberty $(2)/$(DESIGN)_$(4)$(3).lib $(foreach file,$(INTEGRATION_CONFIG),--config $(file)) $(6) \
	  --verilog $(1)/top.v --constraints $(1)/top.sdc --ports $(1)/ports.json --registers $(1)/registers.txt
	$(call integration_timing,$(1),$(2),$(3),model,$(2)/$(DESIGN)_$(4)$(3).lib)
	$(call integration_timing,$(1),$(2),$(3),flat)
endef

# scan shift: the scan ports and the reset, which reaches every clear in this
# mode, are compared on the shift budgets, with scan_en and test_mode held at
# 1 as the mode's constraints hold them
SHIFT_PORTS ?= scan_in* scan_out* scan_en test_mode rst_n
SHIFT_OPTIONS = --mode shift $(foreach port,$(SHIFT_PORTS),--compare '$(port)')

# every corner of one revision in both modes, then the comparisons and the
# LEF check, whose reports are read back so that a check that did not run
# cannot pass
define integration_revision
$(foreach corner,$(INTEGRATION_CORNERS),$(eval $(call integration_corner,$(INTEGRATION_DIR)/$(1)/$(corner),$(2),$(corner),,$(DESIGN).sdc,--mode func)))
$(foreach corner,$(INTEGRATION_CORNERS),$(eval $(call integration_corner,$(INTEGRATION_DIR)/$(1)/shift/$(corner),$(2),$(corner),shift_,$(DESIGN)_shift.sdc,$(SHIFT_OPTIONS))))
integration-check-$(1): $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/$(1)/$(corner)/flat.txt \
  $(INTEGRATION_DIR)/$(1)/shift/$(corner)/flat.txt) $(2)/$(DESIGN).lef $(3) tests/integration/compare.py \
  tests/integration/check_lef.py
	rm -f $(INTEGRATION_DIR)/$(1)/model_check.rpt $(INTEGRATION_DIR)/$(1)/shift_check.rpt \
	  $(INTEGRATION_DIR)/$(1)/lef_check.rpt
	$(PYTHON) tests/integration/compare.py --folder $(INTEGRATION_DIR)/$(1) \
	  $(foreach corner,$(INTEGRATION_CORNERS),--corner $(corner)) --report $(INTEGRATION_DIR)/$(1)/model_check.rpt; \
	  model=$$$$?; \
	  $(PYTHON) tests/integration/compare.py --folder $(INTEGRATION_DIR)/$(1)/shift --require-paths \
	  $(foreach corner,$(INTEGRATION_CORNERS),--corner $(corner)) --report $(INTEGRATION_DIR)/$(1)/shift_check.rpt; \
	  shift=$$$$?; \
	  $(PYTHON) tests/integration/check_lef.py --lef $(2)/$(DESIGN).lef --def $(3) \
	  --report $(INTEGRATION_DIR)/$(1)/lef_check.rpt; lef=$$$$?; \
	  test $$$$model -eq 0 -a $$$$shift -eq 0 -a $$$$lef -eq 0
	grep -q 'every compared port agrees' $(INTEGRATION_DIR)/$(1)/model_check.rpt
	grep -q 'every compared port agrees' $(INTEGRATION_DIR)/$(1)/shift_check.rpt
	grep -q 'LEF pins and obstructions agree' $(INTEGRATION_DIR)/$(1)/lef_check.rpt
endef

$(eval $(call integration_revision,base,$(VIEWS_DIR),$(RESULTS)/final.def))
$(eval $(call integration_revision,revision_b,$(ECO_VIEWS_DIR),$(ECO_RESULTS)/final.def))

integration-check: integration-check-base integration-check-revision_b

# each check once on a damaged copy of the base's views, which it must
# refuse: a model with one arc removed, a shift model with one scan output
# later than its 0.8 ns bound allows, and an abstract with one pin moved
FAULT_DIR = $(INTEGRATION_DIR)/faults
FAULT_PIN ?= phy_data[0]
FAULT_SHIFT_PIN ?= scan_out[0]
FAULT_SHIFT_DELAY ?= 1.0
fault_top = cp $(1)/top.v $(1)/*.sdc $(1)/ports.json $(1)/registers.txt $(1)/flat.txt $(2)/
integration-faults: $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/flat.txt $(INTEGRATION_DIR)/base/shift/$(CORNER_SLOW)/flat.txt
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/arc/$(CORNER_SLOW) $(FAULT_DIR)/shift/$(CORNER_SLOW) $(FAULT_DIR)/pin
	$(PYTHON) tests/integration/drop_arc.py --liberty $(VIEWS_DIR)/$(DESIGN)_$(CORNER_SLOW).lib \
	  --pin '$(FAULT_PIN)' --output $(FAULT_DIR)/arc/$(DESIGN)_$(CORNER_SLOW).lib
	$(call fault_top,$(INTEGRATION_DIR)/base/$(CORNER_SLOW),$(FAULT_DIR)/arc/$(CORNER_SLOW))
	$(call integration_timing,$(FAULT_DIR)/arc/$(CORNER_SLOW),$(VIEWS_DIR),$(CORNER_SLOW),model,$(FAULT_DIR)/arc/$(DESIGN)_$(CORNER_SLOW).lib)
	! $(PYTHON) tests/integration/compare.py --folder $(FAULT_DIR)/arc --corner $(CORNER_SLOW) \
	  --report $(FAULT_DIR)/arc/model_check.rpt
	grep 'FAIL' $(FAULT_DIR)/arc/model_check.rpt
	$(PYTHON) tests/integration/delay_arc.py --liberty $(VIEWS_DIR)/$(DESIGN)_shift_$(CORNER_SLOW).lib \
	  --pin '$(FAULT_SHIFT_PIN)' --delay $(FAULT_SHIFT_DELAY) --output $(FAULT_DIR)/shift/$(DESIGN)_shift_$(CORNER_SLOW).lib
	$(call fault_top,$(INTEGRATION_DIR)/base/shift/$(CORNER_SLOW),$(FAULT_DIR)/shift/$(CORNER_SLOW))
	$(call integration_timing,$(FAULT_DIR)/shift/$(CORNER_SLOW),$(VIEWS_DIR),$(CORNER_SLOW),model,$(FAULT_DIR)/shift/$(DESIGN)_shift_$(CORNER_SLOW).lib)
	! $(PYTHON) tests/integration/compare.py --folder $(FAULT_DIR)/shift --require-paths --corner $(CORNER_SLOW) \
	  --report $(FAULT_DIR)/shift/model_check.rpt
	grep -F 'FAIL $(CORNER_SLOW): port $(FAULT_SHIFT_PIN) ' $(FAULT_DIR)/shift/model_check.rpt
	$(PYTHON) tests/integration/move_pin.py --lef $(VIEWS_DIR)/$(DESIGN).lef --pin '$(FAULT_PIN)' --dy 0.42 \
	  --output $(FAULT_DIR)/pin/$(DESIGN).lef
	! $(PYTHON) tests/integration/check_lef.py --lef $(FAULT_DIR)/pin/$(DESIGN).lef --def $(RESULTS)/final.def \
	  --report $(FAULT_DIR)/pin/lef_check.rpt
	grep 'FAIL' $(FAULT_DIR)/pin/lef_check.rpt
