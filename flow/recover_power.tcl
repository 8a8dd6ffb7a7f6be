define_corners slow fast typ
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYP_LIBS) {
  read_liberty -corner typ $lib
}
read_db $::env(RESULTS)/6_2_route.odb
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] cell_area.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# the incremental routes see the capacity that the first global route had
set_global_routing_layer_adjustment Metal2-Metal3 $::env(GRT_PIN_RESERVE)
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# power ranks the passes at one rate on every net but the clocks, 0.1
# transitions a cycle of the fastest clock: activity propagated from the
# inputs alone leaves every register output at rest here, since the scan
# flip-flops pass none on, and what sizing saves in the logic would not show
set_power_activity -global -activity 0.1 -duty 0.5

# every pass visits every endpoint with setup slack (RECOVER_PERCENT 100, the
# same in each pass). The sizing step takes all endpoints with slack above
# the setup margin at any share above 0 (20 and 100 resized the same 1,252
# cells on the block's layout), so the margin bounds a pass and a smaller
# share would not. A later pass finds only the cells that the earlier one's
# new wires and repairs let go: on the block's layout the first pass saved
# 0.1% of the power and the second 0.002%, so a pass that gains under
# RECOVER_LEAST_GAIN (0.05%) ends the stage
set percent $::env(RECOVER_PERCENT)
set passes $::env(RECOVER_PASSES)
set least_gain $::env(RECOVER_LEAST_GAIN)

set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set slew_margin $::env(RECOVER_SLEW_MARGIN)

# nominal extraction for the typical corner; the slow and fast corners scale
# every capacitance by the spread of the kit's maximum and minimum rule sets,
# as the views and the sign-off do, so that the margins above cover only the
# routing that follows a pass
proc read_extraction {} {
  set name $::env(RESULTS)/6_3_recover
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name.spef
  set in [open $name.spef]
  set nominal [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "no capacitance unit of 1 PF in $name.spef"
  }
  foreach {corner scale} [list slow $::env(RC_MAX_SCALE) fast $::env(RC_MIN_SCALE)] {
    regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled
    set out [open ${name}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner ${name}_$corner.spef
  }
  read_spef -corner typ $name.spef
}

proc count_lines {file pattern} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match $pattern $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# the worst transition against its limit, clock and signal pins together,
# and the pins over a transition or load limit
proc worst_slew {} {
  with_output_to_variable text {report_check_types -max_slew -digits 3 -no_line_splits}
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> limit slew]} {
      return [list $slew $limit]
    }
  }
  error "no transition check in the report"
}

proc limit_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 3 -no_line_splits}
  return [regexp -all {\(VIOLATED\)} $text]
}

proc power_mw {} {
  with_output_to_variable text {report_power -corner typ -digits 4}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "no total in the power report"
  }
  return [expr {1000.0 * $total}]
}

proc figures {} {
  lassign [cell_areas] instances cell_area hold_area
  lassign [worst_slew] slew limit
  return [dict create instances $instances area $cell_area hold_share [expr {100.0 * $hold_area / $cell_area}] \
    setup_slow [worst_slack -max -scene slow] hold_fast [worst_slack -min -scene fast] \
    hold_slow [worst_slack -min -scene slow] slew $slew slew_limit $limit misses [limit_misses] power [power_mw]]
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

read_extraction
set numbers [figures]

# cells that keep their size: the scan enable tree, spare cells, hold
# buffers and delay cells, the clock network (every cell whose output carries
# a clock: tree buffers and inverters, clock gates, the macros' branches) and
# what the flow already holds; they are held here, in place too, and let go
# at the end
set held {}
set classes {}
set released {}
set unlocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set class ""
  if {[string match scan_en_buffer_* $name]} {
    set class "scan enable tree"
  } elseif {[string match spare_g* $name]} {
    set class "spare cells"
  } elseif {[string match hold* $name] || [string match *dlygate* [$master getName]]} {
    set class "hold buffers and delay cells"
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [get_property [sta::db_to_sta_pin $iterm] clocks]] > 0} {
        set class "clock network"
        break
      }
    }
  }
  if {$class eq "" && [$inst isDoNotTouch]} {
    set class "held by the flow"
  }
  if {$class eq ""} {
    continue
  }
  dict incr classes $class
  dict set held $name [list [$master getName] [$inst getLocation]]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

set report [open $reports/6_3_recover.rpt w]
puts $report "cells held at their size"
foreach {class count} $classes {
  puts $report [format "  %-30s %6d" $class $count]
}
puts $report "share of endpoints visited $percent %, setup margin $setup_margin ns, hold margin $hold_margin ns,\
  transition margin $slew_margin %, least gain $least_gain %"
