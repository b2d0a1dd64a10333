# Integration checks on the placed design

source $::env(FLOW_DIR)/views.tcl
set failures 0
proc fail {message} {
    puts "ci: FAIL $message"
    incr ::failures
}

# Make every object query of the constraints fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [ci_COMMAND {*}$args]
        if {![llength $found]} {
            fail "constraint query 'COMMAND $args' matches nothing"
        }
        return $found
    }]
}

# Read the stitched design, or the stage named, with both corners and the mode's constraints
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "stitch"}]
read_timing_views
read_db $build/$stage.odb
apply_design_rules
set mode [file rootname [file tail $::env(FLOW_SDC)]]
puts "ci: checking $build/$stage.odb in mode $mode"

# Name the clock source pins, which are no endpoints or port budgets of their own
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

# Allow the clock ports of the other modes, which this mode's case analysis leaves idle
foreach file [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
    set text [read [set handle [open $file]]][close $handle]
    lappend clock_sources {*}[lmap {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports (\w+)\]} $text] { set port }]
}

# Name the inputs that a set_max_delay bounds in place of a port budget
set sdc_text [read [set handle [open $::env(FLOW_SDC)]]][close $handle]
set bounded [lmap {match port} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports (\w+)\]} $sdc_text] { set port }]

# Check for unconstrained endpoints, unclocked registers, loops, generated clocks, clock conflicts and port delays
proc setup_findings {report allowed args} {
    check_setup -verbose {*}$args > $report
    set findings {}
    foreach line [split [read [set handle [open $report]]][close $handle] \n] {
        set item [string trim $line]
        if {$item ne "" && ![string match Warning* $item] && $item ni $allowed} {
            lappend findings $item
        }
    }
    return $findings
}
set findings [setup_findings $build/ci_${mode}_setup.txt $clock_sources -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
lappend findings {*}[setup_findings $build/ci_${mode}_ports.txt [concat $clock_sources $bounded] -no_input_delay -no_output_delay]
if {[llength $findings]} {
    fail "check_setup in $mode finds [llength $findings] items: [lrange $findings 0 9]"
} else {
    puts "ci: check_setup clean in $mode"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]

# Check that every macro is placed, fixed, on the grid, inside the core and clear of the others
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci: [expr {[llength $boxes] / 2}] macros checked"

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS IOVDD IOVSS}} {
            incr loose
            if {$loose <= 10} {
                fail "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are unconnected"
}

# Check that the core supplies reach the fixed cells and macros through the grid, since placed cells are not yet on rows
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

# Check on the routed database that signals and clocks stay on Metal1 to Metal5
# Sign-off's routing check counts the chip's ports, whose bond pads lie on TopMetal2, so the signal layers are held
# here on the routed wires and vias. Above Metal5 only the pad ring's pad pins and the ports on the bond pads
# may carry a signal.
if {$stage eq "final"} {
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set over_top {}
    set routed 0
    set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op == $odb::dbWireDecoder_VIA} {
                    set layer [[$decoder getVia] getTopLayer]
                } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set layer [[$decoder getTechVia] getTopLayer]
                } elseif {$op in $path_ops} {
                    set layer [$decoder getLayer]
                } else {
                    continue
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend over_top "[$net getName] on [$layer getName]"
                    break
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" && [$box isVia]} {
                    set layer [[$box getTechVia] getTopLayer]
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend over_top "[$net getName] special wire on [$layer getName]"
                    break
                }
            }
        }
    }
    if {$routed == 0} {
        fail "no routed signal net found in $build/$stage.odb"
    }
    foreach item [lrange $over_top 0 9] {
        fail "signal routed above Metal5: $item"
    }
    if {[llength $over_top] > 10} {
        fail "[expr {[llength $over_top] - 10}] more signal nets routed above Metal5"
    }

    # Ports above Metal5 must lie on a bond pad, and no cell but the pad ring's may have a signal pin there
    set bond_pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
            lappend bond_pads [$inst getBBox]
        }
    }
    set top_ports 0
    set off_pad 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} {
                    continue
                }
                incr top_ports
                set on_pad 0
                foreach pad $bond_pads {
                    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
                        set on_pad 1
                    }
                }
                if {!$on_pad && [incr off_pad] <= 10} {
                    fail "port [$bterm getName] has a pin on [$layer getName] outside the bond pads"
                }
            }
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isPad] && [$master getName] ne "bondpad_70x70"} {
            dict set masters [$master getName] $master
        }
    }
    set top_pins 0
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                        incr top_pins
                        fail "cell $name has signal pin [$mterm getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    puts "ci: $routed routed signal and clock nets, [llength $over_top] above Metal5; $top_ports signal port pins above Metal5, $off_pad outside the bond pads; [dict size $masters] core masters with $top_pins signal pins above Metal5"
}

# Write what the floorplan check needs
proc box_list {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format {[%.3f, %.3f, %.3f, %.3f]} {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}
set records {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isPad]} {
        set kind pad
    } elseif {[$master getType] eq "COVER"} {
        set kind cover
    }
    if {$kind eq "cell" && ![string match u_core/u_xbar/u_port_* [plain_name $inst]]} {
        continue
    }
    set pins {}
    if {$kind eq "macro"} {
        set edges {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                lappend edges [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            }
        }
        set pin_box [odb::Rect]
        $pin_box init [tcl::mathfunc::min {*}[lmap edge $edges { lindex $edge 0 }]] \
            [tcl::mathfunc::min {*}[lmap edge $edges { lindex $edge 1 }]] \
            [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 2 }]] \
            [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 3 }]]
        set pins ", \"pins\": [box_list $pin_box]"
    }
    lappend records [format {{"name": "%s", "master": "%s", "kind": "%s", "orient": "%s", "box": %s%s}} \
        [plain_name $inst] [$master getName] $kind [$inst getOrient] [box_list [$inst getBBox]] $pins]
}
set cell_area 0.0
set scan 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain
    }
}
set rows {}
foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
}
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
    set layer [[[ord::get_db] getTech] findRoutingLayer $level]
    lappend layers [expr {$layer eq "NULL" ? "null" : "\"[$layer getName]\""}]
}
set report [open $build/floorplan_report_$stage.json w]
puts $report "{\"die\": [box_list [$block getDieArea]], \"core\": [box_list $core],"
puts $report " \"cell_area\": $cell_area, \"scan_flops\": $scan, \"plain_flops\": $plain,"
puts $report " \"routing_layers\": \[[join $layers {, }]\],"
puts $report " \"rows\": \[[join $rows {, }]\],"
puts $report " \"instances\": \[\n  [join $records ",\n  "]\n \]}"
close $report
puts "ci: wrote $build/floorplan_report_$stage.json"

if {$failures} {
    puts "ci: $failures failures in mode $mode"
    exit 1
}
puts "ci: all checks passed in mode $mode"
