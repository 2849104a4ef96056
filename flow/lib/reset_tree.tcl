# FINDING THE TREES

proc reset_is_buffer {inst} {
    global reset_buffer_masters
    set name [[$inst getMaster] getName]
    if {![info exists reset_buffer_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set reset_buffer_masters($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return $reset_buffer_masters($name)
}

proc reset_buffer_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Follows a net's loads through buffers. Returns a dict of the sink pins
# (every load that is not a buffer), the buffers, the nets, the depth in
# buffers and the largest fanout of any of the nets.
proc reset_tree_walk {root} {
    set sinks {}
    set buffers {}
    set nets {}
    set depth 0
    set fanout 0
    set level [list $root]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            lappend nets $net
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                    continue
                }
                incr loads
                if {[reset_is_buffer $inst]} {
                    lappend buffers $inst
                    set output [[lindex [reset_buffer_pins $inst] 1] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } else {
                    lappend sinks $iterm
                }
            }
            set fanout [expr {max($fanout, $loads)}]
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    dict create sinks $sinks buffers $buffers nets $nets depth $depth fanout $fanout
}

proc reset_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The reset pins among a tree's sinks: asynchronous clears and block pins.
proc reset_tree_pins {sinks} {
    global reset_clear_pins
    if {![info exists reset_clear_pins]} {
        foreach pin [all_registers -async_pins] {
            set reset_clear_pins([get_full_name $pin]) 1
        }
    }
    set found {}
    foreach iterm $sinks {
        set name [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[info exists reset_clear_pins($name)] || [[[$iterm getInst] getMaster] isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# The nets on which a synchronizer's resets leave it: each net driven by
# one of its flops, or by a gate that one of them feeds through buffers,
# whose loads reach asynchronous clears or block pins through buffers.
proc reset_tree_roots {synchronizer} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match $synchronizer.* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            dict set candidates [$net getName] $net
            foreach load [dict get [reset_tree_walk $net] sinks] {
                set gate [$load getInst]
                set cell [lindex [get_lib_cells -quiet */[[$gate getMaster] getName]] 0]
                if {[string match $synchronizer.* [$gate getName]] || $cell eq "" || [get_property $cell is_sequential]} {
                    continue
                }
                foreach pin [$gate getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        dict set candidates [[$pin getNet] getName] [$pin getNet]
                    }
                }
            }
        }
    }
    set roots {}
    foreach name [lsort [dict keys $candidates]] {
        set net [dict get $candidates $name]
        if {[llength [reset_tree_pins [dict get [reset_tree_walk $net] sinks]]]} {
            lappend roots $net
        }
    }
    if {![llength $roots]} {
        error "no reset net leaves $synchronizer"
    }
    return $roots
}

# BUILDING

# Cuts placed items {object x y} into groups of at most fanout by halving
# along the wider side, each half taking a share of whole groups.
proc reset_groups {items fanout} {
    set total [llength $items]
    if {$total <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {($total + $fanout - 1) / $fanout}]
    set split [expr {round(double($total) * ($groups / 2) / $groups)}]
    concat [reset_groups [lrange $items 0 $split-1] $fanout] [reset_groups [lrange $items $split end] $fanout]
}

proc reset_pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A buffer centred on a place, driving a new net of its own.
proc reset_add_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [lindex [reset_buffer_pins $inst] 1] connect $net
    return $inst
}

proc reset_lib_pin {iterm} {
    lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0
}

# Load of a net as its pins' capacitance and a star of wires from the
# driver, in pF.
proc reset_net_load {net driver wire_capacitance} {
    lassign [reset_pin_place $driver] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set load 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [reset_pin_place $iterm] load_x load_y
        set length [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $units}]
        set pin [reset_lib_pin $iterm]
        set load [expr {$load + $length * $wire_capacitance + ($pin eq "" ? 0.0 : [get_property $pin capacitance])}]
    }
    return $load
}

proc reset_drive {master} {
    get_property [lindex [get_lib_pins */$master/X] 0] drive_resistance
}

# Smallest buffer whose drive resistance times its load stays within the
# stage delay.
proc reset_buffer_size {buffers load stage_delay} {
    set drives [lsort -real -decreasing -index 1 [lmap master $buffers {list $master [reset_drive $master]}]]
    foreach entry $drives {
        lassign $entry master drive
        if {$drive * $load <= $stage_delay} {
            return $master
        }
    }
    return [lindex $drives end 0]
}

# Repeater spacing in um that gives a buffer driving a chain of its own
# kind the least delay a unit length on the estimate's wire,
# sqrt(2 (t0 + R Cin) / (r c)).
proc reset_repeater_spacing {repeater} {
    set output [lindex [get_lib_pins */$repeater/X] 0]
    set input [lindex [get_lib_pins */$repeater/A] 0]
    set stage [expr {([get_property $output intrinsic_delay] + [get_property $output drive_resistance] * [get_property $input capacitance]) * 1e-9}]
    set scene [sta::cmd_scene]
    set wire [expr {[rsz::wire_signal_resistance $scene] * [rsz::wire_signal_capacitance $scene]}]
    expr {sqrt(2 * $stage / $wire) * 1e6}
}

