# Fills the rows, checks placement and supplies, and writes the final
# database, DEF and netlist. Plain fill cells only, because the kit's decap
# cells break Metal1 spacing beside some cells. The database and DEF are
# written before extraction, which drops the router's patches.
proc finish_layout {} {
    global build tech_dir power_net ground_net
    filler_placement [read_list $tech_dir/cells_fill.txt]
    global_connect
    check_placement -verbose
    check_supplies [list $power_net $ground_net]
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog $build/6_final.v
}

# Writes the constraints as read, for the hand-off. The writer names the
# slow library on each driving cell, which stops a session at another
# corner, so the library name is taken out.
proc write_handoff_sdc {file} {
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all { -library \S+} $text {} text]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "$file: library taken from $count lines"
}
