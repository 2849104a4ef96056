set stage_input $::env(FLOW_BUILD)/5_1_grt.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl
source flow/tcdemod/route_settings.tcl
set reset_state [reset_tree_state $reset_synchronizer]

# GUIDES
global_route -congestion_report_file $build/reports/5_2_route.congestion.rpt

# DETAILED ROUTE
route_detail 5_2_route
log_reset_tree_changes 5_2_route $reset_synchronizer $reset_state

write_db $build/5_2_route.odb
