set check flat
set corner $::env(PHYS_CORNER)
set mode $::env(PHYS_MODE)
set reports $::env(PHYS_REPORTS)
file mkdir $reports
source scripts/flat_design.tcl

# ANNOTATION
# A net that neither SPEF covers would be timed without wires, so any such
# net fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]
    || ![regexp {^Found (\d+) partially unannotated drivers} [lindex $lines [expr {$listed + 1}]] -> partial]
    || [llength $lines] != $listed + $partial + 2} {
    give_up "annotation report not understood ($reports/annotation.rpt)"
}

# Drivers without a load, such as the history memory's unused write-port
# outputs, have no wire to annotate and are left out.
set unannotated 0
foreach name [concat [lrange $lines 1 $listed] [lrange $lines [expr {$listed + 2}] end]] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        give_up "unannotated driver $name not found"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} {
        incr unannotated
        puts "  unannotated: $name"
    }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 3 > $reports/hold_endpoints.rpt

set verdict [expr {$setup >= 0.0 && $hold >= 0.0 && $unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "%s flat %s %s: setup %.3f ns, hold %.3f ns, %d unannotated drivers" \
    $verdict $mode $corner $setup $hold $unannotated]
if {$verdict ne "PASS"} {
    exit 1
}
