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

# Cuts the keep-outs out of a rectangle, in pieces.
proc outside_blockages {box blockages} {
    if {![llength $blockages]} {
        return [list $box]
    }
    lassign $box x0 y0 x1 y1
    set rest [lassign $blockages blockage]
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
        return [outside_blockages $box $rest]
    }
    set pieces {}
    foreach piece [list \
        [list $x0 $y0 $x1 [expr {min($y1, $by0)}]] \
        [list $x0 [expr {max($y0, $by1)}] $x1 $y1] \
        [list $x0 [expr {max($y0, $by0)}] [expr {min($x1, $bx0)}] [expr {min($y1, $by1)}]] \
        [list [expr {max($x0, $bx1)}] [expr {max($y0, $by0)}] $x1 [expr {min($y1, $by1)}]]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            lappend pieces {*}[outside_blockages $piece $rest]
        }
    }
    return $pieces
}

# Reserves part of Metal2 and Metal3 for pin access over the rows alone,
# where cells can stand. Cleared areas, corridors, channels and the
# memories' keep-outs hold no pins, so their tracks stay whole. Returns the
# number of areas reserved.
proc reserve_pin_access {metal2 metal3} {
    set block [ord::get_db_block]
    set_global_routing_layer_adjustment Metal2 0
    set_global_routing_layer_adjustment Metal3 0

    # ROWS
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }

    # KEEP-OUTS
    set keep_outs {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # RESERVATION
    # Rows of one span that abut are joined into one area first.
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {span heights} $row_spans {
        lassign $span x0 x1
        set merged {}
        foreach height [lsort -integer -index 0 $heights] {
            lassign $height y0 y1
            if {[llength $merged] && [lindex $merged end 1] == $y0} {
                lset merged end 1 $y1
            } else {
                lappend merged [list $y0 $y1]
            }
        }
        foreach height $merged {
            foreach piece [outside_blockages [list $x0 [lindex $height 0] $x1 [lindex $height 1]] $keep_outs] {
                set area [lmap value $piece {expr {$value / double($dbu)}}]
                set_global_routing_region_adjustment $area -layer Metal2 -adjustment $metal2
                set_global_routing_region_adjustment $area -layer Metal3 -adjustment $metal3
                incr count
            }
        }
    }
    return $count
}
