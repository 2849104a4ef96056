set stage_input $::env(FLOW_BUILD)/5_3_eco.odb
set corners {slow typ fast}
source flow/demod/setup.tcl
source flow/lib/finish.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $tech_dir/rc.tcl

# FILL AND DATABASE
finish_layout

# EXTRACTION
extract_corners 6_final $corners
report_stage 6_final $margin(setup,route)
report_corners 6_final
report_clock_tree 6_final
report_sram_paths 6_final [sram_instances]
write_handoff_sdc $build/6_final_func.sdc

# SHIFT MODE
set_mode shift
read_sdc_strict $::env(FLOW_SHIFT_SDC)
report_corners 6_final_shift
write_handoff_sdc $build/6_final_shift.sdc
