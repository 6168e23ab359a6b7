source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set buffer_macro RM_IHPSG13_1P_512x64_c2_bm_bist

# design, partition as its abstract
kit_read [list $buffer_macro] [list $::env(ENGINE_LEF)]
kit_refuse_files [list $::env(TOP_NETLIST) $::env(ENGINE_LEF)]
read_verilog $::env(TOP_NETLIST)
link_design kampar_edt
kit_refuse_design

# Synthesis leaves its buffering to placement, and one tie cell for each
# constant, which is copied next to every load here.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# engines and buffer macros by master and name
set engines [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "kampar_engine" && [regexp {u_engine([0-3])$} $name -> index]} {
    dict set engines $index $inst
  } elseif {$master eq $buffer_macro && [regexp {u_tile_buffer.*u_bank([0-3])_(even|odd)} $name -> bank parity]} {
    dict set buffers $bank,$parity $inst
  }
}
if {[dict size $engines] != 4 || [dict size $buffers] != 8} {
  error "floorplan: found [dict size $engines] engines and [dict size $buffers] buffer macros, expected 4 and 8"
}

set engine_master [$db findMaster kampar_engine]
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]
set macro_master [$db findMaster $buffer_macro]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# The macros' signal pins lie on their bottom edge in R0, so the south row
# (R0) faces the south channel and the north row (MX) the north channel.
set pin_edge_bottom 1
foreach term [$macro_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$term getBBox]
  if {[$box yMin] > [$macro_master getHeight] / 2} {
    set pin_edge_bottom 0
  }
}
if {!$pin_edge_bottom} {
  error "floorplan: $buffer_macro has signal pins off its bottom edge, the row orientations assume them all there"
}

# Outline. The width is set by the macro rows: four macros (4 x 784.48),
# two 4.8 um gaps between the even and odd macro of a bank, the 240 um spine,
# and 50 um at each end, 10 um of core margin and a 40 um routing lane past
# the macro row. That is 3,487.7 um. The lanes carry the crossing nets whose
# pins all lie west or east of the spine, about 440 of the 820 nets that
# cross the macro rows. With 16 um lanes the spine was full and overflowed
# in one of two placements. The engine
# rows fit inside the width: two 1,368 um partitions about 20 um apart leave
# strips of about 350 um for the north-edge port logic. The height is two
# thirds of the width, to the row grid, and what the partition and macro
# rows leave is shared by the two channels,
# (2,302.0 - 2 x 684.2 - 2 x 191.3 - 7.6) / 2 = about 272 um each.
set site_width 0.48
set row_height 3.78
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {3 * $row_height}]
set spine_width 240.0

# The macros' Metal1 comes within 0.06 um of their side edges and their
# Metal2 within 0.025 um of the back edge, so abutted macros would break the
# spacing rules. They stand 4.8 um apart side by side and 7.56 um back to back.
set macro_gap [expr {10 * $site_width}]
set back_gap [expr {2 * $row_height}]
set row_end 50.0
set engine_gap [expr {42 * $site_width}]

