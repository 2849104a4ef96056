# Cell area, macro area and utilization as the floorplan defines it:
# standard cells (buffers and clock tree included, fill and decap not) over
# the core less the macro footprints.
proc design_areas {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set count 0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    dict create cells $count cell_area $cells macro_area $macros core_area $core_area \
        utilization [expr {100.0 * $cells / ($core_area - $macros)}]
}

# Area of a stage, and its setup timing against the stage's margin once
# the cells are placed.
proc report_stage {stage {margin ""}} {
    set reports $::build/reports
    file mkdir $reports
    set areas [design_areas]
    set lines [list \
        [format "cells %d" [dict get $areas cells]] \
        [format "cell_area_um2 %.0f" [dict get $areas cell_area]] \
        [format "macro_area_um2 %.0f" [dict get $areas macro_area]] \
        [format "core_area_um2 %.0f" [dict get $areas core_area]] \
        [format "utilization_pct %.1f" [dict get $areas utilization]]]
    if {$margin ne ""} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        lappend lines \
            [format "setup_wns_ns %.3f" $wns] \
            [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
            [format "setup_margin_ns %.3f" $margin] \
            [format "setup_wns_to_margin_ns %.3f" [expr {$wns - $margin}]] \
            [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
            [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.rpt
        report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/$stage.endpoints.rpt
        report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/$stage.hold.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
    }
    set summary [open $reports/$stage.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines {, }]"
}

# Clock latency and skew of the built tree at each corner.
proc report_clock_tree {stage} {
    set file $::build/reports/$stage.clock.rpt
    sta::redirect_file_begin $file
    foreach corner $::corners {
        puts "CORNER $corner"
        report_clock_latency -corner $corner -digits 3
        report_clock_skew -setup -corner $corner -digits 3
        report_clock_skew -hold -corner $corner -digits 3
    }
    sta::redirect_file_end
    puts "$stage: clock tree in $file"
}

# The macros of the design.
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# The worst read path out of each SRAM at the slow corner and the worst
# hold check into it at each corner, with their clock arrivals.
proc report_sram_paths {stage srams} {
    set file $::build/reports/$stage.sram.rpt
    sta::redirect_file_begin $file
    foreach sram $srams {
        puts "SRAM $sram"
        report_checks -path_delay max -from [get_pins $sram/*CLK] -format full_clock_expanded -digits 3
        foreach corner $::corners {
            puts "HOLD AT $corner"
            report_checks -path_delay min -to [get_pins $sram/*] -corner $corner -format full_clock_expanded -digits 3
        }
    }
    sta::redirect_file_end
    puts "$stage: SRAM paths in $file"
}

# Worst setup and hold slack at each corner.
proc report_corners {stage} {
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        lappend lines \
            [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
            [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set summary [open $::build/reports/$stage.corners.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines {, }]"
}
