read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# routing demand estimated from each net's box over the cells (RUDY), on the
# signal layers of the flow; the router's own figures are in the stage's log
set_routing_layers -signal Metal2-Metal5
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE)
