set_thread_count 4
set top_dir $::env(TOP_DIR)
read_db $top_dir/3_3_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A fifth of every layer is held back, as in placement. The spine does not
# fit with the larger reserves on Metal2 and Metal3 that speed up detailed
# routing elsewhere.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.2
}
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $top_dir/reports/congestion.rpt
write_db $top_dir/3_4_global_route.odb

# The spine lies between the two middle macros of each row. Its mouths reach
# 30 um into both channels.
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set row_bottom [[$block getDieArea] yMax]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
}
set mouth [expr {30 * $dbu}]
set spine [list $west_edge [expr {$row_bottom - $mouth}] $east_edge [expr {$row_top + $mouth}]]

# overflowing cells of the routing grid, in the spine and overall
set total 0
set in_spine 0
if {[file exists $top_dir/reports/congestion.rpt]} {
  set channel [open $top_dir/reports/congestion.rpt r]
  while {[gets $channel line] >= 0} {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    incr total
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    if {$x >= [lindex $spine 0] && $x <= [lindex $spine 2] && $y >= [lindex $spine 1] && $y <= [lindex $spine 3]} {
      incr in_spine
    }
  }
  close $channel
}
set summary [open $top_dir/reports/global_route.txt w]
puts $summary [format "spine and mouths %.2f %.2f %.2f %.2f um" {*}[lmap value $spine {expr {double($value) / $dbu}}]]
puts $summary "overflowing grid cells: $total overall, $in_spine in the spine and its mouths"
close $summary
puts "global route: $total overflowing grid cells, $in_spine in the spine and its mouths"

# The layout picture leaves out the power grid, which is taken out of this
# session after the database is written. The congestion map is drawn from
# the router's grid, since heat maps are not drawn without a display, and
# that grid is filled for the dump only once an image has been saved.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 1200 $top_dir/reports/layout.png
gui::dump_heatmap Routing $top_dir/reports/congestion_map.csv
set outlines [open $top_dir/reports/outlines.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [format "%s %.2f %.2f %.2f %.2f" [$inst getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }
}
puts $outlines [format "spine %.2f %.2f %.2f %.2f" {*}[lmap value $spine {expr {double($value) / $dbu}}]]
close $outlines
exec python3 flow/top/heatmap.py $top_dir/reports/congestion_map.csv $top_dir/reports/outlines.txt \
  $top_dir/reports/congestion.png
