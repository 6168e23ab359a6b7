# Reads the functional constraints once the tree is built. axi_clk is a clock
# generated from clk on its own port, with no path from clk inside the block,
# so the timer warns (STA-1062) when it propagates the clocks and takes a zero
# source latency, which is what the port skew budget assumes. That warning
# is accepted, every other one stops the flow as in flow_read_sdc.
proc top_timing {sdc} {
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
  source build/kit/setRC.tcl
  flow_corner_rc
  set_propagated_clock [all_clocks]
}
