# The extraction rules are nominal. The sign-off scales every capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, so the route stage and the
# ECO time each corner on such a copy
proc read_corner_extraction {nominal_spef} {
  set in [open $nominal_spef]
  set nominal [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "no capacitance unit of 1 PF in $nominal_spef"
  }
  foreach {corner scale} [list slow $::env(RC_MAX_SCALE) fast $::env(RC_MIN_SCALE)] {
    regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled
    set corner_spef [file rootname $nominal_spef]_$corner.spef
    set spef_out [open $corner_spef w]
    puts -nonewline $spef_out $scaled
    close $spef_out
    read_spef -corner $corner $corner_spef
  }
}

# drivers of the nets whose transition is over a fraction of the limit
proc transition_drivers {fraction limit} {
  set threshold [format %.3f [expr {$fraction * $limit}]]
  set_max_transition $threshold [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 3 -no_line_splits}
  set_max_transition $limit [current_design]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name pin_limit]} {
      if {abs($pin_limit - $threshold) > 0.0005} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
  }
  return [dict keys $drivers]
}

# each driver gets the next stronger cell of its kind and is held dont_touch;
# a driver that the layout holds fixed, such as a buffer of the scan_en tree,
# is resized in place and stays fixed. Returns the drivers whose hold the
# caller lifts later
proc stronger_drivers {block names} {
  set lifted {}
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_\w+_)(\d+)$} [$master getName] -> stem drive]} {
      continue
    }
    foreach stronger {2 4 8 16} {
      set candidate [[ord::get_db] findMaster $stem$stronger]
      if {$stronger > $drive && $candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$stronger] < 0} {
        puts "stronger driver for the extracted transition: $name [$master getName] -> $stem$stronger"
        set fixed [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $candidate
        set_dont_touch [get_cells $name]
        if {!$fixed} {
          lappend lifted $name
        }
        break
      }
    }
  }
  return $lifted
}
