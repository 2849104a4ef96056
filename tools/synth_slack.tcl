lassign $argv top netlist sdc tech_dir output

source $tech_dir/tech.tcl
set_thread_count 1

# LIBRARIES
foreach lib $libs(slow) {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}

# DESIGN
# The synthesized netlist is timed as it stands, by synthesis's own wire
# estimate, with ideal clocks and the sign-off's uncertainty. Synthesis
# itself added the stage margin to the uncertainty, which the record
# compares separately.
read_verilog $netlist
link_design -as_written $top
read_sdc -read_dir /opt/signoff $sdc
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# ENDPOINTS
# Every setup endpoint with its worst slack, one line each. Synthesis times
# no hold.
report_checks -path_delay max -group_path_count 1000000 -format end > $output.rpt
set report [open $output.rpt]
set table [open $output w]
set count 0
foreach line [split [read $report] \n] {
    if {[regexp {^Endpoint (\S+), slack (-?[0-9.]+), from } $line -> endpoint slack]} {
        puts $table "$endpoint\t$slack"
        incr count
    } elseif {[string trim $line] ne ""} {
        error "$output.rpt: line not understood: $line"
    }
}
close $report
close $table
if {!$count} {
    error "$output.rpt lists no endpoint"
}
puts "synthesis slack: $count endpoints in $output"
