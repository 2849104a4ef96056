set level $::env(READBACK_LEVEL)
set views $::env(READBACK_VIEWS)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set reports $::env(READBACK_REPORTS)
file mkdir $reports

proc give_up {message} {
    puts "FAIL readback $::level $::mode $::corner: $message"
    exit 1
}

# KIT
# The kit's own files, as the chip reads them, not the flow's set-up
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_conditions {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_conditions {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_conditions($corner).lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_conditions($corner).lib
}

# HANDED-OFF VIEWS
# The top stands on the partition's abstract and its timing view of this
# corner, as the chip will stand on the top's.
set files [list $views/$level.v $views/${level}_$corner.spef $views/${level}_$mode.sdc]
if {[info exists ::env(READBACK_PARTITION_VIEWS)]} {
    set partition_views $::env(READBACK_PARTITION_VIEWS)
    lappend files $partition_views/demod.lef $partition_views/demod_$corner.lib
}
foreach file $files {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}
if {[info exists partition_views]} {
    read_lef $partition_views/demod.lef
    read_liberty $partition_views/demod_$corner.lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
read_sdc $views/${level}_$mode.sdc

# ANNOTATION
# Drivers without a load (unused SRAM outputs) have no wire and are not
# counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel
set unannotated 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $line]
    if {[regexp {^Found } $name] || $name eq ""} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} continue
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}

# CONSTRAINTS AS READ
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [format "%s:%.3f:%s" [get_name $clock] [get_property $clock period] \
        [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]]
}
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
set undriven {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set slew [get_property $port slew_max_rise]
    if {[string is double -strict $slew] && $slew == 0.0} {
        lappend undriven [get_name $port]
    }
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set unconstrained [regexp -all -line {^\s*\S} [read $channel]]
close $channel

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold.rpt

# PORTS
# An input that nothing reads has no path, and the timer's slack on it
# means nothing, so it is written as unread.
set channel [open $reports/ports.tsv w]
puts $channel "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs] [all_outputs]] {
    set net [get_nets -quiet [get_name $port]]
    if {[get_property $port direction] eq "input"
        && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        set slacks {unread unread}
    } else {
        set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts $channel [join [concat [get_name $port] [get_property $port direction] $slacks] \t]
}
close $channel

# CLOCK ARRIVALS
# Each clock pin's arrival midway between early and late, over the
# level's own flops and, at the top, the partitions' clock pins
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    return $times
}

proc spread {times} {
    if {![llength $times]} {
        return "none"
    }
    format "%d:%.3f:%.3f:%.3f" [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

set arrivals {}
foreach clock [all_clocks] {
    set flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
        if {[string match demod* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend flops $pin
    }
    lappend arrivals "[get_name $clock]_registers=[spread [arrivals $flops]]"
}
if {[info exists partition_views]} {
    lappend arrivals "clk_partition_pins=[spread [arrivals [get_pins u_demod*/clk]]]"
}

# FIGURES
set figures [list \
    "setup_wns_ns [format %.3f $setup]" \
    "setup_tns_ns [format %.3f $setup_total]" \
    "hold_wns_ns [format %.3f $hold]" \
    "hold_tns_ns [format %.3f $hold_total]" \
    "instances [llength [get_cells *]]" \
    "unannotated_drivers $unannotated" \
    "check_setup_lines $unconstrained" \
    "clocks [join $clocks ,]" \
    "undriven_inputs [llength $undriven] [join [lrange $undriven 0 4] ,]" \
    "arrivals [join $arrivals { }]"]
set channel [open $reports/figures.txt w]
puts $channel [join $figures \n]
close $channel
puts "readback $level $mode $corner: [join $figures {; }]"
