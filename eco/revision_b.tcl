define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE)/7_finish.odb
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_REVISION)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(ECO_RESULTS)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source $::env(FLOW_DIR)/extracted_slew.tcl
file copy -force $::env(BASE)/final.spef $out/8_eco_base.spef
read_corner_extraction $out/8_eco_base.spef

# the base layout as it stands, fill left out
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}
remove_fillers
set before [snapshot $block]
report_check_types -max_slew -violators -digits 3 > $reports/8_eco_limits_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/8_eco_hold_before.rpt

# Routing again can lengthen a net that the edits pass, and the repair below
# judges nets on its own estimates, so drivers of nets over 0.68 ns (85% of
# the limit) on the slow copy first get the next stronger cell of their kind
set transition_limit 0.8
set drivers [stronger_drivers $block [transition_drivers 0.85 $transition_limit]]

# then transitions and hold at both corners on the repair's estimates; at
# 20 ps of margin one SRAM data input missed hold at the sign-off by 1 ps, so
# hold keeps the base's 45 ps
set slew_margin 20
set hold_margin 0.045
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

# the hold repair would size the stronger drivers down again, so they are
# held until here
foreach name $drivers {
  unset_dont_touch [get_cells $name]
}

# legalize, with only new and resized cells free to move, and route anew the
# wires of every net at a cell that is new, moved or resized since the
# snapshot
proc route_changes {block snapshot reports} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 1] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] \
      && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/8_eco_drc.rpt -verbose 1
  return [dict keys $rerouted]
}
set rerouted [route_changes $block $before $reports]

# Each round extracts the routed layout, reads it as the sign-off does, and
# where a slow-corner transition is over 95% of the limit repairs
# transitions and hold as above and routes the changes again; a third
# round is not taken
set transition_rounds 0
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/8_eco_round.spef
  read_corner_extraction $out/8_eco_round.spef
  set over [transition_drivers 0.95 $transition_limit]
  puts "transition round $round: [llength $over] drivers over 95% of the limit at the slow corner"
  if {[llength $over] == 0} {
    break
  }
  incr transition_rounds
  set round_start [snapshot $block]
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -hold -hold_margin $hold_margin
  lappend rerouted {*}[route_changes $block $round_start $reports]
}
set rerouted [lsort -unique $rerouted]

# the edits against the base
set added 0
set resized 0
set moved 0
set edited 0
set edits {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend edits "added $name [[$inst getMaster] getName]"
  } else {
    lassign [dict get $before $name] location master
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr edited
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      lappend edits "resized $name $master -> [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      set from [lmap value $location {format %.3f [expr {double($value) / $dbu}]}]
      set to [lmap value [$inst getLocation] {format %.3f [expr {double($value) / $dbu}]}]
      lappend edits "moved $name ($from) -> ($to)"
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend edits "removed $name [lindex [dict get $before $name] 1]"
  }
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $reports/8_eco_antennas.rpt

write_db $out/8_eco.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# the edits against the budget of 3% of the base's instances
source [file join $::env(FLOW_DIR) cell_area.tcl]
lassign [cell_areas] instances cell_area hold_area
set base_instances [dict size $before]
set report [open $reports/8_eco_edits.rpt w]
puts $report [format "%-44s %8d" "instances of the base, fill left out" $base_instances]
puts $report [format "%-44s %8d" "cells added" $added]
puts $report [format "%-44s %8d" "cells removed" $removed]
puts $report [format "%-44s %8d" "cells resized" $resized]
puts $report [format "%-44s %8d" "cells moved" $moved]
puts $report [format "%-44s %8.3f" "edited, percent of the base's instances" \
  [expr {100.0 * ($added + $removed + $edited) / $base_instances}]]
puts $report [format "%-44s %8d" "nets routed anew" [llength $rerouted]]
puts $report [format "%-44s %8d" "rounds for slow-corner transitions" $transition_rounds]
puts $report [format "%-44s %8.2f" "hold buffers, percent of standard-cell area" [expr {100.0 * $hold_area / $cell_area}]]
close $report

# each edit, one line an instance and kind, locations in um
set edit_list [open $reports/8_eco_edit_list.rpt w]
puts $edit_list [join [lsort $edits] \n]
close $edit_list

# timing on extracted wires at both corners, with the second revision's limits
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_design_area > $reports/8_eco_area.rpt
source [file join $::env(FLOW_DIR) timing_report.tcl]
timing_table $reports/8_eco_timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 3 > $reports/8_eco_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 >> $reports/8_eco_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/8_eco_limits.rpt
