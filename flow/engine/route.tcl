source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

set reports build/kampar_engine/reports
read_db build/kampar_engine/5_2_grt.odb
kit_refuse_design
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "route: 5_2_grt.odb holds no global route"
}

# filler ahead of the router, so that it sees the rows as they will be built.
# decap cells are left out because they break Metal1 spacing (M1.b) in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
flow_check_supply

set route_args [list -output_drc $reports/5_3_route_drc.rpt -output_maze build/kampar_engine/5_3_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# antennas left by the router. diodes need free sites, so the filler is
# taken out around each round and put back before the wires are finished.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}

check_antennas -report_file $reports/5_3_route_antennas.rpt
write_db build/kampar_engine/5_3_route.odb
