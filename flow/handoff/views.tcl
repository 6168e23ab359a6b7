source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

set top build/kampar_edt
set handoff $::env(HANDOFF_DIR)
set buffer RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
array set cell_lib [list slow $kit_cell_lib(slow) typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib fast $kit_cell_lib(fast)]
array set macro_lib [list slow [kit_macro_lib $buffer slow] typ $kit/lib/${buffer}_typ_1p20V_25C.lib fast [kit_macro_lib $buffer fast]]
set engine_lib build/kampar_engine/kampar_engine_$corner.lib
array set spef [list slow $top/6_final_slow.spef typ $top/6_final.spef fast $top/6_final_fast.spef]

# one corner a session, as for the partition
read_db $top/6_final.odb
kit_refuse_design
kit_refuse_files [list $cell_lib($corner) $macro_lib($corner) $engine_lib]
read_liberty $cell_lib($corner)
read_liberty $macro_lib($corner)
read_liberty $engine_lib

# port driving cells left out, since write_timing_model adds their delay to
# every arc
file mkdir $top/views $handoff
set channel [open constraints/kampar_edt.func.sdc r]
set text [read $channel]
close $channel
set views_sdc $top/views/kampar_edt.views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
close $channel

source flow/top/constraints.tcl
top_timing $views_sdc {read_spef $spef($corner)}

# functional mode, as the constraints give it; the flow frees scan controls
set_case_analysis 0 [get_ports {test_mode scan_en}]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name kampar_edt_$corner -cell_name kampar_edt $handoff/kampar_edt_$corner.lib
