# Instance list for the module map

source $::env(FLOW_DIR)/views.tcl
set stage [expr {[info exists ::env(MAP_STAGE)] ? $::env(MAP_STAGE) : "groute"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Write each instance's name, outline in um and master type
set file [open $build/instances.txt w]
set count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f %s" [plain_name $inst] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [[$inst getMaster] getType]]
    incr count
}
close $file
puts "instances: $count instances of $stage.odb in $build/instances.txt"
