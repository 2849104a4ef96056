set stage_input $::env(FLOW_BUILD)/5_2_route.odb
set corners {slow typ fast}
source flow/demod/setup.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl
source flow/demod/route_settings.tcl

# EXTRACTED TIMING
# The routed layout is timed as sign-off times it, with extracted
# parasitics at each corner, and repaired against the routing margins.
extract_corners 5_3_eco_before $corners
report_stage 5_3_eco_before $margin(setup,route)
report_corners 5_3_eco_before
report_sram_paths 5_3_eco_before [sram_instances]

# RESET TREE
# The routed tree's timing is that of the detailed route.
report_reset_trees 5_3_eco_before $reset_synchronizer
set reset_margins [list $margin(setup,route) $margin(hold,route)]
release_reset_tree 5_3_eco $reset_synchronizer $reset_margins $reset_margins
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR
set before [instance_places]
global_route -start_incremental
repair_design
repair_partition_setup route
repair_timing -hold -hold_margin $margin(hold,route)

# ROUTE THE CHANGED NETS
route_changes 5_3_eco $before
log_reset_tree_changes 5_3_eco $reset_synchronizer $reset_state
hold_reset_trees $reset_synchronizer
write_db $build/5_3_eco.odb

# REPAIRED TIMING
# Extracted again after the database is written, because extraction drops
# the router's patches.
extract_corners 5_3_eco $corners
report_stage 5_3_eco $margin(setup,route)
report_corners 5_3_eco
report_reset_trees 5_3_eco $reset_synchronizer
