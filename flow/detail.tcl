# Detailed placement

source $::env(FLOW_DIR)/views.tcl
open_stage resize slow

# Legalize and improve
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/detail_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/detail_electrical.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/detail.odb
