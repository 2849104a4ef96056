set stage $::env(PHYS_STAGE)
set output $::env(PHYS_OUTPUT)
set corner [expr {[info exists ::env(PHYS_CORNER)] ? $::env(PHYS_CORNER) : "slow"}]
set delay [expr {[info exists ::env(PHYS_DELAY)] ? $::env(PHYS_DELAY) : "max"}]
source $::env(PHYS_TECH)/tech.tcl
source flow/lib/parasitics.tcl
source scripts/net_lengths.tcl

# DESIGN
# Each stage is timed as its own step timed it: with ideal clocks and no
# wires at the floorplan, placement estimates before and after the tree,
# global-route estimates once routed globally, and the flow's own
# extraction once routed in detail. The stages up to placement load one
# corner and the later ones all three, and so do their records, because
# the port budgets' reference pins are chosen over the corners loaded. A %
# in the extra libraries stands for the corner.
if {$stage in {floorplan place}} {
    set corners $corner
} else {
    set corners {slow typ fast}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach stage_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $stage_corner] : {}}]
    foreach lib [concat $libs($stage_corner) [string map [list % $stage_corner] $::env(PHYS_EXTRA_LIBS)]] {
        read_liberty {*}$corner_option $lib
    }
}
read_db $::env(PHYS_DB)
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(PHYS_SDC)
source $::env(PHYS_TECH)/$::env(PHYS_RC)

# PARASITICS
# With PHYS_NETS set, the stage's parasitics and the length of each net by
# the stage's own measure go to that folder.
set nets [expr {[info exists ::env(PHYS_NETS)] ? $::env(PHYS_NETS) : ""}]
if {$nets ne ""} {
    file mkdir $nets
}
set spef_option [expr {$nets eq "" ? {} : [list -spef_file $nets/estimate.spef]}]
switch $stage {
    floorplan {
        if {$nets ne ""} {
            error "the floorplan places no cells, so it has no estimate of nets"
        }
    }
    place - cts {
        estimate_parasitics -placement {*}$spef_option
        set kind pins
    }
    grt {
        estimate_parasitics -global_routing {*}$spef_option
        set kind global
    }
    route - eco {
        source $::env(PHYS_TECH)/extraction.tcl
        set scratch [file rootname $output]
        set_cut_resistance $extraction_cuts
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $scratch.nominal.spef
        foreach stage_corner $corners {
            scale_spef $scratch.nominal.spef $scratch.$stage_corner.spef $extraction_scale($stage_corner)
            read_spef -corner $stage_corner $scratch.$stage_corner.spef
        }
        set kind routed
    }
    default {
        error "unknown stage $stage"
    }
}
# The nets are measured at the slow corner. With several corners the
# estimate is written one file a corner.
if {$nets ne ""} {
    if {$kind eq "routed"} {
        file copy -force $scratch.slow.spef $nets/estimate.spef
    } elseif {[llength $corners] > 1} {
        file rename -force $nets/estimate_slow.spef $nets/estimate.spef
        file delete $nets/estimate_typ.spef $nets/estimate_fast.spef
    }
    puts "stage $stage: [write_net_lengths $nets/lengths.tsv $kind] nets measured, parasitics in $nets/estimate.spef"
}

# ENDPOINTS
# Every endpoint with its worst slack. The timing is brought up to date
# first, so that its messages stay out of the report.
set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
report_checks -path_delay $delay {*}$corner_option -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $output
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "stage slack %s: worst %s %.4f ns over the corners loaded, endpoints at %s in %s" $stage $check $worst $corner $output]
