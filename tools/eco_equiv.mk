# revision B's final netlist against the base's, register by register, with
# the SRAMs compared at their pins; the make file includes this after the
# layout rules, whose folders it reads
ECO_EQUIV_DIR := $(BUILD)/eco_equiv
ECO_EQUIV_BASE ?= $(RESULTS)/final.v
ECO_EQUIV_NETLIST ?= $(ECO_RESULTS)/final.v

.PHONY: eco-equiv

# as in eqcheck: copies one folder below the real one, scan outputs off both
eco-equiv: $(FINISH_DB) $(ECO_DB)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(PYTHON) scripts/drop_ports.py $(ECO_EQUIV_BASE) --top cyllene_des --port scan_out \
	  --output $(ECO_EQUIV_DIR)/in/base.v
	$(PYTHON) scripts/drop_ports.py $(ECO_EQUIV_NETLIST) --top cyllene_des --port scan_out \
	  --output $(ECO_EQUIV_DIR)/in/revision_b.v
	sed 's|@KIT@|$(KIT_REF)|g' tools/eqcheck/revision_b.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(ECO_EQUIV_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	@grep -i 'verdict' $(ECO_EQUIV_DIR)/run.log
