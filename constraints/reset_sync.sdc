# one reset synchronizer alone, at the shortest period of the block's domains
create_clock -name clk -period 8.51 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
