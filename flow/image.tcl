# Layout picture

source $::env(FLOW_DIR)/views.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "detail"}]
read_db $build/$stage.odb

# Draw the die, pads, macros and cells at 800 pixels
# On the placed database the placement density is drawn and the wires are hidden, since they would hide the
# cells; on the routed one the signal wires are drawn with the top power straps.
if {$stage eq "detail"} {
    set options [list -display_option {{Heat Maps/Placement Density} true} -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopVia1 TopVia2 Via1 Via2 Via3 Via4} {
        lappend options -display_option [list Layers/$layer false]
    }
    set picture $build/placed.png
} else {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
    foreach layer {Metal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        lappend options -display_option [list Layers/$layer false]
    }
    set picture $build/routed.png
}
save_image -width 800 {*}$options $picture
puts "image: wrote $picture"
