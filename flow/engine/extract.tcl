source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

# the extractor drops the router's patches from the wires it reads, so the
# repair that follows takes these parasitics and the routed database afresh
set engine build/kampar_engine
set stem $::env(EXTRACT_STAGE)
read_db $engine/$stem.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::clock_tree_built 1
flow_timing constraints/kampar_engine.func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/rcx_patterns.rules
write_spef $engine/$stem.spef
flow_corner_spef $engine/$stem.spef
