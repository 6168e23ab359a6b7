package require json
source flow/common/kit.tcl

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set handoff [file normalize [expr {[info exists ::env(REPORT_HANDOFF)] ? $::env(REPORT_HANDOFF) : "build/handoff"}]]
set build [expr {[info exists ::env(REPORT_BUILD)] ? $::env(REPORT_BUILD) : "build"}]
set bound 0.002
if {$level ni {kampar_edt kampar_engine} || $mode ni {func shift} || $corner ni {slow typ fast}} {
  error "unknown level, mode or corner: $level $mode $corner"
}

# hand-off files of the level, mode and corner
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macro [dict get {kampar_engine RM_IHPSG13_2P_256x32_c2_bm_bist kampar_edt RM_IHPSG13_1P_512x64_c2_bm_bist} $level]
set sdc $handoff/$level.$mode.$corner.sdc
set netlist $handoff/$level.v
set spef $handoff/$level[dict get {slow _slow typ "" fast _fast} $corner].spef
set libs [list $kit/lib/sg13g2_stdcell_$extraction.lib $kit/lib/${macro}_$macro_corner.lib]
if {$level eq "kampar_edt"} {
  lappend libs $handoff/kampar_engine_$corner.lib
}
set report_json $build/signoff/$level/report.json

puts "hand-off constraints, $level $mode, $corner corner"
puts "  constraints  $sdc"
puts "  netlist      $netlist"
puts "  parasitics   $spef"
puts "  liberty      [join $libs "\n               "]"
puts "  sign-off     $report_json"
foreach file [concat [list $sdc $netlist $spef $report_json] $libs] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# sign-off's worst slacks of the mode at this corner
set channel [open $report_json r]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach check {setup hold} {
  set name ${check}_slack_${mode}_${extraction}_ns
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    error "no figure $name in $report_json"
  }
  set signoff_slack($check) [dict get $figures $name]
}

# a hand-off file that reads with a warning fails
set refused {}
proc read_clean {file command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[llength $::refused] > 0} {
    error "$file: the constraints read a file that is not in the hand-off: [join $::refused {, }]"
  }
  if {$status} {
    error "$file: $message"
  }
  if {[regexp -line {^.*Warning.*$} $log line]} {
    error "$file: $line"
  }
}

kit_refuse_files [concat $libs [list $netlist]]
foreach lib $libs {
  read_liberty $lib
}
read_clean $netlist [list read_verilog $netlist]
read_clean $netlist [list link_design $level]
read_clean $spef [list read_spef $spef]

# From here the session reads the hand-off's constraints and nothing else.
# A constraint file that sources a helper or opens a file outside the
# hand-off stops the session, as it would stop a chip team's timer.
rename source ""
proc source {args} {
  error "source $args: the constraints read a file that is not in the hand-off"
}
rename exec ""
# The timer's SDC reader opens a nested file inside a catch of its own, so
# a refusal is also kept for the report.
rename open open_file
proc open {file args} {
  if {[string first $::handoff/ [file normalize $file]] != 0} {
    lappend ::refused $file
    error "open $file: the constraints read a file that is not in the hand-off"
  }
  open_file $file {*}$args
}
foreach command {read_liberty read_verilog read_spef read_sdf link_design set_cmd_units} {
  rename $command ""
  proc $command {args} "error \"$command \$args: the constraints may not load or relink the design\""
}

read_clean $sdc [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# worst slacks against sign-off's
set failures {}
puts ""
puts "check   hand-off (ns)  sign-off (ns)  difference (ns)  worst endpoint"
foreach check {setup hold} side {max min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no constrained $check path"
  }
  set endpoint ""
  set nearest ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$nearest eq "" || [get_property $path slack] < $nearest} {
      set nearest [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  set difference [expr {$slack - $signoff_slack($check)}]
  puts [format "%-6s %14.4f %14.4f %16.4f  %s" $check $slack $signoff_slack($check) $difference $endpoint]
  if {abs($difference) > $bound} {
    lappend failures [format "%s slack %.4f ns, sign-off %.4f ns" $check $slack $signoff_slack($check)]
  }
}

puts ""
if {[llength $failures] > 0} {
  puts "hand-off sdc $level.$mode.$corner: FAIL [join $failures {, }], over $bound ns apart"
  exit 1
}
puts "hand-off sdc $level.$mode.$corner: PASS setup and hold within $bound ns of sign-off"
