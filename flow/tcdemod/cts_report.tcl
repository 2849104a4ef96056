set stage_input $::env(FLOW_BUILD)/4_cts.odb
set corners {slow typ fast}
set ::clock_tree_built 1
source flow/tcdemod/setup.tcl

# FUNCTIONAL FIGURES OF THE SAVED TREE
# The tree step ends in shift mode, with the scan_en tree and the shift-mode
# hold repair, which change the database after its functional report. The
# functional figures are taken again from the saved database, so that they
# describe what the next step reads.
estimate_parasitics -placement
report_stage 4_cts $margin(setup,cts)
report_top_corners 4_cts
report_clock_pairs 4_cts
report_top_srams 4_cts
