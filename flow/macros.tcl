# Macro placement

source $::env(FLOW_DIR)/views.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set halo 20.0
set channel 40.0
set corridor 60.0

# Find the eight SRAMs by instance name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain_name $inst] $inst
    }
}
foreach bank {shape_l1 shape_l2 shape_l5 ref0 ref1 ref2 ref3 resid} {
    if {![dict exists $macros u_core/u_$bank/u_macro]} {
        error "macros: no SRAM u_core/u_$bank/u_macro"
    }
}
if {[dict size $macros] != 8} {
    error "macros: [dict size $macros] SRAMs, expected 8"
}

# Place one SRAM, its corner given from the core origin, on the site and row grid
proc place_bank {bank x y orientation} {
    set inst [dict get $::macros u_core/u_$bank/u_macro]
    set row_height 3.78
    set site_width 0.48
    set x [expr {$::core_x + round($x / $site_width) * $site_width}]
    set y [expr {$::core_y + round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: u_%s at (%.2f, %.2f) %s" $bank $x $y $orientation]
}

proc size_of {bank} {
    set master [[dict get $::macros u_core/u_$bank/u_macro] getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# West column: one band slice a third of the core high, its shape bank along the top with pins facing down
lassign [size_of shape_l1] shape_width shape_height
set west_column [expr {$shape_width + 4 * $halo}]
set slice [expr {$core_height / 3.0}]
place_bank shape_l1 [expr {2 * $halo}] [expr {3 * $slice - $halo - $shape_height}] R0
place_bank shape_l2 [expr {2 * $halo}] [expr {2 * $slice - $halo - $shape_height}] R0
place_bank shape_l5 [expr {2 * $halo}] [expr {1 * $slice - $halo - $shape_height}] R0

# East column: the corridor along its west edge, reference pairs north and south of the hub with pins facing it
lassign [size_of ref0] ref_width ref_height
set east_left [expr {$west_column + $corridor + $halo}]
set east_right [expr {$east_left + $ref_width + 2 * $halo}]
place_bank ref0 $east_left [expr {$core_height - $halo - $ref_height}] R0
place_bank ref1 $east_right [expr {$core_height - $halo - $ref_height}] R0
place_bank ref2 $east_left $halo MX
place_bank ref3 $east_right $halo MX

# Residual bank beside the hub, at the east edge and mid height, pins facing down into the hub
lassign [size_of resid] resid_width resid_height
place_bank resid [expr {$core_width - $halo - $resid_width}] [expr {($core_height - $resid_height) / 2}] R0

# Keep cells out of a halo around each SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo

# Hold each bank port next to its macro's pins, in a fence from the halo to 60 um from the pin edge
# The placer ignores inclusive regions, so the band is exclusive and other cells stay out of it.
foreach {port bank} {
    shape_l1 shape_l1 shape_l2 shape_l2 shape_l5 shape_l5
    ref0 ref0 ref1 ref1 ref2 ref2 ref3 ref3 resid resid
} {
    set inst [dict get $macros u_core/u_$bank/u_macro]
    set box [$inst getBBox]
    set reach [expr {round(($halo + $channel) * $dbu)}]
    set gap [expr {round($halo * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set band [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $gap}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMax] + $gap}] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    set members [find_insts u_core/u_xbar/u_port_$port/*]
    if {![llength $members]} {
        error "macros: no cells in u_core/u_xbar/u_port_$port"
    }
    set region [odb::dbRegion_create $block port_$port]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$band
    foreach member $members {
        $region addInst $member
    }
    puts "macros: [llength $members] cells of u_port_$port held in region port_$port"
}

write_db $build/macros.odb
