source flow/common/checks.tcl
set_thread_count 4
set top_dir $::env(TOP_DIR)
read_db $top_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. TopMetal2 runs east-west across the die so that the chip grid can
# feed it at both ends. TopMetal1 runs north-south and is cut over the
# partitions, whose own TopMetal1 carries their supply pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Buffer macros. Their supply pins (VDD!, VDDARRAY!, VSS!) are Metal4 stripes,
# crossed here by Metal5 straps that the top's TopMetal1 picks up. A 20 um
# pitch puts two straps of each net over the periphery's VDD! pins.
define_pdn_grid -name buffer_macros -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid buffer_macros -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid buffer_macros -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_macros -layers {Metal5 TopMetal1}

# partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name engines -macro -cells kampar_engine -voltage_domains CORE -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen

# Supply pins at both ends of every TopMetal2 strap, on the die edge. These
# are the only feed points, as where the chip grid joins the block.
set die [$block getDieArea]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set feed_length [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} {
        continue
      }
      foreach {x_from x_to} [list [$die xMin] [expr {[$die xMin] + $feed_length}] [expr {[$die xMax] - $feed_length}] [$die xMax]] {
        if {[$box xMin] <= $x_from && [$box xMax] >= $x_to} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $tm2 $x_from [$box yMin] $x_to [$box yMax]
          $pin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  puts "pdn: $name fed at $feeds strap ends"
  if {$feeds == 0} {
    error "pdn: no TopMetal2 strap of $name reaches the die edge"
  }
}

# the grid itself is checked once the cells are placed
flow_check_supply
flow_check_macros

write_db $top_dir/2_2_pdn.odb
