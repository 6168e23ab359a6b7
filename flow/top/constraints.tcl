# Reads the functional constraints once the tree is built. The port budgets
# count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so wire parasitics come first: read before them in
# release 1.2, the reference register stood 0.11 ns from sign-off's and the
# flow read the top's worst input path 0.11 ns better than sign-off did.
# axi_clk is a clock generated from clk on its own port, with no path from
# clk inside the block, so the timer warns (STA-1062) when it propagates the
# clocks and takes a zero source latency, which is what the port skew budget
# assumes. That warning is accepted, every other one stops the flow as in
# flow_read_sdc.
proc top_timing {sdc {parasitics ""}} {
  top_rc
  uplevel 1 $parasitics
  top_sdc $sdc
}

proc top_rc {} {
  source build/kit/setRC.tcl
  flow_corner_rc
}

proc top_sdc {sdc} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error "sdc: $sdc: $message"
  }
  foreach {line kind} [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $log] {
    if {![string match {*STA-1062* generated clock axi_clk source pin axi_clk missing paths from master clock clk.} $line]} {
      error "sdc: $sdc: $line"
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_propagated_clock [all_clocks]
  top_reference_report
}

# With several corners loaded, one register serves as the reference at every
# corner, where sign-off picks one for each. Its distance from each corner's
# mean bounds the difference that this makes to a port path.
proc top_reference_report {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin_name
    set pin $::clock_arrival::chosen($key)
    set means [lindex [::clock_arrival::measure $clock] 2]
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets {}
    dict for {corner mean} $means {
      lappend offsets [format "%s %+.3f" $corner [expr {1e9 * ([dict get $rising $corner] - $mean)}]]
    }
    puts "timing: $clock reference $pin_name, from the mean [join $offsets {, }] ns"
  }
}
