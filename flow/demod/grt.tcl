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

# RESET TREE
set reset_roots [reset_tree_roots $reset_synchronizer]
release_reset_tree 5_1_grt $reset_roots $margin(setup,grt) $margin(hold,grt)
set reset_state [reset_tree_state $reset_roots]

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
log_reset_tree_changes 5_1_grt $reset_roots $reset_state
hold_reset_trees $reset_roots
report_reset_trees 5_1_grt $reset_roots
write_db $build/5_1_grt.odb
