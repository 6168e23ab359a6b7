source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

set engine build/kampar_engine
set stack RM_IHPSG13_2P_256x32_c2_bm_bist
set corner $::env(VIEW_CORNER)
array set cell_lib [list slow $kit_cell_lib(slow) typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib fast $kit_cell_lib(fast)]
array set spef [list slow $engine/6_final_slow.spef typ $engine/6_final.spef fast $engine/6_final_fast.spef]
array set macro_lib [list slow [kit_macro_lib $stack slow] typ $kit/lib/${stack}_typ_1p20V_25C.lib fast [kit_macro_lib $stack fast]]

# one corner a session. with several loaded, the fast view takes the slow
# corner's clock to output and hides hold misses at the top.
read_db $engine/6_final.odb
kit_refuse_design
kit_refuse_files [list $cell_lib($corner) $macro_lib($corner)]
read_liberty $cell_lib($corner)
read_liberty $macro_lib($corner)

# the port driving cell is left out, since write_timing_model adds its delay
# to every arc and the top then reads its hold as better than it is
file mkdir $engine/views
set channel [open constraints/kampar_engine.func.sdc r]
set text [read $channel]
close $channel
set views_sdc $engine/views/kampar_engine.views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
close $channel

set ::clock_tree_built 1
flow_timing $views_sdc
set_propagated_clock [all_clocks]
read_spef $spef($corner)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name kampar_engine_$corner -cell_name kampar_engine $engine/kampar_engine_$corner.lib
