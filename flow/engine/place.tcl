source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/region.tcl
set_thread_count 8

set reports build/kampar_engine/reports
read_db build/kampar_engine/4_gpl.odb
kit_refuse_design
kit_read_liberty {RM_IHPSG13_2P_256x32_c2_bm_bist}
flow_timing constraints/kampar_engine.func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# port buffers, slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

region_adopt build_loop
detailed_placement

# setup repair, aiming 0.2 ns past zero to leave room for legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2

# repair strings buf_1 rebuffers in series on some side paths and then fails
# on them. the chains are taken out and those paths resized instead.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]]
  foreach iterm $neighbours {
    set other [$iterm getInst]
    if {$other ne $inst && [string match rebuffer* [$other getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
puts "place: [llength $chained] chained rebuffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap
global_connect

# legalize
region_adopt build_loop
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
flow_check_macros
flow_check_supply

# slow corner, with derates and uncertainty from the sdc
estimate_parasitics -placement
flow_check_constrained $reports/5_place_check_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/5_place_setup.rpt
report_checks -path_delay max -scenes slow
report_worst_slack -max
report_tns
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "place: $cells placed cells"
set slow [sta::find_scene slow]
puts [format "place: slow corner WNS %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]

save_image -width 800 $reports/5_place.png
write_db build/kampar_engine/5_place.odb
