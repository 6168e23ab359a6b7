source flow/common/kit.tcl
set_thread_count 4

set handoff $::env(HANDOFF_DIR)
read_db build/kampar_edt/6_final.odb
kit_refuse_design
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $handoff/kampar_edt.lef
