source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set_thread_count 8

set reports build/kampar_engine/reports
file mkdir $reports
read_db build/kampar_engine/3_pdn.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
flow_timing constraints/kampar_engine.func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# build loop region, a trial that placement has not kept (run engine-21)
if {[info exists ::env(LOOP_REGION)]} {
  source flow/engine/loop_region.tcl
}

# timing-driven placement keeps the buffers of its trial repair, and they need
# their supplies. without them the partition came out 1.4 ns worse after
# timing repair.
global_placement -timing_driven -routability_driven -density 0.75 -pad_left 1 -pad_right 1
global_connect

# four chains (kampar_pkg::EngineScanChains), one on each scan port pair
set chains 4
if {[llength [get_ports scan_in*]] != $chains} {
  error "scan: the rtl has [llength [get_ports scan_in*]] scan inputs, the flow stitches $chains chains"
}
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
scan_stitch $scan_in $scan_out 1000

flow_check_macros
flow_check_supply
estimate_parasitics -placement
flow_check_constrained $reports/4_gpl_check_setup.rpt
report_worst_slack -max
report_tns

write_db build/kampar_engine/4_gpl.odb
