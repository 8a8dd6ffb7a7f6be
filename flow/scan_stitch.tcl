foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/4_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# what drives a net through buffers and inverters: {cell INST}, {port NAME} or
# nothing; synthesis may put an inverter between a crossing's two registers
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    return {}
  }
  return [list port [$driver getName]]
}

# clock domain: the clock port behind clock gates and buffers
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set driver [driver_of $net]
  set root ""
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbBTerm"} {
    set root [$driver getName]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*lgcp_* { set root [clock_root [[$inst findITerm CLK] getNet]] }
      sg13g2_buf_*   { set root [clock_root [[$inst findITerm A] getNet]] }
    }
  }
  set root_of($net) $root
  return $root
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan flops by domain, and the first stages of synchronizers: a flop whose data
# come from another domain, or a reset synchronizer's, whose data are a tie and
# whose reset is the port itself
set reset_port rst_n
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lappend members($domain) $inst
  set domain_of($inst) $domain
}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  set first 0
  if {$kind eq "cell" && [info exists domain_of($source)]} {
    set first [expr {$domain_of($source) ne $domain_of($inst)}]
  } elseif {$kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
    set first [expr {[source_of [[$inst findITerm RESET_B] getNet]] eq [list port $reset_port]}]
  }
  set first_stage($inst) $first
}

# chains shared among the domains in proportion to their flops, at least one each
set chain_count [llength [get_ports scan_in*]]
set domains [lsort [array names members]]
set given 0
set remainders {}
foreach domain $domains {
  set share [expr {double($chain_count) * [llength $members($domain)] / [llength $flops]}]
  set chains($domain) [expr {max(1, int($share))}]
  incr given $chains($domain)
  lappend remainders [list $domain [expr {$share - int($share)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  incr chains([lindex $pair 0])
  incr given
}
if {$given != $chain_count} {
  error "$given chains for [llength $domains] domains, $chain_count scan ports"
}

# order within a set of flops: bands across the set, alternately west to east
# and east to west, rising or falling; a band height of sqrt(3 A / n) keeps the
# path short
proc serpentine {insts rising} {
  if {[llength $insts] == 0} {
    return {}
  }
  set points {}
  foreach inst $insts {
    lappend points [concat [centre_of $inst] [list $inst]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set bottom [lindex $ys 0]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set row [expr {int(($y - $bottom) / $band)}]
    if {!$rising} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# each domain is cut into stripes of equal count from west to east; a chain
# rises through the west half of its stripe and falls through the east half,
# so that it starts and ends near the south edge with the scan ports
set chain_list {}
foreach domain $domains {
  set sorted [lsort -real -index 0 [lmap inst $members($domain) {concat [centre_of $inst] [list $inst]}]]
  set count [llength $sorted]
  for {set stripe 0} {$stripe < $chains($domain)} {incr stripe} {
    set from [expr {$stripe * $count / $chains($domain)}]
    set to [expr {($stripe + 1) * $count / $chains($domain)}]
    set part [lmap item [lrange $sorted $from [expr {$to - 1}]] {lindex $item 2}]
    set middle [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $part $middle end] 0]]

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && $first_stage([lindex $order $last])} {
      incr last -1
    }
    if {$last < 0} {
      error "every flop of a $domain chain is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chain_list [list $domain [lindex [centre_of [lindex $order 0]] 0] $order]
  }
}
set chain_list [lsort -real -index 1 $chain_list]

# stitch: scan_in to the first flop, each Q to the next flop's SCD, the last Q
# to scan_out; a constant that drove scan_out goes with it
proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

set report [open $::env(RESULTS)/scan_chains.def w]
puts $report "SCANCHAINS $chain_count ;"
set summary {}
set index 0
foreach chain $chain_list {
  lassign $chain domain west order
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  [[lindex $order 0] findITerm SCD] connect $scan_in
  set previous [lindex $order 0]
  set length 0.0
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SCD] connect [output_net $previous "scan_$index\_[$previous getId]"]
    lassign [centre_of $previous] x1 y1
    lassign [centre_of $inst] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $inst
  }
  set old_net [$out_port getNet]
  set old_driver [driver_of $old_net]
  $out_port connect [output_net $previous "scan_$index\_[$previous getId]"]
  if {$old_driver ne "NULL" && [$old_driver getTypeName] eq "dbITerm"} {
    remove_if_unloaded [$old_driver getInst]
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  puts $report "- chain$index"
  puts $report "  + START PIN scan_in\[$index\]"
  puts $report "  + ORDERED"
  foreach inst $order {
    puts $report "    [$inst getName] ( IN SCD ) ( OUT Q )"
  }
  puts $report "  + STOP PIN scan_out\[$index\]"
  puts $report "  + PARTITION $domain ;"
  lappend summary [format "chain %d  %-9s %5d flops  %8.0f um  last %s" $index $domain \
    [llength $order] $length [[lindex $order end] getName]]
  incr index
}
puts $report "END SCANCHAINS"
close $report
foreach domain $domains {
  set firsts 0
  foreach inst $members($domain) {
    incr firsts $first_stage($inst)
  }
  puts [format "domain %-9s %5d flops  %d chains  %d synchronizer first stages" $domain \
    [llength $members($domain)] $chains($domain) $firsts]
}
puts [join $summary \n]

# scan_en tree: groups of at most eight loads by location, each under a buffer
# at its centre, level by level until the port drives eight or fewer
set fanout 8
proc split_by_location {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {int(ceil([llength $points] / double($limit)))}]
  set middle [expr {($groups / 2) * [llength $points] / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [split_by_location [lrange $sorted $middle end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set points {}
foreach iterm [$scan_enable getITerms] {
  lappend points [concat [centre_of [$iterm getInst]] [list $iterm]]
}
# the upper levels drive wires across the die, so they get the larger cells
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level 0
set tree {}
while {[llength $points] > $fanout} {
  set master [$db findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
  set next {}
  foreach group [split_by_location $points $fanout] {
    # buffers and their nets take different names, since a netlist may not give one name to both
    set name "scan_en_buffer_$level\_[llength $next]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_$level\_[llength $next]"]
    [$buffer findITerm X] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $scan_enable
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tree $name
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set points $next
  incr level
}

# repairs keep their hands off the tree
foreach name $tree {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets $name]
}
puts "scan_en tree: [llength $tree] buffers in $level levels"

detailed_placement
write_db $::env(RESULTS)/4_2_scan_stitch.odb
write_def $::env(RESULTS)/4_2_scan_stitch.def
