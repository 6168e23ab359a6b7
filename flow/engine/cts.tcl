source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/region.tcl
set_thread_count 8

set reports build/kampar_engine/reports
set sdc constraints/kampar_engine.func.sdc
read_db build/kampar_engine/5_place.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
flow_timing $sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock tree
# the kit's fanout limit of 8 binds clock nets too, so leaves are clustered by
# at most 8 sinks and the root is buffered every 100 um. the builder stops
# with CTS-0118 when it looks for its dummy load inverter in this database,
# so dummy loads are left out.
# the stack macros and clock gates go in the register tree. in a tree of
# their own the builder matched it to the register tree with six delay
# buffers, which clocked the macros 0.2 to 0.4 ns after the flops that
# capture their read data, on the partition's worst path.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# sinks that the builder hangs on a trunk buffer, beside the buffers of the
# next level, are clocked about 0.12 ns ahead of the leaves. in run engine-6
# four of them were more than the specification's 0.5 ns ahead of the mean
# arrival at the port registers, so each such group gets a leaf buffer.
set trunks [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set leaf 0
foreach trunk $trunks {
  set net [get_nets -of_objects [get_pins $trunk/X]]
  set sinks {}
  set buffers 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} {
      incr buffers
    } else {
      lappend sinks $pin
    }
  }
  if {$buffers > 0 && [llength $sinks] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sinks \
      -buffer_name clkbuf_sinks_$leaf -net_name clknet_sinks_$leaf
    puts "cts: [llength $sinks] sinks of $trunk moved to clkbuf_sinks_$leaf"
    incr leaf
  }
}
# the builder gave the root of a gated tree 16 branches in run engine-10
# (the write FIFO's clock, 80 sinks), over the kit's fanout limit. such a
# buffer gets a copy on the same input net that takes the half of its loads
# on its side, so both halves keep the same latency.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  lassign [$inst getLocation] x y
  set spread_x 0
  set spread_y 0
  foreach load $loads {
    set spread_x [expr {max($spread_x, abs([lindex $load 1] - $x))}]
    set spread_y [expr {max($spread_y, abs([lindex $load 2] - $y))}]
  }
  set loads [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach load $half {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  puts "cts: [$inst getName] split, [llength $half] of [llength $loads] loads to its copy"
}

# useful skew for three register groups of the build loop (Kampar-EDT plan,
# Clock trees). a group's registers on each leaf move behind buffers of their
# own on that leaf, placed amid them, the last cell named driving them. the
# pop decision reaches these registers last, while their outputs have time
# to spare. an sg13g2_buf_1 driving the registers itself gave 182 ps of clock
# slew at the typical corner, over the 150 ps limit.
set skew_groups {
  stack_entries {^u_build\.(pair_height|pair_product|slot_height|slot_dy|slot_orient|spare)\\?\[} {sg13g2_buf_1 sg13g2_buf_2}
  pixel_payload {^(pixel_dy|pixel_orient)\\?\[} {sg13g2_buf_1 sg13g2_buf_2}
  pop_operands {^(pixel_height|u_build\.pair_span)\\?\[} {sg13g2_buf_4}
}
set dbu [$block getDbUnitsPerMicron]
set skew_count 0
foreach {group pattern cells} $skew_groups {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
  }
  set registers 0
  dict for {net names} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $names] / $dbu}] [expr {$sum_y / [llength $names] / $dbu}]]
    set loads [lmap name $names {get_pins $name/CLK}]
    set stage 0
    foreach cell [lreverse $cells] {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -buffer_name clkskew_${group}_${skew_count}_$stage -net_name clknet_skew_${group}_${skew_count}_$stage \
        -location $location
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
      set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
      incr stage
    }
    incr skew_count
    incr registers [llength $names]
  }
  puts "cts: $group, $registers registers on [dict size $leaves] leaves behind [join $cells { and }]"
}

global_connect
set_propagated_clock [all_clocks]
region_adopt build_loop
detailed_placement

# port delays now count from the built tree's mean arrival
set ::clock_tree_built 1
flow_timing $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup first, then hold at the fast corner with a small margin. the margin
# on setup is 0.2 ns, because the build loop came out of the repairs after
# routing 10 to 20 ps short with 0.1 ns here (runs engine-14 to engine-16).
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.03
global_connect

region_adopt build_loop
detailed_placement
check_placement -verbose
flow_check_macros
flow_check_supply

estimate_parasitics -placement
flow_check_constrained $reports/5_1_cts_check_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_cts_hold.rpt
report_clock_skew
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "cts: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "cts: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]

write_db build/kampar_engine/5_1_cts.odb
