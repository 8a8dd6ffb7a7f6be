define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
} else {
  estimate_parasitics -placement
}

# the second revision's limits on top of the base constraints
set hold_uncertainty 0.06
set transition_limit 0.8
set hold_reserve 0.02
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $transition_limit [current_design]

# endpoints under a hold slack, at either corner
proc hold_endpoints {limit} {
  set found {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $corner -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
        dict set found $pin 1
      }
    }
  }
  return [dict size $found]
}

# nets whose driver or loads see a transition over the limit
with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
set nets {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}

source [file join [file dirname [info script]] cell_area.tcl]
lassign [cell_areas] instances cell_area hold_area

set under_reserve [hold_endpoints $hold_reserve]
set failing [hold_endpoints 0.0]
set out [open $::env(REPORT) w]
puts $out "second revision on [file tail $::env(REPORT_DB)], parasitics $::env(PARASITICS)"
puts $out "hold uncertainty $hold_uncertainty ns on every clock, transition limit $transition_limit ns"
puts $out [format "%-52s %8d" "hold endpoints under 0 ns" $failing]
puts $out [format "%-52s %8d" "hold endpoints under $hold_reserve ns" $under_reserve]
puts $out [format "%-52s %8d" "nets over $transition_limit ns" [dict size $nets]]
puts $out [format "%-52s %8d" "standard-cell instances" $instances]
puts $out [format "%-52s %8d" "edits at one cell each, endpoints and nets" [expr {$under_reserve + [dict size $nets]}]]
puts $out [format "%-52s %8.2f" "edits, percent of instances" [expr {100.0 * ($under_reserve + [dict size $nets]) / $instances}]]
puts $out [format "%-52s %8.2f" "hold buffers now, percent of standard-cell area" [expr {100.0 * $hold_area / $cell_area}]]
close $out
