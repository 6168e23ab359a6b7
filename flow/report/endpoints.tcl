# Writes the worst slack of every constrained endpoint in one scene, a line
# each: the pin or port by its full name, the check kind and the slack in ns,
# tab separated, then "end" and the count, so that a cut file is seen.
proc report_endpoint_slacks {file scene side} {
  if {$side ni {max min}} {
    error "report_endpoint_slacks: side $side, max or min"
  }
  set worst [dict create]
  set ends [sta::find_timing_paths -path_delay $side -scenes $scene \
    -group_path_count 100000000 -endpoint_path_count 1]

  # an endpoint can close paths of more than one group
  foreach end $ends {
    set name [sta::get_full_name [$end pin]]
    set slack [expr {1e9 * [$end slack]}]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list [$end check_role] $slack]
    }
  }

  set channel [open $file w]
  foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] kind slack
    puts $channel [format "%s\t%s\t%.6f" $name $kind $slack]
  }
  puts $channel "end\t[dict size $worst]"
  close $channel
  return [dict size $worst]
}
