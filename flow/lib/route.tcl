# Routes in detail on the signal layers and checks antennas, with the
# stage's reports named after it.
proc route_detail {stage} {
    global build signal_layers
    detailed_route \
        -output_drc $build/reports/$stage.drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex $signal_layers end] \
        -or_seed $::env(FLOW_SEED) \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $build/reports/$stage.antenna.rpt
}
