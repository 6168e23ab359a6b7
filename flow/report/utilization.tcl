source flow/report/files.tcl

# one level a session
set level $::env(REPORT_LEVEL)
# The top has no target and its outline is fixed in the floorplan, so its
# placed database serves until the routed one exists.
if {[catch {level_files $level {layout/final.odb parasitics} 6_final.odb} files]} {
  if {$level ne "kampar_edt"} {
    error $files
  }
  set files [level_files $level {layout/final.odb parasitics} 3_3_detail_place.odb]
}
set database [lindex $files 0]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# cells and macros over the core, fill and decap left out
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
  error "$database has no placed cells or no core"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set rows [$block getRows]
if {[llength $rows] == 0} {
  error "$database has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set margin_x [um [expr {[$core xMin] - [$die xMin]}]]
set margin_y [um [expr {[$core yMin] - [$die yMin]}]]

set channel [open doc/plan.rst r]
set plan [read $channel]
close $channel
if {![regexp {Utilization is (\d+)%, counted as cells plus macros over the core} $plan -> target]} {
  error "no partition utilization in the Kampar-EDT plan, Floorplan"
}

puts "utilization of $level, $database"
puts ""
puts "cells   cell area (um2)  macros  macro area (um2)  core (um2)  utilization"
puts [format "%5d %17.0f %7d %17.0f %11.0f %11.1f%%" $cells $cell_area $macros $macro_area $core_area $utilization]
puts ""
puts [format "die   %9.2f x %8.2f um  (%.3f:1), %.0f um2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "core  %9.2f x %8.2f um  (%.3f:1), %.0f um2, margins %.2f and %.2f um" $core_width $core_height \
  [expr {$core_width / $core_height}] $core_area $margin_x $margin_y]
puts [format "grid  site %.2f um, row %.2f um" $site_width $row_height]
puts ""

# The partition's outline at the target: a 2:1 die on whole rows and sites
# with the present margins, the one whose utilization lies nearest the target.
if {$level eq "kampar_engine"} {
  set design_area [expr {$cell_area + $macro_area}]
  set best {}
  for {set outline_rows 100} {$outline_rows <= 300} {incr outline_rows} {
    set outline_height [expr {$outline_rows * $row_height + 2 * $margin_y}]
    set outline_sites [expr {int(round((2 * $outline_height - 2 * $margin_x) / $site_width))}]
    set outline_width [expr {$outline_sites * $site_width + 2 * $margin_x}]
    if {abs($outline_width - 2 * $outline_height) > $site_width / 2} {
      continue
    }
    set outline_core [expr {$outline_sites * $site_width * $outline_rows * $row_height}]
    set outline_utilization [expr {100.0 * $design_area / $outline_core}]
    set distance [expr {abs($outline_utilization - $target)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $outline_rows $outline_sites $outline_width $outline_height $outline_core $outline_utilization]
    }
  }
  lassign $best distance outline_rows outline_sites outline_width outline_height outline_core outline_utilization
  puts [format "outline at %d%% and 2:1: die %.2f x %.2f um, core %d sites x %d rows, %.2f x %.2f um (%.0f um2), %.2f%%" \
    $target $outline_width $outline_height $outline_sites $outline_rows [expr {$outline_sites * $site_width}] \
    [expr {$outline_rows * $row_height}] $outline_core $outline_utilization]
  puts ""

  # The target is stated to the whole percent, so it is met when the
  # measured figure rounds to it.
  if {round($utilization) != $target} {
    puts [format "utilization %s: FAIL %.1f%% against the plan's %d%%" $level $utilization $target]
    exit 1
  }
  puts [format "utilization %s: PASS %.1f%%, the plan's %d%%" $level $utilization $target]
  exit 0
}

# The top is set by its macros. Its height follows from the width at 3:2,
# on whole rows, as in its floorplan.
set outline_rows [expr {int(round(($die_width * 2.0 / 3.0 - 2 * $margin_y) / $row_height))}]
set outline_height [expr {$outline_rows * $row_height + 2 * $margin_y}]
puts [format "outline at 3:2 for a die %.2f um wide: %.2f x %.2f um, core %d rows" \
  $die_width $die_width $outline_height $outline_rows]
puts ""
if {abs($outline_height - $die_height) > $row_height / 2} {
  puts [format "utilization %s: FAIL die %.2f x %.2f um is not the 3:2 outline %.2f x %.2f um" \
    $level $die_width $die_height $die_width $outline_height]
  exit 1
}
puts [format "utilization %s: RECORD %.1f%%, no target at this level, outline 3:2" $level $utilization]
