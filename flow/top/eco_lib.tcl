# procedures shared by the top's repair rounds and its finish stage

# parasitics extracted from the routed wires
proc eco_read_spef {base} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# The kit's fanout limit of 8 is counted without antenna diodes, which carry
# no logic. report_check_types counts them as loads.
proc eco_fanout_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock] && [llength $loads] > 8} {
      lappend drivers $driver $loads
    }
  }
  return $drivers
}

# figures in functional mode, as sign-off times them
proc eco_figures {} {
  set figures [dict create]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set slow [sta::find_scene slow]
  dict set figures "setup WNS, slow (ns)" [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
  dict set figures "setup TNS, slow (ns)" [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    dict set figures "hold WNS, $corner (ns)" [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    dict set figures "hold TNS, $corner (ns)" [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  dict set figures "slew violations (pins)" [sta::max_slew_violation_count]
  dict set figures "capacitance violations (pins)" [sta::max_capacitance_violation_count]
  dict set figures "fanout over 8 (drivers)" [expr {[llength [eco_fanout_drivers]] / 2}]
  dict set figures "antenna violations (nets)" [check_antennas]
  lassign [eco_hold_cells] count area
  dict set figures "hold cells (count)" $count
  dict set figures "hold cell area (um2)" [format %.0f $area]
  return $figures
}

# delay cells and the buffers that hold repair named, with their area
proc eco_hold_cells {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_dlygate* [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $square}]
    }
  }
  return [list $count $area]
}

# delay cells on functional paths under a setup slack at the slow corner
proc eco_delay_cells_under {slack} {
  set cells {}
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $slack] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property $cell ref_name]] && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $cells
}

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

# Every net whose pins changed or whose cells moved is routed again. The
# resizer has already taken the wires off most of them, and the rest lose
# theirs here.
proc eco_unwire_changed {cells_before nets_before} {
  set cells_after [eco_cells]
  set nets_after [eco_nets]
  set added 0
  set changed_cells [dict create]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed_cells $name 1
    } elseif {[dict get $cells_before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  set unwired 0
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[llength $pin] == 2 && [dict exists $changed_cells [lindex $pin 0]]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    incr rerouted
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  set moved [expr {[dict size $changed_cells] - $added}]
  puts "eco: $added cells added, $moved resized or moved, $rerouted nets to route again, $unwired of them unwired here"
  return [list $added $moved $rerouted]
}
