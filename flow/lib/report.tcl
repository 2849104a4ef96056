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
            [format "setup_wns_to_margin_ns %.3f" [expr {$wns - $margin}]]
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.rpt
        report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/$stage.endpoints.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
    }
    set summary [open $reports/$stage.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines {, }]"
}