# Builds a buffer tree on a reset net from its placed loads. Any buffers
# on the net are taken out, the loads are cut into groups of at most
# fanout, a buffer goes at each group's centre, and those buffers are
# grouped the same way until one is left, which the root drives. Each
# buffer is sized for its load, and every edge longer than spacing (um)
# gets repeaters along it. Returns the new buffers.
proc build_reset_tree {root prefix fanout spacing buffers repeater stage_delay} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
    set tree [reset_tree_walk $root]
    set sinks [dict get $tree sinks]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set old_nets [lrange [dict get $tree nets] 1 end]
    foreach inst [dict get $tree buffers] {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # GROUPS
    set smallest [$db findMaster [reset_buffer_size $buffers 0.0 $stage_delay]]
    set items [lmap iterm $sinks {list $iterm {*}[reset_pin_place $iterm]}]
    set created {}
    set level 0
    while {1} {
        incr level
        set groups [reset_groups $items $fanout]
        set items {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set inst [reset_add_buffer ${prefix}_${level}_$index $smallest $x $y]
            lassign [reset_buffer_pins $inst] input output
            foreach item $group {
                [lindex $item 0] connect [$output getNet]
            }
            lappend created $inst
            lappend items [list $input $x $y]
            incr index
        }
        if {[llength $groups] == 1} {
            break
        }
    }
    # The last buffer stands beside the root's driver, so the driving gate
    # sees a short wire whatever the spread of the loads.
    set driver [lindex [lmap iterm [$root getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
    lassign [reset_pin_place $driver] x y
    set last [lindex $created end]
    $last setLocation [expr {$x - [[$last getMaster] getWidth] / 2}] [expr {$y - [[$last getMaster] getHeight] / 2}]
    [lindex $items 0 0] connect $root

    # SIZES
    # The leaves are sized first, so each level sees the inputs below it.
    foreach inst $created {
        lassign [reset_buffer_pins $inst] input output
        set master [reset_buffer_size $buffers [reset_net_load [$output getNet] $output $wire_capacitance] $stage_delay]
        $inst swapMaster [$db findMaster $master]
    }

    # REPEATERS
    set repeater_master [$db findMaster $repeater]
    set step [expr {$spacing * $units}]
    set count 0
    foreach net [concat [list $root] [lmap inst $created {[lindex [reset_buffer_pins $inst] 1] getNet}]] {
        set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
        lassign [reset_pin_place $driver] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [reset_pin_place $iterm] load_x load_y
            set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set repeaters [expr {int(ceil($length / $step)) - 1}]
            if {$repeaters < 1} {
                continue
            }
            $iterm disconnect
            set source $net
            for {set index 1} {$index <= $repeaters} {incr index} {
                set share [expr {double($index) / ($repeaters + 1)}]
                set inst [reset_add_buffer ${prefix}_repeater_$count $repeater_master \
                    [expr {round($x + ($load_x - $x) * $share)}] [expr {round($y + ($load_y - $y) * $share)}]]
                lassign [reset_buffer_pins $inst] input output
                $input connect $source
                set source [$output getNet]
                lappend created $inst
                incr count
            }
            $iterm connect $source
        }
    }
    return $created
}

# Builds a tree on every reset net that leaves a synchronizer, from the
# logic list's buffers, each sized for the stage delay given (ns), with
# repeaters of the cell given, marks the trees and returns their state.
proc build_reset_trees {synchronizer repeater stage_delay} {
    global tech_dir
    set roots [reset_tree_roots $synchronizer]
    set buffers [lsearch -all -inline [read_list $tech_dir/cells_logic.txt] sg13g2_buf_*]
    set spacing [reset_repeater_spacing $repeater]
    foreach root $roots {
        set built [build_reset_tree $root reset_tree_[lsearch $roots $root] 8 $spacing $buffers $repeater $stage_delay]
        puts [format "reset tree: %d buffers on %s, repeaters every %.0f um" [llength $built] [$root getName] $spacing]
    }
    global_connect
    hold_reset_trees $synchronizer
    return [reset_tree_state $synchronizer]
}

# KEEPING THE TREES

# Marks the buffers and nets of every tree of a synchronizer, the roots
# included, so that repairs leave them, or lifts the mark.
proc hold_reset_trees {synchronizer {mark 1}} {
    foreach root [reset_tree_roots $synchronizer] {
        set tree [reset_tree_walk $root]
        foreach object [concat [dict get $tree nets] [dict get $tree buffers]] {
            $object setDoNotTouch $mark
        }
    }
    # A repair on a released path can take buffers out of a tree, and the
    # walk then no longer reaches the marked nets behind them, so the mark
    # is lifted from everything that a tree built.
    if {!$mark} {
        set block [ord::get_db_block]
        foreach object [concat [$block getNets] [$block getInsts]] {
            if {[string match reset_tree_* [$object getName]]} {
                $object setDoNotTouch 0
            }
        }
    }
}

# Each tree buffer's master and load count, to tell what a repair changed.
proc reset_tree_state {synchronizer} {
    set state {}
    foreach root [reset_tree_roots $synchronizer] {
        set tree [reset_tree_walk $root]
        dict set state [$root getName] sinks [llength [dict get $tree sinks]]
        foreach inst [dict get $tree buffers] {
            set net [[lindex [reset_buffer_pins $inst] 1] getNet]
            dict set state [$inst getName] [list [[$inst getMaster] getName] [expr {[llength [$net getITerms]] - 1}]]
        }
    }
    return $state
}

# Logs whether the trees changed since the state was taken, and how.
proc log_reset_tree_changes {stage synchronizer before} {
    set after [reset_tree_state $synchronizer]
    set added {}
    set removed {}
    set changed {}
    dict for {name value} $after {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[dict get $before $name] ne $value} {
            lappend changed "$name [dict get $before $name] -> $value"
        }
    }
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
        }
    }
    if {![llength $added] && ![llength $removed] && ![llength $changed]} {
        set line "reset tree at $stage: unchanged, [llength [dict keys $after]] entries"
    } else {
        set line "reset tree at $stage: [llength $added] buffers added, [llength $removed] removed, [llength $changed] changed"
        foreach entry [concat [lmap name $added {list added $name}] [lmap name $removed {list removed $name}] [lmap entry $changed {list changed $entry}]] {
            append line "\n  [join $entry { }]"
        }
    }
    puts $line
    set channel [open $::build/reports/$stage.reset_changes.txt w]
    puts $channel $line
    close $channel
}

