read_db $::env(PHYS_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global units
    format %.4f [expr {$value / $units}]
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Cut layer and number of cuts among a via's shapes
proc cuts_of {boxes} {
    set layer ""
    set count 0
    foreach box $boxes {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
            set layer [$box_layer getName]
            incr count
        }
    }
    list $layer $count
}

# SUPPLY WIRES AND VIAS
# One line a shape: net, kind, layer (the cut layer for a via), cuts and
# box in um.
set channel [open $::env(PHYS_OUTPUT).partial w]
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [$via hasParams]} {
                    set params [$via getViaParams]
                    set layer [[$params getCutLayer] getName]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                } elseif {$via ne "NULL"} {
                    lassign [cuts_of [$via getBoxes]] layer cuts
                } else {
                    lassign [cuts_of [[$sbox getTechVia] getBoxes]] layer cuts
                }
                if {$cuts == 0 || $layer eq ""} {
                    error "via of [$net getName] at [box_um $sbox] has no cut"
                }
                puts $channel [join [concat [list [$net getName] via $layer $cuts] [box_um $sbox]] \t]
            } else {
                puts $channel [join [concat [list [$net getName] wire [[$sbox getTechLayer] getName] 0] [box_um $sbox]] \t]
            }
            incr shapes
        }
    }
}

# A point of a master in the die, by its instance's orientation and origin
proc place_point {inst x y} {
    lassign [$inst getOrigin] origin_x origin_y
    switch [$inst getOrient] {
        R0 { set point [list $x $y] }
        MX { set point [list $x [expr {-$y}]] }
        MY { set point [list [expr {-$x}] $y] }
        R180 { set point [list [expr {-$x}] [expr {-$y}]] }
        R90 { set point [list [expr {-$y}] $x] }
        R270 { set point [list $y [expr {-$x}]] }
        MXR90 { set point [list $y $x] }
        MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
}

# INSTANCE SUPPLY PINS
# The analysis joins the grid to the cells' and memories' own supply pins,
# so their shapes carry current of the grid too.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lassign [place_point $inst [$box xMin] [$box yMin]] x0 y0
                lassign [place_point $inst [$box xMax] [$box yMax]] x1 y1
                set rect [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                set bounds [$inst getBBox]
                if {[[$inst getMaster] isBlock] && ([lindex $rect 0] < [$bounds xMin] || [lindex $rect 1] < [$bounds yMin]
                    || [lindex $rect 2] > [$bounds xMax] || [lindex $rect 3] > [$bounds yMax])} {
                    error "supply pin of [$inst getName] falls outside it"
                }
                set rect [lmap value $rect {um $value}]
                puts $channel [join [concat [list [[$iterm getNet] getName] pin [$layer getName] 0] $rect] \t]
                incr shapes
            }
        }
    }
}
close $channel
file rename -force $::env(PHYS_OUTPUT).partial $::env(PHYS_OUTPUT)
puts "supply shapes: $shapes written to $::env(PHYS_OUTPUT)"
