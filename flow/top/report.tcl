# Counts the top's own cells and their area, leaving out the partitions, the
# buffer macros and physical-only cells, and appends a line per stage.
proc top_report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set free_area [expr {$core_area - $macro_area}]
  set line [format "%-14s cells %6d  cell area %9.0f um2  utilization %5.1f%%  of free core %5.1f%%" \
    $stage $cells [expr {$cell_area / $square}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $free_area}]]
  puts "report: $line"
  file mkdir $::env(TOP_DIR)/reports
  set channel [open $::env(TOP_DIR)/reports/stages.txt a]
  puts $channel $line
  close $channel
}
