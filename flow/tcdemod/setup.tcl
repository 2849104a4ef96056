set design tcdemod
set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH)
set partition_views $::env(FLOW_PARTITION_VIEWS)
source $tech_dir/tech.tcl
source flow/lib/margins.tcl
level_margins tcdemod
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/top_report.tcl
source flow/lib/top_clock.tcl
source flow/lib/reset_tree.tcl
source flow/lib/ties.tcl
source flow/lib/spares.tcl
source flow/lib/route.tcl
source $::env(FLOW_TOOL_HOOKS)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The partition enters as its abstract and one timing view a corner. The
# stages up to placement time the slow corner alone, the later ones all
# three.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_lef $partition_views/demod.lef
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $partition_views/demod_$corner.lib
    }
} else {
    foreach lib $libs($corners) {
        read_liberty $lib
    }
    read_liberty $partition_views/demod_$corners.lib
}

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $design
}
set func_sdc constraints/tcdemod_func.sdc
set shift_sdc constraints/tcdemod_shift.sdc
read_sdc_strict $func_sdc
source $tech_dir/rc.tcl

proc read_list {file} {
    set channel [open $file]
    set cells [split [string trim [read $channel]]]
    close $channel
    return $cells
}
set_dont_use [read_list $tech_dir/dont_use.txt]
set tie_cells [read_list $tech_dir/cells_tie.txt]

# SCAN
# Chains 0 to 15 pass through the partitions untouched. The top's own flops
# form chains 16 to 18 on clk and chain 19 on reg_clk.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_domains {clk {16 17 18} reg_clk {19}}
# First stages of the reset_sync and sync_reset wrappers
set synchronizer_first_stages {*.stage1* *.sync_stage?0?*}

# RESET
set reset_synchronizer u_core_reset

# MACROS
set partition_master demod
set partitions {u_demod0 R0 u_demod1 R0 u_demod2 MY u_demod3 MY}
set column_sram RM_IHPSG13_1P_256x32_c2_bm_bist
