set stage $::env(PHYS_STAGE)
set output $::env(PHYS_OUTPUT)
set corner [expr {[info exists ::env(PHYS_CORNER)] ? $::env(PHYS_CORNER) : "slow"}]
set delay [expr {[info exists ::env(PHYS_DELAY)] ? $::env(PHYS_DELAY) : "max"}]
source $::env(PHYS_TECH)/tech.tcl
source flow/lib/parasitics.tcl
source scripts/net_lengths.tcl

# DESIGN
# Each stage is timed as its own step timed it, one corner a session: with
# ideal clocks and no wires at the floorplan, placement estimates before
# and after the tree, global-route estimates once routed globally, and the
# flow's own extraction once routed in detail. A % in the extra libraries
# stands for the corner.
foreach lib [concat $libs($corner) [string map [list % $corner] $::env(PHYS_EXTRA_LIBS)]] {
    read_liberty $lib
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
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $scratch.nominal.spef
        scale_spef $scratch.nominal.spef $scratch.$corner.spef $extraction_scale($corner)
        read_spef $scratch.$corner.spef
        if {$nets ne ""} {
            file copy -force $scratch.$corner.spef $nets/estimate.spef
        }
        set kind routed
    }
    default {
        error "unknown stage $stage"
    }
}
if {$nets ne ""} {
    puts "stage $stage: [write_net_lengths $nets/lengths.tsv $kind] nets measured, parasitics in $nets/estimate.spef"
}

# ENDPOINTS
# Every endpoint with its worst slack. The timing is brought up to date
# first, so that its messages stay out of the report.
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $output
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "stage slack %s: worst %s at %s %.4f ns, endpoints in %s" $stage $check $corner $worst $output]
