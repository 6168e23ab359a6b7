set build [expr {[info exists ::env(REPORT_BUILD)] ? $::env(REPORT_BUILD) : "build"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/report"}]
file mkdir $report_dir

# The files of the newest finished sign-off run of a level that holds them
# all, else the flow's own final files. A level with neither is not routed
# yet. An early run exports its placed database too, so it is never taken,
# and a run still going has no report.json yet.
proc level_files {level run_files flow_files} {
  global build
  set runs {}
  foreach run [glob -nocomplain -type d $build/signoff/$level $build/signoff/$level.*] {
    if {[string match *.early $run]} {
      continue
    }
    set paths [lmap file $run_files {file join $run $file}]
    if {[file exists $run/report.json] && 0 ni [lmap path $paths {file exists $path}]} {
      lappend runs [list [file mtime [lindex $paths 0]] $paths]
    }
  }
  if {[llength $runs] > 0} {
    return [lindex [lsort -integer -index 0 -decreasing $runs] 0 1]
  }
  set paths [lmap file $flow_files {file join $build $level $file}]
  if {0 ni [lmap path $paths {file exists $path}]} {
    return $paths
  }
  error "the routed $level is missing: no finished sign-off run $build/signoff/$level* with [join $run_files { and }],\
    and no [join $paths { and }]"
}
