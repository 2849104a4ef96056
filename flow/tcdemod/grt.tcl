set stage_input $::env(FLOW_BUILD)/4_cts.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl
source flow/lib/top_antenna.tcl
source flow/tcdemod/route_settings.tcl

# PARTITION EDGES
# Diodes beside the partitions' inputs and the gates that they drive stand
# in for the antenna areas that the abstracts leave out. A diode cannot
# join a marked net, so the reset trees' marks are lifted while diodes go
# in, here and at the antenna repair.
set diode [read_list $tech_dir/cells_antenna.txt]
hold_reset_trees $reset_synchronizer 0
puts "antenna: [protect_block_pins $partition_master $diode] diodes at the partition edges"
hold_reset_trees $reset_synchronizer
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_first $margin(setup,grt)
report_top_corners 5_1_grt_first

# RESET TREES
release_reset_tree 5_1_grt $reset_synchronizer \
    [list $margin(setup,grt,own) $margin(hold,grt,own)] [list $margin(setup,grt,boundary) $margin(hold,grt,boundary)]
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_top_setup grt $func_sdc
repair_hold_scan_apart grt {
    repair_top_hold grt $func_sdc
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# ANTENNAS
hold_reset_trees $reset_synchronizer 0
repair_antennas $diode -ratio_margin 20
hold_reset_trees $reset_synchronizer
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt $margin(setup,grt)
report_top_corners 5_1_grt
report_top_clocks 5_1_grt
log_reset_tree_changes 5_1_grt $reset_synchronizer $reset_state
report_reset_trees 5_1_grt $reset_synchronizer
write_db $build/5_1_grt.odb
