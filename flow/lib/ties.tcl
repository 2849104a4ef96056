# SRAM TIES
# Splits the constant inputs of the SRAMs among tie cells of their own, at
# most fanout neighbouring pins to a cell, placed at the pins' centre. The
# cells and nets are marked, since the repairs would otherwise give every
# pin a tie cell of its own. Returns the number of tie cells made.
proc share_macro_ties {fanout} {
    set block [ord::get_db_block]
    set ties [lmap inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set inst
    }]
    set count 0
    foreach tie $ties {
        set master [$tie getMaster]
        foreach output [$tie getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                    lappend pins [list $iterm {*}[reset_pin_place $iterm]]
                }
            }
            if {![llength $pins]} {
                continue
            }
            foreach group [reset_groups $pins $fanout] {
                set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
                set name sram_tie_$count
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
                set shared [odb::dbNet_create $block ${name}_net]
                [$inst findITerm [[$output getMTerm] getName]] connect $shared
                foreach item $group {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $shared
                }
                $inst setDoNotTouch 1
                $shared setDoNotTouch 1
                incr count
            }
        }
        # A tie cell left without loads goes
        set loads 0
        foreach output [$tie getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr loads [expr {[llength [[$output getNet] getITerms]] - 1}]
            }
        }
        if {!$loads} {
            foreach output [$tie getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    odb::dbNet_destroy [$output getNet]
                }
            }
            odb::dbInst_destroy $tie
        }
    }
    return $count
}
