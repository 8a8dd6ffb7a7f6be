define_corners $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# worst slack of each path group, setup and hold
source [file join [file dirname [info script]] timing_report.tcl]
timing_table $::env(REPORT)

# worst transition on clock and on signal nets, over every pin and port
set worst [dict create clock {0.0 -} signal {0.0 -}]
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  set kind [expr {[get_property $object is_clock] ? "clock" : "signal"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $object]]
  }
}
set out [open $::env(REPORT) a]
puts $out ""
puts $out [format "%-13s %9s  %s" nets transition pin]
foreach kind {signal clock} {
  lassign [dict get $worst $kind] slew name
  if {$name eq "-"} {
    error "no $kind pin with a transition"
  }
  puts $out [format "%-13s %9.3f  %s" $kind $slew $name]
}
close $out
