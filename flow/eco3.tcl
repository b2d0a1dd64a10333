# Third round of the functional ECO, on the second round's result

# Clean run 10 left two setup misses of 0.06 ns after the second round, from wires that its reroute laid again.
# This round times with the standard-cell Liberty that sign-off reads, so that it changes only what sign-off
# sees as missing or near it, and the reroute disturbs as few nets as it can (runs/eco.rst, a third round).
set ::cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ::eco_suffix 3

# Size only, without pin swaps
# The first version of this round counted on 0.11 ns from six pin swaps in its session, where sign-off found
# 0.05 ns after the swapped nets were routed again. Sizing keeps each net, and the parasitics read for it.
set ::eco_pin_swap 0
source $::env(FLOW_DIR)/eco.tcl
