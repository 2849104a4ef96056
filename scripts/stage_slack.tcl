set stage $::env(PHYS_STAGE)
set output $::env(PHYS_OUTPUT)
source $::env(PHYS_TECH)/tech.tcl

# DESIGN
# Each stage is timed as its own step timed it: at the slow corner, with
# ideal clocks and placement estimates before the tree, propagated clocks
# after it, and global-route estimates once routed.
foreach lib [concat $libs(slow) $::env(PHYS_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(PHYS_DB)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PHYS_SDC)
source $::env(PHYS_TECH)/$::env(PHYS_RC)
if {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ENDPOINTS
# Every setup endpoint with its worst slack
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $output
puts [format "stage slack %s: worst setup %.4f ns, endpoints in %s" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] $output]
