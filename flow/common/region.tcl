# Cells that repair and the clock tree add join no group, and the detailed
# placer keeps them out of a region. A new cell whose every load is in the
# group joins it and moves to the middle of its loads, inside the region,
# so that the loop's buffers and leaf clock buffers stay with the loop.
proc region_adopt {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    return
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$inst isFixed]} {
        continue
      }
      set loads 0
      set others 0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        incr others [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          if {[[$load getInst] getGroup] ne "NULL" && [[[$load getInst] getGroup] getName] eq $name} {
            lassign [[$load getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
          } else {
            incr others
          }
        }
      }
      if {$loads == 0 || $others > 0} {
        continue
      }
      set x [expr {min(max(round($sum_x / $loads), [$box xMin]), [$box xMax] - [$master getWidth])}]
      set y [expr {min(max(round($sum_y / $loads), [$box yMin]), [$box yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $group addInst $inst
      incr adopted
      set changed 1
    }
  }
  puts "region: $adopted cells join $name"
}
