# Netlist edits of a functional ECO on a routed database. Cells are found by
# their register names and by tracing the nets, never by the names that
# synthesis gave the gates.

proc eco_is_register {master} {
    expr {[$master isSequential] || [string match sg13g2_slgcp* [$master getName]]}
}

proc eco_is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc eco_is_diode {master} {
    string match sg13g2_antenna* [$master getName]
}

proc eco_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_output_net {inst} {
    set iterm [eco_output_iterm $inst]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no output"
    }
    return [$iterm getNet]
}

# The registers whose names match a pattern; none stops the stage
proc eco_registers {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![eco_is_register [$inst getMaster]]} continue
        set inst
    }]
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# The output net of the one register whose name matches the pattern
proc eco_register_net {pattern} {
    set found [eco_registers $pattern]
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [[[lindex $found 0] findITerm Q] getNet]
}

# The input pins below a net and its repeaters, each as {iterm polarity},
# where polarity 1 means the pin sees the net inverted. Diodes are left out.
proc eco_tree_leaves {root} {
    set leaves {}
    set stack [list [list $root 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net polarity
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[eco_is_diode $master]} continue
            if {[eco_is_repeater $master] && ![eco_is_register $master]} {
                set inverts [string match sg13g2_inv* [$master getName]]
                lappend stack [list [eco_output_net $inst] [expr {$polarity ^ $inverts}]]
            } else {
                lappend leaves [list $iterm $polarity]
            }
        }
    }
    return $leaves
}

# The owners of the registers and macros that an instance's output reaches
# through combinational cells: the first part of each register's name.
# Results are kept in ::eco_cone_cache.
proc eco_cone_owners {inst} {
    set name [$inst getName]
    if {[info exists ::eco_cone_cache($name)]} {
        return $::eco_cone_cache($name)
    }
    set owners {}
    set seen [dict create]
    set stack [list $inst]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [[eco_output_iterm $current] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[eco_is_diode $master]} continue
            if {[eco_is_register $master] || [$master isBlock]} {
                dict set owners [lindex [split [$sink getName] .] 0] 1
                continue
            }
            if {[dict exists $seen [$sink getName]]} continue
            dict set seen [$sink getName] 1
            lappend stack $sink
        }
    }
    set ::eco_cone_cache($name) [dict keys $owners]
    return $::eco_cone_cache($name)
}

# Who a sink pin serves: the owner of a register, or the owners of a
# gate's cone
proc eco_pin_owners {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[eco_is_register $master] || [$master isBlock]} {
        return [list [lindex [split [$inst getName] .] 0]]
    }
    return [eco_cone_owners $inst]
}

proc eco_new_inst {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_insts $inst
    return $inst
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend ::eco_new_nets $net
    return $net
}

# Moves a sink pin to another net, and keeps the old net to be routed again
proc eco_move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::eco_changed_nets [$net getName] $net
    incr ::eco_moved_pins
}

# A copy of a gate beside it, with one input moved to another net and
# every other input on the nets of the original. Returns the copy's output
# net.
proc eco_copy_gate {inst pin net prefix} {
    lassign [$inst getLocation] x y
    set name "${prefix}_copy[incr ::eco_copies]"
    set copy [eco_new_inst [[$inst getMaster] getName] $name $x $y]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set input [[$iterm getMTerm] getName]
        set target [expr {$input eq $pin ? $net : [$iterm getNet]}]
        if {$target ne "NULL"} {
            [$copy findITerm $input] connect $target
        }
    }
    set output [eco_new_net "${name}_net"]
    [eco_output_iterm $copy] connect $output
    return $output
}

# Gives every sink of a gate that serves only the owner the copy's
# output instead. A sink that serves the owner and others is copied in
# turn, with its input from the copy.
proc eco_split_sinks {inst copy_net owner prefix} {
    set net [[eco_output_iterm $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[eco_is_diode [$sink getMaster]]} continue
        set owners [eco_pin_owners $iterm]
        if {$owner ni $owners} continue
        if {[llength $owners] == 1} {
            eco_move_pin $iterm $copy_net
        } else {
            set pin [[$iterm getMTerm] getName]
            set deeper [eco_copy_gate $sink $pin $copy_net $prefix]
            eco_split_sinks $sink $deeper $owner $prefix
        }
    }
}

# Gives the owner's registers the signals in place of a net: every leaf
# below the net that serves only the owner moves to the signal of its
# polarity, and a leaf that serves the owner and others is copied, the copy
# serving the owner. Scan data pins and leaves that don't serve the owner
# stay. Returns the count of leaves moved and copied.
proc eco_substitute {root owner signals prefix} {
    set moved 0
    set copied 0
    set leaves [eco_tree_leaves $root]
    puts "eco: [llength $leaves] pins below [$root getName]"
    foreach leaf $leaves {
        lassign $leaf iterm polarity
        set inst [$iterm getInst]
        if {[eco_is_register [$inst getMaster]] || [[$inst getMaster] isBlock]} continue
        set owners [eco_cone_owners $inst]
        if {$owner ni $owners} continue
        set signal [lindex $signals $polarity]
        if {[llength $owners] == 1} {
            eco_move_pin $iterm $signal
            incr moved
        } else {
            set pin [[$iterm getMTerm] getName]
            set copy_net [eco_copy_gate $inst $pin $signal $prefix]
            eco_split_sinks $inst $copy_net $owner $prefix
            incr copied
        }
    }
    return [list $moved $copied]
}

# The centre of the pins on an instance's nets, leaving out the cells
# named in ignore; empty where no other pin counts
proc eco_pin_centre {inst ignore} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || $owner in $ignore} continue
            lassign [$owner getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Puts each cell at the centre of the pins that it joins, first those that
# join start cells, then those that join only new cells already put
proc eco_place_at_centres {insts} {
    set waiting $insts
    while {[llength $waiting]} {
        set still {}
        foreach inst $waiting {
            set centre [eco_pin_centre $inst $waiting]
            if {$centre eq ""} {
                lappend still $inst
            } else {
                $inst setLocation {*}$centre
            }
        }
        if {[llength $still] == [llength $waiting]} {
            error "[llength $still] new cells join no placed cell"
        }
        set waiting $still
    }
}
