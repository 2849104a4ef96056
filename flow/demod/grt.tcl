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
set reset_margins [list $margin(setup,grt) $margin(hold,grt)]
release_reset_tree 5_1_grt $reset_synchronizer $reset_margins $reset_margins
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_partition_setup grt -few_cells
repair_hold_scan_apart grt {
    repair_timing -hold -hold_margin $margin(hold,grt)
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# ANTENNAS
# Diodes go in on the global routes, so the detailed router starts with
# them in place. A diode cannot join a marked net, so the reset tree's
# marks are lifted while they go in.
hold_reset_trees $reset_synchronizer 0
repair_antennas [read_list $tech_dir/cells_antenna.txt] -ratio_margin 20
hold_reset_trees $reset_synchronizer
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt $margin(setup,grt)
log_reset_tree_changes 5_1_grt $reset_synchronizer $reset_state
report_reset_trees 5_1_grt $reset_synchronizer
write_db $build/5_1_grt.odb
