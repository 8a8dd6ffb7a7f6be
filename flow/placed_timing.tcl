define_corners $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ideal clocks and wires estimated from the placement, as a trial is judged
estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
timing_table $::env(REPORT)

# enable paths to the clock gates, which the tree reaches ahead of their
# registers, worst first
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
set gate_report [file rootname $::env(REPORT)]_gates.rpt
if {[llength $enables] > 0} {
  report_checks -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 -format end \
    > $gate_report
  report_checks -path_delay max -to $enables -digits 3 >> $gate_report
}
