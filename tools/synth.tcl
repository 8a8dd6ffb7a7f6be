set options [dict create {*}$argv]
set out [dict get $options out]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count [dict get $options threads]

# slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# with gating, the reset synchronizers are read as a cell whose output is timed
# to its clock, since a gate is inferred only behind a reset that is timed to
# the registers' clock; their netlist is put in after synthesis
if {[dict exists $options reset_model]} {
  read_liberty [dict get $options reset_model]
}

# wire loads from the technology, macro sizes from their abstracts
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# cells for later steps only
# clock gates come from cyl_clkgate with a test enable; scan flops and lockup latches come with the chains;
# delay cells are for hold repair; the design has no latch, three-state bus or bus keeper
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate4sd*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
}

set files [split [string trim [read [open [dict get $options files]]]] "\n"]
foreach define [dict get $options defines] {
  read_rtl -define $define
}
read_rtl -top cyllene_des -parameter NUM_VC=[dict get $options num_vc] {*}$files

# registers pair by name with the rtl for the equivalence and netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart for the counts, logic is optimised across them
set_keep_hierarchy -all -across

# with gating, the crossings are untimed here (constraints/func.sdc)
if {[dict exists $options gating_cell]} {
  set ::crossings_untimed_in_synthesis 1
}
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# room for placement, scan muxes and repair: register paths get 5% beyond the constraints' derate
set_layout_estimate -figures {derate 0.05}

# the clock gates stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# register clock gating of the low-power revision: the list names the
# registers that keep their hold multiplexers, and no gate goes behind one of
# the instantiated gates
if {[dict exists $options gating_cell]} {
  set ungated {}
  foreach line [split [read [open [dict get $options gating_except]]] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend ungated $line
    }
  }
  set_clock_gating -cells [dict get $options gating_cell] -min_bits [dict get $options gating_min_bits] \
    -not_behind_gates -except $ungated
}

synthesize -stages $out/stages
if {[dict exists $options gating_cell]} {
  write_hints $out/hints
}

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/cyllene_des.v
write_netlist $out/cyllene_des.hier.v
