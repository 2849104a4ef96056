set stage_input $::env(FLOW_BUILD)/5_1_grt.odb
set corners {slow typ fast}
source flow/demod/setup.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl
source flow/demod/route_settings.tcl

# GUIDES
# The repaired netlist is routed globally once more, with the same
# settings, for the detailed router's guides.
global_route -congestion_report_file $build/reports/5_2_route.congestion.rpt

# DETAILED ROUTE
set top_layer [lindex $signal_layers end]
detailed_route \
    -output_drc $build/reports/5_2_route.drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer \
    -or_seed $::env(FLOW_SEED) \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $build/reports/5_2_route.antenna.rpt

write_db $build/5_2_route.odb
