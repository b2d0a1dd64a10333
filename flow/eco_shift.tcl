# Shift-mode ECO on the routed database

# The functional ECO sees only the func mode. In shift, the sample FIFO's pointers reach their synchronizers on
# clk_core through the test muxes, and routing took the hold margin that the shift stage left on them.
source $::env(FLOW_DIR)/views.tcl
# The later rounds' stages set ::eco_suffix to their round's number and source this script, which then reads
# the round before's result and names its files with the suffix
if {![info exists ::eco_suffix]} {
    set ::eco_suffix ""
}
set ::env(FLOW_SDC) constraints/shift.sdc
read_timing_views
read_db $build/eco${::eco_suffix}.odb
set ::clock_tree_built 1
apply_design_rules
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read sign-off's own parasitics of the functional ECO's database
# With the flow's nominal extraction in its place, a trial saw 806 register inputs within 0.1 ns of a hold miss
# where sign-off saw five, and its detailed routing stopped on diagonal wires (DRT-1010). The functional ECO, which
# reads sign-off's parasitics and runs no extraction, routes clean.
set parasitics $::env(SHIFT_ECO${::eco_suffix}_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min

# Read the registers that the functional ECO found near a setup miss
set file [open $build/eco${::eco_suffix}_critical.txt]
set critical {}
foreach name [split [string trim [read $file]] \n] {
    dict set critical $name 1
}
close $file
puts "eco_shift: [dict size $critical] registers near a func setup miss are left alone"

remove_fillers
set before [net_signatures]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# Size up the drivers that break the slew or capacitance limit on sign-off's parasitics
# The functional ECO times each net that it changes on the old wires until the router lays the net again, so it
# cannot see what the new wires break. Clean run 19's first round upsized fit_tap_offset[8], whose scan input
# hangs on fit_tap_offset[24]'s net, and sign-off then found that net at 422 fF against 300.
source $::env(FLOW_DIR)/limits.tcl
set ::eco_buffered {}
puts "eco_shift: repaired [size_up_drivers shift$::eco_suffix] slew or capacitance drivers"

# Size the shift output path of spi_miso, whose falling-edge flop leaves half a shift period to the tester
repair_timing -setup -setup_margin 0.05 -max_passes 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Put a delay cell in front of each register data or scan input that misses shift hold from another register or
# from a tester input, and in front of each scan enable that misses it from the scan_en port
# repair_timing -hold would also delay functional inputs, which the func mode no longer checks here. The shift SDC
# times the tester inputs from the ideal edge with a minimum input delay of 0, as sign-off does: clean run 7's
# sign-off saw -0.018 ns at u_est_lane0 sum_q[8] SCE from scan_en, and clean run 8's -0.035 ns at u_smp_if
# data_in[0] D from smp_data[0], both of which this session's rule skipped before. Scan data and scan enable
# inputs are held by case analysis in func, so a delay there costs no functional setup, and only D inputs keep
# off the registers near a func setup miss.
set hold_margin 0.03
proc is_tester_input {name} {
    set port [get_ports -quiet $name]
    return [expr {[llength $port] == 1 && [get_property $port direction] eq "input"}]
}
set delayed 0
set skipped 0
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] 1
    }
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path_end pin]
    set pin_name [get_full_name $pin]

    # A register's path begins at its clock's source, a tester input's at its port
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    set input [lindex [split $pin_name /] end]
    if {![regsub {/[^/]+$} $pin_name {} inst_name] || $input ni {D SCD SCE}
        || !($input ne "SCE" && ([dict exists $clock_sources $start] || [is_tester_input $start])
             || $input eq "SCE" && $start eq "scan_en")
        || $input eq "D" && [dict exists $critical $inst_name]} {
        incr skipped
        continue
    }
    set db_inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$db_inst getMaster] isBlock] || [[$db_inst getMaster] isPad]} {
        incr skipped
        continue
    }
    lassign [$db_inst getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0] -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_shift_hold -net_name eco_shift_hold_net
    puts [format "eco_shift: delayed %s from %s, hold slack %.3f ns" [get_full_name $pin] $start [get_property $path_end slack]]
    incr delayed
}
puts "eco_shift: $delayed register inputs delayed, $skipped left to sign-off's case analysis or to the func mode"
detailed_placement
check_placement -verbose

# Route the changed nets again
puts "eco_shift: [destroy_changed_wires $before] nets changed"
global_route -end_incremental
detailed_route -output_drc $build/eco_shift${::eco_suffix}_drc.rpt -verbose 1

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/eco_shift${::eco_suffix}.odb
