read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
if {[$block getName] ne "kampar_edt"} {
  error "$::env(ANTENNA_DB) holds [$block getName], not kampar_edt"
}
set dbu [$block getDbUnitsPerMicron]

# gate centres on a 20 um grid
set grid [expr {20 * $dbu}]
set channel [open $::env(ANTENNA_POINTS) r]
set indices {}
while {[gets $channel line] >= 0} {
  lassign $line index x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  lappend indices $index
  set point($index) [list $x $y]
  lappend bucket([expr {$x / $grid}],[expr {$y / $grid}]) $index
}
close $channel

# instances whose box holds each centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $grid}]} {$column <= [$box xMax] / $grid} {incr column} {
    for {set row [expr {[$box yMin] / $grid}]} {$row <= [$box yMax] / $grid} {incr row} {
      if {![info exists bucket($column,$row)]} {
        continue
      }
      foreach index $bucket($column,$row) {
        lassign $point($index) x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        if {[$master isBlock]} {
          lappend macros($index) $inst
        } else {
          lappend cells($index) $inst
        }
      }
    }
  }
}

# The input pin whose shapes lie nearest the centre. A standard cell wins
# over a macro, which holds the gate only where no top cell does.
set channel [open $::env(ANTENNA_NAMES) w]
foreach index $indices {
  lassign $point($index) x y
  if {[info exists cells($index)]} {
    set best {}
    foreach inst $cells($index) {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          set rect [lindex $shape 1]
          set dx [expr {max([$rect xMin] - $x, 0, $x - [$rect xMax])}]
          set dy [expr {max([$rect yMin] - $y, 0, $y - [$rect yMax])}]
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $iterm]
          }
        }
      }
    }
    if {$best eq ""} {
      set inst [lindex $cells($index) 0]
      puts $channel [join [list $index cell [$inst getName] [[$inst getMaster] getName] - -] "\t"]
      continue
    }
    lassign $best distance inst iterm
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    puts $channel [join [list $index cell [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] $net_name] "\t"]
  } elseif {[info exists macros($index)]} {
    set inst [lindex $macros($index) 0]
    puts $channel [join [list $index inside [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] - -] "\t"]
  } else {
    puts $channel [join [list $index none - - - -] "\t"]
  }
}
close $channel
