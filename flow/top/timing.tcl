source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

# one corner in this session, so the partition's view keeps its own arcs
set kit_corners slow
set top_dir $::env(TOP_DIR)
read_db $top_dir/3_3_detail_place.odb
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW)]
flow_read_sdc constraints/kampar_edt.func.sdc
source build/kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# Clocks are ideal until the tree is built. The SDC carries the 5% derates
# and the 0.25 ns setup uncertainty.
sta::redirect_file_begin $top_dir/reports/timing_place_slow.txt
report_clock_properties
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3
sta::redirect_file_end
puts [format "timing: slow corner WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
