# Power grid

source $::env(FLOW_DIR)/views.tcl
open_stage macros
global_connect

# One core domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals, joined to the core supply pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 2.0 -core_offsets 4.0 -connect_to_pads

# Straps across the core, TopMetal1 upright and TopMetal2 across, and the cell rails on Metal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each SRAM, reaching its upright Metal4 supply pins and the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $::env(FLOW_MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/pdn.odb
