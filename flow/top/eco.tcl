source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
source flow/top/constraints.tcl
source flow/top/repair.tcl
source flow/top/eco_lib.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set buffer_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set start [clock seconds]
# the repair runs twice, the second time on the first one's routed result
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set prefix eco[string index $eco_output 2]
read_db $top_dir/$eco_input.odb
kit_refuse_design

# Sign-off times hold at the typical corner too, which the other stages do
# not load, so it is read here as a third corner on the unscaled extraction.
set kit_corners {slow typ fast}
set kit_cell_lib(typ) $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_corner(typ) typ_1p20V_25C
dict set flow_extraction_scale typ 1.0
kit_read_liberty [list $buffer_macro] \
  [list slow $::env(ENGINE_LIB_SLOW) typ $::env(ENGINE_LIB_TYP) fast $::env(ENGINE_LIB_FAST)]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "eco: $eco_input.odb holds no global route"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
top_timing constraints/kampar_edt.func.sdc {eco_read_spef $top_dir/$eco_input}

# sta pin of a database pin, whose instance name the database keeps escaped
proc eco_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

set before [eco_figures]
dict for {name value} $before {
  puts "eco: before, $name $value"
}

set cells_before [eco_cells]
set nets_before [eco_nets]

# parasitics marked as those of the routed wires, new nets estimated from
# the incremental global route
global_route -start_incremental
est::set_parasitics_src detailed_routing

# The legalizer that insert_buffer calls is set up by a first
# detailed_placement, here with every cell locked. Without it insert_buffer
# stops with a floating-point exception (pointOffMacro).
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend movable [$inst getName]
  }
}
detailed_placement
foreach name $movable {
  [$block findInst $name] setPlacementStatus PLACED
}

# A pin that stays over the antenna rule after the router's repair rounds
# sits at the far end of a long net: in run top-11 a reset buffer drove
# flops 400 um apart, and the diodes that repair_antennas placed stood
# 50 um from the pin, on another Metal2 piece. The loads around such a pin
# move behind a buffer of their own, so that the long wire ends at its
# input.
proc eco_antenna_pins {report} {
  set pins [dict create]
  set pin ""
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+) \(} $line -> inst mterm]} {
      set pin [list $inst $mterm]
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      set cumulative $ratio
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""
              && (![dict exists $pins $pin] || [dict get $pins $pin] < $cumulative)} {
      dict set pins $pin $cumulative
    }
  }
  close $channel
  return $pins
}

# A diode beside the pin does not help where the router joins it through a
# higher layer than the long wire: in run top-22 a split buffer's input kept
# a Metal2 ratio of 402 after five diodes, 420 um from its driver. Such a
# pin gets repeaters on the line from its driver, so that no piece of the
# wire is longer than about 150 of ratio.
set antenna_repeaters 0
proc eco_antenna_repeaters {iterm ratio} {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set count [expr {max(1, int(ceil($ratio / 150.0)) - 1)}]
  set load $iterm
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set name ${::prefix}_repeater_[incr ::antenna_repeaters]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [eco_pin $load]] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {($pin_x + $share * ($driver_x - $pin_x)) / $::dbu}] \
                      [expr {($pin_y + $share * ($driver_y - $pin_y)) / $::dbu}]]
    set buffer ""
    foreach other [[$load getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_2"} {
      error "eco: no repeater found before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set load [$buffer findITerm A]
  }
  return $count
}

proc eco_diode_beside {iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= 30 * $::dbu} {
        return 1
      }
    }
  }
  return 0
}

