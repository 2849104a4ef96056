set check clock
set corner $::env(PHYS_CORNER)
set mode func
set max_skew 0.7
set max_insertion 5.1
source scripts/flat_design.tcl

# ARRIVALS
# Each register's arrival is taken midway between its early and late
# arrivals, so the derates do not count as skew. The clock edge stands at 0
# on the clk pin, and the driving cell that the constraints put on the pin
# stays in the arrivals (about 0.1 ns at the slow corner). The memories'
# clock pins are left out, because their clocks may be advanced on purpose.
proc arrivals {pattern} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![string match $pattern [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            give_up "no clock arrival at [get_full_name $pin]"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} {
        give_up "no register of clk matches $pattern"
    }
    return $times
}

proc spread {label times} {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $label [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    list $earliest $latest
}

lassign [spread "partition registers" [arrivals u_demod*]] earliest insertion
set partition_skew [expr {$insertion - $earliest}]
lassign [spread "core domain" [arrivals *]] earliest latest
set core_skew [expr {$latest - $earliest}]

set failures 0
foreach {figure value limit} [list "insertion delay at partition registers" $insertion $max_insertion \
        "skew at partition registers" $partition_skew $max_skew \
        "core-domain skew" $core_skew $max_skew] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
        incr failures
    }
    puts [format "%s clock %s: %s %.3f ns (at most %.1f)" $verdict $corner $figure $value $limit]
}
if {$failures} {
    exit 1
}
