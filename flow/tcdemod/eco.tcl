set stage_input $::env(FLOW_BUILD)/5_2_route.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/tcdemod/route_settings.tcl

# EXTRACTED TIMING
# The routed layout is timed as sign-off times it, with extracted
# parasitics at each corner, and repaired against the routing margins.
extract_corners 5_3_eco_before $corners
report_stage 5_3_eco_before $margin(setup,route)
report_top_corners 5_3_eco_before
report_clock_pairs 5_3_eco_before

# RESET TREES
report_reset_trees 5_3_eco_before $reset_synchronizer
release_reset_tree 5_3_eco $reset_synchronizer \
    [list $margin(setup,route,own) $margin(hold,route,own)] [list $margin(setup,route,boundary) $margin(hold,route,boundary)]
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR
set before [instance_places]
global_route -start_incremental
repair_top_setup route $func_sdc
repair_timing -hold -hold_margin $margin(hold,route)
# Hold repair can leave a new buffer over the kit's fanout limit of 8, and
# the buffering that mends it can take back some hold slack.
repair_design
repair_timing -hold -hold_margin $margin(hold,route)

# ROUTE THE CHANGED NETS
route_changes 5_3_eco $before
log_reset_tree_changes 5_3_eco $reset_synchronizer $reset_state
hold_reset_trees $reset_synchronizer

write_db $build/5_3_eco.odb
