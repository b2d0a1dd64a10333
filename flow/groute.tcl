# Global routing

source $::env(FLOW_DIR)/views.tcl
open_stage cts {slow fast} 1
time_clock_tree
source $::env(FLOW_DIR)/record_paths.tcl

# Leave the record outputs out of this stage's timing, for the reason given in record_paths.tcl, so that the
# reports show the real worst paths. This exception is the flow's alone; sign-off times these outputs.
set_false_path -to [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq}]
set block [ord::get_db_block]

# Route signals and clocks on Metal2 to Metal5, since the top metals carry power
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve more of the lower layers for pin access and the detailed router's detours
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route and report congestion
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

# Report timing on the routed parasitics
# Repair with global-route parasitics took over 7 minutes for its first pass over 484 endpoints, so setup and hold
# are repaired in the clock tree stage on placement parasitics, and this stage only reports.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antenna repair is left to the routed database, where the wires are known
# Its first iteration here ran for over 15 minutes on 81,236 routed nets without finishing.
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/groute.odb
