set stage_input $::env(FLOW_BUILD)/5_3_eco.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/finish.tcl

# FILL AND DATABASE
finish_layout

# EXTRACTION
extract_corners 6_final $corners
report_stage 6_final $margin(setup,route)
report_top_corners 6_final
report_clock_pairs 6_final
report_top_clocks 6_final
report_top_srams 6_final
report_reset_trees 6_final $reset_synchronizer
write_handoff_sdc $build/6_final_func.sdc

# SHIFT MODE
set_mode shift
read_sdc_strict $shift_sdc
report_stage 6_final_shift 0.0
report_top_corners 6_final_shift
report_clock_pairs 6_final_shift
write_handoff_sdc $build/6_final_shift.sdc
