# Each repair closes against the largest margin of the level's path
# classes at the stage, so that every class keeps at least its own.
proc level_margins {level} {
    global margin margin_classes
    foreach key [array names margin *,*,*] {
        lassign [split $key ,] check stage kind
        if {$kind ni $margin_classes($level)} {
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
