# Detailed routing

source $::env(FLOW_DIR)/views.tcl
open_stage shift_hold {slow fast} 1
time_clock_tree
set block [ord::get_db_block]

# Fill the rows before routing; the kit's decap cells break Metal1 spacing, so plain fill only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route again globally for the guides, then in detail
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build/route_congestion.rpt
detailed_route \
    -output_drc $build/route_drc.rpt -verbose 1

# Check antennas on the real wires
check_antennas -report_file $build/route_antenna.rpt

write_db $build/route.odb
