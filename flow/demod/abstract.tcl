set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views
source $tech_dir/tech.tcl
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# Each corner's view is written in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $libs($corner) {
    read_liberty $lib
}
# The placed database gives early views. The routed one comes with its
# extracted parasitics and a built tree.
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_db $build/3_place.odb
}
set routed [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]

# CONSTRAINTS WITHOUT PORT DRIVERS
# The timing model would count the clock port's driving cell into every
# arc, so the constraints are read without their set_driving_cell lines.
set channel [open constraints/demod_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
set undriven $build/[file tail $views]_func_$corner.sdc
set channel [open $undriven w]
puts $channel [join $kept "\n"]
close $channel
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $undriven
source $tech_dir/rc.tcl
if {$routed} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name demod_$corner -cell_name demod $views/demod_$corner.lib

# Every signal layer is closed over the whole block before the abstract is
# written, whether its wires are drawn yet or not. Top wires then never
# cross a partition, and the supply pins stay open on TopMetal1.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/demod.lef
}
