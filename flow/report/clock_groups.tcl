source flow/common/kit.tcl
source flow/report/files.tcl
set_thread_count 4

# one corner a session, as at sign-off
set corner $::env(REPORT_CORNER)
if {$corner ni {slow typ fast}} {
  error "REPORT_CORNER is $corner, not one of slow, typ and fast"
}
set kit_cell_lib(typ) $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_corner(typ) typ_1p20V_25C
set kit_corners $corner
regexp {sg13g2_stdcell_(\w+)\.lib$} $kit_cell_lib($corner) -> extraction
set table_file $report_dir/clock_groups_${corner}_registers.txt
file delete $table_file

set database $build/kampar_edt/6_final.odb
set engine_view $build/kampar_edt/engine_views/kampar_engine_$corner.lib
set sdc constraints/kampar_edt.func.sdc
foreach file [list $database $engine_view $sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Sign-off's own extraction is taken only where its run laid out this very
# database, since a record run left over from an older build names other nets.
set run [expr {[info exists ::env(REPORT_SIGNOFF_RUN)] ? $::env(REPORT_SIGNOFF_RUN) : "$build/signoff/kampar_edt"}]
set spef $run/parasitics/$extraction.spef
set source "sign-off extraction of $run"
if {![file exists $spef]} {
  set reason "no $spef"
} elseif {![file exists $run/layout/final.odb]} {
  set reason "no $run/layout/final.odb to match it with"
} elseif {[catch {exec cmp -s $run/layout/final.odb $database}]} {
  set reason "$run/layout/final.odb differs from $database"
}
if {[info exists reason]} {
  set spef $build/kampar_edt/6_final_$corner.spef
  set source "flow extraction, $reason"
  if {![file exists $spef]} {
    error "no parasitics for the $corner corner: $reason, and no $spef"
  }
}

puts "clock groups, $corner corner"
puts "  database     $database"
puts "  parasitics   $spef ($source)"
puts "  partition    $engine_view"
puts "  constraints  $sdc"

# libraries, then parasitics ahead of the constraints
read_db $database
kit_refuse_design
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list $corner $engine_view]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach port {test_mode scan_en} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] ne "0"} {
    error "$sdc leaves $port free, so this is not the functional mode"
  }
}
set libraries [lmap library [get_libs *] {get_property $library filename}]

# Registers on timed paths from or to an interface's ports, in functional
# mode as the constraints set it. The first interface that finds a register
# keeps it.
set interfaces {
  port_edge {edge stream} {edge_valid edge_data[*] edge_last edge_ready}
  port_distance {distance stream} {dist_ready dist_valid dist_data[*] dist_last}
  port_axi {AXI4-Lite} {s_axi_*}
  port_bist {macro BIST} {bist_*}
  port_scan {scan} {scan_in[*] scan_out[*]}
}
set path_limit 100000
set port_group [dict create]
set port_summary {}
foreach {group label patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  foreach {ports side end options} [list $inputs -from endpoint {-endpoint_path_count 1} \
      $outputs -to startpoint [list -endpoint_path_count $path_limit -unique_paths_to_endpoint]] {
    if {[llength $ports] == 0} {
      continue
    }
    set paths [find_timing_paths $side $ports -path_delay max -group_path_count $path_limit {*}$options]
    if {[llength $paths] >= $path_limit} {
      error "the path search of the $label ports stopped at $path_limit paths"
    }
    lappend cells {*}[lmap path $paths {get_cells -quiet -of_objects [get_property $path $end]}]
  }
  foreach cell $cells {
    if {$cell ne "" && ![dict exists $port_group [get_full_name $cell]]} {
      dict set port_group [get_full_name $cell] $group
    }
  }
  lappend port_summary $group "$label, [llength $inputs] inputs and [llength $outputs] outputs"
}

# Synthesis names a register that drives a unit's output after the net it
# drives at the top, so each unit lists those nets beside its own prefix.
set units {
  read_data {tile buffer read data} {u_tile_buffer.read_data} {}
  tile_buffer {tile buffer, other} {u_tile_buffer.} {}
  arbiter_queues {bank arbiter queues} {u_bank_arbiter.gen_queue} {}
  bank_arbiter {bank arbiter, other} {u_bank_arbiter.} {}
  sequencer {sequencer} {u_sequencer.} {start_allowed window_idle seq_start seq_pass row_pass drain_start phase
    event_toggle event_cycles event_errors}
  output_packer {output packer} {u_output_packer.} {drain_end packer_read_valid packer_read_addr dist_valid
    dist_data dist_last}
  ingest {ingest} {u_ingest.} {edge_ready loading window_start load_done last_early last_missing ingest_valid
    ingest_bank ingest_addr ingest_even_data ingest_odd_data}
  bist_port {BIST port} {u_bist_port.} {bist_ready bist_status_ready bist_dout_valid bist_dout bist_request bist_buffer_valid
    bist_buffer_macro bist_buffer_addr bist_buffer_write bist_buffer_data engine_bist_en engine_bist_valid
    engine_bist_sel engine_bist_addr engine_bist_wen engine_bist_din}
  axi_regs {AXI4-Lite registers} {u_axi_regs.} {s_axi_* ctrl_enable}
  reset_sync {reset synchronizers} {u_core_reset_sync. u_axi_reset_sync.} {}
}

