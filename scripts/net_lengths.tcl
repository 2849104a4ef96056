# Length in um of each signal net, one line a net, by what the database
# holds: the drawn wires, the global routes, or before any routing the half
# perimeter of the net's pins, which is what placement minimizes.
proc write_net_lengths {file kind} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    set lengths [dict create]
    switch $kind {
        routed {
            foreach net $nets {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    dict set lengths [$net getName] [expr {[$wire getLength] / $units}]
                }
            }
        }
        pins {
            foreach net $nets {
                set box [$net getTermBBox]
                dict set lengths [$net getName] [expr {([$box dx] + [$box dy]) / $units}]
            }
        }
        global {
            set table [file rootname $file].global.txt
            report_wire_length -net [lmap net $nets {get_nets -quiet [$net getName]}] -global_route -file $table
            set channel [open $table]
            foreach line [split [read $channel] \n] {
                if {[regexp {^grt: (\S+) ([0-9.eE+-]+) \d+$} $line -> name length]} {
                    dict set lengths $name $length
                }
            }
            close $channel
        }
        default {
            error "unknown kind of net length $kind"
        }
    }
    if {![dict size $lengths]} {
        error "no net has a length of kind $kind"
    }
    set channel [open $file w]
    dict for {name length} $lengths {
        puts $channel [format "%s\t%.3f" $name $length]
    }
    close $channel
    return [dict size $lengths]
}
