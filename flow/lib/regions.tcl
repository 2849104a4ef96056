# Keeps the registers that a macro's outputs feed straight in a band of
# rows along the macro's pin face, so that global placement cannot pull
# them away from the pins. The band starts gap microns from the macro and
# is depth microns deep. Returns the number of registers held.
proc hold_registers_at_pins {inst gap depth} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set pin_y {}
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set reader [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [$reader findITerm CLK] ne "NULL"} {
                lappend registers $reader
            }
        }
    }
    if {![llength $registers]} {
        error "no register reads [$inst getName] at its pins"
    }

    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [expr {round($gap * $units)}]
    set depth [expr {round($depth * $units)}]
    if {[tcl::mathfunc::min {*}$pin_y] > $middle} {
        set low [expr {[$box yMax] + $gap}]
    } else {
        set low [expr {[$box yMin] - $gap - $depth}]
    }
    set region [odb::dbRegion_create $block "[$inst getName]_pins"]
    odb::dbBox_create $region [$box xMin] $low [$box xMax] [expr {$low + $depth}]
    foreach register [lsort -unique $registers] {
        $region addInst $register
    }
    return [llength [lsort -unique $registers]]
}
