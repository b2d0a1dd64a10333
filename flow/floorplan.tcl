# Floorplan and pad ring

source $::env(FLOW_DIR)/views.tcl
open_stage scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC leaves, since repair sizes every net after placement
# Keep the kit cells that the wrappers place by hand, such as the clk_rec buffer.
set abc_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && ![string match */u_cell [plain_name $inst]]} {
        lappend abc_buffers [$inst getName]
    }
}
puts "floorplan: removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] eq "COVER"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the square core for the starting utilization
set utilization 0.53
set core_for_area [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Check the macro columns: a shape bank with its halos and the sample strip in the west, two reference banks, their halos and the corridor in the east
set halo 20.0
set corridor 60.0
set shape_width [expr {[[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
set ref_width [expr {[[$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist] getWidth] / double($dbu)}]
set west_column [expr {$shape_width + 4 * $halo}]
set east_column [expr {2 * $ref_width + 4 * $halo + $corridor}]
set core_for_macros [expr {$west_column + $east_column}]
set core_side [expr {max($core_for_area, $core_for_macros)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f um for area, %.1f um for the macro columns" \
    $cell_area $macro_area $core_for_area $core_for_macros]

# Keep the core of the RTL freeze, 1,775 um, which the die and core goals name
# The die is frozen with the outline, so later logic raises the fill instead. The least-squares score brought it
# to 60% and the projected search to 64%; stop above 66%, so that a larger change is sized afresh rather than
# crowding the placement.
set frozen_core 1775.0
set fill_limit 66.0
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_core * $frozen_core)}]
puts [format "floorplan: %.1f%% utilization of cells and SRAMs in the frozen core" $frozen_utilization]
if {$frozen_utilization > $fill_limit} {
    error [format "floorplan: cells and SRAMs fill %.1f%% of the frozen %.1f um core, above %.0f%%" $frozen_utilization $frozen_core $fill_limit]
}
set core_side $frozen_core

# Record the sizing for the floorplan check
set sizing [open $build/floorplan_sizing.json w]
puts $sizing [format {{"cell_area": %.1f, "macro_area": %.1f, "utilization": %s, "fill_limit": %.1f, "west_column": %.3f, "east_column": %.3f, "core_for_macros": %.3f, "frozen_core": %.1f}} \
    $cell_area $macro_area $utilization $fill_limit $west_column $east_column $core_for_macros $frozen_core]
close $sizing

# Leave 140 um for seal ring and bond pads, 180 um for pad cells and 30 um for the core ring
set io_offset 140.0
set ring_margin [expr {$io_offset + 180.0 + 30.0}]
set die_side [expr {ceil($core_side + 2 * $ring_margin)}]
set core_high [expr {$die_side - $ring_margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $ring_margin $ring_margin $core_high $core_high]
puts [format "floorplan: die %.0f um, core %.1f um" $die_side [expr {$core_high - $ring_margin}]]

# Draw tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net VDD -inst_pattern {.*/u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*/u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*/u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Name the pad cells of a side in order, as the database spells them
proc pad_cells {pads} {
    return [lmap pad $pads { string cat u_pad_ $pad {\/u_cell} }]
}

# Take the wrappers' bond pads off their nets until the pad cells are placed
# place_pads orders a side by the bond pads that it finds on the pads' nets, and these have no place yet.
foreach inst [find_insts u_pad_*/u_bond] {
    set pin [$inst findITerm pad]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
}

# Make the pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite -offset $io_offset

# Place the north pads, west to east
place_pads -row IO_NORTH [pad_cells {
    vdd_n0 vss_n0 iovdd_n0 spi_cs_n clk_spi spi_mosi spi_miso iovss_n0
    vdd_n1 clk_core vss_n1 rst_n iovdd_n1 iovss_n1 vdd_n2 vss_n2
}]

# Place the south pads, west to east
place_pads -row IO_SOUTH [pad_cells {
    vdd_s0 vss_s0 iovdd_s0 iovss_s0 vdd_s1 iovdd_s1 scan_en test_mode
    iovss_s1 vss_s1 iovdd_s2 iovss_s2 vdd_s2 vss_s2 iovdd_s3 iovss_s3
}]

# Place the west pads, written south to north because place_pads fills a side row upward
place_pads -row IO_WEST [pad_cells {
    smp_data_0 smp_data_1 smp_data_2 smp_data_3 smp_data_4 smp_data_5 smp_mark vss_w0
    clk_smp vdd_w0 smp_data_6 smp_data_7 smp_data_8 smp_data_9 smp_data_10 smp_data_11
}]

# Place the east pads, written south to north
place_pads -row IO_EAST [pad_cells {
    rec_epoch_irq rec_data_0 rec_data_1 rec_data_2 rec_data_3 iovss_e0 rec_parity vss_e0
    clk_rec vdd_e0 rec_valid iovdd_e0 rec_data_4 rec_data_5 rec_data_6 rec_data_7
}]

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put a bond pad on every pad cell, overlapping the cell's 3 um pad strip
# The pad cells' metal leaves the strip through a 4 um gap below their I/O rings. A bond pad that ends at the cell
# edge leaves that strip as a metal exit of 3 um, short of the kit's recommended 7 um (Pad.fR), on every pad.
place_bondpad -bond bondpad_70x70 -offset {5.0 -67.0} u_pad_*/u_cell

# Move each wrapper's own bond pad to the place that place_bondpad found, on the same net
# place_bondpad only creates new instances, and the netlist must keep the wrappers' bond pads to match the RTL.
set bond_pads 0
foreach placed [$block getInsts] {
    if {![string match IO_BOND_* [$placed getName]]} {
        continue
    }
    set cell_name [string range [$placed getName] [string length IO_BOND_] end]
    set own [$block findInst [string map {/u_cell /u_bond} $cell_name]]
    if {$own eq "NULL"} {
        error "floorplan: no wrapper bond pad for $cell_name"
    }
    set net [[$placed findITerm pad] getNet]
    [$own findITerm pad] connect $net
    $own setOrient [$placed getOrient]
    $own setLocation {*}[$placed getLocation]
    $own setPlacementStatus [$placed getPlacementStatus]
    odb::dbInst_destroy $placed
    incr bond_pads
}
puts "floorplan: $bond_pads bond pads placed"
if {$bond_pads != 64} {
    error "floorplan: 64 bond pads expected"
}
remove_io_rows

write_db $build/floorplan.odb
