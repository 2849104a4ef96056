set output $::env(PHYS_OUTPUT)
file mkdir $output
source $::env(PHYS_TECH)/tech.tcl

# DESIGN
foreach lib [concat $libs(slow) $::env(PHYS_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(PHYS_DB)
source $::env(PHYS_TECH)/$::env(PHYS_RC)

# ESTIMATE
# The flow's own estimate from the routes in the database, with the
# set-up's layer values, which carry the slow corner's RC.
estimate_parasitics -global_routing -spef_file $output/estimate.spef

# ROUTED LENGTHS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $output/lengths.tsv w]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    puts $channel [format "%s\t%.3f" [$net getName] [expr {[$wire getLength] / double($units)}]]
    incr routed
}
close $channel
puts "route estimate: $routed routed nets, estimate in $output/estimate.spef"
