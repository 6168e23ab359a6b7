source flow/common/kit.tcl
set_thread_count 8

read_db build/kampar_engine/6_final.odb
kit_refuse_design
write_abstract_lef -bloat_occupied_layers build/kampar_engine/kampar_engine.lef
