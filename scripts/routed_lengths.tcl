source $::env(PHYS_TECH)/tech.tcl
source scripts/net_lengths.tcl

# LAYOUT
# A DEF, such as the one that the sign-off exported, with every abstract
# that it places
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $::env(PHYS_EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(PHYS_DEF)

puts "routed lengths: [write_net_lengths $::env(PHYS_OUTPUT) routed] nets in $::env(PHYS_OUTPUT)"
