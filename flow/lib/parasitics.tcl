# Copies a SPEF file with its capacitance unit scaled, for a corner whose
# wires differ from the nominal extraction by that factor.
proc scale_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        file delete $target
        error "$source has no capacitance unit"
    }
}
