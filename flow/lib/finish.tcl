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
