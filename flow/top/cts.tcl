source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
source flow/top/constraints.tcl
source flow/top/repair.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set sdc constraints/kampar_edt.func.sdc
set buffer_macro RM_IHPSG13_1P_512x64_c2_bm_bist
read_db $top_dir/3_3_detail_place.odb
kit_refuse_design
kit_read_liberty [list $buffer_macro] [list slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
flow_timing $sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BIST port registers
# Placement leaves the BIST port's registers in the north channel, by the
# logic they also serve, and their half-period paths from the north-west pins
# failed by up to 1.3 ns once the tree was built. The registers and gates of
# every path from or to a BIST pin with less than 2 ns of slack on ideal
# clocks are moved beside that pin, ahead of the tree so that they join its
# leaves there. Their other inputs and outputs have a whole period for the
# wire across the die.
proc pin_location {pin} {
  set name [get_full_name $pin]
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

estimate_parasitics -placement
set bist_inputs [get_ports {bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*]}]
set bist_outputs [get_ports {bist_ready bist_dout_valid bist_dout[*]}]
set bist_moves {}
foreach {ports side} [list $bist_inputs -from $bist_outputs -to] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 2.0] {
    set port [expr {$side eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    lappend bist_moves [pin_location $port] [path_cells $path]
  }
}
set pulled {}
foreach {location cells} $bist_moves {
  lassign $location port_x port_y
  set step 0
  foreach inst $cells {
    if {[lsearch -exact $pulled $inst] >= 0} {
      continue
    }
    $inst setLocation [expr {int($port_x)}] [expr {int($port_y - (30 + 8 * $step) * $dbu)}]
    lappend pulled $inst
    incr step
  }
}
puts "cts: [llength $pulled] cells of [expr {[llength $bist_moves] / 2}] BIST port paths moved beside their pins"
if {[llength $pulled] > 0} {
  detailed_placement
}

# The tree builder would put the buffer macros on one macro tree with the
# partitions, clocked well before the channel flops that meet them. Their
# clock pins are taken off here and hung on leaves of the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_macro} {
    set iterm [$inst findITerm A_CLK]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/A_CLK is not on the clk port net"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}

# clock trees
# The kit's fanout limit of 8 binds clock nets too, so leaves are clustered by
# at most 8 sinks. The trunks are buffered every 200 um, because at 100 um
# the buffers' own delay across the die added 0.5 ns of latency.
# The partitions' internal insertion delay (0.86 to 1.74 ns in the slow view)
# is not balanced. Balancing it delayed the whole register tree with chains
# of delay buffers across the die, which put the read-data registers 4.8 ns
# after the partitions' clock pins and failed the read broadcast by 2.1 ns at
# global route. Unbalanced, the partitions' flops capture after the top's
# read-data registers, the direction that the read broadcast needs.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Sinks that the builder hangs on a trunk buffer, beside the buffers of the
# next level, are clocked a subtree ahead of the leaves. In run top-5 the BIST
# output registers hung so on clkbuf_5_10_0_clk, 0.9 ns before the mean of
# the port registers, so each such group of registers gets a leaf buffer of
# its own. Clock gates stay where they are, since their own trees come late.
set leaf 0
foreach trunk [$block getInsts] {
  if {![string match clkbuf_* [$trunk getName]]} {
    continue
  }
  set net [get_nets -of_objects [get_pins [$trunk getName]/X]]
  set sinks {}
  set buffers 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkbuf_* [get_full_name $cell]]} {
      incr buffers
    } elseif {![string match *lgcp* [get_property $cell ref_name]]} {
      lappend sinks $pin
    }
  }
  if {$buffers > 0 && [llength $sinks] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sinks \
      -buffer_name clkbuf_sinks_$leaf -net_name clknet_sinks_$leaf
    puts "cts: [llength $sinks] sinks of [$trunk getName] moved to clkbuf_sinks_$leaf"
    incr leaf
  }
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each buffer macro joins the clock net of the nearest read-data clock gate,
# whose 64 flops take its read data. The macro is then clocked with that
# gate, about one subtree ahead of the flops, on the side that the 6.4 ns
# clock to output of the read needs and that eases hold at its inputs.
set leaf_report [open $reports/4_cts_macro_clocks.txt w]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach gate [$block getInsts] {
    if {![string match *gen_read_data*u_gate* [$gate getName]] || ![string match *lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    # a leaf net already at the fanout limit is passed over, and so is a gate
    # over 300 um away, whose leaf would then carry a long clock wire
    if {[llength [[[$gate findITerm CLK] getNet] getITerms]] > 8} {
      continue
    }
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < 300000 && ($best eq "" || $distance < $best_distance)} {
      set best $gate
      set best_distance $distance
      set best_y $y
    }
  }
  set pin_name CLK
  if {$best eq ""} {
    # no gate nearby has room, so the nearest leaf of the ungated register
    # tree takes the macro, about one gate ahead of the read-data flops too
    set pin_name X
    foreach leaf [$block getInsts] {
      if {![regexp {^clkbuf_leaf_[0-9]+_clk$} [$leaf getName]] || [llength [[[$leaf findITerm X] getNet] getITerms]] > 8} {
        continue
      }
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set best_y $y
      }
    }
  }
  if {$best eq ""} {
    error "cts: no clock leaf has room for [[$iterm getInst] getName]/A_CLK"
  }
  set net [[$best findITerm $pin_name] getNet]
  set name clkbuf_macro_[[$iterm getInst] getId]
  set buffer [new_buffer sg13g2_buf_8 $name $pin_x [expr {$pin_y + ($pin_y > $best_y ? 8000 : -8000)}]]
  [$buffer findITerm A] connect $net
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  puts $leaf_report [format "%-40s with %-44s on %-24s %.1f um away" [[$iterm getInst] getName] \
    [$best getName] [$net getName] [expr {$best_distance / 1000.0}]]
}
close $leaf_report

