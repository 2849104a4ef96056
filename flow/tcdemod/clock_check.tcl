set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH)
set partition_views $::env(FLOW_PARTITION_VIEWS)
set corner $::env(FLOW_CORNER)
source $tech_dir/tech.tcl
source flow/lib/top_clock.tcl
set_thread_count $::env(FLOW_THREADS)

# FLAT DESIGN
# The top's routed netlist with the partition's own netlist under each
# instance, and each level's parasitics at one corner.
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_verilog $build/6_final.v
read_verilog $partition_views/demod.v
link_design tcdemod
set ::clock_tree_built 1
read_sdc constraints/tcdemod_func.sdc
read_spef -corner $corner $build/6_final_$corner.spef
foreach partition {u_demod0 u_demod1 u_demod2 u_demod3} {
    read_spef -corner $corner -path $partition $partition_views/demod_$corner.spef
}

# CLOCK ARRIVALS
# Each register's arrival is taken midway between its early and late
# arrivals, so the derates do not count as skew.
proc arrivals {clock pattern} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $pattern $name] || [get_property [$pin instance] is_macro]} continue
        set arrival [clock_arrival $pin $clock $::corner]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {![llength $times]} {
        error "no register of $clock matches $pattern"
    }
    return $times
}

proc summary {times} {
    set sum [tcl::mathop::+ {*}$times]
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]
}

set lines {}
set failures {}
lassign [summary [arrivals clk u_demod*]] count earliest latest mean
lappend lines [format "partition registers %d, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $count $earliest $latest $mean [expr {$latest - $earliest}]]
if {$latest > 5.1} {
    lappend failures [format "insertion delay %.3f ns at partition registers, over 5.1 ns" $latest]
}
lassign [summary [arrivals clk *]] count all_earliest all_latest all_mean
lappend lines [format "core registers %d, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $count $all_earliest $all_latest $all_mean [expr {$all_latest - $all_earliest}]]
if {$all_latest - $all_earliest > 0.7} {
    lappend failures [format "core-domain skew %.3f ns, over 0.7 ns" [expr {$all_latest - $all_earliest}]]
}
lassign [summary [arrivals clk u_regfile.*]] count - - core_mean
lassign [summary [arrivals reg_clk *]] count - - register_mean
lappend lines [format "register file, clk mean %.3f ns, reg_clk mean %.3f ns, apart %.3f ns" $core_mean $register_mean [expr {$register_mean - $core_mean}]]

puts [join $lines \n]
if {[llength $failures]} {
    error [join $failures "; "]
}
set report [open $build/reports/clock_check_$corner.txt w]
puts $report [join $lines \n]
close $report
