set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {$stage ni {placed routed}} { error "no such stage $stage" }
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# DESIGN
source $::env(CHECK_TECH)/tech.tcl
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs $::env(CHECK_EXTRA_LEFS)] {
    if {![file readable $lef]} { error "missing LEF $lef" }
    read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} { error "missing DEF $::env(CHECK_DEF)" }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no design in $::env(CHECK_DEF)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
puts [format "level %s, die %.2f x %.2f um" $level [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc macros_of {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# UTILIZATION
# The plan's figure counts standard cells, buffers and clock tree included,
# fill and decap left out, over the core less the macro footprints. The
# sign-off figure counts macros and the same cells over the whole core.
set cell_area 0.0
set unplaced 0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[string match {*fill*} [$master getName]] || [string match {*decap*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area 0.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f %% (cells over core less macros), utilisation_pct %.1f %% (sign-off)" \
    $utilization $signoff_utilization]
expect {$unplaced == 0} "every cell is placed ($unplaced unplaced)"
# The routed partition holds the specification's 54%, and no less than its
# synthesized cells with the clock and reset trees alone would fill. A
# placed partition still lacks the clock tree and the hold and later
# repairs, which add 2.5 to 4.5% of its cell area, so its window is the
# routed one over those.
if {$level eq "demod"} {
    if {$stage eq "routed"} {
        set window {52.5 54.0}
    } else {
        set window [list [expr {52.5 / 1.045}] [expr {54.0 / 1.025}]]
    }
    lassign $window least most
    expect {$utilization >= $least && $utilization <= $most} \
        [format "%s partition utilization %.2f %% lies between %.1f and %.1f %%" $stage $utilization $least $most]
}

# MACRO KEEP-OUTS
# No standard cell lies within 5 um of a memory, the least halo that either
# level's floorplan keeps.
set memory_halo 5.0
foreach inst [macros_of RM_IHPSG13_*] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $memory_halo}]
    set y0 [expr {$y0 - $memory_halo}]
    set x1 [expr {$x1 + $memory_halo}]
    set y1 [expr {$y1 + $memory_halo}]
    set intruders 0
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} { incr intruders }
    }
    expect {$intruders == 0} "no cell within $memory_halo um of [$inst getName] ($intruders found)"
}

# PINS
proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set sides {}
    foreach bpin [$bterm getBPins] {
        lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
        set tolerance 1.0
        if {$y0 <= $die_y0 + $tolerance} { lappend sides south }
        if {$y1 >= $die_y1 - $tolerance} { lappend sides north }
        if {$x0 <= $die_x0 + $tolerance} { lappend sides west }
        if {$x1 >= $die_x1 - $tolerance} { lappend sides east }
    }
    return [lsort -unique $sides]
}

proc pin_x {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    expr {($x0 + $x1) / 2}
}

proc port_group {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

proc check_side {pattern side {x_range {}}} {
    set ports [port_group $pattern]
    set wrong {}
    foreach bterm $ports {
        set sides [pin_side $bterm]
        if {$sides ne [list $side]} {
            lappend wrong [$bterm getName]
            continue
        }
        if {[llength $x_range]} {
            set x [pin_x $bterm]
            if {$x < [lindex $x_range 0] || $x > [lindex $x_range 1]} { lappend wrong [$bterm getName] }
        }
    }
    if {[llength $ports] == 0} {
        fail "no port matches $pattern"
    } elseif {[llength $wrong]} {
        fail "[llength $wrong] of [llength $ports] ports $pattern off the $side edge, such as [lindex $wrong 0]"
    } else {
        pass "[llength $ports] ports $pattern on the $side edge"
    }
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { lappend high_pins "[$bterm getName] (unplaced)" }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $routing_layers} { lappend high_pins [$bterm getName] }
        }
    }
}
expect {[llength $high_pins] == 0} "signal pins placed on Metal1 to Metal5 ([llength $high_pins] not, such as [lindex $high_pins 0])"

# SCAN TRACING
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

# Repair adds buffers, delay cells and inverter pairs on chain wires.
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name] || [string match {sg13g2_inv_*} $name]}
}

