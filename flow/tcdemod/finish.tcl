set stage_input $::env(FLOW_BUILD)/5_3_eco.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl
source flow/lib/parasitics.tcl

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1
# spacing beside some cells.
filler_placement [read_list $tech_dir/cells_fill.txt]
global_connect
check_placement -verbose
check_supplies [list $power_net $ground_net]

# DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTION
source $tech_dir/extraction.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
foreach corner $corners {
    scale_spef $build/6_final.spef $build/6_final_$corner.spef $extraction_scale($corner)
    read_spef -corner $corner $build/6_final_$corner.spef
}
report_stage 6_final $margin(setup,route)
report_top_corners 6_final
report_clock_pairs 6_final
report_top_clocks 6_final
report_top_srams 6_final
write_sdc $build/6_final_func.sdc

# SHIFT MODE
set_mode shift
read_sdc_strict $shift_sdc
report_stage 6_final_shift 0.0
report_top_corners 6_final_shift
report_clock_pairs 6_final_shift
write_sdc $build/6_final_shift.sdc
