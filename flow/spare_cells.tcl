foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/2_scan_swap.odb
source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# one group: its cells side by side in one row, ties first
set tie_master [$db findMaster sg13g2_tielo]
set group_width 0
set ties 0
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
  if {$name eq "sg13g2_tielo"} {
    set ties $count
  }
}
if {$ties == 0} {
  error "the spare plan has no tie cell"
}

# places a group may not take: macros with their halos and blockages, the
# forwarding stages' regions, and the block's tightest routing, which is the
# east mouth of the bank channel and the strip west of the delay-buffer stack
set mouth_reach 60.0
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set banks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match RM_IHPSG13_1P_* $name]} {
      lappend banks $inst
    }
  }
}
set bank_boxes [lsort -integer -decreasing -index 1 [lmap inst $banks {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign [lindex $bank_boxes 0] db0_lx db0_ly db0_ux db0_uy
lassign [lindex $bank_boxes 1] db1_lx db1_ly db1_ux db1_uy
lassign [lindex $bank_boxes end] db2_lx db2_ly db2_ux db2_uy
set reach [expr {round($mouth_reach * $dbu)}]
lappend keepouts [list [expr {$db0_ux - $reach}] [expr {$db1_ly - $reach}] [expr {$db0_ux + $reach}] \
  [expr {$db0_ly + $reach}]]
lappend keepouts [list [expr {round($core_lx * $dbu)}] [expr {$db2_ly - $reach}] $db2_lx \
  [expr {round($core_uy * $dbu)}]]

proc overlaps {box others} {
  lassign $box lx ly ux uy
  foreach other $others {
    lassign $other olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      return 1
    }
  }
  return 0
}

# the row under a point and the first site of a group centred there, or
# nothing where the group does not fit in that row
proc group_site {x y width} {
  global block keepouts
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x1 [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    set x2 [expr {$x1 + $width}]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} {
      continue
    }
    if {[overlaps [list $x1 [$box yMin] $x2 [$box yMax]] $keepouts]} {
      continue
    }
    return [list $row $x1]
  }
  return {}
}

# grid points a pitch apart, centred on the core, where a group fits
set columns [expr {int(($core_ux - $core_lx) / $spare_pitch)}]
set rows [expr {int(($core_uy - $core_ly) / $spare_pitch)}]
set x0 [expr {($core_lx + $core_ux - ($columns - 1) * $spare_pitch) / 2.0}]
set y0 [expr {($core_ly + $core_uy - ($rows - 1) * $spare_pitch) / 2.0}]
set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round(($x0 + $i * $spare_pitch) * $dbu)}]
    set y [expr {round(($y0 + $j * $spare_pitch) * $dbu)}]
    set place [group_site $x $y $group_width]
    if {$place eq ""} {
      # a blocked point moves by up to a quarter pitch along its row or across
      foreach step {0.25 -0.25} {
        foreach {dx dy} [list $step 0 0 $step] {
          set place [group_site [expr {$x + round($dx * $spare_pitch * $dbu)}] \
            [expr {$y + round($dy * $spare_pitch * $dbu)}] $group_width]
          if {$place ne ""} {
            break
          }
        }
        if {$place ne ""} {
          break
        }
      }
    }
    if {$place ne ""} {
      lappend points $place
    }
  }
}
puts "spare cells: [llength $points] of [expr {$rows * $columns}] grid points take a group"
if {[llength $points] < $spare_groups} {
  error "only [llength $points] grid points take a spare group, the plan has $spare_groups"
}

# more points than groups: leave out, one at a time, the point nearest to another
proc nearest_gap {points index} {
  lassign [lindex $points $index] row x
  set y [[$row getBBox] yMin]
  set best inf
  foreach other [lreplace $points $index $index] {
    lassign $other other_row other_x
    set distance [expr {hypot($x - $other_x, $y - [[$other_row getBBox] yMin])}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
while {[llength $points] > $spare_groups} {
  set drop 0
  set drop_gap inf
  for {set index 0} {$index < [llength $points]} {incr index} {
    set gap [nearest_gap $points $index]
    if {$gap < $drop_gap} {
      set drop $index
      set drop_gap $gap
    }
  }
  set points [lreplace $points $drop $drop]
}

# each group: ties, then the cells, abutted and fixed; every input on a tie
# net of at most eight loads, outputs open, the flop's clock and reset among
# the inputs, so that no spare cell switches and none is a scan flop
set max_loads 8
set group 0
foreach place $points {
  lassign $place row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set prefix [format "spare_g%02d" $group]
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$index]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${prefix}_tie_$index]
    [$tie findITerm L_LO] connect $net
    $tie setDoNotTouch 1
    lappend tie_nets $net
    set x [expr {$x + [$tie_master getWidth]}]
  }
  set loads 0
  foreach {name count} $spare_cells {
    if {$name eq "sg13g2_tielo"} {
      continue
    }
    set master [$db findMaster $name]
    set kind [regsub {^sg13g2_} $name {}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set tie_index [expr {$loads / $max_loads}]
        if {$tie_index >= $ties} {
          error "group $prefix needs more than $ties tie cells"
        }
        [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $tie_index]
        incr loads
      }
      # a spare flop is left free: the clock tree builder stops on a flop that may not be touched
      if {![string match sg13g2_df* $name]} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
    }
  }
  puts [format "%s at %.2f %.2f, %d inputs tied" $prefix [expr {[lindex $place 1] / double($dbu)}] \
    [expr {$y / double($dbu)}] $loads]
  incr group
}
puts "spare cells: $group groups"

write_db $::env(RESULTS)/2_1_spare_cells.odb
write_def $::env(RESULTS)/2_1_spare_cells.def