puts $report "timing on extracted wires, capacitance x$::env(RC_MAX_SCALE) slow and x$::env(RC_MIN_SCALE) fast"
puts $report "power at the typical corner with one activity on every net but the clocks, 0.1 transitions a cycle\
  of the fastest clock (scan_en included), not a bench run's: it ranks the passes and is not the workload's figure"
puts $report ""
set columns "%-6s %8s %6s %6s %6s %12s %10s %10s %12s %7s %10s %5s %8s"
puts $report [format $columns pass resized added moved nets "area um2" "setup slow" "hold fast" "slew/limit" misses \
  "power mW" drc minutes]
proc record {report pass changes numbers drc minutes} {
  puts $report [format "%-6s %8s %6s %6s %6s %12.1f %10.3f %10.3f %12s %7d %10.3f %5s %8s" $pass {*}$changes \
    [dict get $numbers area] [dict get $numbers setup_slow] [dict get $numbers hold_fast] \
    [format "%.3f/%.3f" [dict get $numbers slew] [dict get $numbers slew_limit]] [dict get $numbers misses] \
    [dict get $numbers power] $drc $minutes]
  flush $report
}

record $report start {- - - -} $numbers - -
set drc 0

for {set pass 1} {$pass <= $passes} {incr pass} {
  set started [clock seconds]
  set before [cell_state]
  set power_before [dict get $numbers power]
  global_route -start_incremental

  repair_timing -recover_power $percent -setup_margin $setup_margin

  # a pass may break a limit or hold; the repairs also take what the routed
  # layout brought in
  repair_design -slew_margin $slew_margin
  if {[worst_slack -min -scene fast] < $hold_margin || [worst_slack -min -scene slow] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[worst_slack -max -scene slow] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }

  # only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # the wires of every net at a new, moved or resized cell are routed anew;
  # a resized register's clock net among them
  set resized 0
  set added 0
  set moved 0
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } else {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } else {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
      }
    }
  }
  puts "pass $pass: $resized cells resized, $added added, $moved moved, [dict size $rerouted] nets routed anew"
  global_route -end_incremental
  set drc_report $reports/6_3_recover_drc.rpt
  file delete $drc_report
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1

  # what the router's own antenna cure left, as in the route stage
  set antenna_margin 30
  if {[check_antennas -report_file $reports/6_3_recover_antennas.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_placement
    check_placement
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
  }
  set drc [count_lines $drc_report "violation type:*"]
  global_connect

  read_extraction
  set numbers [figures]
  set minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]
  record $report $pass [list $resized $added $moved [dict size $rerouted]] $numbers $drc $minutes

  # a pass that leaves a miss is followed by another, whatever it gained
  set gain [expr {100.0 * ($power_before - [dict get $numbers power]) / $power_before}]
  set clean [expr {$drc == 0 && [dict get $numbers misses] == 0 && [dict get $numbers setup_slow] >= 0
    && [dict get $numbers hold_fast] >= 0 && [dict get $numbers hold_slow] >= 0}]
  if {$clean && $gain < $least_gain} {
    puts $report "pass $pass gained [format %.3f $gain] % of the power, under $least_gain %: no further pass"
    break
  }
}

# the limits of the constraints on the last pass's extraction
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name] && [dict get $held $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend faults "held cell $name resized or moved"
  }
}
if {[dict get $numbers setup_slow] < 0} {
  lappend faults "setup slack [format %.3f [dict get $numbers setup_slow]] ns at the slow corner"
}
foreach corner {fast slow} {
  if {[dict get $numbers hold_$corner] < 0} {
    lappend faults "hold slack [format %.3f [dict get $numbers hold_$corner]] ns at the $corner corner"
  }
}
if {[dict get $numbers misses] > 0} {
  lappend faults "[dict get $numbers misses] pins over a transition or load limit"
}
if {$drc > 0} {
  lappend faults "$drc routing violations"
}
set antennas [check_antennas -report_file $reports/6_3_recover_antennas.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
puts $report ""
puts $report [format "hold buffers and delay cells %.2f %% of the cell area" [dict get $numbers hold_share]]
puts $report [format "setup slack left at the slow corner %.3f ns" [dict get $numbers setup_slow]]
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report

foreach inst $released {
  $inst setDoNotTouch 0
}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
timing_table $reports/6_3_recover_timing.rpt
if {[llength $faults] > 0} {
  write_db $results/6_3_recover_failed.odb
  error "power recovery: [join $faults {; }]"
}
write_db $results/6_3_recover.odb
write_def $results/6_3_recover.def
