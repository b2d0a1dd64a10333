# Scan flop replacement

source $::env(FLOW_DIR)/views.tcl
read_timing_views

# Read the physical views
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_DIR)/bondpad_70x70.lef
foreach macro $::env(FLOW_MACROS) {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Read the netlist
read_verilog $build/synth.v
link_design mashamo_met

# Count flops with and without scan
proc count_flops {} {
    set plain 0
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan
        } elseif {[string match sg13g2_df* $master]} {
            incr plain
        }
    }
    return [list $plain $scan]
}

# Swap every flop for its scan twin on the bare netlist
# scan_replace crashes here once supplies are connected or pads placed, so it runs ahead of the floorplan.
lassign [count_flops] plain scan
puts "scan: $plain flops before replacement"
scan_replace
lassign [count_flops] plain scan
puts "scan: $scan scan flops, $plain flops without scan"

# Drive the scan pins until the chains are stitched: enable from the scan_en pad, data from the flop's own output
set block [ord::get_db_block]
set enable [[lindex [find_insts u_pad_scan_en/u_cell] 0] findITerm p2c]
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable]
    $enable connect $enable_net
}
set tied 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_enable [$inst findITerm SCE]
    set scan_data [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {[$scan_enable getNet] eq "NULL"} {
        $scan_enable connect $enable_net
    }
    if {[$scan_data getNet] eq "NULL" && [$output getNet] ne "NULL"} {
        $scan_data connect [$output getNet]
        incr tied
    }
}
puts "scan: $tied scan inputs looped to their own outputs until stitching"

write_db $build/scan.odb
