# Global placement

source $::env(FLOW_DIR)/views.tcl
open_stage pdn slow

# Route signals on Metal1 to Metal5 only, since the top metals carry power
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place timing-driven at a density that leaves room for repair and the clock tree
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Report the placed timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/place.odb
