# Fanout and hold repair in the shift mode

# In test mode the sample and host flops take clk_core through the test muxes, later than the core flops, and the
# functional stages only see the func mode. This stage reads the shift constraints alone, at both corners.
source $::env(FLOW_DIR)/views.tcl
set ::env(FLOW_SDC) constraints/shift.sdc
read_timing_views
read_db $build/groute.odb
set ::clock_tree_built 1
apply_design_rules
set_propagated_clock [all_clocks]

# Give every flop without a reset its own tie cell, since one tie cell drove up to 1,964 reset pins
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Buffer scan_en and test_mode, which the functional stages held constant and so left at 10,950 and 17 loads
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 1 [get_ports test_mode]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/shift_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/shift_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/shift_electrical.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/shift_hold.odb
