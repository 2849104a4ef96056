lassign $argv top out_dir sdc file_list tech_dir threads

source $tech_dir/tech.tcl
source flow/lib/margins.tcl
level_margins $top
set_thread_count $threads

# LIBRARIES
foreach lib $libs(slow) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set barred [open $tech_dir/dont_use_synth.txt]
set_dont_use [split [string trim [read $barred]]]
close $barred

# SETTINGS
set_design_rules -same_polarity
# Registers keep their names and stay, equal or constant, until the outline
# is frozen, so that the RTL checks can pair them with the netlist.
set_register_policy keep
set_keep_registers

# DESIGN
set files [open $file_list]
read_rtl -top $top {*}[split [string trim [read $files]]]
close $files
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims past the sign-off uncertainty by its stage margin
set constraints [open $sdc]
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} [read $constraints] -> uncertainty]} {
    error "no setup uncertainty in $sdc"
}
close $constraints
# Port budgets count from the registers' mean clock arrival, which ideal
# clocks give. A zero latency keeps synthesis from adding its own tree.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
    set_clock_uncertainty -setup [expr {$uncertainty + $margin(setup,synth)}] $clock
}

# BUILD
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
