# Third round of the shift-mode ECO, on the third functional round's result

# It times with the same Liberty as the third functional round (runs/eco.rst, a third round).
set ::cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ::eco_suffix 3
source $::env(FLOW_DIR)/eco_shift.tcl
