# Clock tree

source $::env(FLOW_DIR)/views.tcl
open_stage detail {slow fast} 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Drive clk_core from a root buffer in the east column's corridor, at mid height
# The corridor is the strip east of the west column (a shape bank and its halos) that the macro stage keeps free.
set shape_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
set corridor_x [expr {[$core xMin] / double($dbu) + $shape_width + 4 * 20.0 + 30.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pad_net [[[lindex [find_insts u_pad_clk_core/u_cell] 0] findITerm p2c] getNet]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] -location [list $corridor_x $middle_y] \
    -buffer_name clk_core_root -net_name clk_core_tree
puts [format "cts: root buffer at (%.1f, %.1f)" $corridor_x $middle_y]

# Launch the record bus and clk_rec from one branch
# The record data and the forwarded clock leave through pads of equal delay, so only the skew between their
# launching flops is left against the record bus window.
set record_pins {}
foreach pad {rec_parity rec_valid rec_epoch_irq} {
    lappend record_pins [[[lindex [find_insts u_pad_$pad/u_cell] 0] findITerm c2p] getNet]
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend record_pins [[[lindex [find_insts u_scan_out_$bit/u_cell] 0] findITerm A0] getNet]
}
set record_flops [find_insts u_core/u_clk_rst/rec_phase*]
foreach net $record_pins {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend record_flops [$iterm getInst]
        }
    }
}
if {[llength $record_flops] != 12} {
    error "cts: found [llength $record_flops] record and divider flops, expected 12"
}
set clock_pins {}
set sum_x 0
set sum_y 0
foreach inst $record_flops {
    lappend clock_pins [plain_name $inst]/CLK
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set branch_x [expr {$sum_x / 12.0 / $dbu}]
set branch_y [expr {$sum_y / 12.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_pins] -location [list $branch_x $branch_y] \
    -buffer_name clk_record_branch -net_name clk_record_branch
puts [format "cts: record branch buffer at (%.1f, %.1f) for 12 flops" $branch_x $branch_y]

# Build the trees at the kit's fanout limit of 8, with the clock wires on Metal4 and Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -apply_ndr none
repair_clock_nets

# Legalize the tree buffers
detailed_placement

# Time the tree and repair setup, then hold with margin at the fast corner
time_clock_tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/cts_hold.rpt

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/cts.odb
