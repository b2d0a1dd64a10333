# Hand-off views for one corner

source $::env(FLOW_DIR)/views.tcl
set corner $::env(HANDOFF_CORNER)
open_stage final $corner 1
time_clock_tree
set out $build/handoff
file mkdir $out

# Extract with the flow's rules, which hold one nominal model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/mashamo_met_$corner.spef

# Write the timing model in a session of this corner alone, so that no other corner's delays leak into it
write_timing_model -library_name mashamo_met_$corner $out/mashamo_met_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mashamo_met.lef
    write_verilog $out/mashamo_met.v
}
puts "handoff: wrote the $corner views in $out"
