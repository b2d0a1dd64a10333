# Global placement

source $::env(FLOW_DIR)/views.tcl
open_stage pdn slow

# Route signals on Metal1 to Metal5 only, since the top metals carry power
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place timing-driven, with a target density well above the design's utilization
# At 0.60, about the utilization with padding, the placer spread the cells evenly over the core and one lane
# multiplier's logic ended 800 um from its registers (-3.94 ns). At 0.80 the clusters stay together: -1.04 ns,
# 13% less wire and less global-route overflow on the same database.
global_placement -timing_driven -routability_driven -density 0.80 -pad_left 1 -pad_right 1

# Report the placed timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/place.odb
