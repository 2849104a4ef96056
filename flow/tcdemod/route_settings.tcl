# SIGNAL LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 for pin access, and clocks
# keep to Metal3 and above. The partitions' abstracts close every signal
# layer over their outlines, so no top wire crosses a partition.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CAPACITY
# Pin access crowds Metal2 and Metal3 under the rows. Reserving more of the
# lower layers at global route spares the detailed router crowded tiles in
# the north band, where the partitions' buses run to the top column. The
# reservation stands over the rows where cells can stand: the band's
# cleared areas, the corridors, the channels and the memories' keep-outs
# hold no pins.
set_global_routing_layer_adjustment Metal2 0
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set row_spans {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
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

set keep_outs {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_areas 0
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
            set_global_routing_region_adjustment $area -layer Metal2 -adjustment 0.65
            set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.5
            incr row_areas
        }
    }
}
puts "routing capacity: Metal2 and Metal3 reserved over $row_areas row areas"
