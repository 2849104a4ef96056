set output $::env(PHYS_OUTPUT)
file mkdir $output
source $::env(PHYS_TECH)/tech.tcl
source scripts/net_lengths.tcl

# DESIGN
# The session loads the three corners, as the flow's global route does.
# With one corner loaded the router prices the same routes differently
# (release 1.2 top: 183.7 pF against 173.3 pF with three), so a one-corner
# check would not measure the estimate that the repairs act on. A % in the
# extra libraries stands for the corner.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) [string map [list % $corner] $::env(PHYS_EXTRA_LIBS)]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PHYS_DB)
source $::env(PHYS_TECH)/$::env(PHYS_RC)

# ESTIMATE
# The flow's own estimate from the routes in the database, with the
# set-up's layer values, compared at the slow corner
estimate_parasitics -global_routing -spef_file $output/estimate.spef
file rename -force $output/estimate_slow.spef $output/estimate.spef
file delete $output/estimate_typ.spef $output/estimate_fast.spef

# ROUTED LENGTHS
puts "route estimate: [write_net_lengths $output/lengths.tsv routed] routed nets, estimate in $output/estimate.spef"
