# Route detour report

source $::env(FLOW_DIR)/views.tcl
read_db $build/groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $dbu)}]

# Collect the SRAM outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] != 8} {
    error "detours: [llength $macros] SRAMs in the database, 8 expected"
}

# Measure each signal net of up to ten pins against the half-perimeter of its pins
# A guide is one global-routing cell wide, so its length along the route is its longer side less one cell. A net
# with more pins routes as a tree, which the half-perimeter does not bound.
set measured 0
set guided 0
set detours {}
set across 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2 || [llength $xs] > 10} {
        continue
    }
    incr measured
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    incr guided
    set first [[lindex $guides 0] getBox]
    set cell [expr {min([$first dx], [$first dy])}]
    set routed 0
    foreach guide $guides {
        set box [$guide getBox]
        incr routed [expr {max(0, max([$box dx], [$box dy]) - $cell)}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extra [expr {($routed - $span) / double($dbu)}]
    if {$extra <= 300.0} {
        continue
    }

    # Count the net as crossing an SRAM where it has pins both south and north of one, within its width
    set straddles 0
    foreach macro $macros {
        lassign $macro left bottom right top
        set south 0
        set north 0
        foreach x $xs y $ys {
            if {$x > $left - $halo && $x < $right + $halo} {
                if {$y < $bottom} {
                    set south 1
                } elseif {$y > $top} {
                    set north 1
                }
            }
        }
        if {$south && $north} {
            set straddles 1
        }
    }
    incr across $straddles
    lappend detours [list $extra [expr {$routed / double($dbu)}] [expr {$span / double($dbu)}] $straddles [string map {\\ {}} [$net getName]]]
}
if {$guided == 0} {
    error "detours: no net has global-route guides in $build/groute.odb"
}

# Report
puts "detours: $measured signal nets with two to ten pins, $guided with global-route guides"
puts "detours: [llength $detours] routed more than 300 um beyond their half-perimeter, $across of them with pins south and north of an SRAM"
foreach item [lrange [lsort -real -decreasing -index 0 $detours] 0 19] {
    puts [format "detours: %6.0f um extra, %6.0f routed, %5.0f half-perimeter, across an SRAM %s, %s" {*}$item]
}
