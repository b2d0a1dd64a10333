# Final database, netlist and routed timing

source $::env(FLOW_DIR)/views.tcl
open_stage antenna3 {slow fast} 1
time_clock_tree

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report timing on extracted parasitics, from the flow's one nominal model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
