# Hand-off views for one corner

source $::env(FLOW_DIR)/views.tcl
set corner $::env(HANDOFF_CORNER)
open_stage final $corner 1
time_clock_tree
set out $build/handoff
file mkdir $out

# Read and copy sign-off's parasitics of this corner
# The flow's own extraction rules hold one nominal model, so they would give the same SPEF at every corner.
set spef [dict get {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} $corner]
read_spef -corner $corner $::env(HANDOFF_PARASITICS)/$spef
file copy -force $::env(HANDOFF_PARASITICS)/$spef $out/mashamo_met_$corner.spef

# Write the timing model in a session of this corner alone, so that no other corner's delays leak into it
write_timing_model -library_name mashamo_met_$corner $out/mashamo_met_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mashamo_met.lef
    write_verilog $out/mashamo_met.v
}
puts "handoff: wrote the $corner views in $out"
