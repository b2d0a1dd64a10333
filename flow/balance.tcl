# Clock branch balancing

# The tree builder balances each gated branch on its own, so a gate whose flops are many or spread reaches them
# up to a nanosecond after the ungated flops. Measure every branch's mean arrival, and move the gates of late
# branches up the tree. Delaying every other branch to the latest one instead added 461 buffers and lost 0.2 ns of
# setup slack in a trial.

# Read a pin's rising clock arrival in ns
proc clock_arrival {iterm} {
    set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set arrival 0.0
    foreach vertex [$pin vertices] {
        if {$vertex ne "NULL"} {
            set arrival [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
        }
    }
    return $arrival
}

# Collect the register and latch clock pins below a net, through the tree's buffers and inverters, and the gates met
proc branch_sinks {net {gates_name ""}} {
    if {$gates_name ne ""} {
        upvar $gates_name gates
    }
    set gates {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
                set output [[$iterm getInst] findITerm [expr {[string match sg13g2_buf_* $name] ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[string match sg13g2_sdf* $name] || [string match sg13g2_dll* $name]} {
                lappend sinks $iterm
            } elseif {$name eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [clock_arrival $iterm]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# Find the branches: each clock gate below the root buffer, and the ungated flops' tree
proc find_branches {} {
    report_worst_slack -max
    set root_net [[[lindex [find_insts clk_core_root*] 0] findITerm X] getNet]
    branch_sinks $root_net root_gates
    set branches {}
    foreach inst $root_gates {
        set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
            lappend branches [list [$inst findITerm CLK] [mean_arrival $sinks] [llength $sinks]]
        }
    }

    # Enter the ungated flops' tree at the root buffer's load that leads to them
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks [branch_sinks [[$inst findITerm X] getNet]]
        if {[llength $sinks] > 100} {
            lappend branches [list $iterm [mean_arrival $sinks] [llength $sinks]]
        }
    }
    return [lsort -real -index 1 $branches]
}

# Lift each late gate onto the root, behind a buffer that it shares with its neighbours
# The tree builder hangs a gate on a leaf like a register, so the gate's own tree comes on top of the full depth.
# In trial 3 the estimator update unit's nine gates sat on leaves at 2.5 ns and their registers at 3.2 to 3.6 ns,
# against a median of 2.85 ns, and lane_word into lane 0 missed setup by 2.56 ns at global route, 1.69 ns of it
# clock skew. Moving gates one by one to the tree buffers above them loaded those nets with long wires and
# delayed every branch below them (a trial gave means of 2.83 to 3.62 ns). The lifted gates are therefore grouped
# by place, at most eight to a buffer at the group's centre, so that the root buffer keeps within the fanout limit.
set balance_late 0.2
set balance_group 8

proc group_loads {net pins prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $pins $name] >= 0} {
            lappend loads [concat [[$iterm getInst] getLocation] [list $name]]
        }
    }

    # Split the loads into columns of whole groups by x, then each column into groups by y
    set groups [expr {int(ceil([llength $loads] / double($::balance_group)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    set count 0
    set first 0
    for {set column 0} {$column < $columns} {incr column} {
        set column_groups [expr {($groups - $count + $columns - $column - 1) / ($columns - $column)}]
        set last [expr {min($first + $column_groups * $::balance_group, [llength $loads]) - 1}]
        set column_loads [lsort -integer -index 1 [lrange $loads $first $last]]
        set first [expr {$last + 1}]
        set per_group [expr {int(ceil([llength $column_loads] / double($column_groups)))}]
        for {set start 0} {$start < [llength $column_loads]} {incr start $per_group} {
            set members [lrange $column_loads $start [expr {$start + $per_group - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set location [list [expr {$sum_x / double([llength $members]) / $dbu}] \
                [expr {$sum_y / double([llength $members]) / $dbu}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap member $members { lindex $member 2 }]] \
                -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
            incr count
        }
    }
    return $count
}

set branches [find_branches]
set median [lindex $branches [expr {[llength $branches] / 2}] 1]
set root_net [[[lindex [find_insts clk_core_root*] 0] findITerm X] getNet]
set moved_gates {}
set lifted_pins {}

# Lift the latest first, as many as the root's spare fanout takes in groups
set root_loads [expr {[llength [$root_net getITerms]] - 1}]
set lift_limit [expr {($balance_group - $root_loads) * $balance_group}]
foreach branch [lreverse $branches] {
    lassign $branch entry mean count
    set gate [$entry getInst]
    if {$mean - $median <= $balance_late || ![string match sg13g2_slgcp_1 [[$gate getMaster] getName]]} {
        continue
    }
    if {[llength $moved_gates] >= $lift_limit} {
        puts [format "balance: no room at the root for %s at %.3f ns" [plain_name $gate] $mean]
        continue
    }
    puts [format "balance: lifting %s, %d sinks at %.3f ns against a median of %.3f ns" \
        [plain_name $gate] $count $mean $median]
    $entry disconnect
    $entry connect $root_net
    lappend moved_gates $gate
    lappend lifted_pins "[plain_name $gate]/[[$entry getMTerm] getName]"
}
set lifted [llength $moved_gates]
if {$lifted} {
    estimate_parasitics -placement
    set groups [group_loads $root_net $lifted_pins balance_lift]
    puts "balance: $lifted lifted gates behind $groups buffers, [expr {[llength [$root_net getITerms]] - 1}] loads on the root"
    estimate_parasitics -placement
    set branches [find_branches]

    # Aim at the median of the branches left in place, which the lift itself delays a little
    set kept [lmap branch $branches { expr {[lsearch -exact $moved_gates [[lindex $branch 0] getInst]] < 0 ? $branch : [continue]} }]
    set median [lindex $kept [expr {[llength $kept] / 2}] 1]
}

# Bring a moved branch back up to the median with buffers ahead of its gate
# On the root buffer's net a moved branch overshoots: in clean run 12 the crossbar's branch went from 3.747 ns
# to 2.685 ns, the earliest of all, 0.21 ns before the median and 0.52 ns before lane 0's branch, whose product
# sum into the crossbar's write data then missed setup at sign-off by 0.471 ns with its capture clock early.
# Each buffer stands beside the gate, so that the group's buffer drives the long wire as before.
# The gates are buffered a round at a time, each round timed once.
set balance_tolerance 0.05
set balance_rounds 4
set balance_buffers 0
set pending {}
foreach branch $branches {
    lassign $branch entry mean count
    set gate [$entry getInst]
    if {[lsearch -exact $moved_gates $gate] >= 0} {
        lappend pending [list $entry [branch_sinks [[$gate findITerm GCLK] getNet]] $mean 0]
    }
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    set early {}
    foreach item $pending {
        lassign $item entry sinks mean added
        if {$mean >= $median - $balance_tolerance} {
            continue
        }
        set gate [$entry getInst]
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[plain_name $gate]/[[$entry getMTerm] getName]"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name balance_delay -net_name balance_delay_net
        incr balance_buffers
        lappend early [list $entry $sinks $mean [expr {$added + 1}]]
    }
    if {![llength $early]} {
        break
    }
    estimate_parasitics -placement
    # A report brings the arrivals up to date before they are read
    report_worst_slack -max
    set pending [lmap item $early { lreplace $item 2 2 [mean_arrival [lindex $item 1]] }]
    foreach item $pending {
        lassign $item entry sinks mean added
        puts [format "balance: round %d, %d buffers ahead of %s bring its branch to %.3f ns against a median of %.3f ns" \
            $round $added [plain_name [$entry getInst]] $mean $median]
    }
}
if {$balance_buffers} {
    set branches [find_branches]
}

# Report the branches as they stand
foreach branch $branches {
    lassign $branch entry mean count
    puts [format "balance: %-60s %5d sinks, mean %.3f ns" "[plain_name [$entry getInst]]/[[$entry getMTerm] getName]" $count $mean]
}
puts [format "balance: %d branches, %d moved, means %.3f to %.3f ns" [llength $branches] $lifted \
    [lindex $branches 0 1] [lindex $branches end 1]]
