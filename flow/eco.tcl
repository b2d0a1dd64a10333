# Electrical and timing ECO on the routed database

# Routed wires are longer than the placement estimates that the repair stages used, so some nets break the slew
# and capacitance limits at sign-off. Repair them on sign-off's own parasitics by sizing, then route the changed
# nets again.
source $::env(FLOW_DIR)/views.tcl
# The later rounds' stages set ::eco_suffix to their round's number and source this script, which then reads
# the round before's result and names its files with the suffix
if {![info exists ::eco_suffix]} {
    set ::eco_suffix ""
}
# The first round repairs the routed database, each later one the antenna-repaired database of the round before
open_stage [dict get {"" route 2 antenna 3 antenna2} $::eco_suffix] {slow fast} 1
time_clock_tree
set block [ord::get_db_block]

# Leave the record outputs out of the repair, as at global route (record_paths.tcl gives the reason); in the first
# ECO runs they stood as the worst endpoint in every pass. Sign-off times them.
set_false_path -to [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq}]
set parasitics $::env(ECO${::eco_suffix}_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco${::eco_suffix}_electrical_before.rpt

# Size up the drivers of the nets over the slew or capacitance limit
source $::env(FLOW_DIR)/limits.tcl

# Buffer the weak drivers of long wires on failing paths, beside the driver
# Placement left single cells of a lane multiplier far from their loads, where an xor2_1 and an o21ai_1 drove
# 0.11 and 0.13 pF at up to 1.9 ns of slew. That breaks no limit, and neither cell has a stronger size.
set slow_driver_slew 0.8
proc buffer_slow_drivers {} {
    set buffered 0
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$slew <= $::slow_driver_slew || [dict exists $::eco_buffered $name]} {
                continue
            }
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock] || [[$db_inst getMaster] isPad]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set ::eco_buffered $name 1
            set box [$db_inst getBBox]
            insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net $net \
                -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
                -buffer_name eco_slow_buf -net_name eco_slow_net
            incr buffered
        }
    }
    return $buffered
}

# Repair the slew and capacitance limits in rounds, until no driver is left to repair
proc repair_limits {stage} {
    for {set round 1} {$round <= 3} {incr round} {
        set repaired [size_up_drivers $stage$round]
        puts "eco: repaired $repaired slew or capacitance drivers in $stage round $round"
        if {$repaired == 0} {
            break
        }
    }
}

# Size up the clock buffers whose sinks see a slow slew
# Sign-off holds every clock pin to 150 ps at the typical corner. The leaves of the sample clock and the long leaves
# to the shape banks were over it after routing. A limit of 0.2 ns here, at the slow corner, left one pin at 177 ps
# at typical.
set clock_slew_limit 0.16
proc size_up_clock_drivers {} {
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [get_pins -quiet "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
        if {$driver eq "NULL" || $worst <= $::clock_slew_limit || [$driver isDoNotTouch] || [$net isDoNotTouch]} {
            continue
        }

        # Keep the record bus leaves, which the clock tree stage balanced against clk_rec
        if {[string match record_clock_* [plain_name $driver]]} {
            continue
        }
        if {![regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> drive] || $drive >= 16} {
            continue
        }
        set inst [get_cells [plain_name $driver]]
        replace_cell $inst [lindex [get_lib_cells */sg13g2_buf_[expr {$drive * 2}]] 0]
        incr resized
    }
    return $resized
}

# Give each clock sink whose slew stays over the limit a buffer of its own, beside it
# Scan lockup latches lie between two chain segments, up to some hundred um from the leaf buffer that clocks them,
# and a stronger leaf buffer left 390 ps at their gates at the typical corner.
proc buffer_far_clock_sinks {} {
    set buffered 0
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set sinks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([string match sg13g2_sdf* $master] || [string match sg13g2_dl* $master])} {
                continue
            }
            set pin [get_pins -quiet "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::clock_slew_limit} {
                continue
            }
            lappend sinks [list $pin $inst]
        }
    }
    foreach sink $sinks {
        lassign $sink pin inst
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_clock_sink_buf -net_name eco_clock_sink_net
        incr buffered
    }
    return $buffered
}

