# Scan chain stitching

source $::env(FLOW_DIR)/views.tcl
open_stage place slow
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set strip_height [expr {round(12.0 * $dbu)}]

# Find the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Name the clock domain of a clock net by the mux or pad that it comes from
proc clock_domain {net} {
    for {set step 0} {$step < 16} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set name [plain_name $driver]
        if {[string match u_core/u_clk_rst/u_smp_mux/* $name]} {
            return sample
        }
        if {[string match u_core/u_clk_rst/u_spi_mux/* $name]} {
            return host
        }
        if {[string match u_pad_clk_core/* $name]} {
            return core
        }
        set input NULL
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
    error "stitch: no clock domain found for net [$net getName]"
}

# Collect the scan flops with their clock net, edge, domain and place
# A flop whose clock comes through an inverter takes the falling edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "stitch: [plain_name $inst] has no clock"
    }
    set driver [net_driver $clock]
    set edge pos
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        set edge neg
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set flops [$inst getName] [dict create inst $inst clock [$clock getName] edge $edge x $x y $y \
        domain [clock_domain $clock]]
}
puts "stitch: [dict size $flops] scan flops"

# Order points in strips across, alternating direction, so that each hop is short
proc snake_order {names} {
    set keyed {}
    foreach name $names {
        set strip [expr {[dict get $::flops $name y] / $::strip_height}]
        set x [dict get $::flops $name x]
        if {$strip % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $strip $x $name]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

# Split the rising-edge flops into one band per chain by height, equal in count, south first
set rising {}
set falling {}
dict for {name info} $flops {
    if {[dict get $info edge] eq "neg"} {
        lappend falling $name
    } else {
        lappend rising [list [dict get $info y] $name]
    }
}
set rising [lmap item [lsort -index 0 -integer $rising] { lindex $item 1 }]
set band_size [expr {int(ceil([llength $rising] / double($chain_count)))}]

# Order each band by clock branch, west to east by branch centre, snaking inside a branch
# The host-domain branches go first and the sample-domain ones last, with the core branches between them. A link
# from a sample flop to a host flop would be a path between two unrelated clocks that no mode times.
set domain_rank {host 0 core 1 sample 2}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $rising [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set branches {}
    foreach name $band {
        dict lappend branches [dict get $flops $name clock] $name
    }
    set keyed {}
    dict for {clock names} $branches {
        set sum 0
        foreach name $names {
            incr sum [dict get $flops $name x]
        }
        set rank [dict get $domain_rank [dict get $flops [lindex $names 0] domain]]
        lappend keyed [list $rank [expr {$sum / [llength $names]}] $clock]
    }
    set order {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend order {*}[snake_order [dict get $branches [lindex $item 2]]]
    }
    lappend chains $order
}

# Put the falling-edge flops at the head of the chain whose band holds them
# A falling-edge flop after a rising-edge one in the same chain would pass a bit through both in one cycle.
foreach name $falling {
    set y [dict get $flops $name y]
    set best 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [lindex $chains $chain 0]
        if {[dict get $flops $first y] <= $y} {
            set best $chain
        }
    }
    lset chains $best [linsert [lindex $chains $best] 0 $name]
    puts "stitch: falling-edge flop [plain_name [dict get $flops $name inst]] heads chain $best"
}

# Keep each synchronizer's first stage directly ahead of its second
# A first stage must feed nothing but the next flop, so no chain may end on one or pass it to another flop.
set moved 0
dict for {name info} $flops {
    if {![string match */meta\$* [plain_name [dict get $info inst]]]} {
        continue
    }
    set output [[dict get $info inst] findITerm Q]
    set partner {}
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
            set partner [[$iterm getInst] getName]
        }
    }
    if {$partner eq ""} {
        error "stitch: no second stage after [plain_name [dict get $info inst]]"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set index [lsearch -exact [lindex $chains $chain] $partner]
        if {$index >= 0} {
            lset chains $chain [lreplace [lindex $chains $chain] $index $index]
        }
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set index [lsearch -exact [lindex $chains $chain] $name]
        if {$index >= 0} {
            lset chains $chain [linsert [lindex $chains $chain] [expr {$index + 1}] $partner]
        }
    }
    incr moved
}
puts "stitch: $moved synchronizer pairs kept together"

