source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/constraints.tcl
source flow/report/endpoints.tcl
set_thread_count 4

set level $::env(CORRELATION_LEVEL)
set mode $::env(CORRELATION_MODE)
set order $::env(CORRELATION_ORDER)
if {$level ni {kampar_edt kampar_engine}} {
  error "correlation: unknown level $level"
}
if {$mode ni {func shift}} {
  error "correlation: unknown mode $mode"
}
if {$order ni {sdc_first spef_first}} {
  error "correlation: unknown order $order, sdc_first or spef_first"
}

# The top's finish stage times the functional mode with test_mode and
# scan_en held as the constraints hold them, and shift gets its own values
# back the same way here. The partition's finish stage leaves them free,
# which adds scan enable checks that sign-off never makes.
set controls [dict get {kampar_edt held kampar_engine free} $level]
if {[info exists ::env(CORRELATION_SCAN_CONTROLS)] && $::env(CORRELATION_SCAN_CONTROLS) ne ""} {
  set controls $::env(CORRELATION_SCAN_CONTROLS)
}
if {$controls ni {held free}} {
  error "correlation: scan controls $controls, held or free"
}
set build [expr {[info exists ::env(REPORT_BUILD)] ? $::env(REPORT_BUILD) : "build"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/report"}]
set out $report_dir/correlation/$level/$mode/$order
file mkdir $out
foreach name {slow_max.txt fast_min.txt reference.txt} {
  file delete $out/$name
}

set database $build/$level/6_final.odb
set spef(slow) $build/$level/6_final_slow.spef
set spef(fast) $build/$level/6_final_fast.spef
set sdc constraints/$level.$mode.sdc
foreach file [list $database $spef(slow) $spef(fast) $sdc] {
  if {![file exists $file]} {
    error "correlation: $file is missing"
  }
}
puts "correlation: $level, mode $mode, $order, scan controls $controls"
puts "  database    $database"
puts "  parasitics  $spef(slow) $spef(fast)"
puts "  constraints $sdc"

# database and liberty as the level's finish stage reads them
read_db $database
if {$level eq "kampar_edt"} {
  puts "  partition   $::env(ENGINE_LIB_SLOW) $::env(ENGINE_LIB_FAST)"
  kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
} else {
  kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
}

proc read_parasitics {} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::spef($scene)
  }
}

# The top's finish stage takes the constraints through top_timing and the
# partition's through flow_timing, each before the parasitics in release
# 1.2. Both procs free test_mode and scan_en.
proc read_constraints {} {
  if {$::level eq "kampar_edt"} {
    top_timing $::sdc
  } else {
    set ::clock_tree_built 1
    flow_timing $::sdc
    set_propagated_clock [all_clocks]
  }
}

# clock, pin and its arrival at each scene in ns, for every reference pin
proc reference_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach scene {slow fast} {
      lappend found [list $clock [sta::get_full_name $pin] $scene [expr {1e9 * [dict get $times $clock $scene]}]]
    }
  }
  return $found
}

if {$order eq "sdc_first"} {
  read_constraints
  set chosen [reference_arrivals]
  read_parasitics
} else {
  read_parasitics
  read_constraints
  set chosen [reference_arrivals]
}

if {$controls eq "held"} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {test_mode scan_en}]
}

# reference pins, arrival when chosen and as timed, against the mean
set channel [open $out/reference.txt w]
foreach entry $chosen timed [reference_arrivals] {
  lassign $entry clock pin scene at_choice
  set arrival [lindex $timed 3]
  set mean [mean_clock_arrival $clock $scene]
  set line [format "reference\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock $pin $scene $at_choice $arrival $mean]
  puts $channel $line
  puts "  $line"
}
close $channel

set count [report_endpoint_slacks $out/slow_max.txt slow max]
puts [format "  slow max: %d endpoints, worst %.4f ns" $count [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
set count [report_endpoint_slacks $out/fast_min.txt fast min]
puts [format "  fast min: %d endpoints, worst %.4f ns" $count [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
