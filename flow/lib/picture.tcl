source $::env(FLOW_TECH)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The image is drawn by a viewer that runs without a display
gui::show "save_image -width 1200 $::env(FLOW_IMAGE)" false
