source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/top/constraints.tcl
set_thread_count 4

# the extractor drops the router's patches from the wires it reads, so the
# repair that follows reads these parasitics and the routed database afresh
set top_dir $::env(TOP_DIR)
set stem $::env(EXTRACT_STAGE)
read_db $top_dir/$stem.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_1P_512x64_c2_bm_bist} [list slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
top_timing constraints/kampar_edt.func.sdc

# the repair also times the typical corner, on the extraction unscaled
dict set flow_extraction_scale typ 1.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx_patterns.rules
write_spef $top_dir/$stem.spef
flow_corner_spef $top_dir/$stem.spef
