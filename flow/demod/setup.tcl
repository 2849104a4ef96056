set design demod
set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH)
source $tech_dir/tech.tcl
source flow/lib/margins.tcl
level_margins demod
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/regions.tcl
source flow/lib/parasitics.tcl
source flow/lib/reset_tree.tcl
source flow/lib/ties.tcl
source flow/lib/spares.tcl
source flow/lib/route.tcl
source $::env(FLOW_TOOL_HOOKS)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The later stages time and repair at every corner, the earlier ones at
# the slow corner alone
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $libs($corners) {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $design
}
read_sdc_strict $::env(FLOW_SDC)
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
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_ins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
# First stages of the reset_sync and sync_reset wrappers
set synchronizer_first_stages {*.stage1* *.sync_stage?0?*}

# RESET
set reset_synchronizer u_reset_sync

# MACROS
set history_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set tap_sram RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_orientations [list $history_sram MX $tap_sram R0]
