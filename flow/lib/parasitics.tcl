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

# Gives each cut layer its resistance in ohm in the database, where the
# estimates' values stand until extraction.
proc set_cut_resistance {cuts} {
    set tech [ord::get_db_tech]
    foreach {name ohms} $cuts {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "no cut layer $name"
        }
        $layer setResistance $ohms
    }
}

# Extracts the routed layout, writes the nominal SPEF as NAME.spef and each
# corner's scaled copy beside it, and reads each copy into its corner.
proc extract_corners {name corners} {
    global build tech_dir
    uplevel #0 [list source $tech_dir/extraction.tcl]
    global extraction_rules extraction_scale extraction_cuts
    set_cut_resistance $extraction_cuts
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach corner $corners {
        scale_spef $build/$name.spef $build/${name}_$corner.spef $extraction_scale($corner)
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}
