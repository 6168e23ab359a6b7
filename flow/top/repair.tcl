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

# Buffers in front of the registers of each leaf that carries a port register
# more than 0.35 ns ahead of the port registers' mean, one stage for each
# 0.14 ns, to 0.15 ns ahead of it, in up to three rounds as the mean moves.
# Late ones are listed. Returns the count of buffers. After the clock tree
# each round is legalized and estimated again; on a routed database the
# repair that calls it legalizes and routes afterwards.
proc top_balance_port_registers {prefix rounds legalize} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_delay_count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set clock_pins [port_registers]
    set total 0.0
    foreach pin $clock_pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $clock_pins]}]
    set early [dict create]
    set late {}
    foreach pin $clock_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $mean - 0.35} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $early $net] || $arrival < [dict get $early $net]} {
          dict set early $net $arrival
        }
      } elseif {$arrival > $mean + 0.35} {
        lappend late [format "%s %.3f" [get_full_name $pin] $arrival]
      }
    }
    puts [format "repair: %d port registers of clk, mean %.3f ns, all registers %.3f ns, %d leaves more than 0.35 ns ahead, %d registers more than 0.35 ns behind" \
      [llength $clock_pins] $mean [mean_clock_arrival clk slow] [dict size $early] [llength $late]]
    foreach line [lrange $late 0 9] {
      puts "repair: late port register $line"
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net arrival} $early {
      set stages [expr {max(1, int(round(($mean - 0.15 - $arrival) / 0.14)))}]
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
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net \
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