set antenna_split 0
proc eco_antenna_split {report} {
  set pins [eco_antenna_pins $report]
  dict for {pin ratio} $pins {
    lassign $pin inst_name mterm
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name, named by check_antennas"
    }
    set iterm [$inst findITerm $mterm]
    if {[string match "${::prefix}_antenna_*" [[$iterm getNet] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set near {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= 60 * $::dbu} {
        lappend near $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set count [llength $near]
    if {$count <= 1 && [eco_diode_beside $iterm]} {
      set added [eco_antenna_repeaters $iterm $ratio]
      puts [format "eco: %d repeaters before %s/%s, a diode beside it left a ratio of %.1f" $added $inst_name $mterm $ratio]
      continue
    }
    if {$count <= 1} {
      eco_diode $iterm
      puts "eco: diode at $inst_name/$mterm, the only load near it, for the antenna rule"
      continue
    }
    set name ${::prefix}_antenna_[incr ::antenna_split]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap load $near {eco_pin $load}] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
    puts "eco: $count loads around $inst_name/$mterm behind $name, for the antenna rule"
  }
  return [dict size $pins]
}

# a diode beside a gate input
set diode_count 0
proc eco_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] ${::prefix}_diode_[incr ::diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}

# The kit's antenna deck, which sign-off runs, and the router both count a
# driver's diffusion as protection once any metal joins it, which a higher
# metal may do only after the lower layers are etched. A stricter reading
# counts only a diode of more than 0.16 um2 and found two gate inputs at
# 200.0 and 200.4 on release 1.2's top, against a limit of 200. The router's
# verbose report gives each pin's cumulative ratio on every layer until a
# large diffusion joins (the required ratio is still 200 there). It leaves
# out Metal1, up to 4 more, so a pin at 180 or more gets a diode beside it.
proc eco_strict_antennas {report threshold} {
  check_antennas -verbose -report_file $report
  set pins [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin:\s+(\S+)/(\S+) \(} $line -> inst mterm]} {
      set pin [list $inst $mterm]
    } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)$} $line -> ratio]} {
      set cumulative $ratio
    } elseif {[regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)$} $line -> required]} {
      if {$required == 200.0 && $cumulative >= $threshold
          && (![dict exists $pins $pin] || [dict get $pins $pin] < $cumulative)} {
        dict set pins $pin $cumulative
      }
    }
  }
  close $channel
  set added 0
  dict for {pin ratio} $pins {
    lassign $pin inst_name mterm
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name, named by check_antennas"
    }
    set iterm [$inst findITerm $mterm]
    set protected 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lassign [$load getAvgXY] found x y
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= 10 * $::dbu} {
          set protected 1
        }
      }
    }
    if {!$protected} {
      eco_diode $iterm
      puts [format "eco: diode at %s/%s, cumulative antenna ratio %.1f without the driver's diffusion" $inst_name $mterm $ratio]
      incr added
    }
  }
  puts "eco: [dict size $pins] gate inputs at $threshold or more without the driver's diffusion, $added diodes added"
  return $added
}

check_antennas -report_file $reports/${eco_output}_antennas_in.rpt
eco_antenna_split $reports/${eco_output}_antennas_in.rpt
eco_strict_antennas $reports/${eco_output}_antennas_strict.rpt 180

# Cells that the repair has not changed are locked, so that the legalizer
# moves only new and resized ones. In a trial on the routed database of run
# top-3, neighbours moved in the spine left the router with about 90
# markers that it had not cleared after 30 minutes.
proc eco_lock_unchanged {} {
  set cells [eco_cells]
  foreach name $::movable {
    set inst [$::block findInst $name]
    if {[dict get $::cells_before $name] eq [dict get $cells $name]} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
}

# Drivers of nets over a slew or capacitance limit at any corner, each with
# 1 where the limit is broken and 0 where the net is within 5% of it. The
# reroute moves a net's capacitance by a few percent, so near ones count too.
proc eco_limited_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name limit value]
        || $value <= 0.95 * $limit} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name, named by report_check_types"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {![dict exists $drivers $driver] || $value > $limit} {
        dict set drivers $driver [expr {$value > $limit}]
      }
    }
  }
  return $drivers
}

# the smallest size of a driver's cell with at most 0.6 of its drive
# resistance, if any
proc eco_stronger_cell {driver} {
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_property $cell liberty_cell]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || ![regexp {^(.*)_[0-9]+$} [get_name $lib_cell] -> family]} {
    return ""
  }
  set library [get_name [get_property $lib_cell library]]
  set pin_name [get_property $driver lib_pin_name]
  set resistance [get_property [get_lib_pins $library/[get_name $lib_cell]/$pin_name] drive_resistance]
  set best ""
  foreach candidate [get_lib_cells $library/${family}_*] {
    set pins [get_lib_pins -quiet $library/[get_name $candidate]/$pin_name]
    if {[llength $pins] != 1} {
      continue
    }
    set strength [get_property $pins drive_resistance]
    if {$strength <= 0.6 * $resistance && ($best eq "" || $strength > $best_strength)} {
      set best $candidate
      set best_strength $strength
    }
  }
  return $best
}

