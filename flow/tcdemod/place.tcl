set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
set corners {slow fast}
source flow/tcdemod/setup.tcl
set block [ord::get_db_block]
set seed $::env(FLOW_SEED)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FIRST PLACEMENT
# A wire-length placement gives the flops the places that the chains follow.
global_placement -density 0.65 -random_seed $seed -skip_io

# SPARE FLOPS
# Each island's flops take the clocks and resets of the registers placed
# nearest to it, before the chains are stitched and the trees built.
connect_spare_flops

# SCAN STITCH
# Each domain's flops are cut into slices of equal count from south to
# north, one a chain, and each slice is walked in bands of 40 um, east and
# west in turn. A synchronizer's first stage is stitched straight ahead of
# its second stage, so it drives nothing else and never ends a chain.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The second stage is the one flop whose D input the first stage drives
proc second_stage {inst} {
    set followers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm getMTerm] eq [[$load getMaster] findMTerm D] && [$load findITerm SCD] ne "NULL"} {
            lappend followers $load
        }
    }
    if {[llength $followers] != 1} {
        error "[$inst getName] drives [llength $followers] flops, not one second stage"
    }
    return [lindex $followers 0]
}

set second_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [scan_matches [$inst getName] $synchronizer_first_stages]} {
        dict set second_stages [second_stage $inst] $inst
    }
}
puts "scan: [dict size $second_stages] synchronizer first stages stitched ahead of their second stages"

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $second_stages $inst]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_domains $domain]} {
        error "flop [$inst getName] is clocked from '$domain'"
    }
    set group [list $inst]
    dict for {follower first} $second_stages {
        if {$first eq $inst} {
            lappend group $follower
        }
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $group $x $y]
}

set band [expr {40 * [$block getDbUnitsPerMicron]}]
set chain_file [open $build/scan_chains.txt w]
dict for {domain chains} $scan_domains {
    set members [lsort -integer -index 2 [dict get $flops $domain]]
    set count [llength $chains]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set rows {}
        foreach member $slice {
            dict lappend rows [expr {[lindex $member 2] / $band}] $member
        }
        set order {}
        set eastward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set walk [lsort -integer -index 1 [dict get $rows $row]]
            if {!$eastward} {
                set walk [lreverse $walk]
            }
            foreach member $walk {
                lappend order {*}[lindex $member 0]
            }
            set eastward [expr {!$eastward}]
        }

        set chain [lindex $chains $index]
        set source [scan_port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [scan_output_net $inst]
            puts $chain_file "$chain [$inst getName]"
        }
        scan_drive_port "scan_out\[$chain\]" $source
        puts "scan: chain $chain on $domain holds [llength $order] flops"
    }
}
close $chain_file

# SCAN ROUTE
# The scan nets of partitions 2 and 3 climb the channel between them, not
# the column, so that the column's east edge carries only the buses. Each
# gets a fixed buffer at the channel's foot in the south band and one at
# its head in the north band.
#
# Every scan net also runs along its band through fixed strong buffers, one
# near the west end and then every 500 um. The router's estimate put up to
# twice the extracted capacitance on these long nets. Behind the port
# buffers and weak repeaters that repair chose, that read as up to 0.3 ns of
# hold at global route that sign-off did not see.
proc free_spot {y x master taken} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set x [expr {($x / $site) * $site}]
    set blocked $taken
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
        set box [$inst getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    while {1} {
        set clear 1
        foreach span $blocked {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set x [expr {(([lindex $span 1] + $site - 1) / $site) * $site}]
                set clear 0
            }
        }
        if {$clear} { return $x }
    }
}

# Inserts a fixed buffer into a scan net, in front of the load pin given or
# else after the net's driver, at the first free place from x in the row at
# y, and returns it.
proc scan_buffer {name net load x y} {
    global block scan_spots scan_buffers
    set master [[ord::get_db] findMaster $::scan_buffer_cell]
    if {![dict exists $scan_spots $y]} {
        dict set scan_spots $y {}
    }
    set x [free_spot $y $x $master [dict get $scan_spots $y]]
    set dbu [$block getDbUnitsPerMicron]
    set at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$load ne ""} {
        set inst [insert_buffer -buffer_cell $::scan_buffer_cell -load_pins [get_pins $load] -location $at -buffer_name $name -net_name scan_route]
    } else {
        set inst [insert_buffer -buffer_cell $::scan_buffer_cell -net [get_nets [$net getName]] -location $at -buffer_name $name -net_name scan_route]
    }
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend scan_spots $y [list $x [expr {$x + [$master getWidth]}]]
    lappend scan_buffers [$inst getName]
    return $inst
}

