source $::env(PHYS_TECH)/tech.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[info exists ::env(PHYS_DB)]} {
    read_db $::env(PHYS_DB)
} else {
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    foreach lib $::env(PHYS_EXTRA_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PHYS_NETLIST)
    link_design $::env(PHYS_TOP)
}
set block [ord::get_db_block]

# CELLS
# One line a standard cell: name, master and area in um2. Macros and
# hardened partitions are left out and their area given on its own line.
set output [open $::env(PHYS_OUTPUT) w]
set macro_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    puts $output "[$inst getName]\t[$master getName]\t$area"
}
if {[info exists ::env(PHYS_DB)]} {
    set core [$block getCoreArea]
    puts $output "#core\t[expr {double([$core dx]) * [$core dy] / ($units * $units)}]"
}
puts $output "#macros\t$macro_area"
close $output
puts "cell area: [llength [$block getInsts]] instances in $::env(PHYS_OUTPUT)"
