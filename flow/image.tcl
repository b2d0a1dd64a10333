# Layout picture

source $::env(FLOW_DIR)/views.tcl
read_db $build/detail.odb

# Draw the die, pads, macros and cells at 800 pixels, with the placement density over them
# Signal wires and the grid's lower layers would hide the cells, so only the top power straps are drawn.
set options [list -display_option {{Heat Maps/Placement Density} true} -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopVia1 TopVia2 Via1 Via2 Via3 Via4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $build/placed.png
puts "image: wrote $build/placed.png"
