read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  sparse {
    # every second standard cell removed, which halves the cell area
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isFiller] && [incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  spread {
    # the east engines moved 40 um further east, so the gap between the
    # engines of each row grows past 30 um with nothing placed in it
    foreach name {u_engine1 u_engine3} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 40 * $dbu}] $y
      $inst setPlacementStatus FIRM
    }
  }
  stray {
    # two logic cells with no RTL name, one on either side of the macro rows,
    # joined by a net that nothing else drives or loads
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set master [[ord::get_db] findMaster sg13g2_nand2_1]
    set net [odb::dbNet_create $block net999999]
    foreach {name offset pin} {_999998_ 100 Y _999999_ -100 A} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x [expr {$y + $offset * $dbu}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $pin] connect $net
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_TO)
