foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
} else {
  estimate_parasitics -placement
}

# arrival of the rising edge at a clock pin, midway between early and late as
# the port budgets take it
proc arrival_of {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_registers {ports side} {
  if {$side eq "in"} {
    return [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  }
  return [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
}

set macros [get_cells -filter "is_memory == 1"]
set gates [get_cells -filter "is_clock_gate == 1"]
set groups {
  {"PHY input registers" phy_* in}
  {"forwarding stage A" fwd_in* in}
  {"forwarding stage B" fwd_out* out}
  {"panel output registers" {pnl0_* pnl1_*} out}
  {"PLL word registers" pll_* out}
  {"AHB input registers" ahb_h* in}
  {"AHB output registers" {ahb_hrdata* ahb_hreadyout ahb_hresp irq} out}
}

# clock pins of the registers behind a gate, through the buffers and
# inverters of its tree
proc pins_behind {gate} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
        lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      } else {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# registers behind the gates that synthesis inferred, against those behind
# no gate; the instantiated gates carry the block's names
set inferred_pins {}
foreach gate $gates {
  if {[string match *clockgate* [get_full_name $gate]]} {
    lappend inferred_pins {*}[pins_behind $gate]
  }
}
set gated_pins {}
foreach gate $gates {
  lappend gated_pins {*}[pins_behind $gate]
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), parasitics $::env(PARASITICS) on [file tail $::env(REPORT_DB)]"
puts $out "arrival: midway between early and late arrival of the rising edge, ns"
puts $out "offset: largest distance of a group's pins from the mean arrival of its clock's registers"
puts $out ""
puts $out [format "%-8s %-24s %5s %7s %7s %7s %7s %7s %7s" clock group pins mean min max spread offset slew]
foreach clock {link_clk pix_clk hclk} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
      lappend registers $pin
    }
  }
  set times [lmap pin $registers {arrival_of $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean_of($clock) $mean
  set rows [list [list "all registers" $registers]]
  foreach group $groups {
    lassign $group label ports side
    set pins {}
    foreach pin [clock_pins_of [port_registers $ports $side]] {
      if {[lsearch -exact $registers $pin] >= 0} {
        lappend pins $pin
      }
    }
    if {[llength $pins] > 0} {
      lappend rows [list $label $pins]
    }
  }
  set sram {}
  foreach pin [clock_pins_of $macros] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sram $pin
    }
  }
  lappend rows [list "SRAM clock pins" $sram]
  set gate_pins {}
  foreach pin [clock_pins_of $gates] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend gate_pins $pin
    }
  }
  lappend rows [list "clock gates" $gate_pins]
  set behind {}
  set free {}
  foreach pin $registers {
    if {[lsearch -exact $inferred_pins $pin] >= 0} {
      lappend behind $pin
    } elseif {[lsearch -exact $gated_pins $pin] < 0} {
      lappend free $pin
    }
  }
  lappend rows [list "behind inferred gates" $behind]
  lappend rows [list "behind no gate" $free]

  foreach row $rows {
    lassign $row label pins
    if {[llength $pins] == 0} {
      continue
    }
    set times [lmap pin $pins {arrival_of $pin}]
    set slews [lmap pin $pins {get_property $pin slew_max_rise}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%-8s %-24s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $label [llength $pins] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}] [tcl::mathfunc::max {*}$slews]]
  }
  puts $out ""
}

# each SRAM clock pin against the mean of its clock's registers
puts $out [format "%-45s %-8s %8s %8s" "SRAM clock pin" clock arrival lead]
foreach pin [clock_pins_of $macros] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  puts $out [format "%-45s %-8s %8.3f %8.3f" [get_full_name $pin] $clock [arrival_of $pin] \
    [expr {$mean_of($clock) - [arrival_of $pin]}]]
}
close $out
