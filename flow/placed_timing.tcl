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
