source $::env(FLOW_TECH)/tech.tcl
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

# The image is drawn by a viewer that runs without a display
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1200}]
# The spare islands are drawn in the first highlight colour
gui::show "select -type Inst -name spare* -highlight 0; save_image -width $width $::env(FLOW_IMAGE)" false
