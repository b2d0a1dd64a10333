# Bad routed database for the layer check

# Copy the final database with three faults: a routed signal wire on TopMetal1, a special wire of a clock
# net on TopMetal2, and a signal port pin on TopMetal2 away from every bond pad.
set source $::env(LAYERS_BAD_SOURCE)
set out $::env(LAYERS_BAD_OUT)
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Add a TopMetal1 path to the first routed signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        break
    }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1020000 1000000
$encoder end
puts "layers_bad: TopMetal1 path added to [$net getName]"

# Add a TopMetal2 special wire to the first clock net
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] eq "CLOCK"} {
        break
    }
}
set swire [odb::dbSWire_create $clock_net ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 1100000 1100000 1120000 1104000 STRIPE
puts "layers_bad: TopMetal2 special wire added to [$clock_net getName]"

# Add a port pin on TopMetal2 in the middle of the core
set bterm [$block findBTerm rst_n]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer TopMetal2] 1200000 1200000 1210000 1210000
$bpin setPlacementStatus FIRM
puts "layers_bad: TopMetal2 pin added to port rst_n"

file mkdir [file dirname $out]
write_db $out
