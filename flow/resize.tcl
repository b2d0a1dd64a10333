# Repair after global placement

source $::env(FLOW_DIR)/views.tcl
open_stage stitch slow
estimate_parasitics -placement

# Keep the kit cells that the wrappers place by hand
# The scan output selects are left free. A chain's last flop also drives functional logic, and repair stops
# (RSZ-3006) when it may not buffer the other loads of that net apart from the marked select.
set wrapped {}
foreach inst [find_insts */u_cell] {
    if {![string match u_scan_out_* [plain_name $inst]]} {
        lappend wrapped $inst
    }
}
foreach inst $wrapped {
    $inst setDoNotTouch 1
}

# Repair slew, capacitance, fanout and long wires, then setup at the slow corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Remove the chains of small buffers that setup repair strings on side paths, then repair again without buffering
# With the heavier wire models, one such chain of 40 buffers made the lane accumulators' worst path.
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering

# Release the wrapper cells, since global_connect skips cells that are marked
foreach inst $wrapped {
    $inst setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/resize.odb
