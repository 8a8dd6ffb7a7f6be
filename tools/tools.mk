GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR_EXE ?= laypnr
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS
VIEWER_EXE ?= openroad

BUILD ?= build
PYTHON ?= python3
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines', [])))")
SDC_FUNC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/cyllene_des.toml

NUM_VC ?= 2
PLANNED_CELLS ?= 31000
SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/syn
EQCHECK_DIR := $(BUILD)/eqcheck
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck early FORCE

# register clock gating, for a level that gives its gate cell, the fewest
# bits behind a gate and the list of registers that keep their multiplexers
GATING_CELL ?=
GATING_MIN_BITS ?= 4
GATING_EXCEPT ?= constraints/ungated_registers.txt
GATING_RESET_MODEL := tools/cyl_rst_sync_slow.lib
SYNTH_GATING := $(if $(GATING_CELL),gating_cell $(GATING_CELL) gating_min_bits $(GATING_MIN_BITS) \
  gating_except $(GATING_EXCEPT) reset_model $(GATING_RESET_MODEL))
GATING_INPUTS := $(GATING_EXCEPT) $(GATING_RESET_MODEL) tools/synth_reset_sync.tcl constraints/reset_sync.sdc \
  scripts/inline_module.py

# the gated synthesis reads the reset synchronizers as a cell, whose own
# netlist then takes the place of its instances, and joins the stages for the
# equivalence hints
define reset_sync_netlist
	$(GATESYN) tools/synth_reset_sync.tcl rtl rtl/cyl_rst_sync.sv sdc constraints/reset_sync.sdc \
	  threads $(SYNTH_THREADS) out $(SYNTH_DIR) > $(SYNTH_DIR)/reset_sync.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/reset_sync.log; exit 1; }
	$(PYTHON) scripts/inline_module.py $(SYNTH_DIR)/cyllene_des.v --module cyl_rst_sync \
	  --module-netlist $(SYNTH_DIR)/cyl_rst_sync.v --output $(SYNTH_DIR)/cyllene_des.v \
	  || { rm -f $(SYNTH_DIR)/cyllene_des.v; exit 1; }
	cat $(SYNTH_DIR)/cyl_rst_sync.v >> $(SYNTH_DIR)/cyllene_des.hier.v
	for stage in $(SYNTH_DIR)/stages/*.v $(SYNTH_DIR)/hints/*.v; do \
	  ! grep -q '^  cyl_rst_sync ' $$stage || cat $(SYNTH_DIR)/cyl_rst_sync.v >> $$stage; \
	done
endef

# a new NUM_VC or gating setting rebuilds the netlist
SYNTH_PARAMETERS = NUM_VC=$(NUM_VC)$(if $(GATING_CELL), $(SYNTH_GATING))
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_PARAMETERS)" | cmp -s - $@ || echo "$(SYNTH_PARAMETERS)" > $@

$(SYNTH_DIR)/cyllene_des.v: $(SYNTH_DIR)/parameters $(DESIGN_JSON) tools/synth.tcl $(SDC_FUNC) constraints/func.sdc \
  constraints/crossings.sdc constraints/scan_ports.sdc $(SDC_EXTRA) $(RTL_FILES) $(if $(GATING_CELL),$(GATING_INPUTS))
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(GATESYN) tools/synth.tcl files $(SYNTH_DIR)/files.f sdc $(SDC_FUNC) num_vc $(NUM_VC) \
	  defines "$(RTL_DEFINES)" threads $(SYNTH_THREADS) out $(SYNTH_DIR) $(SYNTH_GATING) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'no register matches' $(SYNTH_DIR)/synth.log
	$(if $(GATING_CELL),$(reset_sync_netlist))
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/cyllene_des.v scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py $(SYNTH_DIR)/cyllene_des.hier.v --liberty $(CELL_LIB) --top cyllene_des \
	  --planned $(PLANNED_CELLS) > $@.tmp
	mv $@.tmp $@
	@tail -5 $@

synth: $(SYNTH_DIR)/cyllene_des.v $(SYNTH_DIR)/cell_count.txt

# the netlist of synthesis, or of a later step with its chains stitched; scan outputs are compared in neither
EQCHECK_NETLIST ?= $(SYNTH_DIR)/cyllene_des.v

# the job, and the stages that guide it; a gated netlist takes the hints of
# its gates, which hold the stages too
EQCHECK_JOB ?= tools/eqcheck/cyllene_des.yaml
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages

# the checker refuses linked paths and inputs in its own folder, so it runs in the real folder on copies
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_DIR)/cyllene_des.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top cyllene_des -G NUM_VC=$(NUM_VC) $(addprefix -D ,$(RTL_DEFINES)) \
	  $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/ref.findings $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(EQCHECK_NETLIST) --top cyllene_des --port scan_out \
	  --output $(EQCHECK_DIR)/in/cyllene_des.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	sed 's|@KIT@|$(KIT_REF)|g' $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd "$$(readlink -f $(EQCHECK_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@grep -i 'verdict' $(EQCHECK_DIR)/run.log

early: $(SYNTH_DIR)/cyllene_des.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/cyllene_des.v --out $(BUILD)/signoff/early
