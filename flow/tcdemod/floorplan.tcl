set stage_input $::env(FLOW_NETLIST)
source flow/tcdemod/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    switch $direction {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
    }
    return [format %.3f [expr {$steps * $pitch}]]
}

# NORTH BAND
# The band carries the buses of partitions 0 and 1 (and 2 and 3) to the top
# column, on the horizontal layers that global route leaves them. Every
# partition pin but the clock and the samples has a net in it.
set band_capacity {Metal3 0.5 Metal5 0.85}
set tracks_per_um 0.0
foreach {layer share} $band_capacity {
    set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
    set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
}
set band_nets 0
foreach name {u_demod0 u_demod1} {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "clk" || [string match smp_* $pin]} continue
        incr band_nets
    }
}
set north_band [snap [expr {$band_nets / $tracks_per_um}] $row_height up]
puts [format "north band: %d nets at %.2f tracks a micron, %.2f um" $band_nets $tracks_per_um $north_band]

# STRIP OUTLINE
# The partition's own outline sets the strip. From west to east: partitions
# 0 and 1, the top column, partitions 2 and 3, with the north band and a
# band for the sample buffers along the south edge. The core stops one row
# and two sites inside the die, so the rows' wells and the grid's via stacks
# stay inside the outline.
set partition_outline [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition_outline getWidth] / double($dbu)}]
set partition_height [expr {[$partition_outline getHeight] / double($dbu)}]
set channel_limit 40.0
set column_width 650.0
set south_band [snap 15.0 $row_height up]
set edge_x [expr {2 * $site_width}]
set edge_y $row_height

set partition_x0 $edge_x
set partition_x1 [snap [expr {$partition_x0 + $partition_width + $channel_limit}] $site_width down]
set column_x [snap [expr {$partition_x1 + $partition_width}] $site_width up]
set partition_x2 [snap [expr {$column_x + $column_width}] $site_width up]
set partition_x3 [snap [expr {$partition_x2 + $partition_width + $channel_limit}] $site_width down]
set core_x1 [snap [expr {$partition_x3 + $partition_width}] $site_width up]
set die_width [expr {$core_x1 + $edge_x}]
set partition_y [expr {$edge_y + $south_band}]
set north_band_y [snap [expr {$partition_y + $partition_height}] $row_height up]
set core_y1 [expr {$north_band_y + $north_band}]
set die_height [expr {$core_y1 + $edge_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_x $edge_y $core_x1 $core_y1]
source $tech_dir/tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

puts [format "strip %.2f x %.2f um, aspect ratio %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# PARTITIONS
# Partitions 2 and 3 are mirrored so that every partition's north pin group
# faces the top column.
foreach {name orientation} $partitions x [list $partition_x0 $partition_x1 $partition_x2 $partition_x3] {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation $orientation -exact
}

# TOP COLUMN MEMORIES
# The frame buffers stand at the south end with their pin edges facing each
# other across the channel that holds the decoder's buffer logic. The
# alignment buffer stands at the north end, pins facing south into the
# selector, and leaves the east side free for the register file.
set sram_width 416.64
set sram_height 118.78
set sram_halo 10.0
set decoder_channel [snap 56.0 $row_height up]
set frame_buffer_x [snap [expr {$column_x + ($column_width - $sram_width) / 2}] $site_width down]
set lower_buffer_y [snap [expr {$partition_y + $sram_halo}] $row_height up]
set upper_buffer_y [snap [expr {$lower_buffer_y + $sram_height + $decoder_channel}] $row_height up]
# A 40 um lane west of the alignment buffer takes a pair of supply straps,
# so the rows in it reach the grid without straps leaving the memory.
set align_buffer_x [snap [expr {$column_x + 40.0}] $site_width up]
set align_buffer_y [snap [expr {$north_band_y - $sram_halo - $sram_height}] $row_height down]
if {$align_buffer_y < $upper_buffer_y + $sram_height + 2 * $sram_halo} {
    error [format "partition height %.2f um leaves the top column no room for its three memories" $partition_height]
}

proc column_srams {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::column_sram && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set frame_buffers [column_srams {*u_frame_buffer*}]
set align_buffer [column_srams {*u_align_buffer*}]
if {[llength $frame_buffers] != 2 || [llength $align_buffer] != 1} {
    error "expected two frame buffers and one alignment buffer, found $frame_buffers and $align_buffer"
}
place_macro -macro_name [lindex $frame_buffers 0] -location [list $frame_buffer_x $lower_buffer_y] -orientation MX -exact
place_macro -macro_name [lindex $frame_buffers 1] -location [list $frame_buffer_x $upper_buffer_y] -orientation R0 -exact
place_macro -macro_name $align_buffer -location [list $align_buffer_x $align_buffer_y] -orientation R0 -exact

# A mirrored macro keeps its shapes on the manufacturing grid only if its
# size is on the grid as well as its origin.
set grid [expr {round($manufacturing_grid * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$master getWidth] [$master getHeight]] {
        if {$value % $grid} {
            error "[$inst getName] ([$master getName]) is off the $manufacturing_grid um grid"
        }
    }
    $inst setPlacementStatus FIRM
}

# ROWS AND KEEP-OUTS
cut_rows
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $column_sram} continue
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channels between partitions 0 and 1 and between 2 and 3 stay plain.
foreach {west east} [list $partition_x0 $partition_x1 $partition_x2 $partition_x3] {
    set channel_x [expr {round(($west + $partition_width) * $dbu)}]
    set channel_end [expr {round($east * $dbu)}]
    if {$channel_end > $channel_x} {
        odb::dbBlockage_create $block $channel_x [expr {round($partition_y * $dbu)}] \
            $channel_end [expr {round($north_band_y * $dbu)}]
    }
}

# PINS
# Samples leave the south edge straight below the partition pin that they
# feed. Frame, status and register ports sit on the north edge over the top
# column, with the clocks and resets at its centre, and scan on the west end
# inside the north band.
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 1.92

proc partition_pin_x {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        }
    }
    return ""
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

foreach channel {0 1 2 3} {
    set ports [port_names "smp${channel}_*"]
    set partition_box [[$block findInst u_demod$channel] getBBox]
    set spread_x [expr {[$partition_box xMin] / double($dbu) + 20.0}]
    foreach port $ports {
        set x [partition_pin_x $port]
        if {$x eq ""} {
            set x $spread_x
            set spread_x [expr {$spread_x + $pin_pitch}]
        }
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
}

set west_of_centre [port_names "sts_*"]
set centre [list clk rst_n reg_clk reg_rst_n]
set east_of_centre [concat [port_names "frm_*"] [port_names "s_axi_*"]]
set centre_x [expr {$column_x + $column_width / 2}]
set x [expr {$centre_x - $pin_pitch * ([llength $west_of_centre] + 2)}]
foreach port [concat $west_of_centre $centre $east_of_centre] {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

set scan_pin_pitch 1.26
set y [expr {$die_height - 2 * $scan_pin_pitch}]
foreach port [concat {test_mode scan_en} [port_names "scan_in*"] [port_names "scan_out*"]] {
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $scan_pin_pitch}]
}

# SCAN SWAP
# Flops become scan flops before the grid is built. Scan data inputs stay
# open until the chains are stitched after the first placement.
puts "scan: [scan_swap $scan_twins scan_en] flops swapped"

# GRID
source flow/tcdemod/pdn.tcl

# CHECKS
check_supplies [list $power_net $ground_net] -floorplanning

report_stage 2_floorplan $margin(setup,place)
write_db $build/2_floorplan.odb
