define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/6_1_global_route.odb
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(RESULTS)/reports
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/6_2_route_drc.rpt -verbose 1

# hold again on extracted wires, with the margin that make gives (for the
# block, room for the second revision's 20 ps more uncertainty and for the
# sign-off's fast corner, whose wires are lighter than this extraction's;
# repaired on global-route estimates alone, one SRAM address input missed hold
# there by 5 ps)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] extracted_slew.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_2_route.spef
read_corner_extraction $::env(RESULTS)/6_2_route.spef
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# a net that the router took round a macro can end far over the estimate that
# the repairs before routing judged, so the drivers of nets over 90% of the
# transition limit on the slow copy get the next stronger cell of their kind,
# held through the hold repair
set transition_limit $::env(TRANSITION_LIMIT)
set drivers [stronger_drivers $block [transition_drivers 0.9 $transition_limit]]
puts "stronger drivers for the extracted transition: [llength $drivers]"
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
foreach name $drivers {
  unset_dont_touch [get_cells $name]
}
detailed_placement

# the wires of every net at a new, moved or resized cell are routed anew
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets routed anew after the hold repair: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/6_2_route_drc.rpt -verbose 1

# what the router's own antenna cure left, with the margin of the global
# routes, and a second route over the repaired nets
set antenna_margin 30
if {[check_antennas -report_file $reports/6_2_route_antennas.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/6_2_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/6_2_route_antennas.rpt
}
global_connect

write_db $::env(RESULTS)/6_2_route.odb
