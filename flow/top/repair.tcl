# A buffer macro input that stays over the macro's 0.595 ns slew limit is
# driven by a gate with no larger size (o21ai_1 behind a slow input), which
# the resizer leaves alone, so a buffer is put at the pin.
proc top_repair_macro_slew {master limit} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      # named here, since the command crashes making a name of its own
      set name slew_[$inst getId]_[[$iterm getMTerm] getIndex]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 6.0}]]
      incr added
    }
  }
  puts "repair: $added buffers at $master inputs over $limit ns of slew"
  return $added
}

# Delay cells at each partition input that misses hold by more than 0.05 ns,
# up to three, so that hold repair does not delay logic that the input shares
# with other paths.
proc top_partition_pin_hold {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kampar_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      for {set cells 0} {$cells < 3} {incr cells} {
        set slack [expr {min([get_property $pin slack_min_fall], [get_property $pin slack_min_rise])}]
        if {$slack >= 0.05} {
          break
        }
        set master [expr {$slack < -0.2 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $master -load_pins $pin -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
      }
    }
  }
  puts "repair: $added delay cells at partition inputs"
  return $added
}

proc port_registers {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    dict set registers [get_full_name $cell] $cell
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  set clock_pins {}
  dict for {name cell} $registers {
    if {[[sta::sta_to_db_inst $cell] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# each register's clock latency of one clock in ns at one corner, midway
# between its early and late edge, as sign-off reads it: clock gates, macros
# and partitions are no sinks of the tree
proc register_latencies {clock corner} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set found [get_full_name $pin] [expr {1e9 * [dict get $corners $corner]}]
  }
  return $found
}

# Port registers are planned at the mean clock arrival of all the top's
# registers, as sign-off measures their skew, less 0.05 ns. A leaf that
# carries one more than 0.20 ns ahead of that mean at the slow corner gets
# buffers in front of its registers, one stage for each 0.14 ns, in up to
# three rounds as the mean moves. Late ones are listed. Up to release 1.2 the
# target was the port registers' own mean, 0.04 ns below that of all
# registers, with a window of 0.35 ns on the late edge, and the output
# packer's port registers ended 0.49 ns ahead at sign-off. The output packer
# takes dist_ready and launches the distance stream, and at the mean its
# input paths gain what its outputs, which had over 1 ns of setup left, lose.
# The last stage is an sg13g2_buf_8, which drives the leaf's wire as the leaf
# buffer did. Returns the count of buffers. After the clock tree each round is legalized
# and estimated again; on a routed database the repair that calls it
# legalizes and routes afterwards.
proc top_balance_port_registers {prefix rounds legalize} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_delay_count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latency [register_latencies clk slow]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
    set clock_pins [port_registers]
    set early [dict create]
    set late {}
    foreach pin $clock_pins {
      set name [get_full_name $pin]
      if {![dict exists $latency $name]} {
        error "repair: no clock latency for port register $name"
      }
      set offset [expr {[dict get $latency $name] - $mean}]
      if {$offset < -0.20} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $early $net] || $offset < [dict get $early $net]} {
          dict set early $net $offset
        }
      } elseif {$offset > 0.25} {
        lappend late [format "%s %+.3f" $name $offset]
      }
    }
    puts [format "repair: %d port registers of clk, mean of all %d registers %.3f ns, %d leaves more than 0.20 ns ahead, %d registers more than 0.25 ns behind" \
      [llength $clock_pins] [dict size $latency] $mean [dict size $early] [llength $late]]
    foreach line [lrange $late 0 9] {
      puts "repair: late port register $line"
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net offset} $early {
      set stages [expr {max(1, int(round((-0.05 - $offset) / 0.14)))}]
      # registers only, so that the gated trees below the leaf keep their time
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {[get_property $pin is_register_clock] && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend loads $pin
        }
      }
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "repair: $net has no single driving pin, left as it is"
        continue
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name ${prefix}_$port_delay_count
        set master [expr {$stage == $stages - 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0 * ($stage + 1)}]]
        [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
        incr port_delay_count
      }
    }
    if {$legalize} {
      detailed_placement
      estimate_parasitics -placement
    }
  }
  return $port_delay_count
}

# Hold in the two modes that sign-off times. Functional paths come first,
# with the scan controls held at 0, so that the repair keeps their setup
# margin. Shift mode follows with both controls at 1, where the scan flops'
# functional inputs are deselected, so delay cells go only where shift paths
# alone pass (scan inputs and the chains' links). With the controls free, as
# up to release 1.2, shift paths failed setup at the functional period, the
# setup margin no longer held, and delay cells could land on functional paths.
proc top_repair_hold {hold_margin setup_margin} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports {test_mode scan_en}]
  set added 0
  set functional 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
    set loads [top_cell_loads $inst]
    if {[llength $loads] > 0} {
      incr functional
      puts "repair: shift-mode hold cell [$inst getName] drives [join [lrange $loads 0 3] {, }]"
    }
  }
  puts "repair: $added shift-mode hold cells, $functional of them with a load outside the scan paths"
}

# loads of a cell beyond the shift paths: every pin it drives that is not a
# scan data input, a scan output or a partition's scan input, followed
# through other repair cells
proc top_cell_loads {inst} {
  set found {}
  if {[$inst findITerm X] eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} {
    return [list [$inst getName]]
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$load getMaster] getName]
    if {$master eq "sg13g2_antennanp" || $pin eq "SCD" || ($master eq "kampar_engine" && [string match scan_in* $pin])} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$load findITerm X] ne "NULL"} {
      lappend found {*}[top_cell_loads $load]
    } else {
      lappend found [$load getName]/$pin
    }
  }
  foreach bterm [[[$inst findITerm X] getNet] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
