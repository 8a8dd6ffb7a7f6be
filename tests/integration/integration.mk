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
# revision's folder, $(2) its views, $(3) the corner
define integration_corner
$(1)/$(3)/model.txt $(1)/$(3)/flat.txt &: $(2)/$(DESIGN)_$(3).lib $(2)/$(DESIGN).lef $(2)/$(DESIGN).v \
  $(2)/$(DESIGN)_$(3).spef $(2)/$(DESIGN).sdc $(INTEGRATION_SCRIPTS) $(INTEGRATION_CONFIG)
	@mkdir -p $(1)/$(3)
	rm -f $(1)/$(3)/model.txt $(1)/$(3)/flat.txt
	$(PYTHON) tests/integration/make_top.py --netlist $(2)/$(DESIGN).v --sdc $(2)/$(DESIGN).sdc \
	  --liberty $(2)/$(DESIGN)_$(3).lib $(foreach file,$(INTEGRATION_CONFIG),--config $(file)) \
	  --verilog $(1)/$(3)/top.v --constraints $(1)/$(3)/top.sdc --ports $(1)/$(3)/ports.json \
	  --registers $(1)/$(3)/registers.txt
	$(call integration_timing,$(1)/$(3),$(2),$(3),model,$(2)/$(DESIGN)_$(3).lib)
	$(call integration_timing,$(1)/$(3),$(2),$(3),flat)
endef

# every corner of one revision, then the comparison and the LEF check, whose
# reports are read back so that a check that did not run cannot pass
define integration_revision
$(foreach corner,$(INTEGRATION_CORNERS),$(eval $(call integration_corner,$(INTEGRATION_DIR)/$(1),$(2),$(corner))))
integration-check-$(1): $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/$(1)/$(corner)/flat.txt) \
  $(2)/$(DESIGN).lef $(3) tests/integration/compare.py tests/integration/check_lef.py
	rm -f $(INTEGRATION_DIR)/$(1)/model_check.rpt $(INTEGRATION_DIR)/$(1)/lef_check.rpt
	$(PYTHON) tests/integration/compare.py --folder $(INTEGRATION_DIR)/$(1) \
	  $(foreach corner,$(INTEGRATION_CORNERS),--corner $(corner)) --report $(INTEGRATION_DIR)/$(1)/model_check.rpt; \
	  model=$$$$?; \
	  $(PYTHON) tests/integration/check_lef.py --lef $(2)/$(DESIGN).lef --def $(3) \
	  --report $(INTEGRATION_DIR)/$(1)/lef_check.rpt; lef=$$$$?; \
	  test $$$$model -eq 0 -a $$$$lef -eq 0
	grep -q 'every compared port agrees' $(INTEGRATION_DIR)/$(1)/model_check.rpt
	grep -q 'LEF pins and obstructions agree' $(INTEGRATION_DIR)/$(1)/lef_check.rpt
endef

$(eval $(call integration_revision,base,$(VIEWS_DIR),$(RESULTS)/final.def))
$(eval $(call integration_revision,revision_b,$(ECO_VIEWS_DIR),$(ECO_RESULTS)/final.def))

integration-check: integration-check-base integration-check-revision_b

# each check once on a damaged copy of the base's views, which it must
# refuse: a model with one arc removed and an abstract with one pin moved
FAULT_DIR = $(INTEGRATION_DIR)/faults
FAULT_PIN ?= phy_data[0]
integration-faults: $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/flat.txt
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/arc/$(CORNER_SLOW) $(FAULT_DIR)/pin
	$(PYTHON) tests/integration/drop_arc.py --liberty $(VIEWS_DIR)/$(DESIGN)_$(CORNER_SLOW).lib \
	  --pin '$(FAULT_PIN)' --output $(FAULT_DIR)/arc/$(DESIGN)_$(CORNER_SLOW).lib
	cp $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/top.v $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/*.sdc \
	  $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/ports.json $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/registers.txt \
	  $(INTEGRATION_DIR)/base/$(CORNER_SLOW)/flat.txt $(FAULT_DIR)/arc/$(CORNER_SLOW)/
	$(call integration_timing,$(FAULT_DIR)/arc/$(CORNER_SLOW),$(VIEWS_DIR),$(CORNER_SLOW),model,$(FAULT_DIR)/arc/$(DESIGN)_$(CORNER_SLOW).lib)
	! $(PYTHON) tests/integration/compare.py --folder $(FAULT_DIR)/arc --corner $(CORNER_SLOW) \
	  --report $(FAULT_DIR)/arc/model_check.rpt
	grep 'FAIL' $(FAULT_DIR)/arc/model_check.rpt
	$(PYTHON) tests/integration/move_pin.py --lef $(VIEWS_DIR)/$(DESIGN).lef --pin '$(FAULT_PIN)' --dy 0.42 \
	  --output $(FAULT_DIR)/pin/$(DESIGN).lef
	! $(PYTHON) tests/integration/check_lef.py --lef $(FAULT_DIR)/pin/$(DESIGN).lef --def $(RESULTS)/final.def \
	  --report $(FAULT_DIR)/pin/lef_check.rpt
	grep 'FAIL' $(FAULT_DIR)/pin/lef_check.rpt
