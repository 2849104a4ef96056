# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TOP GRID
# TopMetal1 runs north to south and TopMetal2 east to west over the whole
# strip. The TopMetal2 pitch is chosen so that one pair of straps lies inside
# each band, because the band rows are cut off from the column by the
# partitions and reach the grid only there. Offsets count from the core.
set strap_width 2.2
set strap_spacing 2.0
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set south_pair [expr {($south_band - $pair_height) / 2}]
set north_pair [expr {$north_band_y - $edge_y + ($north_band - $pair_height) / 2}]
set pair_count [expr {round(($north_pair - $south_pair) / 75.6)}]
set horizontal_pitch [format %.2f [expr {($north_pair - $south_pair) / $pair_count}]]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $horizontal_pitch -offset $south_pair
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid up to TopMetal1 and is fed from the
# TopMetal2 straps that cross it.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# TOP MEMORIES
# Metal5 straps over each memory's own footprint cross its Metal4 supply pins
# and reach the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells $column_sram -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# BAND STACKS
# Each row reaches a TopMetal1 strap through a via stack that takes Metal3
# and Metal5 tracks from the buses at every strap pair. In the band's kept
# rows over the cleared spans, each rail keeps every other stack only, and
# always its first, which the little current of those rows allows.
proc thin_band_stacks {x0 x1 y0} {
    set block [ord::get_db_block]
    set removed 0
    foreach net_name [list $::power_net $::ground_net] {
        set rails {}
        set stacks {}
        set shapes {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y < $y0} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set bottom [[$via getBottomLayer] getName]
                    set top [[$via getTopLayer] getName]
                    if {$top eq "TopMetal2"} continue
                    if {$bottom eq "Metal1" && $x >= $x0 && $x <= $x1} {
                        lappend stacks [list $x $y]
                    }
                    lappend shapes [list $box $x $y]
                } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                    lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                } elseif {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                    lappend shapes [list $box $x $y]
                }
            }
        }
        set drop {}
        foreach rail $rails {
            lassign $rail rail_x0 rail_x1 rail_y0 rail_y1
            set on_rail {}
            foreach stack $stacks {
                lassign $stack x y
                if {$x >= $rail_x0 && $x <= $rail_x1 && $y >= $rail_y0 && $y <= $rail_y1} {
                    lappend on_rail $stack
                }
            }
            set index 0
            foreach stack [lsort -integer -index 0 $on_rail] {
                if {$index % 2 == 1} {
                    lappend drop $stack
                }
                incr index
            }
        }
        set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
        foreach stack $drop {
            lassign $stack stack_x stack_y
            foreach shape $shapes {
                lassign $shape box x y
                if {abs($x - $stack_x) <= $reach && abs($y - $stack_y) <= $reach} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    return $removed
}
set removed 0
foreach {span_x0 span_x1} [list [lindex $west_pins 0] $register_file_x $partition_x2 [lindex $east_pins 1]] {
    incr removed [thin_band_stacks [expr {round($span_x0 * $dbu)}] [expr {round($span_x1 * $dbu)}] [expr {round($north_band_y * $dbu)}]]
}
puts "band stacks: $removed shapes removed over the cleared spans"
