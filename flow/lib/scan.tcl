# SWAP

# Replaces every flop by its scan twin with the same connections, scan
# enable on SCE and SCD left open until the chains are stitched. twins holds
# flop and scan flop master pairs. Returns the number of flops swapped.
proc scan_swap {twins scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} {
            continue
        }
        set twin [$db findMaster [dict get $twins $master]]
        if {$twin eq "NULL"} {
            error "scan flop [dict get $twins $master] is not in the libraries"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr count
    }
    return $count
}

# The net on a port, made if the port has none.
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# STITCH

# Stitches every scan flop into chains by location after a first placement:
# the flops are cut into columns of equal count, one a chain, and each
# column is walked up in bands of two rows, east and west in turn. A chain
# never ends on a flop whose name matches one of first_stages (the first
# stage of a synchronizer), which is moved to the head of its chain.
proc scan_stitch {scan_ins scan_outs first_stages} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set count [llength $scan_ins]
    if {$count != [llength $scan_outs] || !$count} {
        error "scan_stitch needs as many chain inputs as outputs"
    }
    if {[llength $flops] < $count} {
        error "[llength $flops] scan flops for $count chains"
    }
    set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column [lrange $flops $first $last]

        set rows {}
        foreach flop $column {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set order {}
        set eastward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set walk [lsort -integer -index 1 [dict get $rows $row]]
            if {!$eastward} {
                set walk [lreverse $walk]
            }
            foreach flop $walk {
                lappend order [lindex $flop 0]
            }
            set eastward [expr {!$eastward}]
        }

        foreach inst [lreverse $order] {
            if {![scan_matches [$inst getName] $first_stages]} {
                break
            }
            set order [linsert [lrange $order 0 end-1] 0 $inst]
        }
        if {[scan_matches [[lindex $order end] getName] $first_stages]} {
            error "chain $chain holds only synchronizer first stages"
        }

        set source [scan_port_net [lindex $scan_ins $chain]]
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [scan_output_net $inst]
        }
        scan_drive_port [lindex $scan_outs $chain] $source
        lappend lengths [llength $order]
    }
    return $lengths
}

# Names are matched with their escapes taken out
proc scan_matches {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The net on a flop's Q, made if Q drives nothing.
proc scan_output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Moves an output port onto the chain's last net. The RTL ties scan outputs
# low, so the tie cell left without loads is removed with its net.
proc scan_drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    foreach inst $drivers {
        if {[[$inst getMaster] getName] in $::tie_cells} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
    }
}
