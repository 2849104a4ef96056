# Each repair closes against the largest margin of the level's path
# classes at the stage, so that every class keeps at least its own. A level
# may keep a margin of its own for a class that both levels share.
proc level_margins {level} {
    global margin margin_classes level_margin
    foreach key [array names level_margin $level,*] {
        lassign [split $key ,] - check stage kind
        set margin($check,$stage,$kind) $level_margin($key)
    }
    foreach key [array names margin *,*,*] {
        lassign [split $key ,] check stage kind
        if {$kind ni $margin_classes($level)} {
            continue
        }
        # The crossings' setup is repaired apart (repair_top_setup), and
        # synthesis times them with the constraints' own uncertainty
        # between the clocks, so their margin sets no other class's.
        if {$check eq "setup" && $kind eq "crossing"} {
            continue
        }
        if {![info exists margin($check,$stage)] || $margin($key) > $margin($check,$stage)} {
            set margin($check,$stage) $margin($key)
        }
    }
}

# Repairs the top's hold at the stage's margins by class. The crossings
# between clk and reg_clk and the paths within each clock keep different
# margins, so the repair aims at the smaller, and the difference is added
# to the hold uncertainty of the other paths for the repair and taken off
# after. The uncertainties are those of the constraints file.
proc repair_top_hold {stage sdc} {
    global margin
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $text -> within_base]
        || ![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+-from} $text -> crossing_base]} {
        error "no hold uncertainty within and between the clocks in $sdc"
    }
    set within [expr {max($margin(hold,$stage,own), $margin(hold,$stage,boundary))}]
    set crossing $margin(hold,$stage,crossing)
    set pairs {clk reg_clk reg_clk clk}
    if {$within >= $crossing} {
        set_clock_uncertainty -hold [expr {$within_base + $within - $crossing}] [all_clocks]
        foreach {launch capture} $pairs {
            set_clock_uncertainty -hold $crossing_base -from [get_clocks $launch] -to [get_clocks $capture]
        }
        repair_timing -hold -hold_margin $crossing
        set_clock_uncertainty -hold $within_base [all_clocks]
    } else {
        foreach {launch capture} $pairs {
            set_clock_uncertainty -hold [expr {$crossing_base + $crossing - $within}] -from [get_clocks $launch] -to [get_clocks $capture]
        }
        repair_timing -hold -hold_margin $within
        foreach {launch capture} $pairs {
            set_clock_uncertainty -hold $crossing_base -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# Repairs the top's setup at the stage's margins by class. The paths
# within each clock close against the largest of their classes' margins,
# and the crossings between clk and reg_clk against their own, which the
# repair sees as the difference added to the uncertainty between the
# clocks and taken off after. The uncertainty is that of the constraints
# file.
proc repair_top_setup {stage sdc args} {
    global margin
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+-from} $text -> crossing_base]} {
        error "no setup uncertainty between the clocks in $sdc"
    }
    set within $margin(setup,$stage)
    set crossing $margin(setup,$stage,crossing)
    set pairs {clk reg_clk reg_clk clk}
    foreach {launch capture} $pairs {
        set_clock_uncertainty -setup [expr {$crossing_base + $crossing - $within}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
    repair_timing -setup -setup_margin $within {*}$args
    foreach {launch capture} $pairs {
        set_clock_uncertainty -setup $crossing_base -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Repairs hold with the scan class apart: the script runs with the scan
# flops' scan data checks turned off, so that it repairs the other paths
# to the stage's margin, then every path is repaired to the scan class's
# own margin at the stage, which only the chains' hops can still miss.
proc repair_hold_scan_apart {stage script} {
    global margin
    set flops [get_lib_cells -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
    set_disable_timing -from CLK -to SCD $flops
    set status [catch {uplevel 1 $script} result options]
    unset_disable_timing -from CLK -to SCD $flops
    if {$status} {
        return -options $options $result
    }
    repair_timing -hold -hold_margin $margin(hold,$stage,scan)
}

# Worst setup slack of the paths from the inputs, clocks aside, and of the
# paths to the outputs
proc port_path_slack {} {
    set worst 1e30
    set paths [concat \
        [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -sort_by_slack -group_path_count 1] \
        [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack -group_path_count 1]]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Repairs a partition's setup to the margin of its inside paths. Its port
# paths are short and registered at the ports, so they keep their own,
# larger margin without repair; only where one misses it is every path
# repaired to that margin.
proc repair_partition_setup {stage args} {
    global margin
    repair_timing -setup -setup_margin $margin(setup,$stage,inside) {*}$args
    set ports $margin(setup,$stage,ports)
    if {$ports > $margin(setup,$stage,inside)} {
        set worst [port_path_slack]
        puts [format "%s port paths: worst setup slack %.3f ns against their margin of %.2f ns" $stage $worst $ports]
        if {$worst < $ports} {
            repair_timing -setup -setup_margin $ports {*}$args
        }
    }
}
