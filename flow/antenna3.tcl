# Third round of antenna repair, on the third round's ECO result

set ::eco_suffix 3
source $::env(FLOW_DIR)/antenna.tcl
