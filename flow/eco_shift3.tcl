# Third round of the shift-mode ECO, on the third functional round's result

set ::eco_suffix 3
source $::env(FLOW_DIR)/eco_shift.tcl
