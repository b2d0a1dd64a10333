# Antenna repair on the routed database

source $::env(FLOW_DIR)/views.tcl
# The later rounds' stages set ::eco_suffix to their round's number and source this script, which then reads
# the round before's result and names its files with the suffix
if {![info exists ::eco_suffix]} {
    set ::eco_suffix ""
}
open_stage eco_shift$::eco_suffix {slow fast} 1
time_clock_tree

# Find the nets over the technology's antenna ratios, add diodes and route the changed nets again
# A round's new wires can break the rule on other nets, so up to six rounds are run. Clean run 8 stopped after
# three rounds with one net left at a ratio of 216.7 against 200, which sign-off's antenna check then failed.
set violations [check_antennas -report_file $build/antenna${::eco_suffix}_before.rpt]
puts "antenna: $violations nets over the ratio after detailed routing"
if {$violations > 0} {
    # Release the nets that earlier stages kept from repair, since a diode may be needed on any of them
    foreach net [[ord::get_db_block] getNets] {
        $net setDoNotTouch 0
    }
}
for {set round 1} {$round <= 6 && $violations > 0} {incr round} {
    # Take the fill out so that the diodes find room, and put it back before routing again
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/antenna${::eco_suffix}_drc.rpt -verbose 1
    set violations [check_antennas -report_file $build/antenna${::eco_suffix}_round_$round.rpt]
    puts "antenna: $violations nets over the ratio after round $round"
}

if {$violations > 0} {
    puts "antenna: WARNING $violations nets still over the ratio after six rounds, left to sign-off's antenna check"
}
write_db $build/antenna${::eco_suffix}.odb
