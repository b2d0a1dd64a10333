# Pad ring of a database

read_db $::env(PAD_SHEET_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts stderr "pad_sheet: no block in $::env(PAD_SHEET_ODB)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PAD_SHEET_OUT) w]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Write the die
set die [$block getDieArea]
puts $out [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]

# Write the pad cells, corners and bond pads with their pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match *Filler* [$master getName]] || (![string match PAD* $type] && [$master getName] ne "bondpad_70x70")} {
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [$master getName] $type [$inst getOrient] [$inst getPlacementStatus] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set sig_type [expr {$net eq "NULL" ? "-" : [$net getSigType]}]
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $net_name $sig_type] \t]
    }
}

# Write the ports
foreach bterm [$block getBTerms] {
    puts $out [join [list port [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType] [$bterm getSigType]] \t]
}

puts $out end
close $out
