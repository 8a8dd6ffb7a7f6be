# clocks
# the link period is the block's unless a speed grade's constraints set it before sourcing these
if {![info exists link_period_ns]} {
  set link_period_ns 8.51
}
create_clock -name link_clk -period $link_period_ns [get_ports link_clk]
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks link_clk]
set_clock_uncertainty -hold 0.04 [get_clocks link_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.04 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
if {![info exists ::env(SCAN_EN_FREE)]} {
  # shift is off in operation, so the clock gates follow their enables; the layout leaves it free for shift hold repair
  set_case_analysis 0 [get_ports scan_en]
}
# the synchronized resets drive the clears, not the raw reset
set_case_analysis 0 [get_ports test_mode]

# electrical limits
set_max_transition 1.2 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# chip top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# link_clk: phy words and forwarding bus
set link [at_mean_arrival link_clk]
set_input_delay {*}$link -max 3.0 [get_ports {phy_data* phy_valid}]
set_input_delay {*}$link -min 0.0 [get_ports {phy_data* phy_valid}]
set_input_delay {*}$link -max 4.3 [get_ports fwd_in*]
set_input_delay {*}$link -min 0.0 [get_ports fwd_in*]
set_output_delay {*}$link -max 4.3 [get_ports fwd_out*]
set_output_delay {*}$link -min 0.0 [get_ports fwd_out*]

# pix_clk: panels and pll word
set pix [at_mean_arrival pix_clk]
set_output_delay {*}$pix -max 4.5 [get_ports {pnl0_* pnl1_*}]
set_output_delay {*}$pix -min 0.0 [get_ports {pnl0_* pnl1_*}]
set_output_delay {*}$pix -max 4.5 [get_ports pll_*]
set_output_delay {*}$pix -min 0.0 [get_ports pll_*]

# hclk: ahb slave and interrupt
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_h* -filter "direction == input"]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# scan ports, on the clock of their chain
source [file join [file dirname [info script]] scan_ports.sdc]

# asynchronous reset
# rst_n asserts at any time and reaches only the reset synchronizers, which release it per domain,
# so it is bounded by the shortest period of those domains and has no hold check
set_max_delay $link_period_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
if {[info exists ::crossings_untimed_in_synthesis]} {
  # the low-power revision's synthesis infers no clock gate for a register at either end of a delay limit between
  # clocks, nor for one whose enable reads such a register, so its crossings are untimed there; layout times them
  set_clock_groups -asynchronous -group link_clk -group pix_clk -group hclk
} else {
  source [file join [file dirname [info script]] crossings.sdc]
}
