set options [dict create {*}$argv]
set out [dict get $options out]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count [dict get $options threads]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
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

# the reset synchronizer alone, for the gated netlist, whose synthesis reads it as a cell
read_rtl -top cyl_rst_sync [dict get $options rtl]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc [dict get $options sdc]

synthesize
write_netlist $out/cyl_rst_sync.v
