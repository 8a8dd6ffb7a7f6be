BUILD ?= build
PYTHON ?= python3

# power per unit and class, and registers with an enable, from the sign-off's
# power runs; each entry is name:run folder:final DEF
LP_BREAKDOWN ?= base:$(BUILD)/signoff/power_base:$(BUILD)/flow/final.def \
  revb:$(BUILD)/signoff/power_revb:$(BUILD)/flow/revision_b/final.def
LP_BREAKDOWN_DIR ?= runs/lp
LP_REGISTERS_DIR ?= $(BUILD)/lp_breakdown
LP_NETLIST ?= $(BUILD)/syn/cyllene_des.v
LP_LIBERTY ?= $(firstword $(TYP_LIBS))
LP_LEFS ?= $(MACRO_LEFS)
power_breakdown = $(PYTHON) scripts/power_breakdown.py --netlist $(LP_NETLIST) --liberty $(LP_LIBERTY) \
  $(foreach lef,$(LP_LEFS),--lef $(lef))

.PHONY: lp-breakdown lp-breakdown-fault lp-window-power

lp-breakdown: scripts/power_breakdown.py
	@mkdir -p $(LP_BREAKDOWN_DIR) $(LP_REGISTERS_DIR)
	for entry in $(LP_BREAKDOWN); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; def=$${rest#*:}; \
	  $(power_breakdown) --run $$run --def $$def --rst $(LP_BREAKDOWN_DIR)/breakdown_$$name.rst \
	    --tsv $(LP_BREAKDOWN_DIR)/breakdown_$$name.tsv --registers $(LP_REGISTERS_DIR)/$${name}_registers.tsv \
	    || exit 1; \
	done

# damaged copies of a run's power report: a column taken out, an instance that
# the layout does not have, and a total 1 mW over the sign-off's
LP_FAULT_DIR ?= $(BUILD)/lp_breakdown_fault
LP_FAULT_RUN ?= $(BUILD)/signoff/power_base
LP_FAULT_DEF ?= $(BUILD)/flow/final.def
LP_FAULT_COLUMN ?= leakage_w
LP_FAULT_INSTANCE ?= fanout9964
LP_FAULT_NAME ?= orphan_buffer
LP_FAULT_MACRO ?= u_rs_decoder.u_buffer.u_bank0.u_macro
lp_fault_copy = rm -rf $(LP_FAULT_DIR)/$(1) && mkdir -p $(LP_FAULT_DIR)/$(1)/power && \
  cp $(LP_FAULT_RUN)/report.json $(LP_FAULT_DIR)/$(1)/ && \
  ln -s $(abspath $(LP_FAULT_RUN))/activity $(LP_FAULT_DIR)/$(1)/
lp_fault_run = ! $(power_breakdown) --run $(LP_FAULT_DIR)/$(1) --def $(LP_FAULT_DEF) \
  --rst $(LP_FAULT_DIR)/$(1)/breakdown.rst > $(LP_FAULT_DIR)/$(1)/breakdown.log 2>&1

lp-breakdown-fault: scripts/power_breakdown.py
	$(call lp_fault_copy,column)
	awk -F '\t' -v column=$(LP_FAULT_COLUMN) 'BEGIN { OFS = "\t" } NR == 1 { for (i = 1; i <= NF; i++) \
	  if ($$i != column) keep[++count] = i } { line = $$keep[1]; for (i = 2; i <= count; i++) \
	  line = line OFS $$keep[i]; print line }' $(LP_FAULT_RUN)/power/instances.tsv \
	  > $(LP_FAULT_DIR)/column/power/instances.tsv
	$(call lp_fault_run,column)
	grep -F 'ERROR $(LP_FAULT_DIR)/column/power/instances.tsv: missing column $(LP_FAULT_COLUMN)' \
	  $(LP_FAULT_DIR)/column/breakdown.log
	$(call lp_fault_copy,instance)
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "$(LP_FAULT_INSTANCE)" { $$1 = "$(LP_FAULT_NAME)" } { print }' \
	  $(LP_FAULT_RUN)/power/instances.tsv > $(LP_FAULT_DIR)/instance/power/instances.tsv
	grep -q '^$(LP_FAULT_NAME)	' $(LP_FAULT_DIR)/instance/power/instances.tsv
	$(call lp_fault_run,instance)
	grep -F 'ERROR cannot place $(LP_FAULT_NAME): ' $(LP_FAULT_DIR)/instance/breakdown.log
	$(call lp_fault_copy,total)
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "$(LP_FAULT_MACRO)" { $$6 = $$6 + 0.001 } { print }' \
	  $(LP_FAULT_RUN)/power/instances.tsv > $(LP_FAULT_DIR)/total/power/instances.tsv
	$(call lp_fault_run,total)
	grep -E '^ERROR the instances add up to [0-9.]+ mW, \+[0-9.]+% from the sign-off' $(LP_FAULT_DIR)/total/breakdown.log

# the sign-off's power over the workload's steady state, first displayed frame
# to last link word. The bench runs the workload on the RTL with a probe bound
# in, and a copy of the level's configuration takes the window it prints.
LP_WINDOW_CONFIG ?= signoff/cyllene_des_revb.toml
LP_WINDOW_DESIGN ?= design.json
LP_WINDOW_DEF ?= $(BUILD)/flow/revision_b/final.def
lp_window_level = $(patsubst cyllene_des_%,%,$(basename $(notdir $(LP_WINDOW_CONFIG))))
LP_WINDOW_REFERENCE ?= $(BUILD)/signoff/power_$(lp_window_level)/activity/run.log
LP_WINDOW_DIR ?= $(BUILD)/lp_window
LP_WINDOW_OUT ?= $(BUILD)/signoff/power_$(lp_window_level)_window
LP_WINDOW_MODELS ?= tests/lp/window_probe.sv tests/stream/sg13g2_slgcp_1.sv $(SRAM_MODELS)
lp_window_copy = $(LP_WINDOW_DIR)/$(notdir $(LP_WINDOW_CONFIG))

lp-window-power: tests/lp/window_probe.sv tests/lp/window_config.py
	rm -rf $(LP_WINDOW_DIR)/bench_$(lp_window_level)
	$(PYTHON) tests/grade/block_cases.py --design $(LP_WINDOW_DESIGN) --cases $(LP_WINDOW_DESIGN) --case workload \
	  $(foreach model,$(LP_WINDOW_MODELS),--model $(model)) --jobs 3 --out $(LP_WINDOW_DIR)/bench_$(lp_window_level) \
	  --report $(LP_WINDOW_DIR)/bench_$(lp_window_level)/cases.rpt
	$(PYTHON) tests/lp/window_config.py --config $(LP_WINDOW_CONFIG) \
	  --log '$(LP_WINDOW_DIR)/bench_$(lp_window_level)/runs/test=workload.log' --reference $(LP_WINDOW_REFERENCE) \
	  --out $(lp_window_copy)
	signoff run $(lp_window_copy) --only power --out $(LP_WINDOW_OUT)
	@mkdir -p $(LP_BREAKDOWN_DIR)
	$(power_breakdown) --run $(LP_WINDOW_OUT) --def $(LP_WINDOW_DEF) \
	  --rst $(LP_BREAKDOWN_DIR)/breakdown_$(lp_window_level)_window.rst \
	  --tsv $(LP_BREAKDOWN_DIR)/breakdown_$(lp_window_level)_window.tsv
