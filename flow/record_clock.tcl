# Record bus clock branch

# The record bus budgets count from the mean clock arrival at all registers, which the deep gated branches pull
# about 0.7 ns later than the ungated leaves where the record flops sit. Move the record data flops and the clk_rec
# divider onto one branch of their own, and lengthen it until the flops arrive near that mean. The data and the
# forwarded clock then keep their relative timing, since both come from the same branch.
set record_target_margin 0.15

# Collect the clock pins of every register below a net, through the gated branches too
proc all_sinks {net} {
    set sinks [branch_sinks $net gates]
    foreach gate $gates {
        lappend sinks {*}[all_sinks [[$gate findITerm GCLK] getNet]]
    }
    return $sinks
}

proc new_buffer {name master location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the flops and the place between them
set record [record_flops]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
foreach inst $record {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / double([llength $record]) / $dbu}] [expr {$sum_y / double([llength $record]) / $dbu}]]

# Measure the mean arrival of every register and of the record flops
set root_net [[[lindex [find_insts clk_core_root*] 0] findITerm X] getNet]
set mean [mean_arrival [all_sinks $root_net]]
set clock_pins [lmap inst $record { $inst findITerm CLK }]
puts [format "record: %d flops at %.3f ns, mean of all registers %.3f ns" [llength $record] [mean_arrival $clock_pins] $mean]

# Feed the branch from the leaf of the first record data flop
set block [ord::get_db_block]
set source_net [[lindex $clock_pins 1] getNet]
set head [new_buffer record_clock_head sg13g2_buf_8 $centre]
[$head findITerm A] connect $source_net
set head_net [odb::dbNet_create $block record_clock_head_net]
$head_net setSigType CLOCK
[$head findITerm X] connect $head_net

# Two leaf buffers share the twelve flops, within the fanout limit of 8
set leaves {}
for {set index 0} {$index < 2} {incr index} {
    set leaf [new_buffer record_clock_leaf_$index sg13g2_buf_8 $centre]
    [$leaf findITerm A] connect $head_net
    set leaf_net [odb::dbNet_create $block record_clock_leaf_net_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    lappend leaves $leaf_net
}
set index 0
foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect [lindex $leaves [expr {$index % 2}]]
    incr index
}

# Feed the branch from higher up the tree while the flops arrive later than the margin after the mean
# With the late gates lifted (balance.tcl) the mean came earlier, and the two buffers of this branch then put the
# flops 0.29 ns after it in a trial.
# Reporting the worst slack brings the arrivals up to date after each edit.
estimate_parasitics -placement
report_worst_slack -max
set raised 0
while {[mean_arrival $clock_pins] > $mean + $record_target_margin && $raised < 2} {
    set driver NULL
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
        break
    }
    [$head findITerm A] disconnect
    [$head findITerm A] connect $parent
    set source_net $parent
    incr raised
    estimate_parasitics -placement
    report_worst_slack -max
}
if {$raised} {
    puts [format "record: branch fed %d levels higher, flops at %.3f ns" $raised [mean_arrival $clock_pins]]
}

# Add a stage ahead of the leaves until the flops arrive within the margin of the mean
set stages 0
while {[mean_arrival $clock_pins] < $mean - $record_target_margin && $stages < 8} {
    set stage [new_buffer record_clock_stage_$stages sg13g2_buf_4 $centre]
    set stage_net [odb::dbNet_create $block record_clock_stage_net_$stages]
    $stage_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$stage findITerm A] connect $source_net
    [$stage findITerm X] connect $stage_net
    [$head findITerm A] connect $stage_net
    set source_net $stage_net
    incr stages
    estimate_parasitics -placement
    report_worst_slack -max
}
puts [format "record: %d stages ahead of the branch, flops at %.3f ns against a mean of %.3f ns" $stages \
    [mean_arrival $clock_pins] $mean]
