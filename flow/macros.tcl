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

# Place each bank port's flops in the channel under its macro's pins, each below the pin that it drives or reads
# The placer keeps neither inclusive nor exclusive regions tight enough to hold a port within 60 um of the pins, so
# the flops are placed here and fixed, every other row where the channel allows, to leave room for the select logic.
proc place_port {bank} {
    set block [ord::get_db_block]
    set macro [dict get $::macros u_core/u_$bank/u_macro]
    set box [$macro getBBox]
    set facing_down [expr {[$macro getOrient] eq "R0"}]
    set site [expr {round(0.48 * $::dbu)}]

    # Find the rows of the channel, nearest to the macro first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$facing_down} {
            set gap [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            set gap [expr {[$row_box yMin] - [$box yMax]}]
        }
        if {$gap >= 0 && $gap <= round(($::halo + $::channel) * $::dbu)} {
            lappend rows [list $gap [$row_box yMin] [$row_box xMin] [$row getOrient]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {![llength $rows]} {
        error "macros: no rows in the channel of u_$bank"
    }

    # Aim each flop at the macro pin on its data input or output, or at the middle of the pins
    set pin_left {}
    set pin_right {}
    set targets {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend pin_left [$pin xMin]
        lappend pin_right [$pin xMax]
        dict set targets [$net getName] [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set middle [expr {([tcl::mathfunc::min {*}$pin_left] + [tcl::mathfunc::max {*}$pin_right]) / 2}]
    set flops {}
    foreach inst [find_insts u_core/u_xbar/u_port_$bank/*] {
        set target $middle
        foreach pin {D Q} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [dict exists $targets [$net getName]]} {
                set target [dict get $targets [$net getName]]
            }
        }
        set width [[$inst getMaster] getWidth]
        lappend flops [list [expr {$target - $width / 2}] $inst $width]
    }
    if {![llength $flops]} {
        error "macros: no cells in u_core/u_xbar/u_port_$bank"
    }

    # Share the flops out over enough rows, in the order of their targets, so that each row keeps near its pins
    set total 0
    foreach flop $flops {
        incr total [lindex $flop 2]
    }
    set count [expr {int(ceil($total / (0.8 * ([$box xMax] - [$box xMin]))))}]
    set step [expr {2 * $count - 1 <= [llength $rows] ? 2 : 1}]
    if {$count * $step > [llength $rows] + $step - 1} {
        error "macros: the channel of u_$bank has no room for its port"
    }
    set flops [lsort -integer -index 0 $flops]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $rows [expr {$index * $step}]] gap y origin orient
        set members {}
        for {set member $index} {$member < [llength $flops]} {incr member $count} {
            lappend members [lindex $flops $member]
        }

        # Pack from the left at each target, then push back from the right edge
        set spots {}
        set cursor [$box xMin]
        foreach flop $members {
            lassign $flop want inst width
            set x [expr {max($want, $cursor)}]
            lappend spots $x
            set cursor [expr {$x + $width}]
        }
        set limit [$box xMax]
        for {set member [expr {[llength $members] - 1}]} {$member >= 0} {incr member -1} {
            lassign [lindex $members $member] want inst width
            set x [expr {min([lindex $spots $member], $limit - $width)}]
            set x [expr {$origin + (($x - $origin) / $site) * $site}]
            if {$x < [$box xMin] - round($::halo * $::dbu)} {
                error "macros: row $index of the channel of u_$bank is full"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set limit $x
        }
    }
    puts "macros: [llength $flops] flops of u_port_$bank placed in $count rows under the pins"
}

foreach bank {shape_l1 shape_l2 shape_l5 ref0 ref1 ref2 ref3 resid} {
    place_port $bank
}

write_db $build/macros.odb
