# clocks, all at the shift rate of the tester
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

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

# shift mode
# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# the raw reset drives every clear, so the tester holds the registers out of reset while shifting
set_case_analysis 1 [get_ports test_mode]

# electrical limits
set_max_transition 1.2 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# chip top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ports of the function, a quarter of the period outside, on the clock of their registers
set link [at_mean_arrival link_clk]
set link_inputs [get_ports {phy_data* phy_valid fwd_in*}]
set_input_delay {*}$link -max 10.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 10.0 [get_ports fwd_out*]
set_output_delay {*}$link -min 0.0 [get_ports fwd_out*]

set pix [at_mean_arrival pix_clk]
set pix_outputs [get_ports {pnl0_* pnl1_* pll_*}]
set_output_delay {*}$pix -max 10.0 $pix_outputs
set_output_delay {*}$pix -min 0.0 $pix_outputs

set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan ports, on the clock of their chain
source [file join [file dirname [info script]] scan_ports.sdc]

# asynchronous reset
# rst_n reaches every clear through the test bypass and is held released while the chains shift,
# so it is bounded by the shift period and has no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings, which scan_en closes once the chains are stitched
source [file join [file dirname [info script]] crossings.sdc]
