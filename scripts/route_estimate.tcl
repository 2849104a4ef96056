set output $::env(PHYS_OUTPUT)
file mkdir $output
source $::env(PHYS_TECH)/tech.tcl
source scripts/net_lengths.tcl

# DESIGN
set corner slow
foreach lib [concat $libs($corner) $::env(PHYS_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(PHYS_DB)
source $::env(PHYS_TECH)/$::env(PHYS_RC)

# ESTIMATE
# The flow's own estimate from the routes in the database, with the
# set-up's layer values at the slow corner.
estimate_parasitics -global_routing -spef_file $output/estimate.spef

# ROUTED LENGTHS
puts "route estimate: [write_net_lengths $output/lengths.tsv routed] routed nets, estimate in $output/estimate.spef"
