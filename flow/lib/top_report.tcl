# Worst setup and hold slack at each corner of the mode in force.
proc report_top_corners {stage} {
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        lappend lines \
            [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
            [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set summary [open $::build/reports/$stage.corners.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines {, }]"
}

# Clock arrival at each SRAM and at the registers around it, its worst read
# path at the slow corner and its worst input hold check at each corner.
proc report_top_srams {stage} {
    set file $::build/reports/$stage.sram.rpt
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend srams [$inst getName]
        }
    }
    sta::redirect_file_begin $file
    foreach sram $srams {
        puts "SRAM $sram"
        set capture {}
        foreach iterm [[[ord::get_db_block] findInst $sram] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getInst] findITerm CLK] ne "NULL"} {
                    lappend capture [get_pins [[$load getInst] getName]/CLK]
                }
            }
        }
        foreach corner $::corners {
            set arrival [clock_arrival [get_pins $sram/A_CLK] clk $corner]
            set registers [mean_arrival $capture clk $corner]
            puts [format "clock at %s: %.3f ns, %.3f ns before the %d registers that read its data" \
                $corner $arrival [expr {$registers - $arrival}] [llength $capture]]
        }
        report_checks -path_delay max -from [get_pins $sram/A_CLK] -corner slow -format full_clock_expanded -digits 3
        foreach corner $::corners {
            report_checks -path_delay min -to [get_pins $sram/A_*] -corner $corner -format full_clock_expanded -digits 3
        }
    }
    sta::redirect_file_end
    puts "$stage: SRAM paths in $file"
}

# The buffer tree that a port feeds: its cells and their largest fanout.
proc report_net_fanout {port stage} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set largest 0
    set sinks 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                    incr buffers
                    set output [[$iterm getInst] findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    incr sinks
                }
            }
            set largest [expr {max($largest, $loads)}]
        }
        set nets $next
    }
    puts "$stage: $port drives $sinks pins through $buffers buffers, largest fanout $largest"
}

# Worst setup and hold slack of the paths from each of clk and reg_clk to
# the other, at each corner, and the worst path of each path group.
proc report_clock_pairs {stage} {
    set file $::build/reports/$stage.clock_pairs.rpt
    set lines {}
    sta::redirect_file_begin $file
    foreach {launch capture} {clk reg_clk reg_clk clk} {
        foreach corner $::corners {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $delay -corner $corner -group_path_count 1]
                if {![llength $paths]} {
                    error "$stage: no $check path from $launch to $capture at $corner"
                }
                set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
                lappend lines [format "%s_%s_to_%s_%s_ns %.3f" $check $launch $capture $corner $slack]
                report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $delay -corner $corner -format full_clock_expanded -digits 3
            }
        }
    }
    sta::redirect_file_end
    set summary [open $::build/reports/$stage.clock_pairs.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join $lines {, }]"
}
