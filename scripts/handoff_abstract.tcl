set level $::env(READBACK_LEVEL)
set views $::env(READBACK_VIEWS)
set reports $::env(READBACK_REPORTS)
file mkdir $reports
set corners {slow typ fast}

# KIT AND VIEWS
# The level's abstract and its three timing views, with the netlist that
# gives the ports they must agree with
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(READBACK_PARTITION_VIEWS)]} {
    read_lef $::env(READBACK_PARTITION_VIEWS)/demod.lef
    read_liberty $::env(READBACK_PARTITION_VIEWS)/demod_slow.lib
}
read_lef $views/$level.lef
foreach corner $corners {
    read_liberty $views/${level}_$corner.lib
}
read_verilog $views/$level.v
link_design $level

# PORTS OF EACH VIEW
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL abstract $level: no macro $level in $views/$level.lef"
    exit 1
}
set netlist {}
foreach port [get_ports *] {
    dict set netlist [get_name $port] [get_property $port direction]
}
set abstract {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
}

set mismatches {}
proc compare {view ports} {
    foreach name [dict keys $::netlist] {
        if {![dict exists $ports $name]} {
            lappend ::mismatches "$view lacks $name"
        } elseif {[dict get $ports $name] ne [dict get $::netlist $name]} {
            lappend ::mismatches "$view has $name as [dict get $ports $name], netlist as [dict get $::netlist $name]"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $::netlist $name]} {
            lappend ::mismatches "$view has $name, netlist does not"
        }
    }
}
compare LEF $abstract

# Liberty lists each bus as well as its bits, so a pin that only names a
# bus of the netlist is skipped.
set lines {}
foreach corner $corners {
    set cell [get_lib_cells ${level}_$corner/$level]
    set ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![dict exists $netlist $name] && [llength [dict filter $netlist key "$name\\\[*"]]} continue
        dict set ports $name [sta::liberty_port_direction $pin]
    }
    compare "Liberty $corner" $ports
    lappend lines [format "liberty_%s area %.0f um2, %d pins" $corner [get_property $cell area] [dict size $ports]]
}

set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
lappend lines [format "lef_size %.3f %.3f" $width $height] \
    "lef_pins [dict size $abstract] signal, supplies [join [lsort $supplies] ,]" \
    "netlist_ports [dict size $netlist]" \
    "mismatches [llength $mismatches]"
foreach mismatch $mismatches {
    lappend lines "  $mismatch"
}
set channel [open $reports/abstract.txt w]
puts $channel [join $lines \n]
close $channel
puts "abstract $level: [join [lrange $lines 0 end-[llength $mismatches]] {; }]"
puts [expr {[llength $mismatches] ? "FAIL abstract $level: [llength $mismatches] mismatches" : "PASS abstract $level: LEF, three Liberty views and netlist agree on every port"}]