set macro_row_width [expr {4 * $macro_width + 2 * $macro_gap + $spine_width}]
set die_width [expr {ceil(($macro_row_width + 2 * $row_end) / $site_width) * $site_width}]
set core_rows [expr {int(round(($die_width * 2.0 / 3.0 - 2 * $core_margin_y) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
set channel [expr {($core_top - $core_bottom - 2 * $engine_height - 2 * $macro_height - $back_gap) / 2}]
if {$channel < 200} {
  error "floorplan: channels of [format %.1f $channel] um leave too little room for the port registers"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]

# The kit's own tracks miss the cells' grid. These follow the site width and
# row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows, backs together about the middle row boundary
set center_x [expr {$die_width / 2}]
set center_y [expr {$core_bottom + round(($core_top - $core_bottom) / 2 / $row_height) * $row_height}]
set south_macro_y [expr {$center_y - $back_gap / 2 - $macro_height}]
set north_macro_y [expr {$center_y + $back_gap / 2}]
set spine_west [expr {$center_x - $spine_width / 2}]
set spine_east [expr {$center_x + $spine_width / 2}]

proc macro_x {slot} {
  global spine_west spine_east macro_width macro_gap site_width
  switch $slot {
    0 {set x [expr {$spine_west - 2 * $macro_width - $macro_gap}]}
    1 {set x [expr {$spine_west - $macro_width}]}
    2 {set x $spine_east}
    3 {set x [expr {$spine_east + $macro_width + $macro_gap}]}
  }
  return [snap $x $site_width]
}

set slots {0,even 0 0,odd 1 1,even 2 1,odd 3 2,even 0 2,odd 1 3,even 2 3,odd 3}
foreach {key slot} $slots {
  set bank [lindex [split $key ,] 0]
  if {$bank < 2} {
    place_macro -macro_name [[dict get $buffers $key] getName] \
      -location [list [macro_x $slot] $north_macro_y] -orientation MX
  } else {
    place_macro -macro_name [[dict get $buffers $key] getName] \
      -location [list [macro_x $slot] $south_macro_y] -orientation R0
  }
}

# Engine rows, port edges toward the channels. Their x is a multiple of 3.36 um
# so that pins placed on either a 0.48 or a 0.42 um track grid in the
# partition stay on a track here.
set engine0_x [snap [expr {$center_x - $engine_gap / 2 - $engine_width}] 3.36]
set engine1_x [expr {ceil(($center_x + $engine_gap / 2) / 3.36) * 3.36}]
if {$engine1_x - $engine0_x - $engine_width > 30.0} {
  error "floorplan: engines 0 and 1 would stand more than 30 um apart"
}
set north_engine_y [expr {$core_top - $engine_height}]
set south_engine_y $core_bottom
place_macro -macro_name [[dict get $engines 0] getName] -location [list $engine0_x $north_engine_y] -orientation R0
place_macro -macro_name [[dict get $engines 1] getName] -location [list $engine1_x $north_engine_y] -orientation R0
place_macro -macro_name [[dict get $engines 2] getName] -location [list $engine0_x $south_engine_y] -orientation MX
place_macro -macro_name [[dict get $engines 3] getName] -location [list $engine1_x $south_engine_y] -orientation MX
foreach inst [concat [dict values $engines] [dict values $buffers]] {
  $inst setPlacementStatus FIRM
}

set engine0_east [expr {$engine0_x + $engine_width}]
set engine1_east [expr {$engine1_x + $engine_width}]
set north_channel [list [expr {$north_macro_y + $macro_height}] $north_engine_y]
set south_channel [list [expr {$south_engine_y + $engine_height}] $south_macro_y]

# rows stop at the macros and partitions, one row clear of the macro pin edges
cut_rows -halo_width_x [expr {$macro_gap / 2}] -halo_width_y $row_height

# The gap between engines 0 and 1 carries the clock and reset from their
# pins to the spine. It is kept free of logic in global placement, but left
# open to the clock tree and repair buffers that the long nets will need.
foreach {bottom top} [list $north_engine_y $core_top $south_engine_y [expr {$south_engine_y + $engine_height}]] {
  set blockage [odb::dbBlockage_create $block [dbu $engine0_east] [dbu $bottom] [dbu $engine1_x] [dbu $top]]
  $blockage setSoft
}

# Every north-south wire crosses the macro rows on Metal2 and Metal4, in the
# spine or in the end lanes. Logic in the spine is held to a quarter of its
# area so that the crossing nets keep those tracks. The clock root and repair
# buffers can still be placed there.
set spine_blockage [odb::dbBlockage_create $block [dbu $spine_west] [dbu $south_macro_y] \
  [dbu $spine_east] [dbu [expr {$north_macro_y + $macro_height}]]]
$spine_blockage setMaxDensity 25

# pins by interface and edge
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^(${pattern})(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_span {edge from to} {
  return "$edge:[format %.2f $from]-[format %.2f $to]"
}

set pin_clearance 10.0
set edge_stream [concat edge_valid edge_ready edge_last [port_names edge_data]]
set dist_stream [concat dist_valid dist_ready dist_last [port_names dist_data]]
set_io_pin_constraint -group -order -pin_names $edge_stream \
  -region [pin_span left [expr {[lindex $north_channel 0] + $pin_clearance}] [expr {[lindex $north_channel 1] - $pin_clearance}]]
set_io_pin_constraint -group -order -pin_names $dist_stream \
  -region [pin_span right [expr {[lindex $south_channel 0] + $pin_clearance}] [expr {[lindex $south_channel 1] - $pin_clearance}]]

# Scan ports go on the edge nearest the end of the engine's port edge that
# holds its scan pins, which is the east end in every engine (mirroring the
# south row flips y only). The specification fixes no edge for them, and on
# the north edge the chains of the south row crossed the die with half a
# period (run top-4).
proc scan_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# north-west strip: macro BIST port, then the scan ports of top chains 16 to 18
set bist [concat bist_en bist_ready bist_valid bist_wen bist_dout_valid \
  [port_names bist_sel] [port_names bist_addr] [port_names bist_din] [port_names bist_dout]]
set west_scan [scan_ports {16 17 18}]
set west_strip [list [expr {$core_margin_x + $pin_clearance}] [expr {$engine0_x - $pin_clearance}]]
set west_split [expr {[lindex $west_strip 1] - 60.0}]
set_io_pin_constraint -group -order -pin_names $bist -region [pin_span top [lindex $west_strip 0] [expr {$west_split - 2.0}]]
set_io_pin_constraint -group -order -pin_names $west_scan -region [pin_span top $west_split [lindex $west_strip 1]]

# gap between the north engines: core clock, core reset and the test controls
# the pin shape is centred on its location, so it sits 1 um in from the edge
set clock_y [expr {$die_height - 1.0}]
place_pin -pin_name clk -layer Metal4 -location [list $center_x $clock_y] -pin_size {0.4 2.0}
set gap_ports [concat rst_n test_mode scan_en [scan_ports {0 1 2 3}]]
set_io_pin_constraint -pin_names $gap_ports -region [pin_span top [expr {$engine0_east + 2.0}] [expr {$engine1_x - 2.0}]]

# north-east strip: the AXI clock domain, then the scan ports of engine 1
set axi [concat axi_clk axi_rst_n "scan_in\[19\]" "scan_out\[19\]" [port_names {s_axi_aw[a-z]+}] [port_names {s_axi_w[a-z]+}] \
  [port_names {s_axi_b[a-z]+}] [port_names {s_axi_ar[a-z]+}] [port_names {s_axi_r[a-z]+}]]
set east_scan [scan_ports {4 5 6 7}]
set east_strip [list [expr {$engine1_east + $pin_clearance}] [expr {$die_width - $core_margin_x - $pin_clearance}]]
set east_split [expr {[lindex $east_strip 0] + 40.0}]
set_io_pin_constraint -group -order -pin_names $east_scan -region [pin_span top [lindex $east_strip 0] $east_split]
set_io_pin_constraint -group -order -pin_names $axi -region [pin_span top [expr {$east_split + 2.0}] [lindex $east_strip 1]]

# south edge: engine 2's scan ports in the gap between engines 2 and 3,
# engine 3's east of that engine
set_io_pin_constraint -group -order -pin_names [scan_ports {8 9 10 11}] \
  -region [pin_span bottom [expr {$engine0_east + 2.0}] [expr {$engine1_x - 2.0}]]
set_io_pin_constraint -group -order -pin_names [scan_ports {12 13 14 15}] \
  -region [pin_span bottom [lindex $east_strip 0] $east_split]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

# Scan flops replace the plain ones here, because scan_replace crashes once
# the power grid is built. The chains are stitched after global placement.
scan_swap scan_en

flow_check_macros

# report
file mkdir $top_dir/reports
set report [open $top_dir/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um, channels %.1f um" \
  $die_width $die_height [expr {$die_width - 2 * $core_margin_x}] [expr {$core_top - $core_bottom}] $channel]
puts $report [format "spine %.2f to %.2f um" $spine_west $spine_east]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [dict values $engines] [dict values $buffers]]] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

write_db $top_dir/2_1_floorplan.odb
