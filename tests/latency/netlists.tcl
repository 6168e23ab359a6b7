source flow/report/files.tcl

foreach level {kampar_edt kampar_engine} {
  puts "netlist [level_files $level layout/final.v 6_final.v]"
}
