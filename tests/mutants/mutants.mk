# the surviving mutants' effect on the outputs and on the kit cells' pins,
# after a sign-off run that drew them; outside CI
MUTANTS_DIR ?= $(BUILD)/signoff/full/mutants
TRACES_DIR ?= $(BUILD)/mutant_traces
TRACE_MUTANTS ?= 3 16 18 23 24 91
# a mutant that the bench catches, which the comparison must show at the outputs
TRACE_CAUGHT ?= 14

.PHONY: mutant-traces mutant-traces-fault

mutant-traces: tests/mutants/mutant_traces.py tests/mutants/port_trace.sv tests/mutants/pin_trace.sv
	rm -rf $(TRACES_DIR)
	$(PYTHON) tests/mutants/mutant_traces.py --mutants $(MUTANTS_DIR) --out $(TRACES_DIR) --same-ports \
	  --design $(DESIGN_JSON) $(foreach mutant,$(TRACE_MUTANTS),--mutant $(mutant)) \
	  --jobs $(NUM_THREADS) --report $(TRACES_DIR)/traces.rpt
	grep -q 'every trace was written and compared' $(TRACES_DIR)/traces.rpt

mutant-traces-fault: tests/mutants/mutant_traces.py tests/mutants/port_trace.sv tests/mutants/pin_trace.sv
	rm -rf $(TRACES_DIR)_fault
	! $(PYTHON) tests/mutants/mutant_traces.py --mutants $(MUTANTS_DIR) --out $(TRACES_DIR)_fault --same-ports \
	  --design $(DESIGN_JSON) --mutant $(TRACE_CAUGHT) --jobs $(NUM_THREADS) --report $(TRACES_DIR)_fault/traces.rpt
	grep 'FAIL mutant $(TRACE_CAUGHT), run .*: outputs differ' $(TRACES_DIR)_fault/traces.rpt
