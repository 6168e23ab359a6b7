source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set_thread_count 8

set stack RM_IHPSG13_2P_256x32_c2_bm_bist
set netlist build/kampar_engine/1_synth.v
kit_read [list $stack]
kit_refuse_files [list $netlist]
read_verilog $netlist
link_design kampar_engine
kit_refuse_design

flow_timing constraints/kampar_engine.func.sdc

# outline, 2:1, for 56% of the core in cells and macros once routed. the
# routed partition of the RTL without the build's dead logic (3d86f45) held
# 512,243 um2 of cells and macros, 54.7% of the frozen outline's core, so
# 56% asks for a core of about 914,700 um2. the 1,376.16 x 687.96 um outline
# with margins of 16 sites and 2 rows leaves a core of 2,835 sites by 178
# rows (1,360.80 x 672.84 um, 915,600 um2).
set die_width 1376.16
set die_height 687.96
set margin_x 7.68
set margin_y 7.56
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' own grid: 0.48 um across and 0.42 um up on the
# routing layers, in place of the platform's alternating pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# synthesis leaves its buffering to placement, and one tie cell for each
# constant, which is copied next to every load here.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# stack macros at the north edge, stacked face to face around an east-west
# pin channel. their signal pins lie on the south edge of the cell, so the
# upper one stays R0 and the lower one is mirrored (MX) to face it. the pair
# is centred, so the channel opens toward the engine core at both ends.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $stack} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 2} {
  error "floorplan: expected two $stack instances, found [llength $macros]"
}
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
# 16 rows between the macros: pin escape for about 150 signals at each end,
# and room for the tie cells of the tied-off bist and mask pins
set channel 60.48
set site 0.48
set macro_x [expr {$core_left + $site * round(($core_right - $core_left - $macro_width) / 2 / $site)}]
set upper_y [expr {$core_top - $macro_height}]
set lower_y [expr {$upper_y - $channel - $macro_height}]
place_macro -macro_name [lindex $macros 0] -location [list $macro_x $upper_y] -orientation R0
place_macro -macro_name [lindex $macros 1] -location [list $macro_x $lower_y] -orientation MX
foreach name $macros {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s %s at %.2f %.2f" $name [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# rows: keep-out around the macros; the kit needs no well taps
cut_rows -halo_width_x 10 -halo_width_y 5

# pins on the south edge (the tile-buffer port edge), grouped by interface
# from west to east: bist, read, clk at the middle, write-back, then
# sequencer, reset, identity and scan. each group is spread evenly over its
# share of the edge, in bit order, on vertical Metal4 tracks. the shares
# are of the 1,391.04 um outline frozen with the RTL, so the pins keep their
# places from the west corner in the smaller outline.
set pin_span 1391.04
proc engine_pins {patterns from to} {
  global pin_span site
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  set left [expr {$from * $pin_span}]
  set step [expr {($to - $from) * $pin_span / [llength $names]}]
  foreach name $names {
    set x [expr {$site * round(($left + $step / 2) / $site)}]
    place_pin -pin_name $name -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
    set left [expr {$left + $step}]
  }
}
engine_pins {bist_en bist_valid bist_sel* bist_addr* bist_wen bist_din* bist_dout_valid bist_dout*} 0.06 0.24
engine_pins {rd_req_valid rd_req_ready rd_req_addr* rd_data_valid rd_data*} 0.27 0.48
engine_pins {clk} 0.495 0.505
engine_pins {wr_valid wr_ready wr_addr* wr_lanes* wr_data*} 0.52 0.73
engine_pins {seq_start seq_pass seq_done rst_n engine_id* test_mode scan_en scan_in* scan_out*} 0.76 0.94

# scan flops now, since scan_replace fails once the grid exists
scan_swap scan_en

flow_check_macros
write_db build/kampar_engine/2_floorplan.odb
