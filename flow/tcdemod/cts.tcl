set stage_input $::env(FLOW_BUILD)/3_place.odb
set corners {slow typ fast}
source flow/tcdemod/setup.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# is larger. The tree builder reads each partition's internal clock latency
# from its timing view and starts the partition's branch that much earlier,
# so partition and top registers are balanced, not their pins.
set clock_buffers [lsearch -all -inline [read_list $tech_dir/cells_clock.txt] sg13g2_buf_*]
set top_skew 0.3 ;# the top's share of the 0.7 ns core skew
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    {*}[clock_tree_limits $top_skew]

set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $tech_dir/rc.tcl
estimate_parasitics -placement

# REGISTER PORT CLOCK
# reg_clk reaches only the register file, through a far shallower tree than
# clk, whose depth is set by the partitions. Its root is delayed until both
# clocks arrive together at the register file, so the paths between them
# see no skew.
set register_pins [register_clock_pins reg_clk *]
set core_pins [register_clock_pins clk u_regfile.*]
puts "reg_clk: [balance_clock_root reg_clk $register_pins clk $core_pins sg13g2_buf_4 slow] buffers at the root"

# SRAM CLOCKS
# The column's SRAMs stay sinks of the clk tree, which clusters each with
# the registers at its pins and clocks it a little ahead of those that
# capture its read data. We keep that, because the read path binds and an
# earlier SRAM clock also eases SRAM hold. The report gives the lead at
# every corner.
report_top_clocks 4_1_cts
report_top_srams 4_1_cts
report_stage 4_1_cts $margin(setup,cts)
report_top_corners 4_1_cts
write_db $build/4_1_cts.odb

# RESET TREES
release_reset_tree 4_cts $reset_synchronizer \
    [list $margin(setup,cts,own) $margin(hold,cts,own)] [list $margin(setup,cts,boundary) $margin(hold,cts,boundary)]
set reset_state [reset_tree_state $reset_synchronizer]

# REPAIR
repair_design
repair_top_setup cts $func_sdc
# SRAM address and data hold is worst at the slow corner, so hold is
# repaired at all three corners with the stage's margins.
repair_hold_scan_apart cts {
    repair_top_hold cts $func_sdc
}
# Setup is repaired once more around the new delay cells, which stay
repair_top_setup cts $func_sdc -skip_buffer_removal
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts $margin(setup,cts)
report_top_corners 4_cts
report_clock_pairs 4_cts
report_top_srams 4_cts
report_reset_trees 4_cts $reset_synchronizer
hold_reset_trees $reset_synchronizer

# SHIFT MODE
# scan_en is free in shift, so its fanout of some 1,300 scan enables gets
# its buffer tree here, and the chains' short paths their hold repair.
set_mode shift
read_sdc_strict $shift_sdc
source $tech_dir/rc.tcl
estimate_parasitics -placement
repair_design
repair_hold_scan_apart cts {
    repair_timing -hold -hold_margin $margin(hold,cts)
}
detailed_placement
global_connect
check_placement -verbose
check_supplies [list $power_net $ground_net]
estimate_parasitics -placement
report_stage 4_cts_shift 0.0
report_top_corners 4_cts_shift
report_net_fanout scan_en 4_cts_shift
log_reset_tree_changes 4_cts $reset_synchronizer $reset_state

write_db $build/4_cts.odb
