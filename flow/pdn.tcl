foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PDN_INPUT)

# supplies: the SRAM periphery and array both take VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core: rails fed by stacks under TopMetal1, and the block pins on TopMetal2,
# whose pitch the chip top's straps follow. Metal5 straps over the rows stopped
# the grid from reaching the VSS rails (PDN-0179), so Metal5 carries supply over
# the SRAMs only and stays for signals elsewhere
set row_height 3.78
set strap_pitch [expr {20 * $row_height}]
set strap_offset [expr {5 * $row_height}]
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 at 2.2 um: wider straps widen the stacks that block Metal2 to Metal4,
# and at 1.8 um no via to the SRAMs' Metal5 straps fits
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps close enough that each macro's short VDDARRAY! band
# meets a pair of them, joined down to the Metal4 pins and up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.6 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
