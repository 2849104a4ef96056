source $::env(PHYS_TECH)/tech.tcl

proc give_up {message} {
    puts "FAIL $::check $::mode $::corner: $message"
    exit 1
}

foreach file [list $::env(PHYS_TOP_NETLIST) $::env(PHYS_PARTITION_NETLIST) $::env(PHYS_TOP_SPEF) $::env(PHYS_PARTITION_SPEF)] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}

# LIBRARIES AND NETLISTS
# The partition's netlist stands under each of the top's four instances.
foreach lib $libs($corner) {
    read_liberty $lib
}
read_verilog $::env(PHYS_TOP_NETLIST)
read_verilog $::env(PHYS_PARTITION_NETLIST)
link_design tcdemod

set partitions [get_cells u_demod*]
if {[llength $partitions] != 4} {
    give_up "[llength $partitions] partition instances linked, not 4"
}

# PARASITICS
read_spef $::env(PHYS_TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PHYS_PARTITION_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/tcdemod_$mode.sdc
