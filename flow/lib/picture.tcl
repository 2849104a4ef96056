source $::env(FLOW_TECH)/tech.tcl
source flow/lib/spares.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[info exists ::env(FLOW_EXTRA_LEFS)]} {
    foreach lef $::env(FLOW_EXTRA_LEFS) {
        read_lef $lef
    }
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SPARE ISLANDS
# Each island's box, in um from the die's lower left corner, goes to a file
# beside the image for the outlines drawn over it afterwards.
set die [$block getDieArea]
set islands [spare_island_boxes]
set channel [open $::env(FLOW_IMAGE).islands w]
puts $channel [format "die %.3f %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
dict for {island corners} $islands {
    lassign $corners x0 y0 x1 y1
    puts $channel [format "island %s %.3f %.3f %.3f %.3f" $island \
        [expr {($x0 - [$die xMin]) / double($units)}] [expr {($y0 - [$die yMin]) / double($units)}] \
        [expr {($x1 - [$die xMin]) / double($units)}] [expr {($y1 - [$die yMin]) / double($units)}]]
}
close $channel

# The image is drawn by a viewer that runs without a display, over the die
# alone, so that a micron maps to the same share of the image on both axes
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1200}]
set area [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
gui::show "select -type Inst -name spare* -highlight 0; save_image -area {$area} -width $width $::env(FLOW_IMAGE)" false
