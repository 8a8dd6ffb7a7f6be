BUILD ?= build
PYTHON ?= python3

# the low-power revision's extra bench, its checkers bound to the kit's gates
# and macros, on the gated netlist in place of the RTL; outside CI
LP_EXTRA_CONFIG ?= signoff/cyllene_des_lp.toml
LP_EXTRA_DESIGN ?= design_lp.json
LP_EXTRA_NETLIST ?= $(BUILD)/lp/flow/final.v
LP_EXTRA_CASES ?= config fec_single
LP_EXTRA_SEED ?= 1
LP_EXTRA_DIR ?= $(BUILD)/lp_extra/bench
LP_EXTRA_FAULT_DIR ?= $(BUILD)/lp_extra/fault
# the inferred gate that passes every edge in the fault run, and its case
LP_EXTRA_FAULT_GATE ?= u_ahb_regs.clockgate$$_17
LP_EXTRA_FAULT_CASE ?= config
LP_EXTRA_FAULT_MODEL ?= tests/lp/extra_always_on_gate.sv

lp_extra_read = $(shell $(PYTHON) -c "import tomllib; \
  bench = tomllib.load(open('$(LP_EXTRA_CONFIG)', 'rb'))['extra_bench'][0]; print($(1))")
LP_EXTRA_TOP = $(call lp_extra_read,bench['top'])
LP_EXTRA_FILES = $(call lp_extra_read,' '.join(bench['files']))
lp_extra_period = $(shell $(PYTHON) -c "import json; \
  print(json.load(open('$(LP_EXTRA_DESIGN)'))['clocks'][0]['period_ns'])")
lp_extra_verdict = $(PYTHON) tests/lp/extra_bench_verdict.py --config $(LP_EXTRA_CONFIG) --netlist $(LP_EXTRA_NETLIST)

# The kit's cell models set steps of 10 ps, which would round the bench's half
# periods, so the bench's own files follow a time scale of 1 ps.
# $(call lp_extra_file_list,NETLIST,FOLDER,MORE_FILES)
define lp_extra_file_list
test -f $(1)
test -n "$(LP_EXTRA_FILES)"
printf '%s\n' '`timescale 1ns / 1ps' > $(2)/timescale.sv
printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(1) $(2)/timescale.sv $(LP_EXTRA_FILES) $(3) \
  > $(2)/files.f
endef

# a run for each case, its log and exit status under FOLDER/runs
# $(call lp_extra_runs,FOLDER,CASES)
define lp_extra_runs
for name in $(2); do \
  $(call four_state_sim,$(1)/files.f,$(LP_EXTRA_TOP),$(LP_EXTRA_SEED)) +test=$$name +checker_counts \
    +period_ns=$(lp_extra_period) > $(1)/runs/test=$$name.log 2>&1; \
  echo $$? > $(1)/runs/test=$$name.status; \
done
endef

.PHONY: lp-extra-bench lp-extra-bench-fault

lp-extra-bench: tests/lp/extra_bench_verdict.py
	rm -rf $(LP_EXTRA_DIR)
	mkdir -p $(LP_EXTRA_DIR)/runs
	$(call lp_extra_file_list,$(LP_EXTRA_NETLIST),$(LP_EXTRA_DIR))
	$(call lp_extra_runs,$(LP_EXTRA_DIR),$(LP_EXTRA_CASES))
	-grep -h '^census' $(LP_EXTRA_DIR)/runs/*.log
	$(lp_extra_verdict) --runs $(LP_EXTRA_DIR)/runs $(addprefix --case ,$(LP_EXTRA_CASES)) \
	  --report $(LP_EXTRA_DIR)/verdict.rpt

# a copy of the netlist in which one inferred gate passes its clock whatever
# its enable, which its checker must name
lp_extra_fault_netlist = $(LP_EXTRA_FAULT_DIR)/$(notdir $(LP_EXTRA_NETLIST))

lp-extra-bench-fault: tests/lp/extra_bench_verdict.py tests/lp/extra_fault_netlist.py $(LP_EXTRA_FAULT_MODEL)
	rm -rf $(LP_EXTRA_FAULT_DIR)
	mkdir -p $(LP_EXTRA_FAULT_DIR)/runs
	$(PYTHON) tests/lp/extra_fault_netlist.py --netlist $(LP_EXTRA_NETLIST) --instance '$(LP_EXTRA_FAULT_GATE)' \
	  --fault-cell extra_always_on_gate --output $(lp_extra_fault_netlist) \
	  --record $(LP_EXTRA_FAULT_DIR)/instance.txt
	$(call lp_extra_file_list,$(lp_extra_fault_netlist),$(LP_EXTRA_FAULT_DIR),$(LP_EXTRA_FAULT_MODEL))
	$(call lp_extra_runs,$(LP_EXTRA_FAULT_DIR),$(LP_EXTRA_FAULT_CASE))
	! $(lp_extra_verdict) --runs $(LP_EXTRA_FAULT_DIR)/runs --case $(LP_EXTRA_FAULT_CASE) \
	  --report $(LP_EXTRA_FAULT_DIR)/verdict.rpt
	grep -F "$$(cat $(LP_EXTRA_FAULT_DIR)/instance.txt).u_gate_checker: GCLK pulse" \
	  '$(LP_EXTRA_FAULT_DIR)/runs/test=$(LP_EXTRA_FAULT_CASE).log' | grep -m 3 'with the enable latched low'
