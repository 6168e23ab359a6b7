source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/region.tcl
set_thread_count 8

set engine build/kampar_engine
set reports $engine/reports
# the repair runs twice, the second time on the first one's routed result
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set prefix eco_[string index $eco_output 2]
read_db $engine/$eco_input.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::clock_tree_built 1
flow_timing constraints/kampar_engine.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "eco: $eco_input.odb holds no global route"
}

# parasitics extracted from the routed wires, as sign-off takes them
remove_fillers
read_spef -corner slow $engine/${eco_input}_slow.spef
read_spef -corner fast $engine/${eco_input}_fast.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "eco: before, slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]

# cells with their masters and places, nets with their pins
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set cells_before [eco_cells]
set nets_before [eco_nets]

# repair on the extracted parasitics. setup is repaired by sizing alone,
# with the parasitics marked as routed, so that a resized cell keeps its
# nets' wires. otherwise the repair drops the wire load of every net that it
# touches, and a repair that closed at +0.10 ns came back at -0.16 ns once
# routed. buffers and swapped pins would leave nets with no parasitics.
# repair_design is left out because it counts antenna diodes as fanout. in
# run engine-7 it buffered rst_n (3 loads and 7 diodes) with an sg13g2_buf_1
# that it saw without wire, and recovery came out 0.35 ns short.
global_route -start_incremental

# gates that the kit has in one size only, such as sg13g2_xnor2_1, cannot be
# sized up. in run engine-8 one of them drove 0.07 pF at 0.93 ns slew on the
# worst path. every driver on a failing path whose output slew is over
# 0.5 ns gets an sg13g2_buf_4 beside it to drive the net.
set drivers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && [lsearch -exact $drivers $pin] < 0} {
      lappend drivers $pin
    }
  }
}
set buffered {}
foreach pin $drivers {
  if {[get_property $pin slew_max] <= 0.5} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[lsearch -exact $buffered $name] >= 0} {
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  lassign [$driver getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [llength $buffered]
  puts "eco: [get_full_name $pin] at [get_property $pin slew_max] ns slew, ${prefix}_buffer_$index"
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend buffered $name
}

# sizing aims 0.2 ns past zero, twice the partition's setup margin goal
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 0.2 -sequence sizeup -skip_pin_swap

# hold with 0.05 ns to spare, since 0.03 ns here left 1 to 3 ps at
# sign-off (runs engine-18 and release-2)
repair_timing -hold -hold_margin 0.05
global_connect
puts [format "eco: repaired, slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]

# legalize new and resized cells only, every other cell is locked in place
set block [ord::get_db_block]
set cells_repaired [eco_cells]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
region_adopt build_loop
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or whose cells moved are taken out
# and routed again
set cells_after [eco_cells]
set nets_after [eco_nets]
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set touched $name 1
  }
}
set rerouted 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[llength $pin] == 2 && [dict exists $touched [lindex $pin 0]]} {
      set changed 1
    }
  }
  set net [$block findNet $name]
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
flow_check_macros
flow_check_supply

set route_args [list -output_drc $reports/${eco_output}_drc.rpt -output_maze $engine/${eco_output}_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# antennas, as after the first route
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}

check_antennas -report_file $reports/${eco_output}_antennas.rpt
write_db $engine/$eco_output.odb
