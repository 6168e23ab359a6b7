source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

set engine build/kampar_engine
set reports $engine/reports
read_db $engine/5_5_eco.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::clock_tree_built 1
flow_timing constraints/kampar_engine.func.sdc
set_propagated_clock [all_clocks]

flow_check_macros
flow_check_supply
check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.rpt

# database, def and netlist before extraction, which drops the router's patches
write_db $engine/6_final.odb
write_def $engine/6_final.def
write_verilog $engine/6_final.v
write_verilog -include_pwr_gnd $engine/6_final_pwr.v

# timing on extracted parasitics, max at the slow corner and min at the fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx_patterns.rules
write_spef $engine/6_final.spef
flow_corner_spef $engine/6_final.spef
read_spef -corner slow $engine/6_final_slow.spef
read_spef -corner fast $engine/6_final_fast.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/6_final_hold.rpt
report_clock_skew
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "finish: slow corner setup WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "finish: fast corner hold WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
save_image -width 800 $reports/6_final.png
