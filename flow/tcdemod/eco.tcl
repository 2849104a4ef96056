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
extract_corners 5_3_eco $corners
report_stage 5_3_eco_before $margin(setup,route)
report_top_corners 5_3_eco_before
report_clock_pairs 5_3_eco_before

# REPAIR
set before [instance_places]
global_route -start_incremental
repair_timing -setup -setup_margin $margin(setup,route)
repair_timing -hold -hold_margin $margin(hold,route)
# Hold repair can leave a new buffer over the kit's fanout limit of 8, and
# the buffering that mends it can take back some hold slack.
repair_design
repair_timing -hold -hold_margin $margin(hold,route)
detailed_placement
global_connect
report_changes 5_3_eco $before
puts "eco: [clear_changed_wires $before] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco.congestion.rpt

# DETAILED ROUTE
set top_layer [lindex $signal_layers end]
detailed_route \
    -output_drc $build/reports/5_3_eco.drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer \
    -or_seed $::env(FLOW_SEED) \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $build/reports/5_3_eco.antenna.rpt
check_placement -verbose

write_db $build/5_3_eco.odb
