# Layout picture

source $::env(FLOW_DIR)/views.tcl
read_db $build/detail.odb

# Show cells, macros, pads and the top power straps, without signal wires
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution 2.0 $build/placed.png
