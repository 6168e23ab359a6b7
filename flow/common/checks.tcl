# stops on any timer warning while reading, such as a name that matches nothing
proc flow_read_sdc {sdc} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error "sdc: $sdc: $message"
  }
  set problems [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {[llength $problems] > 0} {
    error "sdc: $sdc: [lindex $problems 0]"
  }
}

# the functional sdc holds test_mode and scan_en low. the flow frees them,
# so that scan shift paths are timed with the functional ones and get hold
# repair, and takes wire parasitics from the kit.
proc flow_timing {sdc} {
  flow_read_sdc $sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source build/kit/setRC.tcl
  flow_corner_rc
}

# wire capacitance per layer as the kit's extraction rules give it on routed
# wires, fitted over the 6,210 nets longer than 20 um of run engine-4. the
# platform's estimate has half of it on Metal5, so long Metal5 nets went
# unrepaired. sign-off extracts once and takes the capacitance 12% up at the
# slow corner and 12% down at the fast one, so the estimate does the same.
set flow_extraction_scale {slow 1.12 fast 0.88}

proc flow_corner_rc {} {
  global flow_extraction_scale
  set layers {
    Metal2 2.53519E-03 1.50E-04
    Metal3 1.54329E-03 1.59E-04
    Metal4 6.31424E-04 1.65E-04
    Metal5 6.84051E-04 1.77E-04
  }
  foreach {corner scale} $flow_extraction_scale {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$scale * $capacitance}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.63E-04}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {$scale * 1.63E-04}]
  }
}

# one extraction, written again for each corner with its capacitance scaled,
# as NAME_slow.spef and NAME_fast.spef. the date line is emptied in all three,
# so that a rebuild gives the same files.
proc flow_corner_spef {spef} {
  global flow_extraction_scale
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*DATE } $text]} {
    error "spef: $spef has no DATE line"
  }
  set text [regsub -line {^\*DATE .*$} $text {*DATE ""}]
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  foreach {corner scale} $flow_extraction_scale {
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $text -> unit dimension]} {
      error "spef: $spef has no C_UNIT line"
    }
    set scaled [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [expr {$scale * $unit}] $dimension"]
    set file [file rootname $spef]_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

# unconstrained endpoints, missing port delays, loops and clock problems
# The reset pins are asynchronous and bounded by set_max_delay alone, so
# check_setup lists them and the first stages of their synchronizers. Those
# lines are accepted, every other line stops the flow.
set flow_async_inputs {rst_n axi_rst_n}

proc flow_check_constrained {report} {
  global flow_async_inputs
  check_setup -verbose > $report
  set channel [open $report r]
  set text [string trim [read $channel]]
  close $channel
  set problems {}
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are * input ports missing set_input_delay." $item]
        || [string match "Warning: There are * unconstrained endpoints." $item]} {
      continue
    }
    if {[lsearch -exact $flow_async_inputs $item] >= 0 && [llength [get_ports -quiet $item]] == 1} {
      continue
    }
    if {[string match {u_*_reset_sync.stage1*/D} $item]} {
      continue
    }
    lappend problems $item
  }
  if {[llength $problems] > 0} {
    puts $text
    error "timing: check_setup is not clean, see $report"
  }
}

# macros fixed, inside the core, on the manufacturing grid, apart from each other
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    error "macros: [join $problems {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin of every instance on a supply net of its kind
proc flow_check_supply {} {
  set problems 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$problems < 20} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr problems
      }
    }
  }
  if {$problems > 0} {
    error "supply: $problems supply pins unconnected"
  }
}

# the supply nets reach every instance through the grid
proc flow_check_grid {nets} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply: grid check of $net failed: $message"
    }
  }
}
