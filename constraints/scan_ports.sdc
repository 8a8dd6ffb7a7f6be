# the clock of the chain that a scan port feeds or ends, found from its registers
proc chain_clock {registers} {
  set names [lmap cell $registers {get_full_name $cell}]
  foreach clock {link_clk pix_clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
      if {[get_full_name $cell] in $names} {
        return $clock
      }
    }
  }
  return ""
}

# a quarter of the chain clock's period outside; ports of unstitched chains reach no register and get none
foreach port [get_ports scan_in*] {
  set clock [chain_clock [get_fanout -from $port -endpoints_only -only_cells]]
  if {$clock ne ""} {
    set outside [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $outside $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $port
  }
}
foreach port [get_ports scan_out*] {
  set clock [chain_clock [get_fanin -to $port -startpoints_only -only_cells]]
  if {$clock ne ""} {
    set outside [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_output_delay {*}[at_mean_arrival $clock] -max $outside $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $port
  }
}
