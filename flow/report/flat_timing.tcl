source flow/common/kit.tcl
source flow/report/files.tcl

# one corner a session, as at sign-off
set corner $::env(REPORT_CORNER)
set kit_corners $corner
set limit_check [dict get {slow max fast min} $corner]
regexp {sg13g2_stdcell_(\w+)\.lib$} $kit_cell_lib($corner) -> extraction
set arrival_file $report_dir/clock_arrival_$corner.txt
file delete $arrival_file

set top_files [level_files kampar_edt [list layout/final.v parasitics/$extraction.spef] [list 6_final.v 6_final_$corner.spef]]
set engine_files [level_files kampar_engine [list layout/final.v parasitics/$extraction.spef] [list 6_final.v 6_final_$corner.spef]]
lassign $top_files top_netlist top_spef
lassign $engine_files engine_netlist engine_spef
kit_refuse_files [list $top_netlist $engine_netlist]

puts "flat timing, $corner corner ($extraction)"
puts "  top netlist      $top_netlist"
puts "  top parasitics   $top_spef"
puts "  engine netlist   $engine_netlist"
puts "  engine parasitics $engine_spef"
if {[file exists $build/kampar_engine/6_final.v] && [file mtime $build/kampar_engine/6_final.v] > [file mtime $engine_netlist]} {
  puts "  note: $build/kampar_engine/6_final.v is newer than the netlist read"
}

# libraries and the linked hierarchy
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_verilog $top_netlist
read_verilog $engine_netlist
link_design kampar_edt

# Every partition must link as its netlist, never as a timing view, so
# that its own flops and wires are timed.
set engines {}
foreach cell [get_cells -filter "ref_name == kampar_engine" *] {
  set name [get_full_name $cell]
  if {![get_property $cell is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
    error "$name is not linked as a module"
  }
  lappend engines $name
}
set engines [lsort $engines]
if {[llength $engines] == 0} {
  error "no kampar_engine instance in $top_netlist"
}

# Constraints are read before the parasitics, so that the port loads reach
# the extracted nets. The timer adds each partition's part of a net to the
# top's part, so the top is read first and no file twice.
# Port budgets count from the mean clock arrival at the top's own
# registers, as sign-off resolved them with each partition as its view.
# Read flat, the committed SDC would take the partitions' registers into
# that mean and move every port budget by their later clock.
set run [file dirname [file dirname $top_netlist]]
set effective_sdc $run/timing/func/$extraction/effective.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set effective_sdc $::env(REPORT_SDC)
}
if {![file exists $effective_sdc]} {
  error "no constraints as sign-off read them: $effective_sdc"
}
puts "  constraints      $effective_sdc"
set ::clock_tree_built 1
if {[info exists ::env(REPORT_SDC)]} {
  read_sdc $effective_sdc
} else {
  # sign-off writes its constraints in ns, fF and kohm
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $effective_sdc
  set_cmd_units -time ns -capacitance pF -resistance kohm
}
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# Every driver with a load must carry parasitics. Inputs that drive
# nothing have no wire in the extraction, so they are left out.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        count listed partial]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated 0
foreach name [lrange [split $listed \n] 0 [expr {$count - 1}]] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
puts "  drivers without parasitics: $unannotated with a load, [expr {$count - $unannotated}] without, partly without: $partial"
if {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated loaded drivers without parasitics and $partial partly without"
}

