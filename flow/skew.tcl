# Useful skew for the registers that still miss setup after sizing
#
# Sourced by the ECO stage after its setup repair. The clock tree gives a gated branch's registers up to 0.8 ns
# more latency than the ungated ones (balance.tcl), and sizing alone left the L1 prompt multiply, a lane's sum and
# the crossbar's write data from a lane short by up to 0.3 ns at sign-off. Each such register whose own outgoing
# paths and incoming hold paths have room gets its clock pin delayed by a short chain of buffers beside it. Every
# step is judged on the timer after the buffer is in, and a step that would eat the margins is not taken.
#
# A register whose hold room comes from a slow-changing source, such as the host's write data into the crossbar's
# issue register (0.15 ns at fast in clean run 13, where that register was 0.19 ns short of setup), first gets a
# delay cell on that short path, where the path's setup slack is ample, and then its clock delay.
#
# Registers at the chip's ports are left alone, since sign-off holds them near their branch's mean arrival, and
# so are the clock and reset unit's, the sample interface's and the SPI slave's, which meet other clocks.
# In shift, scan_en is a timed tester input that reaches every scan flop, so sign-off takes 13,336 of the 13,574
# clock pins as port registers there and holds each within 1.2 ns of the mean. No register can be kept out of
# that check, so each step is bounded by it instead.

set skew_buffer sg13g2_buf_2
# Each register gets at most this many buffers on its clock pin, counted over every ECO round
# Clean run 18's three rounds stacked twelve on the ray_residual registers, whose clock then came 2.7 ns after
# the mean at slow and missed hold by 0.83 ns.
set skew_max_buffers 4
# Setup slack sought at the register, in ns: the setup repair's own margin, since the reroute after the ECO
# slowed some paths by up to 0.2 ns
set skew_setup_margin 0.05
# Setup slack kept on the register's outgoing paths, in ns
set skew_out_margin 0.10
# Hold slack kept on the register's functional inputs at either corner, in ns. The scan data input is left to the
# hold repair below and to the shift ECO, which delay it without touching the functional path.
set skew_hold_margin 0.08
# Delay cells on short paths into each register, and the setup slack that such a path must keep after one, in ns
set skew_pad_cell sg13g2_dlygate4sd3_1
set skew_max_pads 2
set skew_pad_setup 1.5
# Registers that keep their clock
set skew_skipped {u_core/u_rec_fmt/* u_core/u_clk_rst/* u_core/u_smp_if/* u_core/u_spi/*}
# Latest clock arrival after the mean at slow, in ns: sign-off's shift port skew bar of 1.2 ns, less 0.3 ns
# because clean run 19's second round read 0.41 ns for four buffers where sign-off found 0.68 ns
set skew_port_offset 0.9

proc skew_worst {args} {
    set worst 1e9
    foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
    return $worst
}

# The latest arrival is the slow corner's, the earliest the fast corner's
proc skew_clock_arrival {pin {edge max}} {
    return [get_property $pin arrival_${edge}_rise]
}

# Count the skew buffers that earlier rounds left between the clock tree and a register's clock pin
proc skew_buffers_before {db_inst} {
    set count 0
    set net [[$db_inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match eco_skew_buf* [$driver getName]]} {
            break
        }
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Mean clock arrival at slow over the core clock's registers, the reference of sign-off's port skew
proc skew_mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 100.0} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# The register's inputs other than its clock and scan pins
proc skew_functional_inputs {name} {
    set pins {}
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {CLK SCD SCE}} {
            lappend pins $pin
        }
    }
    return $pins
}

# Put a delay cell on the worst hold path into the inputs, at the input pin nearest the register whose own setup
# slack stays ample, and give 1 if one was placed
proc pad_hold_path {inputs} {
    set worst 1e9
    set names {}
    foreach path_end [find_timing_paths -path_delay min -to $inputs -group_path_count 1] {
        if {[$path_end slack] * 1e9 < $worst} {
            set worst [expr {[$path_end slack] * 1e9}]
            set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
        }
    }

    # Walk back from the register's input to the launching register's output
    foreach name [lrange $names 1 end] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin lib_pin_name] in {Q Q_N CLK GATE}} {
            return 0
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[skew_worst -path_delay max -through $pin] < $::skew_pad_setup} {
            continue
        }
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
            continue
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        lassign [$db_inst getLocation] x y
        insert_buffer -buffer_cell [lindex [get_lib_cells */$::skew_pad_cell] 0] -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_skew_pad -net_name eco_skew_pad_net
        puts [format "skew: delay cell at %s, hold %.3f ns before" $name $worst]
        return 1
    }
    return 0
}

