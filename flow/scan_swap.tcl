foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes its scan twin, named with an s in front; the enable goes to
# every scan flop now, and the scan inputs are joined when the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] of [$master getName] has no scan twin"
  }

  # the twin has more pins, so the instance is made anew under the same name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# clock gates that synthesis inferred come with their test enable on a tie
# cell, through its buffers where the tie has many loads; shift must clock
# every flop, so each such enable joins scan_en, and the tie cells and
# buffers left without loads go. A gate whose enable comes from scan_en
# stays as it is
proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tied_low {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_cell $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set joined 0
set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  if {$tied eq "NULL" || ![tied_low $tied]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  lappend left [$tied getName]
  incr joined
}

set removed 0
while {[llength $left] > 0} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [driver_cell $net]
  if {$driver eq "NULL"} {
    continue
  }
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set upper [$input getNet]
    $input disconnect
    lappend left [$upper getName]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "clock gates joined to scan_en: $joined, tie cells and buffers removed: $removed"

write_db $::env(RESULTS)/2_scan_swap.odb
write_def $::env(RESULTS)/2_scan_swap.def
