# SIGNAL LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 for pin access, and clocks
# keep to Metal3 and above. The partitions' abstracts close every signal
# layer over their outlines, so no top wire crosses a partition.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CAPACITY
# Pin access crowds Metal2 and Metal3 under the rows. Reserving more of the
# lower layers at global route spares the detailed router crowded tiles in
# the north band, where the partitions' buses run to the top column. The
# reservation stands over the rows alone: the band's cleared areas, the
# corridors and the channels hold no pins.
set_global_routing_layer_adjustment Metal2 0
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set row_spans {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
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
        set area [list [expr {$x0 / double($dbu)}] [expr {[lindex $height 0] / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {[lindex $height 1] / double($dbu)}]]
        set_global_routing_region_adjustment $area -layer Metal2 -adjustment 0.65
        set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.5
        incr row_areas
    }
}
puts "routing capacity: Metal2 and Metal3 reserved over $row_areas row areas"
