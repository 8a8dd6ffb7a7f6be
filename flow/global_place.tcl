foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_pdn.odb

# a first spread of the cells, for stitching the scan chains by location
global_placement -density $::env(PLACE_DENSITY) -skip_io

write_db $::env(RESULTS)/4_1_global.odb
write_def $::env(RESULTS)/4_1_global.def
