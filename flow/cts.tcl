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

# Find the flops that launch the record bus and clk_rec, walking back through the buffers that repair put on the way to the pads
proc record_flops {} {
    set flops [find_insts u_core/u_clk_rst/rec_phase*]
    set nets {}
    foreach pad {rec_parity rec_valid rec_epoch_irq} {
        lappend nets [[[lindex [find_insts u_pad_$pad/u_cell] 0] findITerm c2p] getNet]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend nets [[[lindex [find_insts u_scan_out_$bit/u_cell] 0] findITerm A0] getNet]
    }
    foreach net $nets {
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend flops $driver
                break
            }
            if {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    if {[llength $flops] != 12} {
        error "cts: found [llength $flops] record and divider flops, expected 12"
    }
    return $flops
}

# Build the trees at the kit's fanout limit of 8, with the clock wires on Metal4 and Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
# The root buffer above is left out of the list, because the tree builder skips a net that already has one of its buffers.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none
repair_clock_nets

# Legalize the tree buffers
detailed_placement

# Time the tree and balance its gated branches
time_clock_tree
source $::env(FLOW_DIR)/record_paths.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the branches that launch the record bus and clk_rec
foreach inst [record_flops] {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [plain_name [$iterm getInst]] : [continue]} }] 0]
    puts "cts: record flop [plain_name $inst] on [$leaf getName], driven by $driver"
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Remove the chains of small buffers that setup repair strings on side paths, then repair again without buffering
remove_buffer_chains
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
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
