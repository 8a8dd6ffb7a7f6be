read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)
read_sdc $::env(TOP_SDC)

# the block's derates, as its own constraints give them, on the flat block
# and on the model, whose clock-to-output arcs leave them out while its
# setup and hold checks hold them already (a cell's checks take no delay
# derate); the registers of the top keep their given delays
if {$::env(VIEW) eq "flat"} {
  read_spef -path u_block $::env(BLOCK_SPEF)
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set registers [get_cells {launch_* capture_*}]
set_timing_derate -early 1.0 -cell_delay $registers
set_timing_derate -late 1.0 -cell_delay $registers

proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

set in [open $::env(REGISTERS)]
set out [open $::env(RESULT) w]
set count 0
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line port direction register
  if {$direction eq "input"} {
    set where [list -from [get_pins $register/CLK] -through [get_pins $register/Q]]
  } else {
    set where [list -to [get_pins $register/D]]
  }
  puts $out "$port setup [worst_slack max {*}$where] hold [worst_slack min {*}$where]"
  incr count
}
close $in
puts $out "end $count ports"
close $out
