# Shared stage setup

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Read the slow and fast corners, or the slow one alone
# The SRAMs are characterized at -55 C only, the nearest view to the fast corner at -40 C.
proc read_timing_views {{corners {slow fast}}} {
    set views {
        slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
        fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    define_corners {*}$corners
    set ::flow_corners $corners
    foreach corner $corners {
        lassign [dict get $views $corner] cells pads memories
        read_liberty -corner $corner $::pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $::pdk/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach macro $::env(FLOW_MACROS) {
            read_liberty -corner $corner $::pdk/sg13g2_sram/lib/${macro}_$memories.lib
        }
    }
}

# Set the wire resistance and capacitance of each layer, for the estimates of every stage
# The technology LEF's values give about half the capacitance that sign-off extracts, so the stages repaired
# against wires too light: on one routed database they showed 19 slew misses and -3.02 ns where sign-off's
# parasitics showed 195 and -4.11 ns. These are the flow platform's correlated values, raised and lowered by 10%
# for the slow and fast corners as sign-off's maximum and minimum RC are; they showed 107 and -3.91 ns.
# Vias take sign-off's 20 ohm a cut.
proc set_wire_models {} {
    set layers {
        Metal1 8.54576e-03 1e-10
        Metal2 2.53519e-03 1.69121e-04
        Metal3 1.54329e-03 1.82832e-04
        Metal4 6.31424e-04 1.66454e-04
        Metal5 6.84051e-04 8.57431e-05
    }
    foreach {corner scale} {slow 1.1 fast 0.9} {
        if {[lsearch -exact $::flow_corners $corner] < 0} {
            continue
        }
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
                -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
        set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 20e-3
    }
}

# Apply constraints, cell choices and wire models to a linked design
# From the clock tree on, scan_en is left free, so that the stitched shift paths get hold repair.
proc apply_design_rules {{scan_free 0}} {
    read_sdc $::env(FLOW_SDC)
    if {$scan_free} {
        unset_case_analysis [get_ports scan_en]
    }
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
    set_wire_models

    # Keep repair off the divider output, which is both the clk_rec_div source and the divider's own data
    # Timing-driven placement and repair crash in OpenSTA when they rebuffer it.
    set_dont_touch [get_nets -of_objects [get_pins u_core/u_clk_rst/u_rec_buf/u_cell/A]]

    # Propagate the record clocks before the tree is built, since their path from the divider through the
    # output pad has no tree to wait for, and its pad delay offsets that of the record data
    set_propagated_clock [get_clocks {clk_rec_div clk_rec}]
}

# Open the database that a stage wrote
proc open_stage {stage {corners {slow fast}} {scan_free 0}} {
    read_timing_views $corners
    read_db $::build/$stage.odb
    apply_design_rules $scan_free
}

# Time the built clock tree: read the constraints again and propagate every clock
proc time_clock_tree {} {
    set ::clock_tree_built 1
    apply_design_rules 1
    set_propagated_clock [all_clocks]
}

# Name an instance as sign-off does, without the escapes that the netlist reader adds
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find instances whose plain names match a pattern
proc find_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# Remove the chains of small buffers that setup repair strings on side paths
# Such chains of dozens of buffers end up as the worst paths after the clock tree.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set neighbours 0
        foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]]} {
                    incr neighbours
                }
            }
        }
        if {$neighbours} {
            lappend chained [$inst getName]
        }
    }
    puts "repair: removing [llength $chained] chained repair buffers"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Record every net's pins, their places and their cells, to find the nets that the repair changes
# The cell name is part of the record, since a resized cell keeps its place but not its pin shapes.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$box xMin],[$box yMin]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Drop the wires of the nets whose pins changed or moved since a record, so that the router lays them again
proc destroy_changed_wires {before} {
    set changed 0
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [[ord::get_db_block] findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    return $changed
}