# the farther half of a driver's loads is moved behind an sg13g2_buf_4 at
# their centre
set drive_count 0
proc eco_split {driver loads} {
  lassign [$driver getAvgXY] found driver_x driver_y
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set far [lrange [lsort -integer -index 3 $placed] [expr {[llength $placed] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set count [llength $far]
  set name ${::prefix}_split_[incr ::drive_count]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $far {eco_pin [lindex $load 0]}] \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
  puts "eco: $count of [llength $loads] loads of [get_full_name [eco_pin $driver]] behind $name"
}

# A driver at a limit takes a stronger size of its cell. With buffering, one
# within 5% of a limit that has no such size, such as sg13g2_o21ai_1 or a
# macro output, gets an sg13g2_buf_4 beside it to drive the net, and fanout
# over 8 is split. Buffered only when over the limit, a buffer macro output
# read 64.0 fF in the flow and 64.05 fF at sign-off against 64 (top-20).
# Returns the count of changes.
proc eco_repair_drivers {buffering} {
  set changes 0
  dict for {driver over} [eco_limited_drivers] {
    set stronger [eco_stronger_cell $driver]
    set cell [get_cells -of_objects $driver]
    if {$stronger ne ""} {
      puts "eco: [get_full_name $cell] from [get_property $cell ref_name] to [get_name $stronger]"
      replace_cell $cell $stronger
      incr changes
    } elseif {$buffering} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      set name ${::prefix}_drive_[incr ::drive_count]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      puts "eco: [get_full_name $driver] drives through $name"
      incr changes
    }
  }
  if {$buffering} {
    foreach {driver loads} [eco_fanout_drivers] {
      eco_split $driver $loads
      incr changes
    }
  }
  return $changes
}

# Slew and capacitance, then setup in functional mode, by sizing, in rounds.
# The estimator finds no global route to the moved pins of a resized cell
# (EST-0026) and leaves its nets with pin loads alone, so the extracted
# parasitics are read again after each round and the next round repairs
# what they show. repair_design is not used because it counts antenna
# diodes as fanout: in the partition's run engine-7 it buffered a reset
# with 3 loads and 7 diodes through an sg13g2_buf_1.
for {set round 1} {$round <= 4} {incr round} {
  set resized [eco_repair_drivers 0]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin 0.15 -sequence sizeup -skip_pin_swap
  eco_read_spef $top_dir/$eco_input
  set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts [format "eco: sizing round %d, %d drivers sized for their limits, slow setup WNS %.3f ns" $round $resized $setup]
  if {$resized == 0 && $setup >= 0.15} {
    break
  }
}

# Buffers follow the last reading of the parasitics, whose nets they would
# split. Buffer macro inputs over 0.55 ns of slew get a buffer at the pin,
# as at the clock tree and global route.
eco_lock_unchanged
top_repair_macro_slew $buffer_macro 0.55
for {set round 1} {$round <= 3} {incr round} {
  if {[eco_repair_drivers 1] == 0} {
    break
  }
}
# A partition output drives its top net through the partition's own port
# buffer, sized for the 10 fF of the partition's constraints. In release-3
# engine 2's scan_out[0] drove 0.13 pF to its top port at 0.80 ns of slew and
# missed setup by 0.19 ns, beyond what sizing at the top can reach. A
# partition output on a failing path gets an sg13g2_buf_4 at its pin.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set partition_outputs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && [get_property [get_cells -of_objects $pin] ref_name] eq "kampar_engine"
        && [lsearch -exact $partition_outputs [get_full_name $pin]] < 0} {
      lappend partition_outputs [get_full_name $pin]
    }
  }
}
foreach name $partition_outputs {
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  set buffer ${prefix}_pin_drive_[incr drive_count]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $name]] -buffer_name $buffer \
    -net_name ${buffer}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco: $name drives through $buffer"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.15 -sequence sizeup -skip_pin_swap
