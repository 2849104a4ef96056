# ISLAND CONTENTS
# Function name, master and count of one island. Flops come last, and
# every input but a flop's clock, reset and scan pins is tied low.
set spare_mix {
    nand2 sg13g2_nand2_1    2
    nand4 sg13g2_nand4_1    1
    nor2  sg13g2_nor2_1     2
    nor4  sg13g2_nor4_1     1
    aoi21 sg13g2_a21oi_1    1
    oai21 sg13g2_o21ai_1    1
    xor2  sg13g2_xor2_1     1
    mux2  sg13g2_mux2_1     1
    inv   sg13g2_inv_1      1
    buf   sg13g2_buf_2      1
    flop  sg13g2_sdfrbpq_1  2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_rows 3

# Input pins of a master that an island ties low: every signal input of a
# gate, and D alone on a flop.
proc spare_tied_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$master findMTerm CLK] ne "NULL" && [$mterm getName] ne "D"} continue
        lappend pins [$mterm getName]
    }
    return $pins
}

proc spare_tie_count {} {
    set db [ord::get_db]
    set pins 0
    foreach {function name count} $::spare_mix {
        incr pins [expr {$count * [llength [spare_tied_pins [$db findMaster $name]]]}]
    }
    expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}
}

proc spare_flop_count {} {
    foreach {function name count} $::spare_mix {
        if {$function eq "flop"} {
            return $count
        }
    }
    return 0
}

# Area of one island in um2, its tie cells included.
proc spare_island_area {} {
    set db [ord::get_db]
    set units [[$db getTech] getDbUnitsPerMicron]
    set area 0.0
    set masters {}
    foreach {function name count} $::spare_mix {
        lappend masters $name $count
    }
    lappend masters $::spare_tie [spare_tie_count]
    foreach {name count} $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cell $name is not in the libraries"
        }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# PLACES

# Rows by their lower edge: {x0 x1 site orientation} for each piece.
proc spare_rows_by_y {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    }
    return $rows
}

# The row piece at y that holds x0 to x1, or {}.
proc spare_row_piece {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach piece [dict get $rows $y] {
        lassign $piece row_x0 row_x1
        if {$row_x0 <= $x0 && $row_x1 >= $x1} {
            return $piece
        }
    }
    return {}
}

proc spare_overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
            return 1
        }
    }
    return 0
}

