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
read_spef $::env(BASE)/final.spef

set out $::env(ECO_RESULTS)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the base layout as it stands, fill left out
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
report_check_types -max_slew -violators -digits 3 > $reports/8_eco_limits_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/8_eco_hold_before.rpt

# The sign-off's slow corner takes the extraction's capacitance 12% higher,
# the repair below judges nets on its own estimates, and routing again can
# lengthen a net that the edits pass: one net of 0.61 ns on the base's
# extraction read 0.81 ns at the sign-off after the ECO. Drivers of nets whose
# extracted transition is over 0.6 ns therefore first get the next stronger
# cell of their kind
set extracted_limit 0.6
set_max_transition $extracted_limit [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
set_max_transition 0.8 [current_design]
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^(sg13g2_\w+_)(\d+)$} [$master getName] -> stem drive]} {
    continue
  }
  foreach stronger {2 4 8 16} {
    set candidate [[ord::get_db] findMaster $stem$stronger]
    if {$stronger > $drive && $candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$stronger] < 0} {
      puts "stronger driver for the extracted transition: $name [$master getName] -> $stem$stronger"
      $inst swapMaster $candidate
      set_dont_touch [get_cells $name]
      break
    }
  }
}

# then transitions and hold at both corners on the repair's estimates; the
# sign-off's fast corner has lighter wires than this extraction, and at 20 ps
# of margin one SRAM data input missed hold there by 1 ps, so hold keeps the
# base's 45 ps
set slew_margin 20
set hold_margin 0.045
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

# the hold repair would size the stronger drivers down again, so they are
# held until here
foreach name [dict keys $drivers] {
  unset_dont_touch [get_cells $name]
}

# only new and resized cells may move in legalization
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net at a new, moved or resized cell are routed anew
set added 0
set resized 0
set moved 0
set edited 0
set rerouted {}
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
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
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/8_eco_drc.rpt -verbose 1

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
puts $report [format "%-44s %8d" "nets routed anew" [dict size $rerouted]]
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
