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
report_stage 5_1_grt_first $margin(setup,grt)

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin(setup,grt)
repair_timing -hold -hold_margin $margin(hold,grt)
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
report_stage 5_1_grt $margin(setup,grt)
write_db $build/5_1_grt.odb
