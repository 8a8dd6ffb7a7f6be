foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# one corner a session: with several loaded, every model gets the slow
# corner's clock-to-output
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEWS_LIB)

# abstract and constraints once, beside the slow model
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  write_sdc $::env(VIEWS_SDC_OUT)
}
