# Slew and capacitance repair by sizing

# Size up the drivers of the nets over the slew or capacitance limit by one drive step, or buffer them
# Sizing keeps every net, so sign-off's parasitics stay valid for the repaired nets.
proc size_up_drivers {round} {
    set report $::build/eco_limits_$round.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] $inst
        }
    }
    set repaired 0
    dict for {name inst} $drivers {
        set cell [get_property $inst ref_name]
        # Map through the timer, since the database keeps the escapes of the hierarchical flop names
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family drive]} {
            continue
        }
        set db_net [[$db_inst getFirstOutput] getNet]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set stronger {}
        foreach lib_cell [get_lib_cells -quiet */${family}_*] {
            set candidate [get_name $lib_cell]
            if {[regexp "^${family}_(\\d+)\$" $candidate -> other] && $other > $drive && ![get_property $lib_cell dont_use]} {
                lappend stronger [list $other $lib_cell]
            }
        }
        if {$stronger ne ""} {
            replace_cell $inst [lindex [lsort -integer -index 0 $stronger] 0 1]
            incr repaired
            continue
        }

        # Buffer the output of a cell that has no stronger size, once, beside the cell
        # The driver keeps the net that sign-off's parasitics describe, so the session sees no gain.
        if {[dict exists $::eco_buffered $name]} {
            continue
        }
        dict set ::eco_buffered $name 1
        set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        set box [$db_inst getBBox]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net [get_nets -of_objects $output] \
            -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
            -buffer_name eco_limit_buf -net_name eco_limit_net
        incr repaired
    }
    return $repaired
}
