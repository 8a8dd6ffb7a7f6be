foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/4_2_scan_stitch.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ports get a buffer each, then the cells are placed again from where the
# first placement left them, for timing at the mission's clocks and for routes
buffer_ports
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
    dict set port_buffers [$bterm getName] [[[lindex [$net getITerms] 0] getInst] getName]
  }
}
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY)

# Timing-driven placement may join loads of a late path to the input port
# itself, ahead of the port's buffer (the grade's reset synchronizers on
# rst_n), and no port may meet logic unbuffered, so those loads go back to
# the buffer's output
foreach port [dict keys $port_buffers] {
  set buffer [$block findInst [dict get $port_buffers $port]]
  if {$buffer eq "NULL"} {
    error "the buffer of port $port was removed in placement"
  }
  set net [[$block findBTerm $port] getNet]
  set buffer_out [$buffer getFirstOutput]
  if {$buffer_out eq "NULL" || [$buffer_out getNet] eq "NULL"} {
    error "port buffer [$buffer getName] of $port has no output net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      puts "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of port $port moved behind [$buffer getName]"
      $iterm disconnect
      $iterm connect [$buffer_out getNet]
    }
  }
}
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS)/4_3_place.odb
write_def $::env(RESULTS)/4_3_place.def
write_verilog $::env(RESULTS)/4_3_place.v

# timing at the slow corner, each clock's worst paths
set reports $::env(RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area > $reports/4_3_place_area.rpt
report_worst_slack -max -digits 3 > $reports/4_3_place_timing.rpt
report_tns -digits 3 >> $reports/4_3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/4_3_place_timing.rpt
foreach clock {link_clk pix_clk hclk} {
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} \
    -digits 3 >> $reports/4_3_place_timing.rpt
}

# global route on the placed cells for the congestion figures, with the
# capacity kept back for pin access as in the routing stage
set_global_routing_layer_adjustment Metal2-Metal3 $::env(GRT_PIN_RESERVE)
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/4_3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/4_3_place_groute_timing.rpt
report_tns -digits 3 >> $reports/4_3_place_groute_timing.rpt

# facts for the floorplan check: constraints that leave endpoints open, and
# cells with a supply pin on no net
check_setup -verbose > $reports/4_3_place_check_setup.rpt
set facts [open $reports/4_3_place_facts.txt w]
set tech [[ord::get_db] getTech]
puts $facts "routing_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $facts "unconnected_supply_pins [llength $open_supplies] [lrange $open_supplies 0 9]"
close $facts