# Boxes that an island keeps out of: every macro and block grown by the
# keep-off distance, and the placement blockages.
proc spare_obstacles {keep_off} {
    set block [ord::get_db_block]
    set keep_off [expr {round($keep_off * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $keep_off}] [expr {[$box yMin] - $keep_off}] \
            [expr {[$box xMax] + $keep_off}] [expr {[$box yMax] + $keep_off}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Packs the island's masters into its rows, widest first, and returns the
# width in sites and {master row site} for each cell in the order given.
proc spare_pack {masters site_width} {
    set widths {}
    set total 0
    foreach master $masters {
        set sites [expr {[$master getWidth] / $site_width}]
        lappend widths $sites
        incr total $sites
    }
    set width [expr {max([tcl::mathfunc::max {*}$widths], ($total + $::spare_rows - 1) / $::spare_rows)}]
    while {1} {
        set fill [lrepeat $::spare_rows 0]
        set spots [lrepeat [llength $masters] {}]
        set fitted 1
        foreach index [lsort -integer -decreasing -indices $widths] {
            set sites [lindex $widths $index]
            set row [lsearch -exact [lmap used $fill {expr {$used + $sites <= $width}}] 1]
            if {$row < 0} {
                set fitted 0
                break
            }
            lset spots $index [list [lindex $masters $index] $row [lindex $fill $row]]
            lset fill $row [expr {[lindex $fill $row] + $sites}]
        }
        if {$fitted} {
            return [list $width $spots]
        }
        incr width
    }
}

# The legal island origin nearest the target: every row of the island
# exists across its width, and it meets no obstacle. Returns {x y} or {}.
proc spare_find_place {rows area target width height row_height obstacles} {
    lassign $area ax0 ay0 ax1 ay1
    lassign $target tx ty
    set candidates {}
    foreach y [dict keys $rows] {
        if {$y < $ay0 || $y + $height > $ay1} continue
        foreach piece [dict get $rows $y] {
            lassign $piece row_x0 row_x1 pitch
            set first [expr {max($row_x0, $ax0)}]
            set first [expr {$row_x0 + (($first - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
            set last [expr {min($row_x1, $ax1) - $width}]
            if {$last < $first} continue
            set best [expr {$row_x0 + round(double($tx - $width / 2 - $row_x0) / $pitch) * $pitch}]
            set step [expr {max($pitch, (($last - $first) / 200 / $pitch) * $pitch)}]
            for {set x $first} {$x <= $last} {incr x $step} {
                lappend candidates [list [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}] $x $y]
            }
            if {$best >= $first && $best <= $last} {
                lappend candidates [list [expr {abs($best + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}] $best $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {[spare_overlaps $box $obstacles]} continue
        set whole 1
        for {set row 0} {$row < $::spare_rows} {incr row} {
            if {![llength [spare_row_piece $rows [expr {$y + $row * $row_height}] $x [expr {$x + $width}]]]} {
                set whole 0
                break
            }
        }
        if {$whole} {
            return [list $x $y]
        }
    }
    return {}
}

# ISLANDS

# Places an island at the centre of each cell of a columns by rows grid
# over the area {x0 y0 x1 y1} (um), or at the nearest legal place at least
# keep_off um from every macro. Each island's cells are placed and fixed,
# its gates and ties are kept from the repairs, and its flops are put on
# scan_enable. Returns each island's box in database units.
proc place_spare_islands {area columns rows_of_islands keep_off scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area [lmap value $area {expr {round($value * $units)}}]
    lassign $area ax0 ay0 ax1 ay1
    set first_row [lindex [$block getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set row_height [[$first_row getSite] getHeight]

    set masters {}
    set names {}
    foreach {function name count} $::spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend masters [$db findMaster $name]
            lappend names ${function}_$index
        }
    }
    for {set index 0} {$index < [spare_tie_count]} {incr index} {
        lappend masters [$db findMaster $::spare_tie]
        lappend names tie_$index
    }
    lassign [spare_pack $masters $site_width] width_sites spots
    set width [expr {$width_sites * $site_width}]
    set height [expr {$::spare_rows * $row_height}]

    set enable [scan_port_net $scan_enable]

    set rows [spare_rows_by_y]
    set obstacles [spare_obstacles $keep_off]
    set islands {}
    for {set row 0} {$row < $rows_of_islands} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set island [llength $islands]
            set target [list [expr {$ax0 + ($ax1 - $ax0) * (2 * $column + 1) / (2 * $columns)}] \
                [expr {$ay0 + ($ay1 - $ay0) * (2 * $row + 1) / (2 * $rows_of_islands)}]]
            set origin [spare_find_place $rows $area $target $width $height $row_height $obstacles]
            if {![llength $origin]} {
                error "no place for spare island $island near [lmap value $target {expr {$value / double($units)}}]"
            }
            lassign $origin x y
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            lappend obstacles [list [expr {$x - $row_height}] [expr {$y - $row_height}] \
                [expr {$x + $width + $row_height}] [expr {$y + $height + $row_height}]]
            lappend islands $box

            set insts {}
            set ties {}
            foreach spot $spots name $names {
                lassign $spot master row_index site
                set inst [odb::dbInst_create $block $master spare${island}_$name]
                set cell_y [expr {$y + $row_index * $row_height}]
                $inst setOrient [lindex [spare_row_piece $rows $cell_y $x [expr {$x + $width}]] 3]
                $inst setLocation [expr {$x + $site * $site_width}] $cell_y
                $inst setPlacementStatus FIRM
                if {[string match tie* $name]} {
                    lappend ties $inst
                } else {
                    lappend insts $inst
                }
            }

            # Ties, eight pins to a cell
            set pins {}
            foreach inst $insts {
                foreach pin [spare_tied_pins [$inst getMaster]] {
                    lappend pins [$inst findITerm $pin]
                }
            }
            foreach tie $ties {
                set net [odb::dbNet_create $block [$tie getName]_net]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                foreach iterm [lrange $pins 0 [expr {$::spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                set pins [lrange $pins $::spare_tie_fanout end]
                $tie setDoNotTouch 1
                $net setDoNotTouch 1
            }
            if {[llength $pins]} {
                error "island $island has [llength $pins] input pins over its tie cells"
            }

            # Gates and ties are kept. Flops stay free for the tree builder,
            # and get their clock and reset after the first placement.
            foreach inst $insts {
                if {[$inst findITerm CLK] eq "NULL"} {
                    $inst setDoNotTouch 1
                    continue
                }
                [$inst findITerm SCE] connect $enable
            }
            puts [format "spares: island %d at %.2f %.2f to %.2f %.2f um, %d cells" $island \
                {*}[lmap value $box {expr {$value / double($units)}}] [expr {[llength $insts] + [llength $ties]}]]
        }
    }

    return $islands
}

# FLOP CLOCKS AND RESETS

# An island's second flop takes another clock, or the first clock's other
# reset, only where at least this share of its nearest registers has it.
set spare_second_share 0.1

# A clock net by its port, or by the clock gate that drives it.
proc spare_clock_name {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName] output"
        }
    }
    return [$net getName]
}

# A reset net as tied high, or by its port or driver.
proc spare_reset_name {net} {
    foreach bterm [$net getBTerms] {
        return "asynchronous from port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] in $::tie_cells} {
                return "tied high by [$driver getName]"
            }
            return "asynchronous from [$driver getName]"
        }
    }
    return [$net getName]
}

# Each island's box {x0 y0 x1 y1} in database units, by island number,
# from the cells that carry its name
proc spare_island_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare([0-9]+)_} [$inst getName] -> island]} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $island $corners
    }
    return $boxes
}

# The reset nets of one clock's registers, {net count ...} by falling count,
# from counts keyed by {clock reset}
proc spare_resets_by_count {pairs clock} {
    set resets {}
    dict for {pair count} $pairs {
        if {[lindex $pair 0] eq $clock} {
            lappend resets [lindex $pair 1] $count
        }
    }
    lsort -integer -decreasing -stride 2 -index 1 $resets
}

# Joins each island's flops to the clock and reset nets of the registers
# that lie nearest to it, once they are placed and before the clock and
# reset trees are built. The first flop takes the clock of most of those
# registers, and the reset net of most of them on that clock. The second
# takes the next clock by count, else the first clock's other reset, where
# either holds the share above, and else the same as the first.
proc connect_spare_flops {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set boxes [spare_island_boxes]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare([0-9]+)_} [$inst getName] -> island] && [$inst findITerm CLK] ne "NULL"} {
            dict lappend flops $island $inst
        }
    }
    if {![dict size $flops]} {
        error "no spare flops to connect"
    }

    # Registers by nearest island, clock net and reset net
    set counts {}
    foreach inst [$block getInsts] {
        if {[string match spare* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set reset_pin [$inst findITerm RESET_B]
        if {$clock_pin eq "NULL" || $reset_pin eq "NULL" || [$inst findITerm D] eq "NULL"} continue
        if {[$clock_pin getNet] eq "NULL" || [$reset_pin getNet] eq "NULL" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set least 0
        dict for {island corners} $boxes {
            lassign $corners x0 y0 x1 y1
            set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
            if {$nearest eq "" || $distance < $least} {
                set nearest $island
                set least $distance
            }
        }
        dict incr counts [list $nearest [$clock_pin getNet] [$reset_pin getNet]]
    }

    foreach island [lsort -integer [dict keys $flops]] {
        set pairs {}
        dict for {key count} $counts {
            if {[lindex $key 0] == $island} {
                dict set pairs [lrange $key 1 2] $count
            }
        }
        if {![dict size $pairs]} {
            error "no placed register lies nearest spare island $island"
        }
        set by_clock {}
        set total 0
        dict for {pair count} $pairs {
            dict incr by_clock [lindex $pair 0] $count
            incr total $count
        }
        set clocks [lsort -integer -decreasing -stride 2 -index 1 $by_clock]
        set first_clock [lindex $clocks 0]
        set resets [spare_resets_by_count $pairs $first_clock]
        set choices [list [list $first_clock [lindex $resets 0] [lindex $clocks 1] [lindex $resets 1]]]
        if {[llength $clocks] > 2 && [lindex $clocks 3] >= $::spare_second_share * $total} {
            set second_clock [lindex $clocks 2]
            set second_resets [spare_resets_by_count $pairs $second_clock]
            lappend choices [list $second_clock [lindex $second_resets 0] [lindex $clocks 3] [lindex $second_resets 1]]
        } elseif {[llength $resets] > 2 && [lindex $resets 3] >= $::spare_second_share * $total} {
            lappend choices [list $first_clock [lindex $resets 2] [lindex $clocks 1] [lindex $resets 3]]
        }

        set index 0
        foreach name [lsort -dictionary [lmap inst [dict get $flops $island] {$inst getName}]] {
            set inst [$block findInst $name]
            lassign [lindex $choices [expr {min($index, [llength $choices] - 1)}]] clock_net reset_net clock_count reset_count
            foreach {pin net} [list CLK $clock_net RESET_B $reset_net] {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
            puts [format "spares: %s on %s (%d of the island's %d nearest registers), reset %s (%d of those)" \
                $name [spare_clock_name $clock_net] $clock_count $total [spare_reset_name $reset_net] $reset_count]
            incr index
        }
    }
}

# DISTANCE

# The largest distance along x and y, in um, from a free row site of the
# area to the nearest island centre, sampled every step um. A site is free
# where a row lies and no macro, block or blockage covers it.
proc spare_distance_bound {area islands step} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [lmap value $area {expr {round($value * $units)}}] ax0 ay0 ax1 ay1
    set step [expr {round($step * $units)}]
    set obstacles [spare_obstacles 0.0]
    set centres [lmap box $islands {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }]
    set worst 0
    set sampled 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $ay0 || $y > $ay1} continue
        for {set x [expr {max([$box xMin], $ax0)}]} {$x <= min([$box xMax], $ax1)} {incr x $step} {
            if {[spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $obstacles]} continue
            set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
                expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
            }]]
            set worst [expr {max($worst, $nearest)}]
            incr sampled
        }
    }
    if {!$sampled} {
        error "no free row site in the spare area"
    }
    expr {$worst / double($units)}
}
