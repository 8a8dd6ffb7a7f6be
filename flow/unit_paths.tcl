foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::tree_built [expr {$::env(PARASITICS) ne "placement"}]
# placement: ideal clocks; tree: the built tree on placement estimates;
# global_routing or a parasitics file: the built tree on routes
if {$::tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  tree {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  global_routing {
    set_propagated_clock [all_clocks]
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    read_spef $::env(PARASITICS)
  }
}

# the unit of a path's end: its register's or macro's instance path without
# the last level, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set instance [lindex [split $name /] 0]
  set levels [split $instance .]
  if {[llength $levels] == 1} {
    return top
  }
  return [join [lrange $levels 0 end-1] .]
}

# cell and wire delay of a path and the cells between its start and end; the
# first point is the launching pin, whose arrival counts from the clock edge
# at the launching register (an input's from its external delay)
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  global tree_built
  set edge 0.0
  if {[string first / [get_full_name $start]] < 0} {
    set edge [get_property [lindex $points 0] arrival]
  } elseif {$tree_built} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property $pin is_clock] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
        set edge $arrival
      }
    }
  }
  set previous [get_property [lindex $points 0] arrival]
  set cell [expr {$previous - $edge}]
  set wire 0.0
  set levels 0
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    if {[get_property [get_property $point pin] direction] eq "output"} {
      set cell [expr {$cell + $step}]
      incr levels
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $arrival
  }
  return [list $levels $cell $wire]
}

# every setup end of the clock, worst first; the worst path of each unit and
# how many of its ends lie within the margin of the clock's worst
set clock $::env(REPORT_CLOCK)
set margin $::env(REPORT_MARGIN)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack -to [get_clocks $clock]]
set worst_slack [get_property [lindex $ends 0] slack]
set order {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set unit [unit_of [get_property $path_end endpoint]]
  if {![info exists worst($unit)]} {
    set worst($unit) $path_end
    set near($unit) 0
    lappend order $unit
  }
  if {$slack < $worst_slack + $margin} {
    incr near($unit)
  }
}

set out [open $::env(REPORT) w]
puts $out "clock $clock, slow corner, parasitics $::env(PARASITICS), [file tail $::env(REPORT_DB)]"
puts $out "ends: every setup end of the unit within $margin ns of the clock's worst slack"
puts $out ""
puts $out [format "%-34s %7s %5s %6s %6s %6s  %s -> %s" unit slack ends levels cell wire start end]
foreach unit $order {
  set path_end $worst($unit)
  lassign [path_figures $path_end] levels cell wire
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%-34s %7.3f %5d %6d %6.3f %6.3f  %s -> %s" $unit [get_property $path_end slack] \
    $near($unit) $levels $cell $wire $start $end]
}
close $out
