# CONSTRAINTS

# Reads an SDC file and fails on any query by name that finds nothing, so a
# constraint that matches nothing stops the flow instead of being dropped.
# Queries with -of_objects, -filter or -quiet may come back empty.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::flow_unmatched {}
    foreach query $queries {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {![llength $found] && ![llength [lsearch -all -regexp $args {^-(quiet|of_objects|filter)$}]]} {
                lappend ::flow_unmatched "QUERY [lindex $args end]"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
    if {$failed} {
        error "reading $file failed: $message"
    }
    if {[llength $::flow_unmatched]} {
        error "$file: [llength $::flow_unmatched] constraints match nothing: [join $::flow_unmatched {; }]"
    }
}

# Fails on endpoints that no clock or path delay constrains.
proc check_constrained {report} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock > $report]} {
        set file [open $report]
        set text [string trim [read $file]]
        close $file
        error "unconstrained endpoints or unclocked registers:\n$text"
    }
}

# MACROS

# Fails on a macro that is not fixed, lies outside the core, is off the
# manufacturing grid, overlaps another or is turned otherwise than designed.
# orientations holds master and orientation pairs.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach value $corners {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid"
                break
            }
        }
        if {![dict exists $orientations $master]} {
            lappend faults "$name of $master is not in the floorplan"
        } elseif {[$inst getOrient] ne [dict get $orientations $master]} {
            lappend faults "$name is [$inst getOrient], not [dict get $orientations $master]"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[lindex $corners 0] < $x1 && $x0 < [lindex $corners 2] && [lindex $corners 1] < $y1 && $y0 < [lindex $corners 3]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {![llength $boxes]} {
        lappend faults "the design holds no macro"
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# SUPPLIES

# Fails on a supply pin of any instance that is on no net or on a net of
# the other kind, and on a grid whose shapes are not all joined.
proc check_supplies {nets args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
            if {[llength $faults] > 20} {
                break
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supplies: [join $faults {; }]"
    }
    foreach net $nets {
        check_power_grid -net $net {*}$args
    }
}