# Worst path of a search, as slack, startpoint and endpoint. The timer frees
# its paths at the next search, so none is kept.
proc worst_path {check args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

puts ""
puts "check   slack (ns)  tns (ns)  worst path"
foreach check {max min} label {setup hold} {
  set worst [worst_path $check]
  if {$worst eq ""} {
    error "no constrained $label path"
  }
  set flat_slack($check) [lindex $worst 0]
  puts [format "%-6s %9.3f %9.3f  %s -> %s" $label [lindex $worst 0] [total_negative_slack -$check] {*}[lrange $worst 1 2]]
  if {$check eq $limit_check && [lindex $worst 0] < 0} {
    lappend failures [format "%s slack %.3f ns at the %s corner (limit 0)" $label [lindex $worst 0] $corner]
  }
}

# The top's own slack, timed by the partition's view at sign-off, comes
# from the same run's report. It leaves out paths inside the partitions.
set label [dict get {max setup min hold} $limit_check]
puts ""
if {![file exists $run/report.json]} {
  puts "top's own $label slack: none, $run holds no sign-off report"
  lappend failures "no view-based $label slack of the top in $run"
} else {
  set channel [open $run/report.json r]
  set summary [read $channel]
  close $channel
  if {![regexp "\"${label}_slack_func_${extraction}_ns\": (\\S+?),?\n" $summary -> own_slack]} {
    puts "top's own $label slack: not in $run/report.json"
    lappend failures "no ${label}_slack_func_${extraction}_ns in $run/report.json"
  } else {
    puts [format "top's own %s slack %.3f ns (%s), flat %.3f ns, flat minus own %.3f ns" $label $own_slack \
      $run/report.json $flat_slack($limit_check) [expr {$flat_slack($limit_check) - $own_slack}]]
  }
}

# worst endpoints, and the worst path in full beside the report
puts ""
report_checks -path_delay $limit_check -group_path_count 10 -endpoint_path_count 1 -format end
set paths_file $report_dir/flat_timing_${corner}_paths.txt
report_checks -path_delay $limit_check -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $paths_file
puts "worst paths in full: $paths_file"

# functional paths that cross a partition's ports, by engine and direction,
# with the clock, scan and test pins left out
puts ""
puts "engine     direction  setup (ns)  hold (ns)  worst setup path"
foreach engine $engines {
  foreach direction {output input} label {out in} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $engine/*] {
      if {![regexp {/(clk|scan_in|scan_out|scan_en|test_mode)(\[|$)} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set hold [worst_path min -through $pins]
    set setup [worst_path max -through $pins]
    if {$setup eq "" || $hold eq ""} {
      error "no timed path through the $direction ports of $engine"
    }
    puts [format "%-10s %-9s %10.3f %10.3f  %s -> %s" $engine $label [lindex $setup 0] [lindex $hold 0] {*}[lrange $setup 1 2]]
  }
}

# Clock arrival at every flop and macro clock pin, grouped by level. The
# clock skew report reads the raw table.
proc group_of {pin} {
  foreach engine $::engines {
    if {[string first $engine/ $pin] == 0} {
      return $engine
    }
  }
  return top
}

set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach port {A_CLK B_CLK} {
    lappend macro_pins {*}[get_pins -quiet [get_full_name $cell]/$port]
  }
}
set arrival_rows [list "# top $top_netlist $top_spef" "# engine $engine_netlist $engine_spef" \
  "clock group kind pins min_ns max_ns mean_ns"]
puts ""
puts "clock    group        kind    pins   min (ns)  max (ns)  spread (ns)"
foreach clock {clk axi_clk} {
  set sets [list flops [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]]
  if {$clock eq "clk"} {
    lappend sets macros $macro_pins
  }
  foreach {kind pins} $sets {
    array unset latest
    foreach pin $pins {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        error "no clock arrival at $name"
      }
      lappend latest([group_of $name]) $arrival
      lappend latest(all) $arrival
    }
    if {![info exists latest(all)]} {
      error "no $kind on $clock"
    }
    foreach group [concat [lsort [array names latest -glob u_*]] top all] {
      if {![info exists latest($group)]} {
        continue
      }
      set values $latest($group)
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend arrival_rows [format "%s %s %s %d %.4f %.4f %.4f" $clock $group $kind [llength $values] $low $high $mean]
      puts [format "%-8s %-12s %-7s %5d %9.3f %9.3f %11.3f" $clock $group $kind [llength $values] $low $high [expr {$high - $low}]]
    }
  }
}
set channel [open $arrival_file w]
puts $channel [join $arrival_rows \n]
close $channel

puts ""
if {[llength $failures] > 0} {
  puts "flat timing $corner: FAIL [join $failures {, }]"
  exit 1
}
puts "flat timing $corner: PASS, [dict get {max setup min hold} $limit_check] slack at least 0"