set scan_buffer_cell sg13g2_buf_8
set scan_spots {}
set scan_buffers {}
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round(3.78 * $dbu)}]
set spacing [expr {round(500.0 * $dbu)}]
set west_box [[$block findInst u_demod2] getBBox]
set east_box [[$block findInst u_demod3] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set south_rows [list [expr {[$west_box yMin] - 2 * $row_pitch}] [expr {[$west_box yMin] - 3 * $row_pitch}]]
set north_rows [list [expr {[$west_box yMax] + 2 * $row_pitch}] [expr {[$west_box yMax] + 3 * $row_pitch}]]
set head_y [expr {[$west_box yMax] + $row_pitch}]
set index 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> direction chain]} continue
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set band_rows [expr {$chain >= 8 && $chain <= 17 ? $south_rows : $north_rows}]
    set band_y [lindex $band_rows [expr {$index % 2}]]
    incr index

    # Where the band leg ends: the channel's foot for the partitions, and
    # the register at the chain's end for the top's own chains
    set pin ""
    set end_x ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in {u_demod2 u_demod3}} {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set end_x $channel_x
        } elseif {$pin eq ""} {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set end_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        }
    }
    if {$pin eq ""} {
        error "scan port $port drives nothing"
    }
    set to_channel [expr {$end_x == $channel_x}]
    set stops [list [expr {round(30.0 * $dbu)}]]
    for {set x $spacing} {$x < $end_x - $spacing / 2} {incr x $spacing} {
        lappend stops $x
    }
    if {$to_channel} {
        lappend stops $channel_x
    }

    if {$direction eq "in"} {
        set load $pin
        if {$to_channel} {
            set head [scan_buffer scan_head $net $load [expr {$channel_x - 40 * $dbu}] $head_y]
            set load [$head getName]/A
        }
        foreach x [lreverse $stops] {
            set name [expr {$to_channel && $x == $channel_x ? "scan_foot" : "scan_band"}]
            set load [[scan_buffer $name $net $load [expr {max($x - 20 * $dbu, 0)}] $band_y] getName]/A
        }
    } else {
        if {$to_channel} {
            set head [scan_buffer scan_head $net "" [expr {$channel_x - 40 * $dbu}] $head_y]
            set net [[$head findITerm X] getNet]
        }
        foreach x [lreverse $stops] {
            set name [expr {$to_channel && $x == $channel_x ? "scan_foot" : "scan_band"}]
            set net [[[scan_buffer $name $net "" [expr {max($x - 20 * $dbu, 0)}] $band_y] findITerm X] getNet]
        }
    }
}
set_dont_touch $scan_buffers
puts "scan route: [llength $scan_buffers] fixed buffers along the bands and the channel between partitions 2 and 3"

# SRAM TIES
# The SRAMs' constant inputs share tie cells, eight neighbouring pins to a
# cell, in place of a cell for each pin.
puts "ties: [share_macro_ties 8] tie cells on the SRAMs' constant inputs"

# RESET TREES
# The core reset sequence drives the top's own reset pins (core_rst_n) and
# the four partitions' reset pins (partition_rst_n), each through a tree
# built once here on the wire-length places, as in the partition, in groups
# of at most the kit Liberty's fanout limit of 8, each buffer sized to
# drive its load within 0.2 ns. The partition resets run 1 to 2.5 mm along
# the strip against their 1.6 ns bound, so their repeaters are the largest
# buffer, at the spacing of least delay. The trees are then marked so that
# later repairs leave them, unless their recovery or removal needs them.
set reset_state [build_reset_trees $reset_synchronizer sg13g2_buf_16 0.2]

# CHECKS
read_sdc_strict constraints/tcdemod_func.sdc
check_constrained $build/reports/3_place.check_setup.rpt
check_supplies [list $power_net $ground_net] -floorplanning

# PLACEMENT
global_placement -timing_driven -density 0.65 -random_seed $seed -skip_initial_place
estimate_parasitics -placement
report_stage 3_global_place $margin(setup,place)
write_db $build/3_global_place.odb

# PORT BUFFERS AND REPAIR
# Test inputs are held by case analysis, so they get their buffers by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design
estimate_parasitics -placement

# REGISTER-PORT CROSSINGS
# The paths between clk and reg_clk carry 0.35 ns of hold uncertainty, and
# the tree balances the two clocks at the register file, so their hold is
# repaired here on ideal clocks, at the fast corner too. Their delay cells
# then stand before setup is repaired. Left to the tree, they took up to
# 1.0 ns of the setup slack of the same endpoints. The paths inside each
# clock are kept out of this one repair, and the exclusion is taken back
# at once.
#
# The two clocks enter at their own ports and share no clock path, so the
# derates act on the whole of both trees. At the fast corner each reaches
# the register file about 0.95 ns after its port, and 5% early against 5%
# late costs these paths about 0.10 ns of hold that no balance removes. The
# repair here keeps that much more, or the tree's own repair adds it as
# delay cells on paths whose setup this stage has already judged.
set tree_derate_hold 0.10
foreach clock {clk reg_clk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
repair_timing -hold -hold_margin [expr {$margin(hold,cts,crossing) + $tree_derate_hold}]
foreach clock {clk reg_clk} {
    unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks $clock]
}

repair_top_setup place $func_sdc
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net]

estimate_parasitics -placement
report_stage 3_place $margin(setup,place)
log_reset_tree_changes 3_place $reset_synchronizer $reset_state
report_reset_trees 3_place $reset_synchronizer
write_db $build/3_place.odb
write_def $build/3_place.def
