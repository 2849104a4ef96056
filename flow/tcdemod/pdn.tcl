# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TOP GRID
# TopMetal1 runs north to south and TopMetal2 east to west over the whole
# strip. The TopMetal2 pitch is chosen so that one pair of straps lies inside
# each band, because the band rows are cut off from the column by the
# partitions and reach the grid only there. Offsets count from the core.
set strap_width 2.2
set strap_spacing 2.0
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set south_pair [expr {($south_band - $pair_height) / 2}]
set north_pair [expr {$north_band_y - $edge_y + ($north_band - $pair_height) / 2}]
set pair_count [expr {round(($north_pair - $south_pair) / 75.6)}]
set horizontal_pitch [format %.2f [expr {($north_pair - $south_pair) / $pair_count}]]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $horizontal_pitch -offset $south_pair
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid up to TopMetal1 and is fed from the
# TopMetal2 straps that cross it.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# TOP MEMORIES
# Metal5 straps over each memory's own footprint cross its Metal4 supply pins
# and reach the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells $column_sram -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
