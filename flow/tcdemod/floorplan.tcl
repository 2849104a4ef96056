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

# BAND ROWS
# Every row has a via stack from Metal1 up to each TopMetal1 strap that it
# crosses, and in the band these stacks take Metal3 and Metal5 tracks from
# the buses at every strap. Where the buses are densest, the band keeps rows
# only along the partition edge, for the diodes, port registers and
# repeaters: over the pin groups of partitions 1 and 2, and across the
# column from partition 1 to the register file, which partitions 0 and 1's
# buses cross. Where the buses turn down into the column, beside the
# alignment buffer and at the column's east edge, two corridors have no rows
# at all, each wide enough to take in the strap pair next to it.
proc clear_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clear_x0 [expr {round($x0 * $dbu)}]
    set clear_x1 [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} continue
        if {[$box xMax] <= $clear_x0 || [$box xMin] >= $clear_x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set pitch [$row getSpacing]
        set y [$box yMin]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        set sites [expr {($clear_x0 - $row_x0) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $sites $pitch
        }
        set east_x [expr {$row_x0 + (($clear_x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        set sites [expr {($row_x1 - $east_x) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $sites $pitch
        }
    }
}

proc north_pin_span {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    set top [[$inst getBBox] yMax]
    set edges {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMax] < $top} continue
        lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
    set edges [lsort -real $edges]
    return [list [lindex $edges 0] [lindex $edges end]]
}

set band_rows_kept 8
set kept_top [expr {$north_band_y + $band_rows_kept * $row_height}]
set west_pins [north_pin_span u_demod1]
set east_pins [north_pin_span u_demod2]
set align_box [[$block findInst $align_buffer] getBBox]
set align_x1 [expr {[$align_box xMax] / double($dbu)}]
set buffer_corridor 28.0
set edge_corridor 36.0
set register_file_x [expr {$align_x1 + $buffer_corridor}]
clear_rows [lindex $west_pins 0] $kept_top $register_file_x $core_y1
clear_rows $partition_x2 $kept_top [lindex $east_pins 1] $core_y1

# The corridors beside the alignment buffer reach down to its pins, where
# the buses turn into the selector, and the column's edge corridor to half
# the buffer's height.
set align_x0 [expr {[$align_box xMin] / double($dbu)}]
set align_y0 [expr {[$align_box yMin] / double($dbu)}]
clear_rows $column_x $align_y0 $align_x0 $kept_top
clear_rows $align_x1 $align_y0 $register_file_x $kept_top
set corridor_y0 [expr {([$align_box yMin] + [$align_box yMax]) / 2.0 / $dbu}]
clear_rows [expr {$partition_x2 - $edge_corridor}] $corridor_y0 $partition_x2 $kept_top
puts [format "band rows: %d kept from %.2f to %.2f um and from %.2f to %.2f um" $band_rows_kept \
    [lindex $west_pins 0] $register_file_x $partition_x2 [lindex $east_pins 1]]

# PINS
# Samples leave the south edge straight below the partition pin that they
# feed. Frame, status and register ports sit on the north edge over the
# register file east of the alignment buffer, on every other Metal4 track,
# with the clocks and resets among them. Scan stands on the west end. The
# chains of partitions 2 and 3 and the top's two southern chains leave from
# the south band, so that the north band carries only the chains that end
# west of the column.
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
set north_ports [concat $west_of_centre $centre $east_of_centre]
set north_pin_pitch 0.96
set row_width [expr {$north_pin_pitch * ([llength $north_ports] - 1)}]
if {$row_width > $partition_x2 - $align_x1} {
    error [format "%d north pins need %.2f um east of the alignment buffer, which leaves %.2f um" \
        [llength $north_ports] $row_width [expr {$partition_x2 - $align_x1}]]
}
set x [expr {($align_x1 + $partition_x2 - $row_width) / 2}]
foreach port $north_ports {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}

set south_chains [lrange [dict get $scan_domains clk] 0 1]
foreach port [port_names "scan_in*"] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getName] in {u_demod2 u_demod3}} {
            regexp {\[([0-9]+)\]} $port -> chain
            lappend south_chains $chain
        }
    }
}
set south_scan {}
foreach port [concat [port_names "scan_in*"] [port_names "scan_out*"]] {
    regexp {\[([0-9]+)\]} $port -> chain
    if {$chain in $south_chains} {
        lappend south_scan $port
    }
}
set south_scan_pitch 0.84
set group_height [expr {([llength $south_scan] - 1) * $south_scan_pitch}]
if {$group_height > $partition_y - 2 * $south_scan_pitch} {
    error "[llength $south_scan] scan pins do not fit the south band"
}
set y [expr {($partition_y - $group_height) / 2}]
foreach port $south_scan {
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $south_scan_pitch}]
}

set scan_pin_pitch 1.26
set y [expr {$die_height - 2 * $scan_pin_pitch}]
foreach port [concat {test_mode scan_en} [port_names "scan_in*"] [port_names "scan_out*"]] {
    if {$port in $south_scan} continue
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $scan_pin_pitch}]
}

# SCAN SWAP
# Flops become scan flops before the grid is built. Scan data inputs stay
# open until the chains are stitched after the first placement.
puts "scan: [scan_swap $scan_twins scan_en] flops swapped"

# SPARE ISLANDS
# The column's islands stand 30 um clear of its memories and of the
# partitions, so never in the bands or channels, and are fixed before any
# other cell is placed.
set column_box [list $column_x $partition_y $partition_x2 $north_band_y]
set spare_islands [place_spare_islands $column_box 2 3 30.0 scan_en]
puts [format "spares: every free site of the column within %.0f um of an island" [spare_distance_bound $column_box $spare_islands 10.0]]

# GRID
source flow/tcdemod/pdn.tcl

# CHECKS
check_supplies [list $power_net $ground_net] -floorplanning

report_stage 2_floorplan $margin(setup,place)
write_db $build/2_floorplan.odb
