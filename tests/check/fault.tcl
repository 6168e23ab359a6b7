read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  pin_north {
    set bterm [$block findBTerm {rd_data[0]}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    place_pin -pin_name {rd_data[0]} -layer Metal4 -location [list $x [expr {double([$die yMax]) / $dbu - 0.5}]] \
      -pin_size {0.2 1.0} -force_to_die_boundary
  }
  engine_flipped {
    set inst [$block findInst u_engine1]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_TO)
