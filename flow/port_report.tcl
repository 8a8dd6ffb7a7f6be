define_corners $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# setup and hold slack of each port of a group, and its register's clock
# arrival against the mean of its clock's registers
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), extracted wires, [file tail $::env(REPORT_DB)]"
puts $out [format "%-10s %5s %8s %8s %8s %8s %8s %8s  %s" group ports "setup" "" "hold" "" "arrival" "" "worst setup, worst hold"]
puts $out [format "%-10s %5s %8s %8s %8s %8s %8s %8s" "" "" min max min max min max]
foreach pattern $::env(REPORT_PORTS) {
  set setups {}
  set holds {}
  set arrivals {}
  set worst_setup {"" 1e9}
  set worst_hold {"" 1e9}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $port] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through $port] 0] slack]
    lappend setups $setup
    lappend holds $hold
    if {$setup < [lindex $worst_setup 1]} {
      set worst_setup [list $name $setup]
    }
    if {$hold < [lindex $worst_hold 1]} {
      set worst_hold [list $name $hold]
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set registers [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach register $registers {
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_clock]} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  set count [llength $setups]
  if {$count == 0} {
    error "no port matches $pattern"
  }
  puts $out [format "%-10s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s %.3f, %s %.3f" $pattern $count \
    [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups] \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    {*}$worst_setup {*}$worst_hold]
}
close $out
