BUILD ?= build
PYTHON ?= python3

# every clock gate's test enable on scan_en, directly or through buffers only
LP_GATE_DEF ?= $(BUILD)/lp/flow/4_3_place.def
LP_GATE_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# the number of gates the layout must hold; empty takes any number above zero
LP_GATE_COUNT ?=
LP_GATE_CHECK_DIR ?= $(BUILD)/lp_gate_check
LP_GATE_FAULT_DIR ?= $(BUILD)/lp_gate_fault
# the gate to tie, as the check prints it; empty takes the first in the DEF
LP_GATE_FAULT_INSTANCE ?=

check_gate_enables = $(PYTHON) tests/lp/check_gate_enables.py --liberty $(LP_GATE_LIBERTY) \
  $(if $(LP_GATE_COUNT),--gates $(LP_GATE_COUNT))

.PHONY: lp-gate-enable-check lp-gate-enable-fault

lp-gate-enable-check: tests/lp/check_gate_enables.py
	@mkdir -p $(LP_GATE_CHECK_DIR)
	@$(check_gate_enables) --def $(LP_GATE_DEF) > $(LP_GATE_CHECK_DIR)/check.log; status=$$?; \
	  cat $(LP_GATE_CHECK_DIR)/check.log; exit $$status

# one gate's test enable moved onto a tie-low cell of its own
lp-gate-enable-fault: tests/lp/check_gate_enables.py tests/lp/tie_gate_enable.py
	rm -rf $(LP_GATE_FAULT_DIR)
	$(PYTHON) tests/lp/tie_gate_enable.py --def $(LP_GATE_DEF) --output $(LP_GATE_FAULT_DIR)/$(notdir $(LP_GATE_DEF)) \
	  $(if $(LP_GATE_FAULT_INSTANCE),--instance '$(LP_GATE_FAULT_INSTANCE)') --record $(LP_GATE_FAULT_DIR)/instance.txt
	! $(check_gate_enables) --def $(LP_GATE_FAULT_DIR)/$(notdir $(LP_GATE_DEF)) > $(LP_GATE_FAULT_DIR)/check.log
	cat $(LP_GATE_FAULT_DIR)/check.log
	grep -F "FAIL $$(cat $(LP_GATE_FAULT_DIR)/instance.txt) " $(LP_GATE_FAULT_DIR)/check.log | grep -q ': tied low by '
	test "$$(grep -c '^FAIL ' $(LP_GATE_FAULT_DIR)/check.log)" = 1
