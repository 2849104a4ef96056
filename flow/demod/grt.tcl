set stage_input $::env(FLOW_BUILD)/4_cts.odb
set corners {slow typ fast}
source flow/demod/setup.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl
source flow/demod/route_settings.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_first $margin(setup,route)

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin(setup,route)
# Hold on the global routes reads up to 0.07 ns better at the fast corner
# than after extraction (the history SRAM's write address), so it is
# repaired to 0.1 ns above the routing stage's margin.
repair_timing -hold -hold_margin [expr {$margin(hold,route) + 0.1}]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# ANTENNAS
# Diodes go in on the global routes, so the detailed router starts with
# them in place.
repair_antennas [read_list $tech_dir/cells_antenna.txt] -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt $margin(setup,route)
write_db $build/5_1_grt.odb
