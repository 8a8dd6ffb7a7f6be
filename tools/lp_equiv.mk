# the low-power revision's routed netlist proved equal to the RTL, guided by
# the hints that synthesis wrote for its clock gates; a copy with two bits of
# the bus slave's read data in each other's place must fail
.PHONY: lp-rtl-equiv lp-rtl-equiv-fault

LP_EQCHECK_VARS = EQCHECK_JOB=tools/eqcheck/cyllene_des_lp.yaml EQCHECK_HINTS=$(LP_BUILD)/syn/hints

lp-rtl-equiv:
	$(MAKE) eqcheck $(LP_VARS) $(LP_EQCHECK_VARS) EQCHECK_NETLIST=$(LP_BUILD)/flow/final.v \
	  EQCHECK_DIR=$(LP_BUILD)/eqcheck

lp-rtl-equiv-fault: scripts/swap_port_driver.py
	rm -rf $(LP_BUILD)/eqcheck_fault
	mkdir -p $(LP_BUILD)/eqcheck_fault
	$(PYTHON) scripts/swap_port_driver.py $(LP_BUILD)/flow/final.v --port 'ahb_hrdata[10]' --port 'ahb_hrdata[11]' \
	  --output $(LP_BUILD)/eqcheck_fault/final.v
	diff $(LP_BUILD)/flow/final.v $(LP_BUILD)/eqcheck_fault/final.v | grep -c '^>' | grep -qx 2
	! $(MAKE) eqcheck $(LP_VARS) $(LP_EQCHECK_VARS) EQCHECK_NETLIST=$(LP_BUILD)/eqcheck_fault/final.v \
	  EQCHECK_DIR=$(LP_BUILD)/eqcheck_fault/run > $(LP_BUILD)/eqcheck_fault/make.log 2>&1
	grep 'Verdict: NOT-EQUIVALENT' $(LP_BUILD)/eqcheck_fault/run/run.log
