# Third round of the functional ECO, on the second round's result

# Clean run 10 left two setup misses of 0.06 ns after the second round, from wires that its reroute laid again.
# This round times with the standard-cell Liberty that sign-off reads, so that it changes only what sign-off
# sees as missing or near it, and the reroute disturbs as few nets as it can (runs/eco.rst, a third round).
set ::cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ::eco_suffix 3
source $::env(FLOW_DIR)/eco.tcl
