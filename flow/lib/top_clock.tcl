# Clock arrival at a pin at one corner, midway between its early and late
# arrivals, for the rising edge of the clock. Empty if the clock does not
# reach the pin.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "$clock reaches none of the [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

# Register clock pins of a clock whose instance names match a pattern.
proc register_clock_pins {clock pattern} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] && ![get_property [$pin instance] is_macro]} {
            lappend found $pin
        }
    }
    return $found
}

# Delays a clock at its port by a chain of buffers until the mean arrival
# at its registers lies within half a stage of the mean arrival of another
# clock's registers. Returns the number of buffers inserted.
proc balance_clock_root {clock pins reference_clock reference_pins buffer corner} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($units)}] [expr {$y / double($units) - 10.0}]]
    set target [mean_arrival $reference_pins $reference_clock $corner]
    set count 0
    set stage 0.0
    while {1} {
        estimate_parasitics -placement
        set arrival [mean_arrival $pins $clock $corner]
        set gap [expr {$target - $arrival}]
        puts [format "balance: %s %.3f ns, %s %.3f ns at %s, %d buffers" $clock $arrival $reference_clock $target $corner $count]
        if {$gap < $stage / 2} {
            break
        }
        if {$count >= 40} {
            error [format "%s is still %.3f ns ahead of %s after %d buffers" $clock $gap $reference_clock $count]
        }
        set before $arrival
        insert_buffer -net [$port getNet] -buffer_cell $buffer -location $location \
            -buffer_name ${clock}_balance -net_name ${clock}_balance
        incr count
        estimate_parasitics -placement
        set stage [expr {[mean_arrival $pins $clock $corner] - $before}]
    }
    return $count
}

# Latency and skew of both trees at each corner, with the partitions'
# internal latency added at their clock pins, and the arrival at each
# partition's clock pin against the top's own registers.
proc report_top_clocks {stage} {
    set file $::build/reports/$stage.clock.rpt
    set partitions [get_pins -of_objects [get_cells u_demod*] -filter "name == clk"]
    set top_pins [register_clock_pins clk *]
    sta::redirect_file_begin $file
    foreach corner $::corners {
        puts "CORNER $corner"
        report_clock_latency -include_internal_latency -corner $corner -digits 3
        report_clock_skew -setup -include_internal_latency -corner $corner -digits 3
        report_clock_skew -hold -include_internal_latency -corner $corner -digits 3
        foreach pin $partitions {
            puts [format "%s arrival %.3f ns" [get_full_name $pin] [clock_arrival $pin clk $corner]]
        }
        puts [format "top registers mean arrival %.3f ns" [mean_arrival $top_pins clk $corner]]
    }
    sta::redirect_file_end
    puts "$stage: clock trees in $file"
}
