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

# RESET TREES
# The core reset sequence drives the top's own reset pins (core_rst_n) and
# the four partitions' reset pins (partition_rst_n), each through a tree
# built once here on the wire-length places, as in the partition, in groups
# of at most the kit Liberty's fanout limit of 8, each buffer sized to
# drive its load within 0.2 ns. The partition resets run 1 to 2.5 mm along
# the strip against their 1.6 ns bound, so their repeaters are the largest
# buffer, at the spacing of least delay. The trees are then marked so that
# later repairs leave them, unless their recovery or removal needs them.
set reset_roots [reset_tree_roots $reset_synchronizer]
set reset_buffers [lsearch -all -inline [read_list $tech_dir/cells_logic.txt] sg13g2_buf_*]
set reset_spacing [reset_repeater_spacing sg13g2_buf_16]
foreach root $reset_roots {
    set built [build_reset_tree $root reset_tree_[lsearch $reset_roots $root] 8 $reset_spacing $reset_buffers sg13g2_buf_16 0.2]
    puts [format "reset tree: %d buffers on %s, repeaters every %.0f um" [llength $built] [$root getName] $reset_spacing]
}
global_connect
hold_reset_trees $reset_synchronizer
set reset_state [reset_tree_state $reset_synchronizer]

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
log_reset_tree_changes 3_place $reset_synchronizer $reset_state
report_reset_trees 3_place $reset_synchronizer
write_db $build/3_place.odb
write_def $build/3_place.def