# Legalize the new and resized cells only, with every other cell held in place
# Free neighbours moved by a few um, and the router laid their nets again up to four times heavier.
# A resized register of a bank port, placed by script and FIRM, is freed for this legalization, since a larger
# size overlapped its neighbour in a trial (DPL-0033 after the first round's hold repair).
proc legalize_changed {} {
    set held {}
    set freed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set same [expr {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]}]
        if {[$inst getPlacementStatus] eq "PLACED" && $same} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } elseif {[$inst getPlacementStatus] eq "FIRM" && !$same} {
            $inst setPlacementStatus PLACED
            lappend freed $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $freed {
        $inst setPlacementStatus FIRM
    }
    return [llength $held]
}

# Undo each setup resize that legalization moved away from its place, and legalize again
# A larger cell that no longer fits its place goes to the nearest free sites, which were 107 um away for a lane
# register in clean run 10's second round, while this session still times it on the wires of its old place.
set resize_shift_limit 10.0
proc undo_far_resizes {before} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set undone 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        lassign [dict get $::places $name] x y
        lassign [$inst getLocation] new_x new_y
        set shift [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $units}]
        if {$shift <= $::resize_shift_limit} {
            continue
        }
        replace_cell [get_cells [plain_name $inst]] [lindex [get_lib_cells */[dict get $before $name]] 0]
        $inst setLocation $x $y
        puts "eco: undid the resize of [plain_name $inst], which legalization moved [format %.1f $shift] um"
        incr undone
    }
    if {$undone} {
        legalize_changed
    }
    return $undone
}

# Repair inside incremental global routing, with fill out of the way
# Only sizing and pin swaps repair setup. The resizer rebuilds a net's buffer tree from its global route, and
# stopped on nets whose loaded route reached only one of two pins (RSZ-0074), with sign-off's parasitics and
# with placement estimates alike. Sizing keeps the nets whose parasitics sign-off extracted.
remove_fillers
set before [net_signatures]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
set eco_buffered {}
for {set round 1} {$round <= 3} {incr round} {
    set resized [size_up_clock_drivers]
    puts "eco: sized up $resized clock buffers for slew in round $round"
    if {$resized == 0} {
        break
    }
}
puts "eco: buffered [buffer_far_clock_sinks] clock sinks over the slew limit"
repair_limits setup
puts "eco: buffered [buffer_slow_drivers] slow drivers on failing paths"
if {![info exists ::eco_pin_swap]} {
    set ::eco_pin_swap 1
}
set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
if {!$::eco_pin_swap} {
    lappend setup_moves -skip_pin_swap
}
set sized {}
foreach inst [$block getInsts] {
    dict set sized [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05 -max_passes 5 {*}$setup_moves
legalize_changed
puts "eco: undid [undo_far_resizes $sized] setup resizes moved over $resize_shift_limit um"
report_worst_slack -max

# Delay the clocks of the registers that sizing left short of setup, where their other paths allow
source $::env(FLOW_DIR)/skew.tcl
repair_timing -hold -hold_margin 0.05
repair_limits hold

# Legalize the hold buffers and skew buffers
puts "eco: [legalize_changed] unchanged cells held in place during legalization"
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco${::eco_suffix}_electrical_after.rpt

# List the registers within 1.5 ns of a func setup miss, which the shift-mode hold repair must not delay
# Its delay cell takes up to 0.75 ns at the slow corner.
set critical [open $build/eco${::eco_suffix}_critical.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.5] {
    set pin_name [get_full_name [$path_end pin]]
    if {[regsub {/[^/]+$} $pin_name {} inst_name]} {
        puts $critical $inst_name
    }
}
close $critical

# Drop the wires of the nets whose pins changed or moved, so that the router lays them again
puts "eco: [destroy_changed_wires $before] nets changed"
global_route -end_incremental
detailed_route -output_drc $build/eco${::eco_suffix}_drc.rpt -verbose 1

# Fill the rows again; the antenna stage repairs what the new wires break
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/eco${::eco_suffix}.odb
