`verilator_config

// scan chains are stitched after placement, so the scan inputs drive nothing in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/cyllene_des.sv" -match "*'scan_in'*"

// the register map keeps room for eight contexts; a build with fewer leaves the rest unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/cyllene_des.sv" -match "*'cfg_ctx_*"
