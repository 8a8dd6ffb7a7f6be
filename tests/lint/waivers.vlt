`verilator_config

// scan chains are stitched after placement, so the scan inputs drive nothing in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/cyllene_des.sv" -match "*'scan_in'*"

// the register map keeps room for eight contexts; a build with fewer leaves the rest unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/cyllene_des.sv" -match "*'cfg_ctx_*"

// the decoder's assertions are disabled by the reset, which lint counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/cyllene_des.sv" -match "*'cyllene_des.rst_link_n'*"
