# Synthesis

yosys -import

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set stdcell_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [lmap macro $::env(FLOW_MACROS) { file join $pdk sg13g2_sram/lib ${macro}_slow_1p08V_125C.lib }]
set pad_lib $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Keep the cells that only the wrappers may use out of mapping
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# Read the kit cells as black boxes
read_liberty -lib $stdcell_lib
read_liberty -lib $pad_lib
read_liberty -lib $::env(FLOW_DIR)/bondpad_70x70.lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# Elaborate the RTL
read_slang --top mashamo_met --best-effort-hierarchy {*}$::env(FLOW_RTL)
hierarchy -check -top mashamo_met

# Drop simulation-only assertions
chformal -remove

# Keep the correlator banks as modules until mapping is done, and flatten the rest
# The banks' mapped cells then carry the bank's path, so that placement can fence each bank into its slice. The
# banks step through their slots together, so their control flops are equal, and merged across banks one bank's
# dump flag once drove the tap registers of all three across the west column: the module boundary keeps them apart.
setattr -mod -set keep_hierarchy 1 {corr_bank$*}
flatten -separator /
opt_clean

# Keep each bank port's request registers apart
# Their inputs are equal across the banks, and one merged flop would then drive macros on both sides of the core.
select -assert-min 13 {c:*u_port_*$driver$sram_addr} {c:*u_port_*$driver$sram_wdata}
setattr -set keep 1 {c:*u_port_*$driver$sram_addr} {c:*u_port_*$driver$sram_wdata}

# Keep each lane's energy copy of the reference operand and of the sum control apart from the originals
# They have the same inputs and clock, and merged, one operand bit drove the six multipliers of both sums and the
# energy. Both sides are kept, since the merge keeps a marked flop and removes its unmarked twin. The lanes' copies
# of the broadcast word are kept too, so that each lane's products start beside it.
set energy_copies {}
foreach name {energy_operand energy_enable energy_first operand acc_enable acc_first word} {
    lappend energy_copies "c:*u_est_lane*\$driver\$$name"
}
select -assert-min 28 {*}$energy_copies
setattr -set keep 1 {*}$energy_copies

# Keep the divider's three half subtractions as mapping boundaries
# Left to itself, ABC merges the two upper halves into one subtractor whose carry-in is the lower half's
# borrow, which turns the carry select back into a ripple through all 36 bits.
set divider_halves {w:*u_divider_*/low_difference w:*u_divider_*/high_difference w:*u_divider_*/high_borrowed}
select -assert-count 6 {*}$divider_halves
setattr -set keep 1 {*}$divider_halves
synth -top mashamo_met -booth -run coarse:fine

# Build adders with parallel-prefix carries, those of multi-operand sums too
# The default ripple carry makes the 35-bit lane accumulators alone about 5 ns deep at the slow corner. Their
# three-operand sums reach the adder map only inside synthesis's own technology mapping, so the map goes there.
synth -top mashamo_met -extra-map +/choices/han-carlson.v -run fine:

# Name registers after the signals they drive
# Split buses first, so that each flop takes the name of its own bit and not that of a wider net that joins
# it to another register.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops and logic
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use_args -D [expr {int($::env(FLOW_PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge

# Name the banks' mapped cells and flatten them with their path
yosys rename -enumerate -pattern _%_ {corr_bank$*/t:*}
setattr -mod -unset keep_hierarchy {corr_bank$*}
flatten -separator /
opt_clean -purge
select -assert-min 3000 {c:u_core/u_corr_l*/_*_}

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write
check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $stdcell_lib -liberty $pad_lib {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
