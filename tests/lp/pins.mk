# the low-power revision's abstract against the base's, so that it drops
# into the block's slot; outside CI
LP_BASE_LEF ?= views/base/cyllene_des.lef
LP_LEF ?= $(BUILD)/lp/flow/views/cyllene_des.lef
LP_PINS_DIR ?= $(BUILD)/lp_pins
LP_FAULT_PIN ?= fwd_out[0]

.PHONY: lp-pin-check lp-pin-fault

# outline, every pin's layer and shapes as in the base's abstract
lp-pin-check: tests/integration/compare_abstracts.py
	@mkdir -p $(LP_PINS_DIR)
	rm -f $(LP_PINS_DIR)/pins.rpt
	$(PYTHON) tests/integration/compare_abstracts.py --base $(LP_BASE_LEF) --grade $(LP_LEF) \
	  --report $(LP_PINS_DIR)/pins.rpt
	grep -q "has the base's outline and pins" $(LP_PINS_DIR)/pins.rpt

# one pin of the base's abstract moved by a track
lp-pin-fault: tests/integration/compare_abstracts.py tests/integration/move_pin.py
	rm -rf $(LP_PINS_DIR)/fault
	mkdir -p $(LP_PINS_DIR)/fault
	$(PYTHON) tests/integration/move_pin.py --lef $(LP_BASE_LEF) --pin '$(LP_FAULT_PIN)' --dy 0.42 \
	  --output $(LP_PINS_DIR)/fault/cyllene_des.lef
	! $(PYTHON) tests/integration/compare_abstracts.py --base $(LP_BASE_LEF) \
	  --grade $(LP_PINS_DIR)/fault/cyllene_des.lef --report $(LP_PINS_DIR)/fault/pins.rpt
	grep -F 'FAIL pin $(LP_FAULT_PIN) shapes' $(LP_PINS_DIR)/fault/pins.rpt