proc unit_group {name} {
  regexp {^[^\[$]+} $name base
  foreach {group label prefixes nets} $::units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $group
      }
    }
    foreach net $nets {
      if {[string match $net $base]} {
        return $group
      }
    }
  }
  return other
}

# The clock gate nearest above a clock pin, through the tree's buffers, and
# the gates whose own clock input is on the first net on the way up that
# carries any, with the number of buffers between that net and the pin. The
# flow hangs each buffer macro beside a read-data gate, so the second names it.
proc clock_source {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set levels 0
  set beside -
  while {$net ne "NULL"} {
    set driver ""
    set neighbours {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend neighbours [string map {\\ {}} [$inst getName]]
      }
    }
    if {$beside eq "-" && [llength $neighbours] > 0} {
      set beside [join [lsort $neighbours] ,]@$levels
    }
    if {$driver eq ""} {
      return [list ungated $beside]
    }
    set name [string map {\\ {}} [$driver getName]]
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return [list $name $beside]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list "$name ([[$driver getMaster] getName])" $beside]
    }
    set net [[lindex $inputs 0] getNet]
    incr levels
  }
  return [list unconnected $beside]
}

proc ns {seconds} {
  format %.5f [sta::time_sta_ui $seconds]
}

# registers, as sign-off measures them
set rows {}
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]
set register_pins [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      error "no $corner latency at [get_full_name $pin]"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set latency [ns [dict get $corners $corner]]
    lassign [clock_source $pin] gate
    dict set register_pins $name [list $latency $gate]
    set unit [unit_group $name]
    set group $unit
    if {[dict exists $port_group $name]} {
      set group [dict get $port_group $name]
    }
    lappend rows [list register $clock $group $unit $gate $latency [get_full_name $pin] -]
  }
}

# Macro and partition clock pins are left out of the mean. They are listed
# with their gate, midway between early and late as the registers are, and
# a buffer macro with the registers that capture its read data.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master ni $macros} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  lassign [clock_source $pin] gate beside
  set note "beside=$beside"
  set kind partition
  if {$master ne "kampar_engine"} {
    set kind macro
    set captures {}
    set capture_gates {}
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count $path_limit -endpoint_path_count 1] {
      set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {[dict exists $register_pins $name]} {
        lassign [dict get $register_pins $name] latency capture_gate
        lappend captures $latency
        if {$capture_gate ni $capture_gates} {
          lappend capture_gates $capture_gate
        }
      }
    }
    if {[llength $captures] > 0} {
      append note [format " capture=%d@%.5f gates=%s" [llength $captures] \
        [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}] [join [lsort $capture_gates] ,]]
    }
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    lappend rows [list $kind $clock - - $gate [ns [dict get $corners $corner]] [get_full_name $pin] $note]
  }
}

# gates that clock nothing still get a line
set gates [lsort [lmap cell [get_cells -filter "ref_name =~ *lgcp*" *] {get_full_name $cell}]]

set header [list "# corner $corner" "# database $database" "# parasitics $spef ($source)"]
foreach library $libraries {
  lappend header "# library $library"
}
lappend header "# constraints $sdc"
foreach clock [lsort [dict keys $latencies]] {
  lappend header [format "# mean %s %.5f" $clock [mean_clock_arrival $clock]]
}
foreach {group label patterns} $interfaces {
  lappend header "# rule $group\t$label ports\tregisters on timed paths from or to [join $patterns { }]"
}
foreach {group label prefixes nets} $units {
  set names [lmap prefix $prefixes {string cat $prefix *}]
  if {[llength $nets] > 0} {
    lappend names "and the flattened [join $nets { }]"
  }
  lappend header "# rule $group\t$label\t[join $names {, }]"
}
lappend header "# rule other\tother\tevery other register"
foreach gate $gates {
  lappend header "# gate $gate"
}
lappend header [join {kind clock group unit gate latency_ns pin note} \t]

set channel [open $table_file w]
puts $channel [join [concat $header [lmap row $rows {join $row \t}] [list "# rows [llength $rows]"]] \n]
close $channel

puts ""
foreach {group line} $port_summary {
  set count [llength [lsearch -all -index 2 -exact $rows $group]]
  puts "  ports: $line, $count registers"
}
dict for {clock pins} $latencies {
  puts [format "  %s: %d registers, mean %.3f ns" $clock [dict size $pins] [mean_clock_arrival $clock]]
}
puts "  [llength $gates] clock gates"
puts "register table: $table_file"
