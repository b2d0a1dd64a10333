# Global placement

source $::env(FLOW_DIR)/views.tcl
open_stage pdn slow

# Route signals on Metal1 to Metal5 only, since the top metals carry power
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Find an SRAM's outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(20.0 * $dbu)}]
set channel [expr {round(40.0 * $dbu)}]
proc macro_box {bank} {
    set inst [lindex [find_insts u_core/u_$bank/u_macro] 0]
    if {$inst eq ""} {
        error "place: no SRAM u_core/u_$bank/u_macro"
    }
    return [$inst getBBox]
}

# Block the rows between the core edge and each shape bank
# Walled in by the bank, they are the only free rows near a full correlator slice, and repair buffers landed there
# 70 to 320 um from their nets.
foreach bank {shape_l1 shape_l2 shape_l5} {
    set box [macro_box $bank]
    create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {([$box yMin] - $halo) / double($dbu)}] \
        [expr {[$box xMin] / double($dbu)}] [expr {([$box yMax] + $halo) / double($dbu)}]]
}

# Fence each correlator bank into its band's slice for global placement, west of the reference banks and clear of
# the shape banks' port channels
# Signals cross an SRAM only on Metal5, east to west, so a bank with cells on both sides of a shape bank routes
# round it: unfenced, the L2 bank's dump flag missed setup by 4 ns at global route. The fences are taken off
# before legalization, which with them in place moved cells far enough to miss by 9 ns.
set fence_east [expr {[[macro_box ref0] xMin] - $halo}]
set fences {}
foreach {band bank below} {l1 shape_l1 shape_l2 l2 shape_l2 shape_l5 l5 shape_l5 {}} {
    set south [expr {$below eq "" ? [$core yMin] : [[macro_box $below] yMax] + $halo}]
    set north [expr {[[macro_box $bank] yMin] - $halo - $channel}]
    set region [odb::dbRegion_create $block fence_$band]
    odb::dbBox_create $region [$core xMin] $south $fence_east $north
    set group [odb::dbGroup_create $region fence_$band]
    $group setType POWER_DOMAIN
    set domain [odb::dbPowerDomain_create $block fence_$band]
    $domain setGroup $group
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_core/u_corr_$band/* [plain_name $inst]]} {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set fence_area [expr {($fence_east - [$core xMin]) * ($north - $south) / double($dbu * $dbu)}]
    puts [format "place: fence of u_corr_%s, %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $band \
        [llength [$group getInsts]] $area $fence_area [expr {100.0 * $area / $fence_area}]]
    if {[llength [$group getInsts]] < 1000} {
        error "place: the fence of u_corr_$band holds [llength [$group getInsts]] cells"
    }
    lappend fences $domain $group $region
}

# Place timing-driven, with a target density well above the design's utilization
# At 0.60, about the utilization with padding, the placer spread the cells evenly over the core and one lane
# multiplier's logic ended 800 um from its registers (-3.94 ns). At 0.80 the clusters stay together: -1.04 ns,
# 13% less wire and less global-route overflow on the same database.
global_placement -timing_driven -routability_driven -density 0.80 -pad_left 1 -pad_right 1

# Take the fences off
foreach {domain group region} $fences {
    odb::dbPowerDomain_destroy $domain
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Report the placed timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect the supplies of the cells that this stage added
global_connect

write_db $build/place.odb
