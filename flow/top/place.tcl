source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/report.tcl
set_thread_count 4

# slow corner only, partition by its timing view
set kit_corners slow
set top_dir $::env(TOP_DIR)
read_db $top_dir/2_2_pdn.odb
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW)]
flow_read_sdc constraints/kampar_edt.func.sdc
# The flow leaves test_mode and scan_en free, so that scan shift paths are
# timed with the functional ones and get hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
source build/kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.2
}

# Global placement. The top's own logic fills about a seventh of the free
# core, so a low target density spreads it along the channels instead of
# packing it against the macro pins. Routability-driven placement moves it
# out of the spine's mouths, which the crossing nets need.
global_placement -density 0.45 -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect
source flow/top/scan_stitch.tcl
flow_check_macros
flow_check_supply
estimate_parasitics -placement
flow_check_constrained $top_dir/reports/3_1_check_setup.rpt
top_report_stage global_place
write_db $top_dir/3_1_global_place.odb

# electrical repair of the placed netlist, stitched chains included
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
global_connect
top_report_stage repair_design
write_db $top_dir/3_2_repair_design.odb

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
detailed_placement

# Repair buffers that landed over a partition or macro were moved up to
# 500 um by legalization, so the nets they served are repaired once more.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose
flow_check_macros
flow_check_supply
flow_check_grid {VDD VSS}
top_report_stage detail_place
write_db $top_dir/3_3_detail_place.odb