unset_case_analysis [get_ports {test_mode scan_en}]

# Hold at all three corners, in functional and then in shift mode. A margin
# of 0.05 ns came back at 0.03 ns once the new buffers were routed, so
# 0.08 ns is asked for.
# Port registers that routing left more than 0.35 ns ahead of their mean
# (edge_ready 0.6 ns ahead in run top-11) get clock delay here too.
top_balance_port_registers ${prefix}_port_delay 1 0
top_partition_pin_hold ${prefix}_pin_hold
# In shift mode the reset pins are inputs in step with their clocks, with a
# hold check to their synchronizers' first stages, which the functional
# constraints leave out (0.004 ns at the fast corner in release-1). The
# repair takes them with the shift mode's input delay.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 [get_ports axi_rst_n]
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
report_checks -path_delay min -from [get_ports {rst_n axi_rst_n}] -format end
top_repair_hold 0.08 0.1
report_checks -path_delay min -from [get_ports {rst_n axi_rst_n}] -format end
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
eco_repair_drivers 1

global_connect

# legalize new and resized cells only
eco_lock_unchanged
detailed_placement -max_displacement {1000 600}
foreach name $movable {
  [$block findInst $name] setPlacementStatus PLACED
}

lassign [eco_unwire_changed $cells_before $nets_before] added moved rerouted
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt
set repaired [clock seconds]

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
flow_check_macros
flow_check_supply

file delete -force $reports/${eco_output}_drc.rpt
set route_args [list -output_drc $reports/${eco_output}_drc.rpt -output_maze $top_dir/${eco_output}_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set routed [clock seconds]

# Antennas after the reroute. The first round places diodes, with the margin
# of the global route, since 10% left two nets over the rule in run top-11.
# A pin still over the rule then gets its loads split off as above: in run
# top-13 the second repair round left bist_buffer_data[9], 800 um long, at a
# ratio of 272 after two rounds of diodes.
set antenna_rounds 5
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  if {$round == 1} {
    repair_antennas -iterations 1 -ratio_margin 30
  } else {
    check_antennas -report_file $reports/${eco_output}_antennas_$round.rpt
    set cells_before [eco_cells]
    set nets_before [eco_nets]
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    global_route -start_incremental
    eco_antenna_split $reports/${eco_output}_antennas_$round.rpt
    detailed_placement -max_displacement {1000 600}
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    eco_unwire_changed $cells_before $nets_before
    global_route -end_incremental
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${eco_output}_antennas.rpt
set antenna_done [clock seconds]

set markers 0
if {[file exists $reports/${eco_output}_drc.rpt]} {
  set channel [open $reports/${eco_output}_drc.rpt r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
if {$markers > 0} {
  write_db $top_dir/${eco_output}_unfinished.odb
  error "eco: $markers router markers, see $reports/${eco_output}_drc.rpt"
}
top_report_stage eco
write_db $top_dir/$eco_output.odb

# figures after, on parasitics extracted from the new wires, which is done
# once the database is written because the extractor drops the router's
# patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx_patterns.rules
write_spef $top_dir/$eco_output.spef
flow_corner_spef $top_dir/$eco_output.spef
eco_read_spef $top_dir/$eco_output
set after [eco_figures]
set finished [clock seconds]

set channel [open $reports/$eco_output.txt w]
puts $channel [format "%-32s %10s %10s" figure before after]
dict for {name value} $before {
  puts $channel [format "%-32s %10s %10s" $name $value [dict get $after $name]]
}
puts $channel [format "%-32s %10s %10s" "router markers" "" $markers]
puts $channel ""
puts $channel "$added cells added, $moved resized or moved, $rerouted nets routed again"
puts $channel [format "minutes: repair %.1f, detailed route %.1f, antenna rounds %.1f, extraction and report %.1f" \
  [expr {($repaired - $start) / 60.0}] [expr {($routed - $repaired) / 60.0}] \
  [expr {($antenna_done - $routed) / 60.0}] [expr {($finished - $antenna_done) / 60.0}]]
close $channel
puts [exec cat $reports/$eco_output.txt]
