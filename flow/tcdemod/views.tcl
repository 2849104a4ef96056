set build $::env(FLOW_BUILD)
set tech_dir $::env(FLOW_TECH)
set partition_views $::env(FLOW_PARTITION_VIEWS)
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
read_lef $partition_views/demod.lef
foreach lib $libs($corner) {
    read_liberty $lib
}
read_liberty $partition_views/demod_$corner.lib
read_db $build/6_final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The timing model would count the clock ports' driving cell into every
# arc, and the chip brings its own drivers, so the view is written from
# the functional constraints less their set_driving_cell lines.
set channel [open constraints/tcdemod_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
set undriven $build/views_func_$corner.sdc
set channel [open $undriven w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $undriven
source $tech_dir/rc.tcl
read_spef $build/6_final_$corner.spef

# VIEWS
write_timing_model -library_name tcdemod_$corner -cell_name tcdemod $views/tcdemod_$corner.lib

# The abstract closes every layer that the block uses over its whole
# outline and keeps the TopMetal2 supply straps as its supply pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tcdemod.lef
}
