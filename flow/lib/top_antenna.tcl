# A hardened block's abstract states no antenna areas, so the router
# cannot see how much metal its pins carry. Puts a diode beside every
# input pin of each instance of the master, and beside every gate input
# that the block's outputs drive, for detailed placement to legalize.
# Returns the number of diodes placed.
proc protect_block_pins {master diode} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode]
    if {$diode_master eq "NULL"} {
        error "no diode cell $diode"
    }
    set pin_name [[lindex [$diode_master getMTerms] [lsearch -exact [lmap term [$diode_master getMTerms] {$term getSigType}] SIGNAL]] getName]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set outline [$inst getBBox]
        set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set places {}
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[$box yMin] > $middle} {
                    set y [$outline yMax]
                } else {
                    set y [expr {[$outline yMin] - $row_height}]
                }
                lappend places [list $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                        lappend places [$gate getLocation]
                    }
                }
            }
            foreach place $places {
                set cell [odb::dbInst_create $block $diode_master "partition_antenna_$count"]
                [$cell findITerm $pin_name] connect $net
                $cell setLocation {*}$place
                $cell setPlacementStatus PLACED
                incr count
            }
        }
    }
    return $count
}
