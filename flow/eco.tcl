# Electrical and timing ECO on the routed database

# Routed wires are longer than the placement estimates that the repair stages used, so some nets break the slew
# and capacitance limits at sign-off. Report them on sign-off's own parasitics, repair them on placement estimates
# with the calibrated wire models, then route the changed nets again.
source $::env(FLOW_DIR)/views.tcl
open_stage route {slow fast} 1
time_clock_tree
set block [ord::get_db_block]

# Leave the record outputs out of the repair, as at global route (record_paths.tcl gives the reason); in the first
# ECO runs they stood as the worst endpoint in every pass. Sign-off times them.
set_false_path -to [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq}]
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical_before.rpt

# Record every net's pins and their places, to find the nets that the repair changes
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair with room made by taking the fill out, on placement estimates
# The resizer keeps no estimate of the nets it changes while sign-off's parasitics are loaded (EST-0027), so it
# judged each repaired net as if it had no wire. Inside incremental global routing it rebuilds nets from their
# routes, and stopped the stage on a net whose route reached one of its two pins (RSZ-0074), with or without
# rebuffering. The repair therefore runs before incremental routing starts.
remove_fillers
set before [net_signatures]
estimate_parasitics -placement
report_worst_slack -max
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 5
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# Drop the wires of the nets whose pins changed or moved, so that the router lays them again
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# Fill the rows again; the antenna stage repairs what the new wires break
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/eco.odb