proc delay_capture_clocks {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # Collect the registers short of the setup margin first: the timer frees its path ends at the next search
    # Registers just above zero are taken too, since each reroute after the ECO moved them by some 0.05 ns.
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $::skew_setup_margin] {
        set inst [get_cells -quiet -of_objects [$path_end pin]]
        if {$inst eq ""} {
            continue
        }
        set name [get_full_name $inst]
        if {![dict exists $failing $name]} {
            dict set failing $name [expr {[$path_end slack] * 1e9}]
        }
    }

    set mean [skew_mean_arrival]
    puts [format "skew: mean clock arrival %.3f ns at slow" $mean]
    set skewed 0
    set buffers 0
    set stops {}
    set kept 0
    dict for {name slack} $failing {
        set clock_pin [get_pins -quiet $name/CLK]
        set inst [get_cells $name]
        set db_inst [sta::sta_to_db_inst $inst]
        set skip [expr {$clock_pin eq "" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]}]
        foreach pattern $::skew_skipped {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr kept
            continue
        }
        set inputs [skew_functional_inputs $name]
        set before [skew_clock_arrival $clock_pin]
        set before_fast [skew_clock_arrival $clock_pin min]
        set added 0
        set added_fast 0
        set step 0.15
        set step_fast 0.10
        set earlier [skew_buffers_before $db_inst]
        set count $earlier
        set pads 0
        set stop "setup met"
        while {1} {
            set setup [skew_worst -path_delay max -to $inst]
            if {$setup >= $::skew_setup_margin} {
                set stop "setup met"
                break
            }
            if {$count >= $::skew_max_buffers} {
                set stop "buffer limit"
                break
            }
            # Judge the next step by the last one's delay at each corner
            if {[skew_clock_arrival $clock_pin] + $step - $mean > $::skew_port_offset} {
                set stop "port skew"
                break
            }
            set out [skew_worst -path_delay max -from $clock_pin]
            if {$out - $step < $::skew_out_margin} {
                set stop "outgoing paths"
                break
            }
            # Judge hold at each corner by its own step, since the slow corner's step is the larger one
            # Judged on both corners together against the fast step, three rounds left -0.83 ns at slow.
            set hold_slow [skew_worst -path_delay min -to $inputs -corner slow]
            set hold_fast [skew_worst -path_delay min -to $inputs -corner fast]
            if {$hold_slow - $step < $::skew_hold_margin || $hold_fast - $step_fast < $::skew_hold_margin} {
                if {$pads < $::skew_max_pads && [pad_hold_path $inputs]} {
                    incr pads
                    continue
                }
                set stop "hold"
                break
            }
            lassign [$db_inst getLocation] x y
            insert_buffer -buffer_cell [lindex [get_lib_cells */$::skew_buffer] 0] -load_pins $clock_pin \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name eco_skew_buf -net_name eco_skew_net
            set new_net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
            $new_net setSigType CLOCK
            incr count
            incr buffers
            set now [skew_clock_arrival $clock_pin]
            set now_fast [skew_clock_arrival $clock_pin min]
            set step [expr {max(0.05, $now - $before - $added)}]
            set step_fast [expr {max(0.03, $now_fast - $before_fast - $added_fast)}]
            set added [expr {$now - $before}]
            set added_fast [expr {$now_fast - $before_fast}]
        }
        dict incr stops $stop
        if {$count > $earlier || $pads} {
            incr skewed
            puts [format "skew: %s from %.3f ns, clock %.3f ns later by %d buffers and %d delay cells, %d buffers in all, slack now %.3f ns (%s)" \
                $name $slack $added [expr {$count - $earlier}] $pads $count [skew_worst -path_delay max -to $inst] $stop]
        }
    }
    puts "skew: [dict size $failing] registers were short of the margin; $skewed got $buffers clock buffers, $kept were left alone"
    dict for {stop count} $stops {
        puts "skew: $count registers stopped at: $stop"
    }
}

delay_capture_clocks
