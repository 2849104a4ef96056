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
