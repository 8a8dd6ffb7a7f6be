define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/4_3_place.odb

# scan_en stays free, so that the shift paths from each Q to the next scan
# input get hold repair along with the function
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaves of at most eight registers, the library's fanout limit; the skew bound
# keeps the port registers on both edges close to their clock's mean arrival
set leaf_size 8
set skew_limit 0.15
source $::env(PNR_HOOKS)
clock_tree_synthesis -sink_clustering_size $leaf_size {*}[tree_skew_options $skew_limit]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc loads_of {net} {
  return [expr {[llength [$net getITerms]] - [expr {[driver_of $net] ne "NULL"}]}]
}

# nets of a clock's tree below its root, through buffers and inverters but not
# through clock gates, that carry the clock upright and have room for one
# more load: {net arrival x y}, with the early arrival and the place of the
# net's driver
proc upright_tree_nets {root limit} {
  set found {}
  set level [list [list $root 0]]
  while {[llength $level] > 0} {
    set next {}
    foreach pair $level {
      lassign $pair net inversions
      set driver [driver_of $net]
      if {$inversions % 2 == 0 && $driver ne "NULL" && [loads_of $net] < $limit} {
        lassign [$driver getAvgXY] placed x y
        lappend found [list $net [early_arrival [$driver getName]] $x $y]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
          continue
        }
        set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend next [list $out [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
    set level $next
  }
  return $found
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# place of a net's driver, or of its port
proc source_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] placed x y
    return [list $x $y]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a branch from a tree net to a macro pin: a buffer beside the net's driver,
# which loads the tree with one pin, and a second one at the macro's pin edge
# where the wire is long, for a sharp edge at the pin
proc add_branch {iterm source gap name} {
  global tap_cell pin_cell pin_offset reach dbu
  lassign [source_place $source] x y
  set branch [add_buffer $tap_cell $name $source $x $y]
  if {$gap > $reach} {
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set side [expr {[[$iterm getInst] getOrient] eq "MX" ? 1 : -1}]
    set edge [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
    set branch [add_buffer $pin_cell ${name}_pin $branch $pin_x [expr {$edge + $side * $pin_offset * $dbu}]]
  }
  $iterm disconnect
  $iterm connect $branch
}

proc remove_branch {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {[string match macro_clock_* [$net getName]]} {
    set buffer [[driver_of $net] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# the SRAM clock pins are sinks of the tree like the registers. The hold
# window at their inputs is 0.25 to 0.4 ns at the fast corner, which
# registers launching at the macro's own arrival cannot meet, so each pin is
# offered a branch of its own from the nearest nets of its clock's tree that
# are early enough. Wires round the macros make the branch's delay hard to
# foresee, so each is measured, and the best is kept if it gains over the
# pin's place in the tree
set macro_lead 0.2
set branch_delay 0.1
set least_gain 0.05
set reach 250.0
set tries 5
set tap_cell sg13g2_buf_8
set pin_cell sg13g2_buf_4
set pin_offset 6.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
      lappend arrivals [early_arrival [get_full_name $pin]]
    }
  }
  set mean($name) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set root_net($name) $root
  set candidates($name) [upright_tree_nets $root $leaf_size]
}
proc drop_leaf {net} {
  if {[loads_of $net] == 0} {
    set leaf [[driver_of $net] getInst]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}

# the clock pins of the macros that make lists (by master) are planned early:
# each takes a branch from its clock's port, ahead of the tree's root buffer,
# or the branch that another of them already has where its last buffer
# is near, so that pins facing each other across a channel are fed by one wire
set early_masters $::env(EARLY_CLOCK_MACROS)
set share_reach 100.0
set shared_branches {}
proc shared_branch {clock master x y} {
  global early_masters share_reach shared_branches dbu
  if {[lsearch -exact $early_masters $master] < 0} {
    return NULL
  }
  foreach branch $shared_branches {
    lassign $branch branch_clock net
    lassign [[driver_of $net] getAvgXY] placed driver_x driver_y
    if {$branch_clock eq $clock && (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) <= $share_reach} {
      return $net
    }
  }
  return NULL
}

set index 0
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"]] {
  set clocks [get_property $pin clocks]
  if {![get_property $pin is_clock] || [llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set iterm [$block findITerm [get_full_name $pin]]
  set tree_net [$iterm getNet]
  set tree_lead [expr {$mean($clock) - [early_arrival [get_full_name $pin]]}]
  lassign [$iterm getAvgXY] placed pin_x pin_y
  set master [[[$iterm getInst] getMaster] getName]
  set branch [shared_branch $clock $master $pin_x $pin_y]
  if {$branch ne "NULL"} {
    $iterm disconnect
    $iterm connect $branch
    drop_leaf $tree_net
    estimate_parasitics -placement
    puts [format "%s shares %s, %.3f ns before the register mean at the fast corner" [get_full_name $pin] \
      [$branch getName] [expr {$mean($clock) - [early_arrival [get_full_name $pin]]}]]
    continue
  }
  if {[lsearch -exact $early_masters $master] >= 0} {
    set net $root_net($clock)
    lassign [source_place $net] x y
    set gap [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    add_branch $iterm $net $gap macro_clock_$index
    incr index
    drop_leaf $tree_net
    lappend shared_branches [list $clock [$iterm getNet]]
    estimate_parasitics -placement
    puts [format "%s planned from %s, %.0f um away, %.3f ns before the register mean at the fast corner" \
      [get_full_name $pin] [$net getName] $gap [expr {$mean($clock) - [early_arrival [get_full_name $pin]]}]]
    continue
  }
  # a net that no clock reaches reads an arrival of -inf
  set early {}
  foreach candidate $candidates($clock) {
    lassign $candidate net arrival x y
    if {$net ne $tree_net && $arrival > -1e6 && $arrival <= $mean($clock) - $macro_lead - $branch_delay
        && [loads_of $net] < $leaf_size} {
      lappend early [list $net [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
    }
  }
  set best [list $tree_net 0.0 $tree_lead]
  foreach candidate [lrange [lsort -real -index 1 $early] 0 [expr {$tries - 1}]] {
    lassign $candidate net gap
    add_branch $iterm $net $gap macro_clock_$index
    estimate_parasitics -placement
    set lead [expr {$mean($clock) - [early_arrival [get_full_name $pin]]}]
    remove_branch $iterm
    $iterm connect $tree_net
    if {$lead > [lindex $best 2]} {
      set best [list $net $gap $lead]
    }
    if {$lead >= $macro_lead} {
      break
    }
  }
  lassign $best net gap lead
  if {$lead < $tree_lead + $least_gain} {
    puts [format "%s stays in the tree, %.3f ns before the register mean at the fast corner" \
      [get_full_name $pin] $tree_lead]
    continue
  }
  add_branch $iterm $net $gap macro_clock_$index
  incr index
  drop_leaf $tree_net
  puts [format "%s from %s, %.0f um away, %.3f ns before the register mean at the fast corner" \
    [get_full_name $pin] [$net getName] $gap $lead]
}
foreach net [get_nets -quiet macro_clock_*] {
  set_dont_touch $net
}
foreach cell [get_cells -quiet macro_clock_*] {
  set_dont_touch $cell
}
detailed_placement

# port budgets now count from the mean arrival of the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair to the margins that make gives (for the block those of the second
# revision: signal transitions near 0.8 ns, and hold with room for the 20 ps
# more uncertainty)
set slew_margin $::env(SLEW_MARGIN)
set setup_margin 0.1
set hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS)/5_cts.odb
write_def $::env(RESULTS)/5_cts.def

set reports $::env(RESULTS)/reports
report_cts -out_file $reports/5_cts_tree.rpt
report_design_area > $reports/5_cts_area.rpt
source [file join [file dirname [info script]] timing_report.tcl]
timing_table $reports/5_cts_timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 3 \
    > $reports/5_cts_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 \
    >> $reports/5_cts_paths_$corner.rpt
}
