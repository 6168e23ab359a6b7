source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8

read_db build/kampar_engine/2_floorplan.odb
kit_refuse_design

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, joined by via stacks. the
# TopMetal1 straps are the partition's supply pins, which the top joins from
# TopMetal2. Metal5 stays free for signals outside the macros, since its
# straps would run parallel to the rails and could not reach them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# stack macros: their supply pins (VDD!, VDDARRAY!, VSS!) run north-south on
# Metal4 across the whole macro, so east-west Metal5 straps cross every one of
# them and join the TopMetal1 straps above.
define_pdn_grid -name stack -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid stack -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid stack -layers {Metal4 Metal5}
add_pdn_connect -grid stack -layers {Metal5 TopMetal1}

pdngen

flow_check_supply
flow_check_grid {VDD VSS}
flow_check_macros

write_db build/kampar_engine/3_pdn.odb
