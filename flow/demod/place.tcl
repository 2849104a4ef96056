set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
source flow/demod/setup.tcl
set seed $::env(FLOW_SEED)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FIRST PLACEMENT
# A wire-length placement gives the flops the places that the chains follow.
global_placement -density 0.62 -random_seed $seed

# SPARE FLOPS
# Each island's flops take the clocks and resets of the registers placed
# nearest to it, before the chains are stitched and the trees built.
connect_spare_flops

# SCAN STITCH
puts "scan: chains of [join [scan_stitch $scan_ins $scan_outs $synchronizer_first_stages] {, }] flops"

# Every port gets a buffer of its own, the scan outputs too now that the
# chains drive them
buffer_ports

# SRAM TIES
# The SRAMs' 316 constant inputs share tie cells, eight neighbouring pins to
# a cell. The repairs gave each pin a cell of its own, 2,300 um2 in all.
puts "ties: [share_macro_ties 8] tie cells on the SRAMs' constant inputs"

# RESET TREE
# The synchronized reset reaches every reset pin through a tree built once
# here, in groups of at most the kit Liberty's fanout limit of 8, each
# buffer sized to drive its load within 0.5 ns. Recovery had 4.9 ns to
# spare behind buffers sized for 0.2 ns, so the leaves can be the smallest
# buffers. The fanout limit, not the size, sets the count of buffers
# (4,259 pins need 533 leaves). It is built on the
# wire-length places, because the timing-driven placement buffers long
# nets itself and would take the reset net first. The tree is then marked
# so that the repairs of this and later stages leave it, unless its
# recovery or removal needs them, and the timing-driven placement moves its
# buffers with the rest.
set reset_state [build_reset_trees $reset_synchronizer sg13g2_buf_8 0.5]

# CHECKS
check_constrained $build/reports/3_place.check_setup.rpt
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] -floorplanning

# PLACEMENT
# The repairs price 1% of the period at 0.6% of the area, half the default.
# At the default the placement's repair upsized up to 1,600 cells on paths
# that met their margin, and changed the area by -300 to +2,400 um2 with
# the seed.
set_opt_config -area_per_period 0.6
global_placement -timing_driven -density 0.62 -random_seed $seed -skip_initial_place
estimate_parasitics -placement
report_stage 3_global_place $margin(setup,place)
write_db $build/3_global_place.odb

# REPAIR
repair_design
estimate_parasitics -placement
repair_partition_setup place
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net]

estimate_parasitics -placement
report_stage 3_place $margin(setup,place)
log_reset_tree_changes 3_place $reset_synchronizer $reset_state
report_reset_trees 3_place $reset_synchronizer
write_db $build/3_place.odb
write_def $build/3_place.def
