read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# outline from the measured area
source $::env(RESULTS)/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cells' grid: a site's width apart in x, a ninth of a row in y
set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# instances whose master or own name matches a pattern, in name order
proc find_insts {block by pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set name [expr {$by eq "master" ? [[$inst getMaster] getName] : [$inst getName]}]
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance has a $by matching $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macro halos: narrow on the pin edges, so that capture and write registers sit
# at the pins, and wider on the blank sides
set pin_halo 4.0
set blank_halo 10.0
set least_channel $::env(LEAST_CHANNEL)

# delay-buffer stack at the north-west corner: DB0 and DB1 face each other
# across the bank channel, DB2 lies back to back with DB1 and faces the decoder
set west_clearance 40.0
set bank_channel 80.0
set back_gap [expr {2 * $row_height}]
set banks [find_insts $block master RM_IHPSG13_1P_64x64*]
if {[llength $banks] != 3} {
  error "expected 3 delay-buffer macros, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_x [snap_up $west_clearance $site_width $core_lx]
set db0_y [snap_down [expr {$core_uy - $bank_height}] $row_height $core_ly]
set db1_y [snap_down [expr {$db0_y - $bank_channel - $bank_height}] $row_height $core_ly]
set db2_y [snap_down [expr {$db1_y - $back_gap - $bank_height}] $row_height $core_ly]
foreach inst $banks y [list $db0_y $db1_y $db2_y] orient {R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation $orient -exact
}

# forwarding stages: A within reach of the west pins, B of the east pins; the
# centre channel is made wide enough for stage B as scan flops
set stage_reach 100.0
set stage_density 0.5
proc scan_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
      set master [$db findMaster sg13g2_s$kind]
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

set stage_a [find_insts $block name u_fwd_pipe.stage_a*]
set stage_b [find_insts $block name u_fwd_pipe.stage_b*]
set stage_b_x1 [snap_up [expr {$die_ux - $stage_reach}] $site_width $core_lx]

# line-buffer column on the east side: each stream's pair faces across its
# channel. With a bus crossing in place of the centre channel, stage B lies
# east of the column, in rows a least channel wide beyond the macros' halo
set column_kind $::env(LINE_COLUMN)
set east_clearance 30.0
if {$column_kind eq "crossing"} {
  set east_clearance [snap_up [expr {$blank_halo + $least_channel + $die_ux - $core_ux}] $site_width 0]
}
set crossing 40.0
set lines [find_insts $block master RM_IHPSG13_2P_512x32*]
if {[llength $lines] != 4} {
  error "expected 4 line-buffer macros, found [llength $lines]"
}
foreach inst $lines {
  if {![regexp {g_stream\\?\[([01])\\?\]\.u_lb_(lo|hi)} [$inst getName] -> stream half]} {
    error "line-buffer macro [$inst getName] names no stream"
  }
  set line_buffer($stream,$half) $inst
}
lassign [size_of [lindex $lines 0]] line_width line_height
set column_x [snap_down [expr {$die_ux - $east_clearance - $line_width}] $site_width $core_lx]
set stage_height [expr {[scan_area $stage_b] / ($stage_density * ($core_ux - $stage_b_x1))}]
set centre_least [expr {max($least_channel, $stage_height + 2 * $blank_halo)}]
if {$column_kind eq "crossing"} {
  set stage_b_x1 [snap_up [expr {$column_x + $line_width + $blank_halo}] $site_width $core_lx]
  set stage_height [expr {[scan_area $stage_b] / ($stage_density * ($core_ux - $stage_b_x1))}]
  set centre_least $crossing
}
set free_height [expr {$core_uy - $core_ly - 4 * $line_height}]
set stream_channel [snap_down [expr {($free_height - $centre_least) / 2.0}] $row_height 0]

# a speed grade keeps the block's channels, and with them its macros and pins,
# as the floorplan of the block's own netlist logged them
if {$::env(BLOCK_FLOORPLAN_LOG) ne ""} {
  set log [open $::env(BLOCK_FLOORPLAN_LOG)]
  set found [regexp -line {^floorplan: .*stream channels ([0-9.]+) um} [read $log] -> stream_channel]
  close $log
  if {!$found} {
    error "no stream channel in $::env(BLOCK_FLOORPLAN_LOG)"
  }
}
if {$stream_channel < $least_channel} {
  error "stream channels of $stream_channel um are under $least_channel um"
}
set lb1b_y $core_ly
set lb1a_y [expr {$lb1b_y + $line_height + $stream_channel}]
set lb1a_y [snap_up $lb1a_y $row_height $core_ly]
set lb0a_y [snap_down [expr {$core_uy - $line_height}] $row_height $core_ly]
set lb0b_y [snap_down [expr {$lb0a_y - $stream_channel - $line_height}] $row_height $core_ly]
set centre_channel [expr {$lb0b_y - $lb1a_y - $line_height}]
set order [list $line_buffer(0,lo) $line_buffer(0,hi) $line_buffer(1,lo) $line_buffer(1,hi)]
foreach inst $order y [list $lb0a_y $lb0b_y $lb1a_y $lb1b_y] orient {R0 MX R0 MX} {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
}
foreach inst [concat $banks $lines] {
  $inst setPlacementStatus FIRM
}

# rows stop a narrow halo short of the pin edges; blank sides get a hard
# blockage, which runs on to the core edge where the gap is too narrow for
# logic and serves as a routing channel for the pins
cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo

proc block_region {x1 y1 x2 y2} {
  global block dbu core_lx core_ly core_ux core_uy
  set x1 [expr {max($x1, $core_lx)}]
  set y1 [expr {max($y1, $core_ly)}]
  set x2 [expr {min($x2, $core_ux)}]
  set y2 [expr {min($y2, $core_uy)}]
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

proc blank_edge {near edge least} {
  if {abs($edge - $near) < $least} {
    return $edge
  }
  return $near
}

foreach inst [concat $banks $lines] {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set west [blank_edge [expr {$lx - $blank_halo}] $core_lx $least_channel]
  set east [blank_edge [expr {$ux + $blank_halo}] $core_ux $least_channel]
  block_region $west $ly $lx $uy
  block_region $ux $ly $east $uy
  if {[$inst getOrient] eq "R0"} {
    block_region $west $uy $east [expr {$uy + $blank_halo}]
  } else {
    block_region $west [expr {$ly - $blank_halo}] $east $ly
  }
}
block_region $bank_x [expr {$db2_y + $bank_height}] [expr {$bank_x + $bank_width}] $db1_y

# the strip west of the delay-buffer stack carries the wires round the stack
# and holds no cells; it runs on below DB2, where those wires turn east under
# its pins, and its rows go, so that no rail and no stacked via under the
# supply straps takes its vertical tracks
set strip_below [expr {8 * $row_height}]
set strip_y1 [expr {$db2_y - $strip_below}]
block_region $core_lx $strip_y1 $bank_x $db2_y
set strip_x [expr {round($bank_x * $dbu)}]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $strip_x || [$box yMin] < round($strip_y1 * $dbu)
      || [$box yMax] > round(($db0_y + $bank_height) * $dbu)} {
    continue
  }
  if {[$box xMax] > $strip_x} {
    set sites [expr {([$box xMax] - $strip_x) / [[$row getSite] getWidth]}]
    odb::dbRow_create $block [$row getName]_east [$row getSite] $strip_x [$box yMin] \
      [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
  incr strip_rows
}
puts "rows removed from the strip west of the stack: $strip_rows"

# pins by interface, spread over the stretch of edge that faces their logic
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc spread_pins {names edge from to layer} {
  global die_ux track_x track_y
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge between $from and $to"
  }
  set step [expr {$edge eq "south" ? $track_x : $track_y}]
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch < 2 * $step} {
    error "$count pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $pitch) / $step) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set centre_lo [expr {$lb1a_y + $line_height + $blank_halo}]
set centre_hi [expr {$lb0b_y - $blank_halo}]
if {$column_kind eq "crossing"} {
  set centre_mid [expr {($lb1a_y + $line_height + $lb0b_y) / 2.0}]
  set centre_lo [expr {$centre_mid - $stage_height / 2.0}]
  set centre_hi [expr {$centre_mid + $stage_height / 2.0}]
}
set stream0_lo [expr {$lb0b_y + $line_height}]
set stream0_hi $lb0a_y
set stream1_lo [expr {$lb1b_y + $line_height}]
set stream1_hi $lb1a_y
set stack_lo [expr {$db2_y - $pin_halo}]

spread_pins [ports_of fwd_in*] west $centre_lo $centre_hi Metal3
spread_pins [ports_of link_clk] west $centre_hi [expr {$centre_hi + 20.0}] Metal3
spread_pins [ports_of phy_*] west [expr {$centre_hi + 20.0}] $stack_lo Metal3
spread_pins [ports_of pnl0_*] east $stream0_lo $stream0_hi Metal3
spread_pins [ports_of fwd_out*] east $centre_lo $centre_hi Metal3
spread_pins [ports_of pnl1_*] east $stream1_lo $stream1_hi Metal3

# south edge, west of the line-buffer column: bus slave, test, then the PLL word
set south_lo $core_lx
set south_hi [expr {$column_x - $blank_halo}]
set south_span [expr {$south_hi - $south_lo}]
set ahb_hi [expr {$south_lo + 0.45 * $south_span}]
set test_hi [expr {$south_lo + 0.65 * $south_span}]
spread_pins [ports_of {ahb_* irq hclk}] south $south_lo $ahb_hi Metal2
spread_pins [ports_of {rst_n test_mode scan_*}] south $ahb_hi $test_hi Metal2
spread_pins [concat [ports_of pll_*] pix_clk] south $test_hi $south_hi Metal2

# forwarding stage regions
proc hold_in_region {block name insts x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s holds %d cells at %.0f%% of its box" $name [llength $insts] \
    [expr {100.0 * [scan_area $insts] / (($x2 - $x1) * ($y2 - $y1))}]]
}

set stage_a_x2 [snap_down $stage_reach $site_width $core_lx]
set stage_a_least [expr {[scan_area $stage_a] / ($stage_density * ($stage_a_x2 - $core_lx))}]
set stage_a_height [expr {max($centre_hi - $centre_lo, $stage_a_least)}]
set stage_a_y1 [expr {($centre_lo + $centre_hi - $stage_a_height) / 2.0}]
hold_in_region $block fwd_stage_a $stage_a \
  $core_lx $stage_a_y1 $stage_a_x2 [expr {$stage_a_y1 + $stage_a_height}]
hold_in_region $block fwd_stage_b $stage_b $stage_b_x1 $centre_lo $core_ux $centre_hi

puts [format "floorplan: bank channel %.2f um, stream channels %.2f um, centre channel %.2f um" \
  [expr {$db0_y - $db1_y - $bank_height}] $stream_channel $centre_channel]

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
