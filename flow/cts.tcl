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

# Share the registers of a large clock gate among copies of it
# The estimator update unit's gate clocks 1,303 registers, and its one deep tree reached them 1.2 ns after the
# median branch, even with the gate fed straight from the root buffer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [[$iterm getInst] getLocation] [list $iterm]]
        }
    }
    if {[llength $loads] <= 400} {
        continue
    }
    set copies [expr {int(ceil([llength $loads] / 350.0))}]
    set columns [expr {int(ceil(sqrt($copies)))}]
    set rows [expr {int(ceil($copies / double($columns)))}]
    set groups {}
    set loads [lsort -integer -index 0 $loads]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set column_loads [lsort -integer -index 1 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set per_row [expr {int(ceil([llength $column_loads] / double($rows)))}]
        for {set row 0} {$row < $rows} {incr row} {
            set group [lrange $column_loads [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
            if {[llength $group]} {
                lappend groups $group
            }
        }
    }

    # The first group stays on the gate; each other group gets a copy with the same inputs
    set base [string map {/ _ \\ {}} [plain_name $inst]]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set copy [odb::dbInst_create $block [$inst getMaster] ${base}_copy_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block ${base}_copy_net_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach load [lindex $groups $index] {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
    }
    puts "cts: shared [llength $loads] registers of [plain_name $inst] among [llength $groups] gates"
}

# Move each clock gate to the centre of the cells that it clocks
# The placer leaves a gate near its enable logic, up to 760 um from its branch, and the gate's weak output then
# drove that wire itself: 1.3 ns of delay and 1.5 ns of slew on the estimator update unit's branch.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        incr moved
    }
}
detailed_placement
puts "cts: moved $moved clock gates to the centres of their branches"

# Build the trees at the kit's fanout limit of 8, with the clock wires on Metal4 and Metal5
# The root buffer above is left out of the list, because the tree builder skips a net that already has one of its buffers.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none
repair_clock_nets

# Split a net's loads into groups of eight by place, each behind a new buffer at the group's centre
proc split_loads {net keep prefix} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $keep [plain_name [$iterm getInst]]] < 0} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set members [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set location [list [expr {$sum_x / double([llength $members]) / $dbu}] [expr {$sum_y / double([llength $members]) / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap member $members { lindex $member 2 }]] \
            -location $location -buffer_name ${prefix}_$group -net_name ${prefix}_net_$group
        incr group
    }
    puts "cts: split [llength $loads] loads of [$net getName] behind $group buffers"
}

# Keep every clock net within the fanout limit of 8
# The tree builder left the first buffer of the SPI clock's small tree with 32 loads.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 9} {
        split_loads $net {} split_[$inst getName]
    }
}

# Split the loads of the clk_rec divider, whose net the flow keeps from repair, except the clock buffer
set divider [lindex [find_insts u_core/u_clk_rst/rec_phase*] 0]
set divider_net [[$divider findITerm Q] getNet]
$divider_net setDoNotTouch 0
split_loads $divider_net {u_core/u_clk_rst/u_rec_buf/u_cell} rec_phase_split
$divider_net setDoNotTouch 1

# Legalize the tree buffers
detailed_placement

# Time the tree and balance its gated branches
time_clock_tree
source $::env(FLOW_DIR)/record_paths.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/record_clock.tcl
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

# Leave the record outputs out of the repair, as at global route (record_paths.tcl gives the reason)
# Their miss of 3.96 ns in this two-corner session stood as the worst endpoint through every pass. Hold goes
# too: with setup alone left out, hold repair put three delay cells (3.4 ns) on each record output in clean
# run 11, which then missed its output budget by 2.0 ns at sign-off.
set_false_path -to [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq}]

# Repair setup to a margin that covers the routed wires
# On clean run 10's routed database before the ECO, the 190 endpoints that missed setup on sign-off's extracted
# parasitics read 0.23 ns worse there, on average, than on placement estimates of the same database, while the
# 3,546 endpoints within 1.5 ns of a miss read 0.10 ns better. The margin is for the paths whose wires the
# router lengthens.
set cts_setup_margin 0.2
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Remove the chains of small buffers that setup repair strings on side paths, then repair again without buffering
remove_buffer_chains
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffering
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
