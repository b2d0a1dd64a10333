# Global routing

source $::env(FLOW_DIR)/views.tcl
open_stage cts {slow fast} 1
time_clock_tree
source $::env(FLOW_DIR)/record_paths.tcl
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

# Repair on the routed parasitics, setup first, then hold at the fast corner
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_buffer_chains
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05

# Legalize the repairs and route their nets again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/groute_congestion_final.rpt

# Protect long nets against antenna charge
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/groute.odb