# Lifts the mark from the buffers and nets on every path to a reset pin
# whose recovery misses the setup margin or whose removal misses the hold
# margin, and logs each. Clears and block pins take margins of their own,
# each a pair of setup and hold. Returns the number of pins released.
proc release_reset_tree {stage synchronizer clear_margins block_margins} {
    set released 0
    foreach root [reset_tree_roots $synchronizer] {
        set tree [reset_tree_walk $root]
        foreach iterm [reset_tree_pins [dict get $tree sinks]] {
            set pin [sta::db_to_sta_pin $iterm]
            set recovery [get_property $pin slack_max]
            set removal [get_property $pin slack_min]
            lassign [expr {[[[$iterm getInst] getMaster] isBlock] ? $block_margins : $clear_margins}] setup_margin hold_margin
            if {$recovery >= $setup_margin && $removal >= $hold_margin} {
                continue
            }
            puts [format "reset tree at %s: released to %s, recovery %.3f ns, removal %.3f ns" $stage [reset_pin_name $iterm] $recovery $removal]
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                $net setDoNotTouch 0
                set driver "NULL"
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal] && [reset_is_buffer [$candidate getInst]]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq "NULL" || $net eq $root} {
                    break
                }
                $driver setDoNotTouch 0
                set net [[lindex [reset_buffer_pins $driver] 0] getNet]
            }
            incr released
        }
    }
    if {!$released} {
        puts "reset tree at $stage: held, every recovery and removal within the margins"
    }
    return $released
}

# REPORT

# Depth, largest fanout and buffers of each tree, with the worst recovery
# at the slow corner and the worst removal at each corner and their paths.
proc report_reset_trees {stage synchronizer} {
    set reports $::build/reports
    file mkdir $reports
    set lines {}
    set paths $reports/$stage.reset.rpt
    sta::redirect_file_begin $paths
    set index 0
    foreach root [reset_tree_roots $synchronizer] {
        set tree [reset_tree_walk $root]
        set pins [lmap iterm [reset_tree_pins [dict get $tree sinks]] {sta::db_to_sta_pin $iterm}]
        lappend lines [format "tree_%d root %s sinks %d reset_pins %d buffers %d depth %d fanout %d" $index [$root getName] \
            [llength [dict get $tree sinks]] [llength $pins] [llength [dict get $tree buffers]] [dict get $tree depth] [dict get $tree fanout]]
        set checks [list max [lindex $::corners 0]]
        foreach corner $::corners {
            lappend checks min $corner
        }
        foreach {delay corner} $checks {
            set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
            set kind [expr {$delay eq "max" ? "recovery" : "removal"}]
            puts "TREE $index [$root getName] $kind AT $corner"
            report_checks -path_delay $delay -to $pins {*}$scene -format full_clock_expanded -fields {fanout cap slew} -digits 3
            set path [lindex [find_timing_paths -path_delay $delay -to $pins {*}$scene -group_path_count 1] 0]
            if {$path eq ""} {
                lappend lines [format "tree_%d %s_%s_ns none" $index $kind $corner]
                continue
            }
            set buffers 0
            foreach point [get_property $path points] {
                set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
                if {[reset_is_buffer $inst] && [[sta::sta_to_db_pin [get_property $point pin]] isOutputSignal]} {
                    incr buffers
                }
            }
            lappend lines [format "tree_%d %s_%s_ns %.3f to %s from %s through %d buffers" $index $kind $corner \
                [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $buffers]
        }
        incr index
    }
    sta::redirect_file_end
    set summary [open $reports/$stage.reset.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: reset trees\n  [join $lines "\n  "]"
}
