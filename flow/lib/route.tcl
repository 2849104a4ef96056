# The gate nearest its cumulative metal antenna limit, as {share ratio
# allowed pin layer}, from the router's own full report. That report is
# deleted once read, because it runs to over 100 MB on a partition.
proc worst_antenna_gate {file} {
    check_antennas -verbose -report_file $file
    set worst {0 0 0 {} {}}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^Cumulative area ratio:\s+(\S+)} $line -> ratio]} continue
        if {[regexp {^Required ratio:\s+(\S+) \(Cumulative area\)} $line -> allowed]
            && $allowed > 0 && $ratio / $allowed > [lindex $worst 0]} {
            set worst [list [expr {$ratio / $allowed}] $ratio $allowed $pin $layer]
        }
    }
    close $channel
    file delete $file
    return $worst
}

proc log_antenna_gate {step worst} {
    lassign $worst share ratio allowed pin layer
    puts [format "antenna: %s, worst gate %s on %s at %.1f of %.0f (%.1f%%)" $step $pin $layer $ratio $allowed [expr {100 * $share}]]
}

# Routes in detail on the signal layers, then repairs and checks antennas,
# with the stage's reports named after it.
proc route_detail {stage} {
    global build signal_layers tech_dir reset_synchronizer
    set options [list \
        -output_drc $build/reports/$stage.drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex $signal_layers end] \
        -or_seed $::env(FLOW_SEED) \
        -droute_end_iter 64 \
        -verbose 1]
    detailed_route {*}$options

    # ANTENNAS
    # The router cures antennas only up to the kit's limit, and the repair
    # at global route leaves to it every gate that a bridge can cure, so
    # the margin is lost there. The detailed wiring is repaired against
    # the margin, with bridges or else diodes, and routed again.
    set margin 20
    set share [expr {1 - $margin / 100.0}]
    set diode [read_list $tech_dir/cells_antenna.txt]
    set worst [worst_antenna_gate $build/reports/$stage.antenna_all.rpt]
    log_antenna_gate "detailed route" $worst
    for {set round 1} {$round <= 3 && [lindex $worst 0] > $share} {incr round} {
        hold_reset_trees $reset_synchronizer 0
        repair_antennas $diode -ratio_margin $margin
        hold_reset_trees $reset_synchronizer
        global_connect
        check_placement -verbose
        detailed_route {*}$options
        set worst [worst_antenna_gate $build/reports/$stage.antenna_all.rpt]
        log_antenna_gate "repair $round" $worst
    }
    if {[lindex $worst 0] > $share} {
        puts "antenna: the margin of $margin% is not held after three repairs"
    }
    check_antennas -report_file $build/reports/$stage.antenna.rpt
}
