# the 6.25 Gb/s grade beside the block: its abstract against the base's, and
# the locked bench on the block's cases with the grade's RTL; outside CI
GRADE_BASE_LEF ?= views/base/cyllene_des.lef
GRADE_LEF ?= $(BUILD)/6g25/flow/views/cyllene_des.lef
GRADE_PINS_DIR ?= $(BUILD)/grade_pins
GRADE_FAULT_PIN ?= phy_data[0]

.PHONY: grade-pin-check grade-pin-fault grade-block-cases grade-block-cases-fault grade-rtl-equiv

# outline and every pin as in the base's abstract, so that the chip top takes
# either grade
grade-pin-check: tests/integration/compare_abstracts.py
	@mkdir -p $(GRADE_PINS_DIR)
	rm -f $(GRADE_PINS_DIR)/pins.rpt
	$(PYTHON) tests/integration/compare_abstracts.py --base $(GRADE_BASE_LEF) --grade $(GRADE_LEF) \
	  --report $(GRADE_PINS_DIR)/pins.rpt
	grep -q "has the base's outline and pins" $(GRADE_PINS_DIR)/pins.rpt

grade-pin-fault: tests/integration/compare_abstracts.py tests/integration/move_pin.py
	rm -rf $(GRADE_PINS_DIR)/fault
	mkdir -p $(GRADE_PINS_DIR)/fault
	$(PYTHON) tests/integration/move_pin.py --lef $(GRADE_BASE_LEF) --pin '$(GRADE_FAULT_PIN)' --dy 0.42 \
	  --output $(GRADE_PINS_DIR)/fault/cyllene_des.lef
	! $(PYTHON) tests/integration/compare_abstracts.py --base $(GRADE_BASE_LEF) \
	  --grade $(GRADE_PINS_DIR)/fault/cyllene_des.lef --report $(GRADE_PINS_DIR)/fault/pins.rpt
	grep -F 'FAIL pin $(GRADE_FAULT_PIN) shapes' $(GRADE_PINS_DIR)/fault/pins.rpt

# the block's cases and link period on the grade's RTL and defines, one
# build for every run
GRADE_DESIGN_JSON ?= design_6g25.json
GRADE_CASES_JSON ?= design.json
GRADE_CASES_DIR ?= $(BUILD)/grade_block_cases
GRADE_CASE_MODELS ?= tests/stream/sg13g2_slgcp_1.sv $(SRAM_MODELS)
GRADE_CASE_JOBS ?= 3
GRADE_FAULT_CASE ?= fec_single
GRADE_FAULT_DIR = $(GRADE_CASES_DIR)_fault
grade_block_cases = $(PYTHON) tests/grade/block_cases.py --design $(GRADE_DESIGN_JSON) --cases $(GRADE_CASES_JSON) \
  $(foreach model,$(GRADE_CASE_MODELS),--model $(abspath $(model))) --jobs $(GRADE_CASE_JOBS)

grade-block-cases: tests/grade/block_cases.py
	rm -rf $(GRADE_CASES_DIR)
	$(grade_block_cases) --out $(GRADE_CASES_DIR) --report $(GRADE_CASES_DIR)/cases.rpt
	grep -q '^all .* cases passed' $(GRADE_CASES_DIR)/cases.rpt

# the bench reads its case from tests/cases/ below the folder it runs in, so
# the damaged case runs in a copy of the sources with that case alone
grade-block-cases-fault: tests/grade/block_cases.py tests/grade/change_pixel.py
	rm -rf $(GRADE_FAULT_DIR)
	mkdir -p $(GRADE_FAULT_DIR)/root/tests/cases
	cp -r rtl tb $(GRADE_DESIGN_JSON) $(GRADE_CASES_JSON) $(GRADE_FAULT_DIR)/root/
	cp -r tests/cases/$(GRADE_FAULT_CASE) $(GRADE_FAULT_DIR)/root/tests/cases/
	$(PYTHON) tests/grade/change_pixel.py --pixels $(GRADE_FAULT_DIR)/root/tests/cases/$(GRADE_FAULT_CASE)/pixels0.hex
	! $(grade_block_cases) --root $(GRADE_FAULT_DIR)/root --case $(GRADE_FAULT_CASE) --out $(GRADE_FAULT_DIR) \
	  --report $(GRADE_FAULT_DIR)/cases.rpt
	grep -F 'FAIL test=$(GRADE_FAULT_CASE): ' $(GRADE_FAULT_DIR)/cases.rpt
	grep -m 1 'ERROR.*stream 0: frame' $(GRADE_FAULT_DIR)/runs/test=$(GRADE_FAULT_CASE).log

# the grade's parser proved equal to the block's, and the proof seen to fail
# on a copy with one lane left out of the loop's third header byte
GRADE_EQUIV_DIR ?= $(BUILD)/grade_parser_equiv
grade_parser_equiv = { sed 's|@GRADE_SOURCE@|$(1)|' tests/parser/grade_equiv.ys > $(2)/equiv.ys && \
  yosys -q -l $(2)/equiv.log -s $(2)/equiv.ys > /dev/null 2>&1; }

.PHONY: grade-parser-equiv grade-parser-equiv-fault

grade-parser-equiv: rtl/cyl_pkt_parser.sv tests/parser/grade_equiv.ys tests/parser/grade_equiv_blacklist.txt
	rm -rf $(GRADE_EQUIV_DIR)
	mkdir -p $(GRADE_EQUIV_DIR)
	$(call grade_parser_equiv,rtl/cyl_pkt_parser.sv,$(GRADE_EQUIV_DIR))
	grep -E 'Found [0-9]+ \$$equiv cells|Of those cells [0-9]+ are proven' $(GRADE_EQUIV_DIR)/equiv.log | tail -2

grade-parser-equiv-fault: rtl/cyl_pkt_parser.sv tests/parser/grade_equiv.ys tests/parser/grade_equiv_blacklist.txt
	rm -rf $(GRADE_EQUIV_DIR)_fault
	mkdir -p $(GRADE_EQUIV_DIR)_fault
	sed 's/(head_at\[1\] || head_at\[2\] || (head_at\[0\] \&\& !word_last))/(head_at[1] || (head_at[0] \&\& !word_last))/' \
	  rtl/cyl_pkt_parser.sv > $(GRADE_EQUIV_DIR)_fault/cyl_pkt_parser.sv
	! cmp -s rtl/cyl_pkt_parser.sv $(GRADE_EQUIV_DIR)_fault/cyl_pkt_parser.sv
	! $(call grade_parser_equiv,$(GRADE_EQUIV_DIR)_fault/cyl_pkt_parser.sv,$(GRADE_EQUIV_DIR)_fault)
	grep -E 'unproven' $(GRADE_EQUIV_DIR)_fault/equiv.log | tail -2

# the grade's routed netlist proved equal to the grade's RTL with its own
# synthesis stages; the sign-off's rtl check leaves the parser's header-start
# flags to random runs (signoff/cyllene_des_6g25.toml)
grade-rtl-equiv:
	$(MAKE) eqcheck $(GRADE_VARS) EQCHECK_NETLIST=$(GRADE_BUILD)/flow/final.v