proc repeater_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    $output getNet
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The next link of a chain from a net: a scan input, a block pin or an output
# port, through repeaters. Returns {kind object} or {} for none, and fails on
# a fork.
proc next_link {net chain} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match {scan_in*} $pin]} { lappend found [list block $iterm] }
            } elseif {$pin eq "SCD"} {
                lappend found [list register $inst]
            } elseif {[is_repeater $inst]} {
                lappend pending [repeater_output $inst]
            }
        }
    }
    if {[llength $found] > 1} {
        fail "chain $chain forks into [llength $found] scan inputs"
        return {}
    }
    return [lindex $found 0]
}

set chained {}
proc trace_chain {chain} {
    global chained
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "chain $chain has no scan_in port"
        return {}
    }
    set registers {}
    set link [next_link [$scan_in getNet] $chain]
    while {[llength $link]} {
        lassign $link kind object
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at [$object getName]"
                }
                return [list end port registers $registers]
            }
            block {
                return [list end block pin $object registers $registers]
            }
            register {
                if {[dict exists $chained $object]} {
                    fail "chain $chain runs through [$object getName] twice"
                    return {}
                }
                dict set chained $object $chain
                lappend registers $object
                set link [next_link [[$object findITerm Q] getNet] $chain]
            }
        }
    }
    fail "chain $chain stops after [llength $registers] registers without reaching scan_out\[$chain\]"
    return {}
}

# The register that drives a pin, through repeaters
proc data_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

# First stages of the reset_sync and sync_reset wrappers
proc first_stage {name} {
    set name [string map {\\ {}} $name]
    expr {[string match {*.stage1*} $name] || [string match {*.sync_stage?0?*} $name]}
}

proc check_own_chain {chain domain} {
    set traced [trace_chain $chain]
    if {![llength $traced]} return
    set registers [dict get $traced registers]
    if {[dict get $traced end] ne "port"} {
        fail "chain $chain of the own logic runs into a block"
        return
    }
    set domains {}
    foreach inst $registers {
        dict incr domains [clock_port [$inst findITerm CLK]]
    }
    set count [llength $registers]
    expect {$count > 0 && $count <= 1200} "chain $chain holds $count scan registers (at most 1200)"
    expect {[dict keys $domains] eq [list $domain]} "chain $chain shifts on $domain alone ([dict keys $domains])"
    if {$count} {
        set last [[lindex $registers end] getName]
        expect {![first_stage $last]} "chain $chain does not end on a synchronizer's first stage ($last)"
    }

    # At the top each first stage shifts straight into its second stage
    global level
    if {$level ne "tcdemod"} return
    set index 0
    foreach inst $registers {
        incr index
        if {![first_stage [$inst getName]]} continue
        set next [lindex $registers $index]
        set ok [expr {$next ne "" && [data_driver [$next findITerm D]] eq $inst}]
        expect {$ok} "chain $chain shifts first stage [$inst getName] into its second stage"
    }
}

proc check_full_scan {} {
    global chained cells
    set plain {}
    set loose {}
    foreach inst $cells {
        if {![is_register $inst]} continue
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            lappend plain [$inst getName]
        } elseif {![dict exists $chained $inst]} {
            lappend loose [$inst getName]
        }
    }
    expect {[llength $plain] == 0} "every register is a scan register ([llength $plain] not, such as [lindex $plain 0])"
    expect {[llength $loose] == 0} "every scan register is on a chain ([llength $loose] not, such as [lindex $loose 0])"
}

# ROUTING LAYERS
# Any signal wiring already in the layout stays on Metal1 to Metal5.
set high_wires 0
set decoder [odb::new_dbWireDecoder]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $layer_codes && [[$decoder getLayer] getName] ni $routing_layers} { incr high_wires }
    }
}
expect {$high_wires == 0} "no signal wire above Metal5 ($high_wires found)"

