# the derivative's routed netlist proved equal to the RTL, with the synthesis
# stages of the base, whose netlist it was laid out from; the sign-off's rtl
# check leaves the parser's header-start flags to random runs
# (signoff/cyllene_des_compact.toml)
.PHONY: compact-rtl-equiv compact-rtl-equiv-fault

compact-rtl-equiv: $(BUILD)/syn/cyllene_des.v
	$(MAKE) eqcheck EQCHECK_NETLIST=$(COMPACT_BUILD)/flow/final.v EQCHECK_DIR=$(COMPACT_BUILD)/eqcheck

# the same proof on a copy in which two bits of the bus slave's read data take
# each other's place must fail
compact-rtl-equiv-fault: $(BUILD)/syn/cyllene_des.v scripts/swap_port_driver.py
	rm -rf $(COMPACT_BUILD)/eqcheck_fault
	mkdir -p $(COMPACT_BUILD)/eqcheck_fault
	$(PYTHON) scripts/swap_port_driver.py $(COMPACT_BUILD)/flow/final.v --port 'ahb_hrdata[10]' --port 'ahb_hrdata[11]' \
	  --output $(COMPACT_BUILD)/eqcheck_fault/final.v
	diff $(COMPACT_BUILD)/flow/final.v $(COMPACT_BUILD)/eqcheck_fault/final.v | grep -c '^>' | grep -qx 2
	! $(MAKE) eqcheck EQCHECK_NETLIST=$(COMPACT_BUILD)/eqcheck_fault/final.v EQCHECK_DIR=$(COMPACT_BUILD)/eqcheck_fault/run \
	  > $(COMPACT_BUILD)/eqcheck_fault/make.log 2>&1
	grep 'Verdict: NOT-EQUIVALENT' $(COMPACT_BUILD)/eqcheck_fault/run/run.log
