source flow/common/kit.tcl

set netlist $::env(KIT_TEST_NETLIST)
set extra_lefs [expr {[info exists ::env(KIT_TEST_LEF)] ? $::env(KIT_TEST_LEF) : {}}]
set extra_libs {}
if {[info exists ::env(KIT_TEST_LIB)]} {
  set extra_libs [list slow $::env(KIT_TEST_LIB)]
}

kit_read {RM_IHPSG13_1P_512x64_c2_bm_bist} $extra_lefs $extra_libs
kit_refuse_files [list $netlist]
read_verilog $netlist
link_design kit_probe
kit_refuse_design
puts "kit test: read [llength [[ord::get_db_block] getInsts]] instances"
