source $::env(FLOW_TECH)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(FLOW_DB)

# The RTL ties the scan outputs low, so an equivalence check against it
# takes them off both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    foreach pattern $::env(FLOW_DROP_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}
write_verilog $::env(FLOW_NETLIST)
