# Third round of the functional ECO, on the second round's result

# The second round's reroute lays the nets of every resized cell again, and their new wires left misses that
# its session had repaired. This round repairs those on sign-off's parasitics of the rerouted database.
set ::eco_suffix 3

# Size only, without pin swaps
# Pin swaps counted on 0.11 ns in the session, where sign-off found 0.05 ns once the swapped nets were routed
# again. Sizing keeps each net, and the parasitics read for it.
set ::eco_pin_swap 0
source $::env(FLOW_DIR)/eco.tcl
