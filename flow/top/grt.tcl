source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
source flow/top/constraints.tcl
source flow/top/repair.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set sdc constraints/kampar_edt.func.sdc
read_db $top_dir/4_1_cts.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
top_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The same fifth of every layer is held back as at placement. The spine does
# not fit with the larger reserves on Metal2 and Metal3 that speed up
# detailed routing elsewhere.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.2
}

# The partition's abstract carries each pin's antenna gate and diffusion
# area, so the repair below sees the wires that the top adds to its pins. In
# run top-4 a diode beside every partition input and every gate that a
# partition drives took 1,596 diodes.
check_placement -verbose

# first route, then repair on its parasitics
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
top_sdc $sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design -max_wire_length 1200 -slew_margin 20 -cap_margin 20

# Buffers that repair put over a partition are up to 340 um from the nearest
# row, beyond the reach of the legalizer that timing repair runs inside
# (DPL-0036), so they are legalized first.
detailed_placement -max_displacement {1000 600}
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports {test_mode scan_en}]
top_repair_hold 0.03 0.1
top_repair_macro_slew RM_IHPSG13_1P_512x64_c2_bm_bist 0.55
global_connect
# buffers that repair put over a partition are 340 um from the nearest row
detailed_placement -max_displacement {1000 600}
global_route -end_incremental -allow_congestion

# the repaired netlist is routed again from the start
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_grt_congestion.rpt
set route_log [utl::teeStringEnd]

# antennas, the partitions' pins included
# A margin of 10% left 126 nets over the rule after detailed routing, and
# each round of repair there costs a full route of the die (25 to 35 min).
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.rpt
flow_check_supply
flow_check_macros

# report
# The router writes its congestion report only where cells overflow, so the
# total is read from its summary table.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "grt: the router printed no congestion summary"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
flow_check_constrained $reports/5_1_grt_check_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
top_report_stage global_route
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "grt: slow corner setup WNS %.3f ns, TNS %.3f ns (scan_en and test_mode free)" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "grt: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "grt: functional mode, slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
unset_case_analysis [get_ports {test_mode scan_en}]
puts "grt: total overflow $overflow"

write_guides $top_dir/5_1_grt.guide
write_db $top_dir/5_1_grt.odb
if {$overflow > 0} {
  error "grt: total overflow $overflow, see $reports/5_1_grt_congestion.rpt"
}
