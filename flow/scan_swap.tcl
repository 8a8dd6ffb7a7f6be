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

write_db $::env(RESULTS)/2_scan_swap.odb
write_def $::env(RESULTS)/2_scan_swap.def
