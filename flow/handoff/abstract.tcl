source flow/common/kit.tcl
set_thread_count 4

read_db build/kampar_edt/6_final.odb
kit_refuse_design
file mkdir build/handoff
write_abstract_lef -bloat_occupied_layers build/handoff/kampar_edt.lef
