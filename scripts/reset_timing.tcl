set check reset
set corner $::env(PHYS_CORNER)
set mode func
set reports $::env(PHYS_REPORTS)
file mkdir $reports
source scripts/flat_design.tcl

# A core reset is applied on a clock edge, by a register, then reaches the
# registers through their asynchronous clears. Timing through those clears
# shows whether every change it causes settles within the cycle at the pins
# that keep state through the reset or leave the block: the tap tables,
# whose contents a core reset keeps, and the output ports. The other SRAMs
# are written freely during a reset, because their contents are not used
# after it, and registers that are cleared themselves need no such check.
sta::set_preset_clr_arcs_enabled 1

set async_pins [all_registers -async_pins]

# Scan outputs are left out: they are only observed in scan test, where
# test_mode holds every reset inactive.
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set macro_pins {}
foreach cell [get_cells -hierarchical *u_taps.u_macro] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} {
    give_up "no tap table input pins found"
}

set failing 0
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -through $async_pins -to [concat $macro_pins $outputs] \
        -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    set negative 0
    foreach path $paths {
        set slack [$path slack]
        incr count
        if {$slack < 0.0} {
            incr negative
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    report_checks -from [all_registers -clock_pins] -through $async_pins -to [concat $macro_pins $outputs] -path_delay $delay \
        -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/reset_$kind.rpt
    if {$count == 0} {
        give_up "no $kind path through an asynchronous clear reaches a tap table input or an output"
    }
    set worst_ns [sta::time_sta_ui $worst]
    puts [format "  %s: %d endpoints, worst slack %.3f ns, %d negative" $kind $count $worst_ns $negative]
    incr failing $negative
}

if {$failing} {
    puts "FAIL reset timing $corner: $failing endpoints miss through an asynchronous clear ($reports)"
    exit 1
}
puts "PASS reset timing $corner: every change that a reset causes at a tap table input or an output settles within the cycle"
