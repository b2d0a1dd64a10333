# Hold repair in the shift mode

# In test mode the sample and host flops take clk_core through the test muxes, later than the core flops, and the
# functional stages only see the func mode. Repair hold with the shift constraints alone, at both corners.
source $::env(FLOW_DIR)/views.tcl
set ::env(FLOW_SDC) constraints/shift.sdc
read_timing_views
read_db $build/groute.odb
set ::clock_tree_built 1
apply_design_rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/shift_hold.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/shift_hold.odb
