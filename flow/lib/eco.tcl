# Each instance's master and place, to find what a repair changed.
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Removes the wires of every signal net on an instance that is new, resized
# or moved since the places were taken, so the router draws them again.
# Returns the number of nets cleared.
proc clear_changed_wires {before} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

# Prints how many cells a repair added, removed, resized and moved since
# the places were taken.
proc report_changes {stage before} {
    set added 0
    set resized 0
    set moved 0
    set now {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set now $name 1
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne $master} {
            incr resized
        } elseif {[lrange $old 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    set removed [llength [lmap name [dict keys $before] {if {[dict exists $now $name]} continue; set name}]]
    puts [format "%s changes: %d cells added, %d removed, %d resized, %d moved" $stage $added $removed $resized $moved]
}

# Legalizes the repaired cells, clears the wires of every net whose cells
# changed since the places were taken, and routes those nets again.
proc route_changes {stage before} {
    global build
    detailed_placement
    global_connect
    report_changes $stage $before
    puts "eco: [clear_changed_wires $before] nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
    route_detail $stage
    check_placement -verbose
}

# Each shape of a net on one layer, as {kind xMin yMin xMax yMax}, the
# kind one of wire, patch, via or pin.
proc net_layer_shapes {net layer} {
    global via_pads
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $layer} {
                    set kind [expr {[$iterator isPatch] ? "patch" : "wire"}]
                    lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set key "$via $layer"
            if {![info exists via_pads($key)]} {
                set via_pads($key) {}
                set box [$via getBBox]
                foreach pad [$via getBoxes] {
                    if {[$pad getTechLayer] eq $layer} {
                        lappend via_pads($key) [list \
                            [expr {[$pad xMin] - [$box xMin]}] [expr {[$pad yMin] - [$box yMin]}] \
                            [expr {[$pad xMax] - [$box xMin]}] [expr {[$pad yMax] - [$box yMin]}]]
                    }
                }
            }
            foreach pad $via_pads($key) {
                lassign $pad x0 y0 x1 y1
                lappend shapes [list via [expr {[$shape xMin] + $x0}] [expr {[$shape yMin] + $y0}] \
                    [expr {[$shape xMin] + $x1}] [expr {[$shape yMin] + $y1}]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer rect
            if {$pin_layer eq $layer} {
                lappend shapes [list pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# Notches on one layer: two wires of one signal or clock net that face
# each other closer than the layer's spacing, with a gap that the net's
# wires, vias and pins leave open. The router fills such a gap with
# patches, as in the U-turn of a wire into a pin, and its own check passes
# it. Returns {net gap box} for each, gaps that touch on one net joined.
proc find_notches {layer_name} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set notches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set shapes [net_layer_shapes $net $layer]
        set wires [lsearch -all -inline -index 0 $shapes wire]
        set solid [lsearch -all -inline -index 0 -not $shapes patch]
        set count [llength $wires]
        set gaps {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $wires $i] kind ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $wires $j] kind bx0 by0 bx1 by1
                set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]

                # FACING EDGES
                if {$gap_y > 0 && $gap_x < 0} {
                    set gap $gap_y
                    set run [expr {-$gap_x}]
                    set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                        [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
                } elseif {$gap_x > 0 && $gap_y < 0} {
                    set gap $gap_x
                    set run [expr {-$gap_y}]
                    set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                        [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
                } else {
                    continue
                }
                set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
                if {$gap >= [$layer findV55Spacing $width $run]} continue

                # OPEN GAPS
                lassign $box gx0 gy0 gx1 gy1
                set cover {}
                foreach shape $solid {
                    lassign $shape kind sx0 sy0 sx1 sy1
                    if {$sx0 < $gx1 && $sx1 > $gx0 && $sy0 < $gy1 && $sy1 > $gy0} {
                        lappend cover [list $sx0 $sy0 $sx1 $sy1]
                    }
                }
                if {[llength [outside_blockages $box $cover]]} {
                    lappend gaps [list $gap $box]
                }
            }
        }
        foreach gap [join_gaps $gaps] {
            lappend notches [list $net {*}$gap]
        }
    }
    return $notches
}

# Joins gaps whose boxes touch, keeping the narrowest gap and the box
# around them all.
proc join_gaps {gaps} {
    set joined {}
    foreach gap $gaps {
        lassign $gap width box
        set rest {}
        foreach other $joined {
            lassign $other other_width other_box
            lassign $box x0 y0 x1 y1
            lassign $other_box ox0 oy0 ox1 oy1
            if {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
                set width [expr {min($width, $other_width)}]
                set box [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] \
                    [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
            } else {
                lappend rest $other
            }
        }
        set joined [list {*}$rest [list $width $box]]
    }
    return $joined
}

# The pin of the net that a notch lies on or beside, within one track of
# the layer, or NULL.
proc notch_pin {net box layer_name} {
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    lassign $box x0 y0 x1 y1
    set nearest NULL
    set nearest_distance $pitch
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set distance [expr {max(0, [$pin xMin] - $x1, $x0 - [$pin xMax], [$pin yMin] - $y1, $y0 - [$pin yMax])}]
        if {$distance <= $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Prints each notch with the pin beside it. Returns the number.
proc report_notches {stage layer_name notches} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach notch $notches {
        lassign $notch net gap box
        lassign $box x0 y0 x1 y1
        set iterm [notch_pin $net $box $layer_name]
        set pin [expr {$iterm eq "NULL" ? "no pin within a track" : "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        puts [format "notch: %s, %s %.3f um on %s at %.3f %.3f um, box %.3f %.3f %.3f %.3f, %s" \
            $stage $layer_name [expr {double($gap) / $dbu}] [$net getName] \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $pin]
    }
    puts "notch: $stage, [llength $notches] on $layer_name"
    return [llength $notches]
}

# Mirrors the cell whose pin each notch reaches about its vertical axis,
# in place, so that the pin lies elsewhere on the tracks and the router
# reaches it from another access point. A new route of the net alone
# draws the same wire, and so does a move by one site, since the site is
# as wide as the Metal2 pitch. The cells stay fixed until release_cells,
# so that legalization keeps them as they are. Returns the cells mirrored.
proc mirror_notch_cells {layer_name notches} {
    set mirrored {}
    foreach notch $notches {
        lassign $notch net gap box
        set iterm [notch_pin $net $box $layer_name]
        if {$iterm eq "NULL"} {
            puts "notch: no pin beside the notch on [$net getName], left as it is"
            continue
        }
        set inst [$iterm getInst]
        if {$inst in $mirrored} continue
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            puts "notch: [$inst getName] is fixed, left as it is"
            continue
        }
        set orient [$inst getOrient]
        set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        set location [$inst getLocation]
        $inst setOrient $mirror
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        lappend mirrored $inst
        puts "notch: [$inst getName] mirrored in place, $orient to $mirror"
    }
    return $mirrored
}

# Stops the stage on a notch that is left.
proc check_notches {stage layer_name} {
    set notches [find_notches $layer_name]
    if {[report_notches $stage $layer_name $notches]} {
        error "$stage: [llength $notches] notches left on $layer_name"
    }
}

proc release_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}
