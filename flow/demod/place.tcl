set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
source flow/demod/setup.tcl
set seed $::env(FLOW_SEED)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FIRST PLACEMENT
# A wire-length placement gives the flops the places that the chains follow.
global_placement -density 0.62 -random_seed $seed

# SCAN STITCH
puts "scan: chains of [join [scan_stitch $scan_ins $scan_outs $synchronizer_first_stages] {, }] flops"

# Every port gets a buffer of its own, the scan outputs too now that the
# chains drive them
buffer_ports

# CHECKS
check_constrained $build/reports/3_place.check_setup.rpt
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] -floorplanning

# PLACEMENT
global_placement -timing_driven -density 0.62 -random_seed $seed -skip_initial_place
estimate_parasitics -placement
report_stage 3_global_place $margin(setup,place)
write_db $build/3_global_place.odb

# REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin(setup,place)
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net]

estimate_parasitics -placement
report_stage 3_place $margin(setup,place)
write_db $build/3_place.odb
write_def $build/3_place.def
