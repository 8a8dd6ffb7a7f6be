define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FINISH_INPUT)
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# plain fill cells only: the decap cells break the kit's Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

set reports $::env(RESULTS)/reports
check_antennas -report_file $reports/7_finish_antennas.rpt

# the layout and its netlist, before extraction, which drops the router's patches
write_db $::env(RESULTS)/7_finish.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/final.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_design_area > $reports/7_finish_area.rpt
source [file join [file dirname [info script]] timing_report.tcl]
timing_table $reports/7_finish_timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 3 \
    > $reports/7_finish_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 \
    >> $reports/7_finish_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $reports/7_finish_limits.rpt
