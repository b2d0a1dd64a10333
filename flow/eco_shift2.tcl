# Second round of the shift-mode ECO, on the first round's result
# One round left setup misses, slew pins and a shift hold path in clean run 8, which a second round closed or
# halved in a trial (runs/eco.rst, a second round).
set ::eco_suffix 2
source $::env(FLOW_DIR)/eco_shift.tcl
