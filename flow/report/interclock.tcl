source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 2

# setup at the slow corner and hold at the fast corner, each in its own session
set corner $::env(CROSSING_CORNER)
set kit_corners $corner
set top_dir $::env(TOP_DIR)

# the furthest stage built: routed with its extraction, the clock tree, or
# placement with ideal clocks
if {[file exists $top_dir/6_final.odb] && [file exists $top_dir/6_final_$corner.spef]} {
  set stage 6_final
} elseif {[file exists $top_dir/4_1_cts.odb]} {
  set stage 4_1_cts
} else {
  set stage 3_3_detail_place
}
read_db $top_dir/$stage.odb
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list $corner $::env(ENGINE_LIB)]
if {$stage eq "3_3_detail_place"} {
  flow_read_sdc constraints/kampar_edt.func.sdc
  source build/kit/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -placement
} else {
  source flow/top/constraints.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  if {$stage eq "6_final"} {
    top_timing constraints/kampar_edt.func.sdc {read_spef $top_dir/6_final_$corner.spef}
  } else {
    top_timing constraints/kampar_edt.func.sdc {estimate_parasitics -placement}
  }
}
puts "crossing: $stage, $corner corner"

# functional mode, as sign-off times it; shift paths are left to the shift mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach {from to} {clk axi_clk axi_clk clk} {
  # register to register only: ports and scan inputs belong to other checks
  set worst ""
  set count 0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $end] || ![string match */* $start] || ![string match */* $end]} {
      continue
    }
    incr count
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    puts "crossing: FAIL no register path from $from to $to"
    exit 1
  }
  puts [format "crossing: %s %s to %s, %d endpoints, worst slack %.3f ns from %s to %s" \
    $check $from $to $count [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}
