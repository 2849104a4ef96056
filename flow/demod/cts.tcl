set stage_input $::env(FLOW_BUILD)/3_place.odb
set corners {slow typ fast}
source flow/demod/setup.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# CLOCK TREE
# The kit's Liberty allows a fanout of 8 on clock nets too, so leaf clusters
# hold eight sinks at most. A cluster may span 100 um, because at 60 um most
# held only four or five sinks and the tree took 1,179 buffers instead of
# 670. The skew limit is the partition's share of the core skew, and the
# tree below the clock gate is balanced with the rest.
# The leaves aim at 0.15 ns at the slow corner (about 0.09 ns at typical,
# where sign-off allows 0.15 ns), so that the fanout limit and not the slew
# sets their load. At the libraries' own 92.5 ps the tree took eight-sink
# buf_4 leaves at some seeds and four- or five-sink buf_2 leaves at others,
# 11,100 to 13,200 um2.
set clock_buffers [lsearch -all -inline [read_list $tech_dir/cells_clock.txt] sg13g2_buf_*]
set partition_skew 0.3
set leaf_slew 0.15
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -max_slew $leaf_slew \
    -balance_levels \
    {*}[clock_tree_limits $partition_skew]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl
estimate_parasitics -placement
report_clock_tree 4_1_cts

# SRAM CLOCKS
# The SRAM clock pins stay on the tree, balanced with the registers. Their
# read paths keep about 1 ns at the slow corner, so an earlier SRAM clock
# would gain nothing there, and the hold into them is repaired below.
report_sram_paths 4_1_cts [sram_instances]

# RESET TREE
set reset_margins [list $margin(setup,cts) $margin(hold,cts)]
release_reset_tree 4_cts $reset_synchronizer $reset_margins $reset_margins
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR
repair_design
# After placement, setup repair changes only the cells of the paths that
# miss the margin. Sizing every cell together upsized some 900 cells on
# paths that met, for 0.4% of the area at each stage.
repair_partition_setup cts -few_cells
# SRAM address and data hold is worst at the slow corner, so hold is
# repaired at all three corners with the stage's margin, and the chains'
# hops with the scan class's.
repair_hold_scan_apart cts {
    repair_timing -hold -hold_margin $margin(hold,cts)
}
# Setup is repaired once more around the new delay cells, which stay
repair_partition_setup cts -skip_buffer_removal -few_cells
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts $margin(setup,cts)
report_reset_trees 4_cts $reset_synchronizer
hold_reset_trees $reset_synchronizer

# SHIFT MODE
# Scan shift frees scan_en, so the chains' own short paths get their hold
# repair here. Setup in this mode has the 50 ns period to spare.
set_mode shift
read_sdc_strict $::env(FLOW_SHIFT_SDC)
source $tech_dir/rc.tcl
estimate_parasitics -placement
repair_hold_scan_apart cts {
    repair_timing -hold -hold_margin $margin(hold,cts)
}
detailed_placement
global_connect
check_placement -verbose
check_supplies [list $power_net $ground_net]
estimate_parasitics -placement
report_stage 4_cts_shift 0.0
log_reset_tree_changes 4_cts $reset_synchronizer $reset_state

write_db $build/4_cts.odb
