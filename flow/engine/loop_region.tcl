# The build unit's registers and every gate in their fan-in go in one region
# beside the stack macros, so that the pop decision reaches its 370 loads
# over short wires. LOOP_REGION is under (below the lower stack macro, LOOP_WIDEN
# um wider at each end) or west (beside the pin channel's west mouth), and
# LOOP_FILL is the share of the region that the loop's cells take with their
# placement padding. Other cells may still enter the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loop [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match u_build.* [$inst getName]]} {
    dict set loop [$inst getName] 1
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    foreach driver [$net getITerms] {
      set other [$driver getInst]
      if {[$driver isOutputSignal] && ![[$other getMaster] isSequential] && ![[$other getMaster] isBlock]
          && ![dict exists $loop [$other getName]]} {
        dict set loop [$other getName] 1
        lappend queue $other
      }
    }
  }
}
set loop_area 0.0
foreach name [dict keys $loop] {
  set master [[$block findInst $name] getMaster]
  set loop_area [expr {$loop_area + (double([$master getWidth]) / $dbu + 0.96) * [$master getHeight] / $dbu}]
}

set core [$block getCoreArea]
set lower [$block findInst u_stack1.u_macro]
set lower_box [$lower getBBox]
if {$::env(LOOP_REGION) eq "under"} {
  set region_area [expr {$loop_area / $::env(LOOP_FILL)}]
  set x0 [expr {0.48 * round(([$lower_box xMin] / double($dbu) - $::env(LOOP_WIDEN)) / 0.48)}]
  set width [expr {0.48 * round((([$lower_box xMax] - [$lower_box xMin]) / double($dbu) + 2 * $::env(LOOP_WIDEN)) / 0.48)}]
  set height [expr {0.42 * ceil($region_area / $width / 0.42)}]
  set y1 [expr {0.42 * floor(([$lower_box yMin] / double($dbu) - 5.0) / 0.42)}]
  set y0 [expr {max($y1 - $height, double([$core yMin]) / $dbu)}]
  set height [expr {$y1 - $y0}]
} else {
  set region_area [expr {$loop_area / $::env(LOOP_FILL)}]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set width [expr {0.48 * floor(([$lower_box xMin] / double($dbu) - 10.0 - $x0) / 0.48)}]
  set height [expr {0.42 * ceil($region_area / $width / 0.42)}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set y0 [expr {$y1 - $height}]
}
set region [odb::dbRegion_create $block build_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
set group [odb::dbGroup_create $region build_loop]
foreach name [dict keys $loop] {
  $group addInst [$block findInst $name]
}
puts [format "gpl: build loop, %d cells, %.0f um2 padded, region %.2f x %.2f um at %.2f %.2f" \
  [dict size $loop] $loop_area $width $height $x0 $y0]
