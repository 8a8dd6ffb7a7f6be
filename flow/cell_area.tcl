# standard-cell instances, their area and the share of it in hold buffers,
# with macros and fill left out
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set instances 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr instances
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    # delay cells count wherever they came from, since an earlier hold repair
    # turns slew buffers into delay cells and keeps their names
    if {[string match hold* [$inst getName]] || [string match *dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $instances $cell_area $hold_area]
}
