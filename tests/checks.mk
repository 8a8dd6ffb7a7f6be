include tools/sim.mk

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD)/checks
CHECK_SEED ?= 1

# the kit's models of the standard cells and of both SRAM macros
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
DESIGN_JSON ?= design.json
CHECK_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# prints the log without the simulator's warnings and keeps the run's exit status
define run_check
$(call four_state_sim,$(1),$(2),$(CHECK_SEED)) > $(3) 2>&1; status=$$?; grep -v 'warning' $(3); exit $$status
endef

.PHONY: scan-test x-check x-check-rtl x-check-netlist

# scan shift through every chain of the placed, stitched netlist
SCAN_NETLIST ?= $(BUILD)/flow/4_3_place.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.def
SCAN_CLOCKS := link_clk pix_clk hclk

scan-test: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/read_chains.py tests/scan/scan_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) tests/scan/read_chains.py $(SCAN_CHAINS) $(addprefix --clock ,$(SCAN_CLOCKS)) \
	  --output $(CHECKS_DIR)/scan/chains.svh
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(CHECKS_DIR)/scan $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) \
	  tests/scan/scan_tb.sv > $(CHECKS_DIR)/scan/files.f
	@$(call run_check,$(CHECKS_DIR)/scan/files.f,scan_tb,$(CHECKS_DIR)/scan/scan.log)

# no output unknown in or after reset, on the RTL and on the synthesized netlist
XCHECK_NETLIST ?= $(BUILD)/syn/cyllene_des.v

x-check: x-check-rtl x-check-netlist

x-check-rtl: $(CHECK_RTL_FILES) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(addprefix +define+,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) \
	  $(CHECK_RTL_FILES) \
	  tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	@$(call run_check,$(CHECKS_DIR)/xcheck/rtl.f,xcheck_tb,$(CHECKS_DIR)/xcheck/rtl.log)

x-check-netlist: $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST) \
	  tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.f
	@$(call run_check,$(CHECKS_DIR)/xcheck/netlist.f,xcheck_tb,$(CHECKS_DIR)/xcheck/netlist.log)

# the base's synthesized netlist against its recorded digest, which the base
# must keep (the grade's changes sit behind its define)
BASE_NETLIST ?= $(BUILD)/syn/cyllene_des.v
BASE_NETLIST_RECORD ?= tests/cases/base_netlist/cyllene_des.v.sha256
BASE_NETLIST_SOURCE ?= commit $(shell git rev-parse --short=7 HEAD)
BASE_NETLIST_FAULT_DIR ?= $(CHECKS_DIR)/base_netlist_fault

.PHONY: base-netlist-record base-netlist-check base-netlist-fault

base-netlist-record: $(BASE_NETLIST) scripts/netlist_digest.py
	@mkdir -p $(dir $(BASE_NETLIST_RECORD))
	$(PYTHON) scripts/netlist_digest.py record --netlist $(BASE_NETLIST) --source '$(BASE_NETLIST_SOURCE)' \
	  --output $(BASE_NETLIST_RECORD)

base-netlist-check: $(BASE_NETLIST) scripts/netlist_digest.py $(BASE_NETLIST_RECORD)
	$(PYTHON) scripts/netlist_digest.py check --netlist $(BASE_NETLIST) --record $(BASE_NETLIST_RECORD)

# the same comparison on a copy with the first inverter one size larger
base-netlist-fault: $(BASE_NETLIST) scripts/netlist_digest.py $(BASE_NETLIST_RECORD)
	rm -rf $(BASE_NETLIST_FAULT_DIR)
	mkdir -p $(BASE_NETLIST_FAULT_DIR)
	sed '0,/^  sg13g2_inv_1 /s//  sg13g2_inv_2 /' $(BASE_NETLIST) > $(BASE_NETLIST_FAULT_DIR)/cyllene_des.v
	diff $(BASE_NETLIST) $(BASE_NETLIST_FAULT_DIR)/cyllene_des.v | grep -c '^>' | grep -qx 1
	! $(PYTHON) scripts/netlist_digest.py check --netlist $(BASE_NETLIST_FAULT_DIR)/cyllene_des.v \
	  --record $(BASE_NETLIST_RECORD) > $(BASE_NETLIST_FAULT_DIR)/check.log 2>&1
	cat $(BASE_NETLIST_FAULT_DIR)/check.log
	grep -q '^FAIL .*differs from the recorded' $(BASE_NETLIST_FAULT_DIR)/check.log