# The flow routes signals and clocks within the technology set-up's layers.
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    expect {[lindex $layers end] in $routing_layers} "$kind layers end on [lindex $layers end]"
}
foreach script [glob flow/$level/*.tcl] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\[join \$signal_layers -\]|\S+)} $text] {
        expect {$range eq {[join $signal_layers -]}} "$script takes its signal layers from the set-up ($range)"
    }
}

# LEVEL TARGETS
if {$level eq "tcdemod"} {
    # Strip
    set width [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    set aspect [expr {$width / $height}]
    puts [format "strip %.2f x %.2f um, aspect ratio %.2f" $width $height $aspect]
    expect {$aspect >= 4.5 && $aspect <= 5.5} [format "aspect ratio %.2f is about 5:1" $aspect]

    # Partitions
    set partition {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_demod$index]
        if {$inst eq "NULL"} {
            fail "no partition u_demod$index"
            continue
        }
        dict set partition $index [box_um [$inst getBBox]]
        set wanted [expr {$index < 2 ? "R0" : "MY"}]
        expect {[$inst getOrient] eq $wanted} "u_demod$index is placed $wanted ([$inst getOrient])"
    }
    if {[dict size $partition] == 4} {
        foreach {west east} {0 1 2 3} {
            set gap [expr {[lindex [dict get $partition $east] 0] - [lindex [dict get $partition $west] 2]}]
            expect {$gap >= 0 && $gap <= 40.0} [format "channel between partitions %d and %d is %.2f um (at most 40)" $west $east $gap]
        }
        set column_x0 [lindex [dict get $partition 1] 2]
        set column_x1 [lindex [dict get $partition 2] 0]
        set column [expr {$column_x1 - $column_x0}]
        expect {abs($column - 650.0) <= 50.0} [format "top column is %.2f um wide (about 650)" $column]
        set partition_top 0.0
        set partition_bottom $die_y1
        dict for {index box} $partition {
            set partition_top [expr {max($partition_top, [lindex $box 3])}]
            set partition_bottom [expr {min($partition_bottom, [lindex $box 1])}]
        }
        set north_band [expr {$die_y1 - $partition_top}]
        set south_band [expr {$partition_bottom - $die_y0}]
        expect {abs($north_band - 80.0) <= 10.0} [format "north band is %.2f um (about 80)" $north_band]
        expect {abs($south_band - 20.0) <= 5.0} [format "south band is %.2f um (about 20)" $south_band]

        # Column memories
        set memories [lsort -real -index 1 [lmap inst [macros_of RM_IHPSG13_1P_256x32*] {
            list $inst [um [lindex [$inst getLocation] 1]]
        }]]
        if {[llength $memories] != 3} {
            fail "the top holds [llength $memories] 256x32 memories, not 3"
        } else {
            lassign [lmap item $memories {lindex $item 0}] lower upper align
            expect {[$lower getOrient] eq "MX"} "lower frame buffer [$lower getName] is placed MX, pins north ([$lower getOrient])"
            expect {[$upper getOrient] eq "R0"} "upper frame buffer [$upper getName] is placed R0, pins south ([$upper getOrient])"
            expect {[$align getOrient] eq "R0"} "alignment buffer [$align getName] is placed R0, pins south ([$align getOrient])"
            set lower_box [box_um [$lower getBBox]]
            set upper_box [box_um [$upper getBBox]]
            set align_box [box_um [$align getBBox]]
            expect {[lindex $lower_box 3] < [lindex $upper_box 1]} "frame buffers face one channel"
            expect {[lindex $align_box 3] >= $partition_top - 40.0} "alignment buffer stands at the column's north end"
            foreach item $memories {
                lassign [box_um [[lindex $item 0] getBBox]] x0 y0 x1 y1
                expect {$x0 >= $column_x0 && $x1 <= $column_x1} "[[lindex $item 0] getName] lies inside the top column"
            }
        }

        # Pins
        foreach index {0 1 2 3} {
            lassign [dict get $partition $index] x0 y0 x1 y1
            check_side "smp${index}_*" south [list $x0 $x1]
        }
        foreach pattern {frm_* sts_* s_axi_* clk rst_n reg_clk reg_rst_n} {
            check_side $pattern north [list [lindex $align_box 2] $column_x1]
        }
        foreach pattern {test_mode scan_en scan_in* scan_out*} { check_side $pattern west }

        # Scan pins by band: the chains of partitions 2 and 3 and the top's
        # two southern chains leave from the south band, the rest and the
        # test controls from the north band.
        set misplaced {}
        foreach bterm [concat [port_group scan_in*] [port_group scan_out*] [port_group test_mode] [port_group scan_en]] {
            set chain -1
            regexp {\[([0-9]+)\]} [$bterm getName] -> chain
            set south [expr {$chain >= 8 && $chain <= 17}]
            lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
            if {($south && $y1 > $partition_bottom) || (!$south && $y0 < $partition_top)} {
                lappend misplaced [$bterm getName]
            }
        }
        expect {[llength $misplaced] == 0} "scan pins stand in their bands ([llength $misplaced] not, such as [lindex $misplaced 0])"

        # North band rows: over the pin groups of partitions 1 and 2, and
        # across the column from partition 1 to the alignment buffer's east
        # edge, the band keeps its lowest eight rows only.
        set kept_top [expr {$partition_top + 8 * 3.78 + 0.01}]
        set cleared {}
        foreach index {1 2} {
            set pins {}
            foreach iterm [[$block findInst u_demod$index] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
                if {$y1 >= $partition_top - 0.01} { lappend pins $x0 $x1 }
            }
            set pins [lsort -real $pins]
            lappend cleared [expr {$index == 1 ? [lindex $pins 0] : $column_x1}] \
                [expr {$index == 1 ? [lindex $align_box 2] : [lindex $pins end]}]
        }
        set band_rows 0
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] x0 y0 x1 y1
            if {$y0 < $kept_top} continue
            foreach {clear_x0 clear_x1} $cleared {
                if {$x1 > $clear_x0 + 0.01 && $x0 < $clear_x1 - 0.01} { incr band_rows }
            }
        }
        expect {$band_rows == 0} [format "no band row above the eighth from %.2f to %.2f um and from %.2f to %.2f um (%d found)" {*}$cleared $band_rows]

        # The scan nets of partitions 2 and 3 pass fixed buffers at the foot
        # and head of the channel between them, on their way to the ports.
        set channel_x [expr {([lindex [dict get $partition 2] 2] + [lindex [dict get $partition 3] 0]) / 2}]
        set routed 0
        set scan_pins 0
        foreach index {2 3} {
            foreach iterm [[$block findInst u_demod$index] getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![string match {scan_in*} $pin] && ![string match {scan_out*} $pin]} continue
                incr scan_pins
                set ends {}
                set net [$iterm getNet]
                set from [$iterm getInst]
                for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
                    set next "NULL"
                    foreach other [$net getITerms] {
                        set inst [$other getInst]
                        if {$inst eq $from || ![is_repeater $inst]} continue
                        set towards_port [expr {[string match {scan_in*} $pin] ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {!$towards_port} continue
                        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                        set at_channel [expr {abs(($x0 + $x1) / 2 - $channel_x) <= 60.0 && [$inst getPlacementStatus] in {FIRM FIXED}}]
                        if {$at_channel && [string match {scan_head*} [$inst getName]]} { lappend ends head }
                        if {$at_channel && [string match {scan_foot*} [$inst getName]]} { lappend ends foot }
                        foreach inner [$inst getITerms] {
                            if {$inner ne $other && [$inner getNet] ne "NULL" && [[$inner getNet] getSigType] eq "SIGNAL"} {
                                set next [$inner getNet]
                            }
                        }
                        set from $inst
                    }
                    set net $next
                }
                if {$ends eq {head foot}} { incr routed }
            }
        }
        expect {$scan_pins == 16 && $routed == $scan_pins} "scan nets of partitions 2 and 3 through the channel's head and foot ($routed of $scan_pins)"
    }

    # Partition obstructions keep top wires off the partitions.
    set demod [[ord::get_db] findMaster demod]
    if {$demod ne "NULL"} {
        set covered {}
        set area [expr {[um [$demod getWidth]] * [um [$demod getHeight]]}]
        foreach obstruction [$demod getObstructions] {
            set layer [[$obstruction getTechLayer] getName]
            set box_area [expr {[um [$obstruction getDX]] * [um [$obstruction getDY]]}]
            dict incr covered $layer 0
            dict set covered $layer [expr {[dict get $covered $layer] + $box_area}]
        }
        foreach layer $routing_layers {
            set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
            expect {$share >= 0.9} [format "partition abstract obstructs %s over %.0f %% of its area" $layer [expr {100 * $share}]]
        }
    }

    # Scan chains
    foreach index {0 1 2 3} {
        for {set k 0} {$k < 4} {incr k} {
            set chain [expr {4 * $index + $k}]
            set traced [trace_chain $chain]
            if {![llength $traced]} continue
            set ok [expr {[dict get $traced end] eq "block" && [llength [dict get $traced registers]] == 0}]
            if {$ok} {
                set pin [dict get $traced pin]
                set ok [expr {[[$pin getInst] getName] eq "u_demod$index" && [[$pin getMTerm] getName] eq "scan_in\[$k\]"}]
            }
            expect {$ok} "scan_in\[$chain\] reaches u_demod$index/scan_in\[$k\] through repeaters alone"
            set out [[$block findInst u_demod$index] findITerm "scan_out\[$k\]"]
            set link [next_link [$out getNet] $chain]
            expect {[llength $link] && [lindex $link 0] eq "port" && [[lindex $link 1] getName] eq "scan_out\[$chain\]"} \
                "u_demod$index/scan_out\[$k\] reaches scan_out\[$chain\] through repeaters alone"
        }
    }
    foreach {chain domain} {16 clk 17 clk 18 clk 19 reg_clk} {
        check_own_chain $chain $domain
    }
    check_full_scan
} elseif {$level eq "demod"} {
    lassign $core core_x0 core_y0 core_x1 core_y1

    # Memories
    set history [macros_of RM_IHPSG13_2P_256x32*]
    set taps [macros_of RM_IHPSG13_1P_256x16*]
    if {[llength $history] != 1 || [llength $taps] != 1} {
        fail "the partition holds [llength $history] history and [llength $taps] tap memories, not one each"
    } else {
        lassign [box_um [$history getBBox]] x0 y0 x1 y1
        expect {[$history getOrient] in {MX R180}} "history memory is flipped, pins north ([$history getOrient])"
        expect {$y0 - $core_y0 <= 30.0} [format "history memory lies along the south edge (%.2f um above it)" [expr {$y0 - $core_y0}]]
        lassign [box_um [$taps getBBox]] x0 y0 x1 y1
        expect {[$taps getOrient] in {R0 MY}} "tap memory has its pins south ([$taps getOrient])"
        expect {$core_y1 - $y1 <= 30.0 && $x0 - $core_x0 <= 30.0} \
            "tap memory lies in the north-west corner, away from the top column"
    }

    # Pins
    set half [expr {($die_x0 + $die_x1) / 2}]
    check_side "smp_*" south
    foreach pattern {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* sym_* stat_*} {
        check_side $pattern north [list $half $die_x1]
    }

    # Scan chains
    for {set chain 0} {$chain < 4} {incr chain} {
        check_own_chain $chain clk
    }
    check_full_scan
}

# SPARE ISLANDS
# Every register of the partition, and every register of the top's column,
# lies within 450 um of an island's centre, measured along x and y.
set spare_reach 450.0
set islands {}
foreach inst $cells {
    if {![regexp {^spare([0-9]+)_} [$inst getName] -> island]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] ix0 iy0 ix1 iy1 count fixed
        dict set islands $island [list [expr {min($x0, $ix0)}] [expr {min($y0, $iy0)}] \
            [expr {max($x1, $ix1)}] [expr {max($y1, $iy1)}] [incr count] \
            [expr {$fixed && [$inst getPlacementStatus] in {FIRM LOCKED}}]]
    } else {
        dict set islands $island [list $x0 $y0 $x1 $y1 1 [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]]
    }
}
set loose [llength [lsearch -all -index 5 -exact [dict values $islands] 0]]
expect {[dict size $islands] > 0 && $loose == 0} "[dict size $islands] spare islands, every spare fixed ($loose islands not)"
if {$level eq "tcdemod"} {
    set west [$block findInst u_demod1]
    set east [$block findInst u_demod2]
    if {$west eq "NULL" || $east eq "NULL"} {
        set served {}
        fail "no top column between u_demod1 and u_demod2"
    } else {
        lassign [box_um [$west getBBox]] -> column_y0 column_x0 column_y1
        set column_x1 [lindex [box_um [$east getBBox]] 0]
        set served [list $column_x0 $column_y0 $column_x1 $column_y1]
    }
} else {
    set served $core
}
if {[dict size $islands] && [llength $served]} {
    lassign $served sx0 sy0 sx1 sy1
    set farthest 0.0
    set farthest_name ""
    set registers 0
    foreach inst $cells {
        if {![is_register $inst] || [string match spare* [$inst getName]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x < $sx0 || $x > $sx1 || $y < $sy0 || $y > $sy1} continue
        incr registers
        set nearest [tcl::mathfunc::min {*}[lmap box [dict values $islands] {
            lassign $box ix0 iy0 ix1 iy1
            expr {abs($x - ($ix0 + $ix1) / 2) + abs($y - ($iy0 + $iy1) / 2)}
        }]]
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    expect {$registers > 0 && $farthest <= $spare_reach} \
        [format "%d registers within %.0f um of a spare island (farthest %.1f um, %s)" $registers $spare_reach $farthest $farthest_name]
}

puts "floorplan check of $level: $failures failed"
if {$failures} { exit 1 }
