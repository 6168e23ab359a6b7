source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/region.tcl
set_thread_count 8

set reports build/kampar_engine/reports
read_db build/kampar_engine/5_1_cts.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::clock_tree_built 1
flow_timing constraints/kampar_engine.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity held back on the crowded lower layers, where the cells' pins are
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_iterations 50 -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair on the routed estimate
global_route -start_incremental
# half the kit's 2.5 ns slew limit, because a weak gate on a long routed net
# from the stack macro's read data came out 0.9 ns late once extracted
repair_design -slew_margin 50 -cap_margin 20
# no buffer removal: taking a net out inside the incremental route stopped
# the first release 1.2 run with GRT-0228 (edge usage 65535)
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
global_connect
region_adopt build_loop
detailed_placement
global_route -end_incremental -allow_congestion

# the incremental router gives up on congestion that a full route clears,
# so the repaired netlist is routed again from the start
global_route -congestion_iterations 50 -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose

# antennas
repair_antennas -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_2_grt_antennas.rpt
flow_check_supply

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_2_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_2_grt_hold.rpt
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "grt: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "grt: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]

write_guides build/kampar_engine/5_2_grt.guide
write_db build/kampar_engine/5_2_grt.odb
