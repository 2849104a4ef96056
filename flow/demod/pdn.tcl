# CONNECTIONS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# Rails on Metal1 rise in via stacks to TopMetal1 straps, which are the
# supply pins that the top joins from TopMetal2. Metal5 carries no core
# straps: they would run over the rails and block the stacks of the other
# net, and Metal5 stays free for signals.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 12.0 -extend_to_boundary
# The stacks take four cuts a via, as many as the TopMetal1 via has. Stacks
# as wide as the strap blocked about nine Metal2 and Metal4 tracks in each
# strap's gcell, where global route went a track over the capacity at some
# seeds; four cuts block four tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRID
# The SRAMs' supply pins run north and south on Metal4. Metal5 straps
# across each SRAM pick them up and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $history_sram $tap_sram] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
