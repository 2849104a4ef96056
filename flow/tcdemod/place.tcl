set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
set corners {slow fast}
source flow/tcdemod/setup.tcl
set block [ord::get_db_block]
set seed $::env(FLOW_SEED)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FIRST PLACEMENT
# A wire-length placement gives the flops the places that the chains follow.
global_placement -density 0.65 -random_seed $seed -skip_io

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

set second_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [scan_matches [$inst getName] $synchronizer_first_stages]} {
        set follower [$block findInst [string map {stage1 stage2} [$inst getName]]]
        if {$follower eq "NULL"} {
            error "no second stage after [$inst getName]"
        }
        dict set second_stages $follower $inst
    }
}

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
# gets a fixed buffer at the channel's foot in the south band and one at its
# head in the north band. Repairs buffer the legs between them.
proc free_spot {y x master taken} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set x [expr {($x / $site) * $site}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set row_box [$row getBBox]
            break
        }
    }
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

set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round(3.78 * $dbu)}]
set west_box [[$block findInst u_demod2] getBBox]
set east_box [[$block findInst u_demod3] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set foot_y [expr {[$west_box yMin] - 2 * $row_pitch}]
set head_y [expr {[$west_box yMax] + $row_pitch}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set channel_buffers {}
set feet {}
set heads {}
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
    lassign $bterm port bterm
    if {![string match {scan_in\[*} $port] && ![string match {scan_out\[*} $port]} continue
    set net [$bterm getNet]
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in {u_demod2 u_demod3}} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$pin eq ""} continue
    set foot_x [free_spot $foot_y [expr {$channel_x - 40 * $dbu}] $buffer_master $feet]
    set head_x [free_spot $head_y [expr {$channel_x - 40 * $dbu}] $buffer_master $heads]
    set foot_at [list [expr {$foot_x / double($dbu)}] [expr {$foot_y / double($dbu)}]]
    set head_at [list [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}]]
    if {[$bterm getIoType] eq "INPUT"} {
        set head [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $head_at -buffer_name scan_head -net_name scan_channel]
        set foot [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$head getName]/A] -location $foot_at -buffer_name scan_foot -net_name scan_channel]
    } else {
        set head [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $head_at -buffer_name scan_head -net_name scan_channel]
        set foot [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$head findITerm X] getNet] getName]] -location $foot_at -buffer_name scan_foot -net_name scan_channel]
    }
    foreach inst [list $head $foot] {
        set y [expr {$inst eq $head ? $head_y : $foot_y}]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $y} {
                $inst setOrient [$row getOrient]
                break
            }
        }
        $inst setLocation [expr {$inst eq $head ? $head_x : $foot_x}] $y
        $inst setPlacementStatus FIRM
        lappend channel_buffers [$inst getName]
    }
    lappend feet [list $foot_x [expr {$foot_x + [$buffer_master getWidth]}]]
    lappend heads [list $head_x [expr {$head_x + [$buffer_master getWidth]}]]
}
set_dont_touch $channel_buffers
puts "scan route: [llength $channel_buffers] buffers at the channel between partitions 2 and 3"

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
foreach clock {clk reg_clk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
repair_timing -hold -hold_margin $margin(hold,cts,crossing)
foreach clock {clk reg_clk} {
    unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks $clock]
}

repair_timing -setup -setup_margin $margin(setup,place)
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net]

estimate_parasitics -placement
report_stage 3_place $margin(setup,place)
write_db $build/3_place.odb
write_def $build/3_place.def