# The builder drives up to 16 branches from the root of a small tree, over
# the kit's fanout limit. Such a buffer is copied, and the copy takes the
# half of the loads on its side, so both halves keep about the same latency.
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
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
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [new_buffer [[$inst getMaster] getName] [$inst getName]_split $x $y]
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

# The port model (sg13g2_buf_2) would drive the whole wire from the north
# edge to the root in the spine, so each clock port gets a buffer at its pin.
proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  lassign [[$::block findBTerm $port] getFirstPinLocation] found x y
  set buffer [new_buffer sg13g2_buf_16 clkbuf_port_$port $x [expr {$y - 20000}]]
  set trunk [odb::dbNet_create $::block ${port}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $trunk
  return $trunk
}
port_buffer clk
set axi_trunk [port_buffer axi_clk]

# A register far from its leaf's other sinks takes the whole wire on the
# leaf buffer. In run top-5 ingest_addr[1] sat 1.3 mm from its gated leaf
# and saw 410 ps of clock slew at the typical corner, so long clock wires
# are buffered. The trunks are buffered every 200 um already, and at 300 um
# this also put two more buffers on the trunk from the clock pin (run top-6).
repair_clock_nets -max_wire_length 600

global_connect
detailed_placement

# propagated clocks on the built tree; the port delays are read again once
# the tree below is final
top_rc
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Clock gates
# A gated register is clocked through the gate and the gate's own tree, about
# 0.5 ns after the ungated leaves, and the builder does not balance that. In
# run top-8 the output packer's gated FIFO registers then needed hold delay
# on the read return, which hold repair put on the shared select and which
# failed setup by 1.3 ns. Each gate whose registers arrive more than 0.15 ns
# after the mean of all registers is hung one level up the tree for each
# 0.14 ns, while the net above has room under the fanout limit.
proc gated_registers {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $load is_register_clock] && ![string match *lgcp* [get_property $cell ref_name]]} {
      lappend found $load
    } elseif {[string match clkbuf_* [get_full_name $cell]] || [string match clkbuf_* [get_property $cell ref_name]]} {
      lappend found {*}[gated_registers [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}

set mean [mean_clock_arrival clk slow]
set hoisted 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gated_registers [get_pins [$gate getName]/GCLK]]
  if {[llength $registers] == 0} {
    continue
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set late [expr {$total / [llength $registers] - $mean}]
  set levels [expr {int(round($late / 0.14))}]
  set clock_iterm [$gate findITerm CLK]
  set moved 0
  while {$late > 0.15 && $moved < $levels} {
    set net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {[llength [$upper getITerms]] > 8} {
      break
    }
    $clock_iterm disconnect
    $clock_iterm connect $upper
    incr moved
  }
  if {$moved > 0} {
    puts [format "cts: %s, %d registers %.3f ns after the mean, hung %d levels up" [$gate getName] [llength $registers] $late $moved]
    incr hoisted
  }
}
puts "cts: $hoisted clock gates hung higher"
estimate_parasitics -placement

# Port registers
# Sign-off holds the registers on port paths to 0.5 ns about the mean arrival
# of all the top's registers of their clock. In run top-5 the BIST port's
# registers hung on a trunk buffer and came 0.9 ns ahead; the leaf buffers
# above mend that cause. The rest are planned at the mean by
# top_balance_port_registers. In run top-8, with the output packer's leaves
# at the mean and hold repair with the scan controls free, hold repair put
# 2.4 ns of delay cells on the read return into them.
top_balance_port_registers clkbuf_port_delay 3 1

# mean late arrival at the scan flops of one clock
proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The axi_clk tree is far smaller than the clk tree, whose flops wait for the
# partitions' own insertion delay. A chain of buffers at its root brings its
# flops to the clk flops' mean latency, so that paths between the domains see
# the two clocks as aligned as they are at the pins.
set chain_count 0
set stage_delay 0.15
for {set round 0} {$round < 3} {incr round} {
  set difference [expr {[mean_flop_arrival clk] - [mean_flop_arrival axi_clk]}]
  set stages [expr {int($difference / $stage_delay)}]
  puts [format "cts: axi_clk flops %.3f ns ahead of clk flops, %d stages added" $difference $stages]
  if {$stages < 1} {
    break
  }
  set driver [$block findInst clkbuf_port_axi_clk]
  lassign [$driver getLocation] x y
  set loads {}
  foreach iterm [$axi_trunk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set net $axi_trunk
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_buffer sg13g2_buf_4 clkbuf_axi_delay_$chain_count $x [expr {$y - 4000 * ($chain_count + 1)}]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block axi_clk_delay_$chain_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr chain_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set axi_trunk $net
  detailed_placement
  estimate_parasitics -placement
  set measured [expr {[mean_flop_arrival clk] - [mean_flop_arrival axi_clk]}]
  set stage_delay [expr {max(0.05, ($difference - $measured) / $stages)}]
}

# port delays count from the register nearest the finished tree's mean
top_sdc $sdc

sta::redirect_file_begin $reports/4_cts_clock.txt
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end
top_report_stage clock_tree
write_db $top_dir/4_0_cts_tree.odb

# Setup is repaired in functional mode, as sign-off times it, because the
# freed scan_en and test_mode nets reach every flop of the die within half a
# period and would take the whole effort. Their shift paths have 40 ns.
# Hold is repaired in functional and then in shift mode (top_repair_hold).
# Wires over 1,200 um are buffered, since a 3 mm net from bist_en was left
# whole.
repair_design -max_wire_length 1200 -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {1000 600}
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.1

# A path that still fails crosses the die twice, because one gate sits by
# its other inputs (ready_next in the BIST port joins bist_en, on the west
# edge, with axi_alive in the north-east). The movable cells of each such
# path are spread evenly on the line from its startpoint to its endpoint,
# and the side inputs, which have a period to spare, take the long wire.
set straightened 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  set cells {}
  foreach pin [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $pin pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match sg13g2_sdf* [$master getName]]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  lassign [pin_location [get_property $path startpoint]] start_x start_y
  lassign [pin_location [get_property $path endpoint]] end_x end_y
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1)}]
    [lindex $cells $index] setLocation [expr {int($start_x + $share * ($end_x - $start_x))}] \
      [expr {int($start_y + $share * ($end_y - $start_y))}]
  }
  incr straightened
  puts "cts: [get_full_name [get_property $path endpoint]], [format %.3f [get_property $path slack]] ns, $count cells put on a line"
}
if {$straightened > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design -max_wire_length 1200 -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1
}
unset_case_analysis [get_ports {test_mode scan_en}]

# The partitions' inputs need 0.3 to 0.5 ns of hold at the fast corner, since
# their registers are clocked through the partitions' own trees. Hold repair
# put that delay on the shared row-pass select of the read return in run
# top-10, which also feeds the output packer and then failed setup by 0.9 ns.
# Each partition input that misses hold gets its own delay cells at the pin
# first, as the plan's budget for the read return has them.
top_partition_pin_hold pin_hold

# hold repair keeps 0.3 ns of setup slack on the paths that it delays, since
# setup reads about 0.5 ns worse at global route than here. in run top-8 it
# put 2.4 ns of delay cells on a read-return path that then failed by 1.3 ns.
top_repair_hold 0.03 0.3
if {[top_repair_macro_slew $buffer_macro 0.55] > 0} {
  estimate_parasitics -placement
}
global_connect

detailed_placement
check_placement -verbose
flow_check_macros
flow_check_supply

estimate_parasitics -placement
report_worst_slack -max
flow_check_constrained $reports/4_cts_check_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_clock_latency -include_internal_latency -digits 3
top_report_stage timing_repair
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "cts: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "cts: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]

write_db $top_dir/4_1_cts.odb
