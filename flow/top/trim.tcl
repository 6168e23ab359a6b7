source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
source flow/top/constraints.tcl
source flow/top/eco_lib.tcl
set_thread_count 4

# Delay cells that a repair round's hold repair left on a path under the
# setup margin come out of the routed top, where each corner's hold slack
# through the cell, less the cell's own delay on that path, keeps the hold
# margin. The decision is made on the extracted parasitics before anything
# changes, so no cell has to go back. In run top-15 the second round put
# hold14120 (0.72 ns slow, 0.26 ns fast) after
# u_tile_buffer.packer_returned[6]; the output packer missed setup by
# 0.010 ns, with +0.40 ns of hold at the fast corner through the cell.
set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set eco_input 5_4_eco
set eco_output 5_5_trim
set setup_target 0.1
set hold_target 0.08
set start [clock seconds]
read_db $top_dir/$eco_input.odb
kit_refuse_design

set kit_corners {slow typ fast}
set kit_cell_lib(typ) $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_corner(typ) typ_1p20V_25C
dict set flow_extraction_scale typ 1.0
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} \
  [list slow $::env(ENGINE_LIB_SLOW) typ $::env(ENGINE_LIB_TYP) fast $::env(ENGINE_LIB_FAST)]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "trim: $eco_input.odb holds no global route"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
top_timing constraints/kampar_edt.func.sdc {eco_read_spef $top_dir/$eco_input}
set before [eco_figures]
set cells_before [eco_cells]
set nets_before [eco_nets]

# delay cells on functional paths under the setup margin at the slow corner
proc trim_candidates {setup_target} {
  set candidates {}
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_target] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property $cell ref_name]] && [get_full_name $cell] ni $candidates} {
        lappend candidates [get_full_name $cell]
      }
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $candidates
}

# worst hold slack in ns through a delay cell's output less the cell's delay
# on that path, for each corner, edge and scan mode; no path is an error
proc trim_hold_without {name} {
  set worst 1.0
  foreach held {1 0} {
    if {$held} {
      set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
    foreach corner {slow typ fast} {
      foreach edge {-rise_through -fall_through} {
        sta::redirect_string_begin
        report_checks -path_delay min $edge [get_pins $name/X] -scenes $corner -format full -digits 4
        set text [sta::redirect_string_end]
        set delay ""
        set slack ""
        foreach line [split $text "\n"] {
          if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s} $line -> value pin] && $pin eq "$name/X"} {
            set delay $value
          }
          regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> slack
        }
        if {$delay eq "" || $slack eq ""} {
          error "trim: no hold path $edge $name/X at $corner, scan controls held $held"
        }
        set worst [expr {min($worst, $slack - $delay)}]
      }
    }
    if {$held} {
      unset_case_analysis [get_ports {test_mode scan_en}]
    }
  }
  return $worst
}

# The resizer's remove_buffers keeps delay cells (RSZ-0097), so the cell's
# loads move to its input net and the cell and its output net go.
proc trim_remove {name} {
  set in_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set out_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
  if {[llength [[sta::sta_to_db_net [get_nets $out_net]] getBTerms]] > 0} {
    error "trim: $name drives a port"
  }
  set loads [lmap pin [get_pins -of_objects [get_nets $out_net] -filter "direction == input"] {get_full_name $pin}]
  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  delete_instance $name
  delete_net $out_net
}

global_route -start_incremental
est::set_parasitics_src detailed_routing

set removed 0
foreach name [trim_candidates $setup_target] {
  set without [trim_hold_without $name]
  if {$without < $hold_target} {
    puts [format "trim: delay cell %s kept, hold %.3f ns without it" $name $without]
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"] 0]
  trim_remove $name
  incr removed
  puts [format "trim: delay cell %s taken out, hold %.3f ns without it, %.3f ns through %s after" \
    $name $without [eco_hold_through $driver] [get_full_name $driver]]
}
global_connect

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
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 30
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/${eco_output}_antennas.rpt]
set routed [clock seconds]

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
if {$markers > 0 || $antennas > 0} {
  write_db $top_dir/${eco_output}_unfinished.odb
  error "trim: $markers router markers, $antennas antenna violations"
}
top_report_stage trim
write_db $top_dir/$eco_output.odb

# figures after, on parasitics extracted from the new wires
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
puts $channel "$removed delay cells taken out, $rerouted nets routed again"
puts $channel [format "minutes: trim %.1f, detailed route %.1f, extraction and report %.1f" \
  [expr {($repaired - $start) / 60.0}] [expr {($routed - $repaired) / 60.0}] [expr {($finished - $routed) / 60.0}]]
close $channel
puts [exec cat $reports/$eco_output.txt]
