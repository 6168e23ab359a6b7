source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

set reports build/kampar_engine/reports
set sdc constraints/kampar_engine.func.sdc
read_db build/kampar_engine/5_place.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
flow_timing $sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock tree
# the kit's fanout limit of 8 binds clock nets too, so leaves are clustered by
# at most 8 sinks and the root is buffered every 100 um. the builder stops
# with CTS-0118 when it looks for its dummy load inverter in this database,
# so dummy loads are left out.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
global_connect
set_propagated_clock [all_clocks]
detailed_placement

# port delays now count from the built tree's mean arrival
set ::clock_tree_built 1
flow_timing $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup first, then hold at the fast corner with a small margin
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
global_connect

detailed_placement
check_placement -verbose
flow_check_macros
flow_check_supply

estimate_parasitics -placement
flow_check_constrained $reports/5_1_cts_check_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_1_cts_hold.rpt
report_clock_skew
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "cts: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "cts: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]

write_db build/kampar_engine/5_1_cts.odb
