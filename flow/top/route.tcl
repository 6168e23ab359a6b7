source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 4

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
read_db $top_dir/5_1_grt.odb
kit_refuse_design
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global route"
}

# Filler goes in ahead of the router, so that it sees the rows as they will
# be built. Decap cells are left out because they break Metal1 spacing
# (M1.b) in this kit.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
flow_check_supply

set route_args [list -output_drc $reports/5_2_route_drc.rpt -output_maze $top_dir/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
write_db $top_dir/5_2_route_first.odb

# Antennas left by the router. Diodes need free sites, so the filler is
# taken out around each round and put back before the wires are finished.
# Each round reroutes most of the die, so the count of rounds can be lowered
# from make (TOP_ANTENNA_ROUNDS) when a run has no time for them.
set antenna_rounds 3
if {[info exists ::env(TOP_ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(TOP_ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}

check_antennas -report_file $reports/5_2_route_antennas.rpt
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set channel [open $reports/5_2_route_drc.rpt r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "route: $markers router markers, [check_antennas] antenna violations"
write_db $top_dir/5_2_route.odb
