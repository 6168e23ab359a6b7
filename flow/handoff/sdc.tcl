source flow/common/kit.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set effective_sdc $::env(HANDOFF_EFFECTIVE_SDC)
set written $handoff/$level.$mode.$corner.sdc
file delete $written

# liberty of the one corner, and for the top the partition's view of it
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macro [dict get {kampar_engine RM_IHPSG13_2P_256x32_c2_bm_bist kampar_edt RM_IHPSG13_1P_512x64_c2_bm_bist} $level]
set libs [list $kit/lib/sg13g2_stdcell_$cell_corner.lib $kit/lib/${macro}_$macro_corner.lib]
if {$level eq "kampar_edt"} {
  lappend libs $handoff/kampar_engine_$corner.lib
}
set netlist $handoff/$level.v
foreach file [concat $libs [list $netlist $effective_sdc]] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
kit_refuse_files [concat $libs [list $netlist]]

puts "hand-off constraints $written"
puts "  from      $effective_sdc"
puts "  netlist   $netlist"
puts "  liberty   [join $libs "\n            "]"

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# The file is written in the units of the kit's Liberty and says so, so a
# timer whose library has other units warns instead of misreading loads.
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
foreach {quantity unit} {time 1ns capacitance 1pF resistance 1kohm} {
  if {![regexp -line "^\\s*$quantity $unit\$" $units]} {
    error "the Liberty's $quantity unit is not $unit:\n$units"
  }
}

# sign-off writes its constraints in ns, fF and kohm
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $effective_sdc
set_cmd_units -time ns -capacitance pF -resistance kohm
write_sdc -no_timestamp -digits 6 $written.raw

set channel [open $written.raw r]
set text [read $channel]
close $channel
file delete $written.raw
set text [regsub -line {^current_design .*$} $text "&\nset_units -time ns -capacitance pF -resistance kOhm"]

# the file must stand alone: no command that reads another file, no path
if {![regexp -line {^set_units -time ns -capacitance pF -resistance kOhm$} $text]} {
  error "$written: no set_units line after current_design"
}
if {[regexp -line {^.*(^|[\[;])\s*(source|read_sdc|include|read_liberty|read_verilog|read_spef|exec|open)\s.*$} $text line]} {
  error "$written reads another file: $line"
}
if {[regexp -line {^.*[\s\{\["](/|~/|\.\.?/)[^\s\}\]"]*.*$} $text line]} {
  error "$written names a path: $line"
}
foreach {label pattern} {clocks {^create_clock } "port delays" {^set_(input|output)_delay }} {
  if {![regexp -line $pattern $text]} {
    error "$written holds no $label"
  }
}

set channel [open $written w]
puts -nonewline $channel $text
close $channel
puts "  written   [llength [split $text \n]] lines, units ns, pF and kohm"
