set stage_input $::env(FLOW_NETLIST)
source flow/demod/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# SIZE
# The core holds the synthesized cells, what the scan swap adds to each
# flop, and what the clock tree, repair and hold fixing add, at 54% of the
# core less the macro footprints. The routed partition of commit cedc32a
# held 552,018 um2 of cells against 520,841 um2 synthesized with scan
# twins, 6.0% more.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $units / $units - $area}]
    }
}
set later_growth 0.06
set utilization 0.54
set core_area [expr {($cell_area + $scan_area) * (1 + $later_growth) / $utilization + $macro_area}]

# OUTLINE
# Four partitions, the 650 um top column and two 40 um channels lie side by
# side in a strip of 5:1, with bands of 80 um north and 20 um south, so a
# partition of W by H has 4W + 730 = 5 (H + 100).
set site_width 0.48
set row_height 3.78
# The east and west edges hold no pin, only the ends of the rails and
# straps, so their margin is eight sites.
set margin_x [expr {8 * $site_width}]
set margin_y [expr {2 * $row_height}]
set linear [expr {10 * $margin_y - 230 - 8 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 80 * $core_area)) / 10}]
set core_width [expr {$core_area / $core_height}]

set history [$db findMaster $history_sram]
set taps [$db findMaster $tap_sram]
set history_width [expr {double([$history getWidth]) / $units}]
set tap_height [expr {double([$taps getHeight]) / $units}]
# The history spans most of the south edge and the samples enter beside it
set least_width [expr {$history_width + 120}]
if {$core_width < $least_width} {
    set core_width $least_width
    set core_height [expr {$core_area / $core_width}]
}
# Rounded down to whole rows and site pairs, so the routed partition stays
# at 54% or a little above
set core_width [expr {floor($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]

# Spare islands on a grid of three by two count as cells, but no repair
# grows them. They widen the core by their own area at 54%, rounded up to
# whole site pairs, after the rounding above, which would otherwise leave
# them less than their share.
set spare_grid {3 2}
set spare_area [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1] * [spare_island_area]}]
set spare_width [expr {ceil($spare_area / $utilization / $core_height / $site_width / 2 - 1e-9) * 2 * $site_width}]
set die_width [expr {$core_width + $spare_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, core without spares %.2f x %.2f um (die %.2f x %.2f um)" \
    $cell_area $scan_area $macro_area $core_width $core_height [expr {$core_width + 2 * $margin_x}] $die_height]
set core_width [expr {$core_width + $spare_width}]
puts [format "outline: spares %.0f um2 widen the core by %.2f um, core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
    $spare_area $spare_width $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tech_dir/tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACROS
# The history lies along the south edge, flipped so its pins face north
# into the MAC lanes. The tap table sits at the north-west corner, away
# from the top column, with its pins facing south.
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance of $master, found [llength $found]"
    }
    return [lindex $found 0]
}
set core_top [expr {$margin_y + $core_height}]
place_macro -macro_name [[instances_of $history_sram] getName] \
    -location [list $margin_x $margin_y] -orientation MX -exact
place_macro -macro_name [[instances_of $tap_sram] getName] \
    -location [list $margin_x [expr {$core_top - $tap_height}]] -orientation R0 -exact

# Rows stop 10 um short of the pin faces for the router and 5 um short of the other sides
set halo_x 5.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros $macro_orientations

# PINS
# Samples enter on the south edge east of the history. All other signals
# leave on the north edge in its east half, nearer the top column.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
set sample_ports [ports_matching {smp_*}]
set north_ports [ports_matching {clk rst_n test_mode scan_* cfg_* sym_* stat_*}]
set south_start [expr {$margin_x + $history_width + $halo_x + 10}]
set east_end [expr {$die_width - 20}]
set_io_pin_constraint -pin_names $sample_ports -region bottom:$south_start-$east_end
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$die_width / 2}]-$east_end
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20

# SCAN SWAP
# Flops become scan flops before the grid is built.
puts "scan: [scan_swap $scan_twins scan_en] flops swapped"

# READ REGISTERS
# The SRAMs' read data go straight into registers at their pins, which
# stay in four rows along each pin face.
foreach master [list $history_sram $tap_sram] {
    set macro [instances_of $master]
    puts "[$macro getName]: [hold_registers_at_pins $macro $halo_y [expr {4 * $row_height}]] read registers at the pins"
}

# SPARE ISLANDS
# The islands stand 30 um clear of the memories, off the read registers'
# rows at their pin faces, and are fixed before any other cell is placed.
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
set spare_islands [place_spare_islands $core_box {*}$spare_grid 30.0 scan_en]
puts [format "spares: every free site within %.0f um of an island" [spare_distance_bound $core_box $spare_islands 10.0]]

# GRID
source flow/demod/pdn.tcl

# CHECKS
check_supplies [list $power_net $ground_net] -floorplanning

report_stage 2_floorplan
write_db $build/2_floorplan.odb