# Make a net, or find the one already on an output pin
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Insert a lockup latch behind a flop, open while the flop's clock is low, with its reset tied off
proc add_lockup {flop index} {
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] scan_lockup_$index]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] scan_lockup_tie_$index]
    set high [odb::dbNet_create $::block scan_lockup_high_$index]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net [$flop findITerm Q] scan_flop_q_$index]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set box [$flop getBBox]
    foreach inst [list $latch $tie] {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    return $latch
}

# Find the core-side net of a pad
proc pad_net {pad pin} {
    set inst [lindex [find_insts u_pad_$pad/u_cell] 0]
    if {$inst eq ""} {
        error "stitch: no pad $pad"
    }
    return [[$inst findITerm $pin] getNet]
}

# Release the nets that the flow keeps from repair while their scan pins are rewired
set kept [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $kept {
    $net setDoNotTouch 0
}

# Stitch each chain from its scan input pad to its output select
set lockups 0
set report [open $build/scan_chains.json w]
puts $report "\{\"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    set previous_net [pad_net smp_data_$chain p2c]
    set previous_flop {}
    set cells {}
    foreach name $names {
        set info [dict get $flops $name]
        set inst [dict get $info inst]
        if {$previous_flop ne ""
                && [lsort [list [dict get $flops $previous_flop domain] [dict get $info domain]]] eq {host sample}} {
            error "stitch: chain $chain links [plain_name [dict get $flops $previous_flop inst]] to [plain_name $inst]\
                between the sample and host domains"
        }
        if {$previous_flop ne "" && [dict get $flops $previous_flop clock] ne [dict get $info clock]
                && [dict get $flops $previous_flop edge] eq "pos"} {
            set latch [add_lockup [dict get $flops $previous_flop inst] $lockups]
            set previous_net [output_net [$latch findITerm Q] scan_lockup_q_$lockups]
            lappend cells [format {{"inst": "%s", "kind": "lockup"}} [plain_name $latch]]
            incr lockups
        } elseif {$previous_flop ne ""} {
            set previous_net [output_net [[dict get $flops $previous_flop inst] findITerm Q] scan_q_$name]
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        lappend cells [format {{"inst": "%s", "kind": "flop", "edge": "%s"}} [plain_name $inst] [dict get $info edge]]
        set previous_flop $name
    }

    # Replace the tie on the output select with the last flop
    set select [lindex [find_insts u_scan_out_$chain/u_cell] 0]
    set tie [lindex [find_insts u_scan_out_$chain/u_tie] 0]
    set tie_net [[$select findITerm A1] getNet]
    [$select findITerm A1] disconnect
    [$select findITerm A1] connect [output_net [[dict get $flops $previous_flop inst] findITerm Q] scan_end_$chain]
    odb::dbInst_destroy $tie
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }

    set separator [expr {$chain < $chain_count - 1 ? "," : ""}]
    puts $report [format "  \{\"name\": \"chain%d\", \"scan_in\": \"smp_data\[%d\]\", \"scan_out\": \"rec_data\[%d\]\", \"length\": %d," \
        $chain $chain $chain [llength $names]]
    puts $report "   \"cells\": \[[join $cells {, }]\]\}$separator"
    puts "stitch: chain $chain, [llength $names] flops, smp_data\[$chain\] to rec_data\[$chain\]"
}
puts $report "\]\}"
close $report
puts "stitch: $lockups lockup latches"
foreach net $kept {
    $net setDoNotTouch 1
}

# Connect the supplies of the new cells
global_connect

write_db $build/stitch.odb
write_verilog $build/stitch.v
