source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
source flow/top/constraints.tcl
source flow/top/eco_lib.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
read_db $top_dir/5_4_eco.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
set block [ord::get_db_block]

flow_check_macros
flow_check_supply
check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.rpt
top_report_stage final
lassign [eco_hold_cells] hold_count hold_area
puts [format "finish: %d hold cells, %.0f um2" $hold_count $hold_area]

# database, def and netlist before extraction, which drops the router's patches
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v
write_verilog -include_pwr_gnd $top_dir/6_final_pwr.v

# timing on extracted parasitics, max at the slow corner and min at the fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx_patterns.rules
write_spef $top_dir/6_final.spef
flow_corner_spef $top_dir/6_final.spef
top_timing constraints/kampar_edt.func.sdc {
  read_spef -corner slow $top_dir/6_final_slow.spef
  read_spef -corner fast $top_dir/6_final_fast.spef
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc final_slack {label} {
  puts [format "finish: %s, slow setup WNS %.3f ns TNS %.3f ns, fast setup WNS %.3f ns, slow hold WNS %.3f ns, fast hold WNS %.3f ns TNS %.3f ns" \
    $label \
    [expr {1e9 * [sta::worst_slack_scene $::slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $::slow max]}] \
    [expr {1e9 * [sta::worst_slack_scene $::fast max]}] [expr {1e9 * [sta::worst_slack_scene $::slow min]}] \
    [expr {1e9 * [sta::worst_slack_scene $::fast min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $::fast min]}]]
}

# functional mode as sign-off reads it, then with the scan controls free
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
sta::redirect_file_begin $reports/6_final_clock.txt
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -digits 3
sta::redirect_file_end
final_slack "functional mode"
set delay_cells [eco_delay_cells_under 0.1]
puts "finish: [llength $delay_cells] delay cells on functional paths under 0.1 ns of setup at the slow corner [lrange $delay_cells 0 4]"
unset_case_analysis [get_ports {test_mode scan_en}]
final_slack "scan controls free"
report_design_area

# layout picture without the power grid, which is taken out of this session
# only, after the database is written
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 1200 $reports/6_final.png
