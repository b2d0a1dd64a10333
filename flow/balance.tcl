# Clock branch balancing

# The tree builder balances each gated branch on its own, so a gate whose flops are many or spread reaches them
# up to a nanosecond after the ungated flops. Measure every branch's mean arrival, and move the gates of branches
# far later than the median onto the root buffer's net. Delaying every other branch to the latest one instead
# added 461 buffers and lost 0.2 ns of setup slack in a trial.
set balance_lift 0.7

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

# Lift a gate whose branch is far later than the rest onto the root buffer's net
# Its own tree is then deep enough to need no part of the top tree.
set branches [find_branches]
set median [lindex $branches [expr {[llength $branches] / 2}] 1]
set root_net [[[lindex [find_insts clk_core_root*] 0] findITerm X] getNet]
set lifted 0
foreach branch $branches {
    lassign $branch entry mean count
    if {$mean > $median + $balance_lift && [string match sg13g2_slgcp_1 [[[$entry getInst] getMaster] getName]]} {
        puts [format "balance: lifting %s, %d sinks at %.3f ns against a median of %.3f ns" \
            [plain_name [$entry getInst]] $count $mean $median]
        $entry disconnect
        $entry connect $root_net
        incr lifted
    }
}
if {$lifted} {
    estimate_parasitics -placement
    set branches [find_branches]
}

# Bring a lifted branch back up to the median with buffers ahead of its gate
# On the root buffer's net a lifted branch overshoots: in clean run 12 the crossbar's branch went from 3.747 ns
# to 2.685 ns, the earliest of all, 0.21 ns before the median and 0.52 ns before lane 0's branch, whose product
# sum into the crossbar's write data then missed setup at sign-off by 0.471 ns with its capture clock early.
# Each buffer stands beside the gate, so that the root buffer drives the long wire as before.
set balance_tolerance 0.05
set balance_buffers 0
foreach branch $branches {
    lassign $branch entry mean count
    set gate [$entry getInst]
    if {[$entry getNet] ne $root_net || ![string match sg13g2_slgcp_1 [[$gate getMaster] getName]]} {
        continue
    }
    set added 0
    set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
    while {$mean < $median - $balance_tolerance && $added < 4} {
        lassign [$gate getLocation] x y
        set pin "[plain_name $gate]/[[$entry getMTerm] getName]"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name balance_delay -net_name balance_delay_net
        incr added
        incr balance_buffers
        estimate_parasitics -placement
        # A report brings the arrivals up to date before they are read
        report_worst_slack -max
        set mean [mean_arrival $sinks]
    }
    if {$added} {
        puts [format "balance: %d buffers ahead of %s bring its branch to %.3f ns against a median of %.3f ns" \
            $added [plain_name $gate] $mean $median]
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
puts [format "balance: %d branches, %d lifted, means %.3f to %.3f ns" [llength $branches] $lifted \
    [lindex $branches 0 1] [lindex $branches end 1]]
