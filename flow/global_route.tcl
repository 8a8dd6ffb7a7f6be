define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/5_cts.odb
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the router writes a congestion report only where gcell edges overflow, and
# detailed routing starts only from routes that fit
proc overflows {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# with tracks on the cells' grid, pin access takes under a third of Metal2
# and Metal3, and little above; a heavier cut on Metal2 overflowed in the
# strip beside the delay-buffer stack, and a third of Metal4 and Metal5 at
# the channels' mouths. make gives the share of Metal2 and Metal3, which a
# level whose strip needs more Metal2 takes lower
set reports $::env(RESULTS)/reports
set congestion $reports/6_1_global_route_congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment Metal2-Metal3 $::env(GRT_PIN_RESERVE)
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $congestion
if {[overflows $congestion] > 0} {
  error "global route: [overflows $congestion] gcell edges over capacity, listed in $congestion"
}

# repair on the routes' parasitics, with the margins of the tree stage
set slew_margin $::env(SLEW_MARGIN)
set setup_margin 0.05
set hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
if {[overflows $congestion] > 0} {
  error "global route after repair: [overflows $congestion] gcell edges over capacity, listed in $congestion"
}

# diodes where a net's metal outgrows its gates, with a margin for the
# detailed routes
set antenna_margin 30
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
global_connect

write_db $::env(RESULTS)/6_1_global_route.odb

estimate_parasitics -global_routing
report_design_area > $reports/6_1_global_route_area.rpt
source [file join [file dirname [info script]] timing_report.tcl]
timing_table $reports/6_1_global_route_timing.rpt
