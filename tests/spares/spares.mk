BUILD ?= build
PYTHON ?= python3

# the spare cells of a layout against the level's plan: counts, places, ties,
# no scan chain, and the DEF and netlist in agreement
SPARE_DEF ?= $(RESULTS)/final.def
SPARE_NETLIST ?= $(RESULTS)/final.v
SPARE_CHAINS ?= $(RESULTS)/scan_chains.def
SPARE_REPORT ?= $(RESULTS)/reports/spares.rpt
SPARE_FAULT_DIR ?= $(BUILD)/spares_fault
SPARE_FAULT_CELL ?= spare_g07_nand2_1_0
SPARE_FAULT_PIN ?= B
SPARE_FAULT_FLOP ?= spare_g07_dfrbp_1_0

check_spares = $(PYTHON) tests/spares/check_spares.py --plan $(SPARE_PLAN) --lef $(SC_LEF)

# a level without a plan has no spare cells to check, which fails here
spare_plan_given = test -n "$(SPARE_PLAN)" || { echo "FAIL no spare plan at this level (SPARE_PLAN)"; exit 1; }

.PHONY: spare-check spare-fault-floating spare-fault-chain

spare-check: tests/spares/check_spares.py
	@$(spare_plan_given)
	@$(check_spares) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --chains $(SPARE_CHAINS) --report $(SPARE_REPORT)

# one spare input taken off its tie net in both views
spare-fault-floating: tests/spares/check_spares.py tests/spares/break_spares.py
	@$(spare_plan_given)
	rm -rf $(SPARE_FAULT_DIR)/floating
	$(PYTHON) tests/spares/break_spares.py floating --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	  --instance $(SPARE_FAULT_CELL) --pin $(SPARE_FAULT_PIN) --output $(SPARE_FAULT_DIR)/floating
	! $(check_spares) --def $(SPARE_FAULT_DIR)/floating/$(notdir $(SPARE_DEF)) \
	  --netlist $(SPARE_FAULT_DIR)/floating/$(notdir $(SPARE_NETLIST)) --chains $(SPARE_CHAINS) \
	  --report $(SPARE_FAULT_DIR)/floating/spares.rpt > /dev/null
	grep '^FAIL' $(SPARE_FAULT_DIR)/floating/spares.rpt
	grep -q '^FAIL tie-offs (def): $(SPARE_FAULT_CELL) $(SPARE_FAULT_PIN) floats' $(SPARE_FAULT_DIR)/floating/spares.rpt
	grep -q '^FAIL tie-offs (netlist): $(SPARE_FAULT_CELL) $(SPARE_FAULT_PIN) floats' \
	  $(SPARE_FAULT_DIR)/floating/spares.rpt

# the spare flop between the first two flops of a chain, in both views and in
# the chain description
spare-fault-chain: tests/spares/check_spares.py tests/spares/break_spares.py
	@$(spare_plan_given)
	rm -rf $(SPARE_FAULT_DIR)/chain
	$(PYTHON) tests/spares/break_spares.py chain --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	  --chains $(SPARE_CHAINS) --instance $(SPARE_FAULT_FLOP) --output $(SPARE_FAULT_DIR)/chain
	! $(check_spares) --def $(SPARE_FAULT_DIR)/chain/$(notdir $(SPARE_DEF)) \
	  --netlist $(SPARE_FAULT_DIR)/chain/$(notdir $(SPARE_NETLIST)) \
	  --chains $(SPARE_FAULT_DIR)/chain/$(notdir $(SPARE_CHAINS)) --report $(SPARE_FAULT_DIR)/chain/spares.rpt > /dev/null
	grep '^FAIL' $(SPARE_FAULT_DIR)/chain/spares.rpt
	grep -q '^FAIL scan (def): $(SPARE_FAULT_FLOP) Q drives scan flop .* SCD$$' $(SPARE_FAULT_DIR)/chain/spares.rpt
	grep -q '^FAIL scan (netlist): $(SPARE_FAULT_FLOP) Q drives scan flop .* SCD$$' $(SPARE_FAULT_DIR)/chain/spares.rpt
	grep -q '^FAIL scan (chains): $(SPARE_FAULT_FLOP) is on ' $(SPARE_FAULT_DIR)/chain/spares.rpt
