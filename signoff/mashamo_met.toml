# Mashamo-MET sign-off configuration

include = "signoff/mashamo_met.limits.toml"
design = "design.json"
patience = 4

# The layout judged; the flow's ECO stage names the routed database here to take its parasitics
[vars]
layout = "build/flow/final.odb"

[files]
synth = "build/flow/synth.v"
odb = "$layout"
gds = "build/flow/final.gds"

# The kit's density rules run on the filled GDS too
[decks]
density = true

# Standard cells from the kit's own Liberty, the revision that the flow times with, and the pads beside them.
# The flow scripts' platform carries an older revision of the standard cells, which reads faster.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Lockup latches between clock branches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain moves to another clock branch, as the specification's test mode requires. Each is open while the branch it leaves is low and has its reset tied high; in functional mode scan_en holds every flop on its functional input."

# Clock-domain crossings
# The sample inputs count as asynchronous here only because their paths into the chain heads' scan data pins
# carry a maximum delay; their functional paths are timed by the input delay against clk_smp.
[[crossing]]
scheme = "other"
from = ["smp_data"]
to = ["u_core.u_smp_if.data_in"]
reason = "The sample bus is sampled by the input registers on the forwarded clk_smp and timed by its input delay. Only its paths into the scan data pins of the chain heads carry the maximum delay that makes it look asynchronous."
# In test mode every asynchronous reset comes straight from the rst_n pad.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "In test mode rst_n drives every asynchronous reset directly, and the tester changes it only while the shift clock is stopped."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "The SPI slave is reset by rst_n and released only when spi_cs_n falls. clk_spi runs only inside frames, so no clock edge meets the release."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_smp_if.u_rd_reset.u_sync.q"]
to = ["u_core.u_clk_rst.u_core_sync.*", "u_core.u_clk_rst.u_smp_sync.*", "u_core.u_smp_if.u_wr_reset.*"]
reason = "The pad reset and the FIFO reader's reset reach only two-flop reset synchronizers, which release them in the receiving domain. Their assertion is asynchronous: the pad reset clears every flop of the chip, and the reader's reset, which asserts at a clk_core edge because it comes from the datapath run flag and the synchronized sample-domain run flag, clears the FIFO writer only while every reader flop that takes the writer's outputs is already held in reset."

# In test mode spi_cs_n no longer frames the SPI slave, and the constraints of shift time it as a tester input
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["spi_cs_n"]
reason = "spi_cs_n reaches the core through the two-flop synchronizer u_cs_sync and otherwise only frames the SPI slave, whose logic it resets while high. In test mode the frame reset takes rst_n instead, and the shift constraints time spi_cs_n as a tester input against clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.smp_req", "u_core.u_clk_rst.smp_run", "u_core.u_regs.resp_toggle", "u_core.u_smp_if.u_fifo.rd_gray*", "u_core.u_smp_if.u_fifo.rd_bin[3]", "u_core.u_smp_if.u_fifo.wr_gray*", "u_core.u_smp_if.u_fifo.wr_bin[3]", "u_core.u_smp_if.u_fifo.wr_lost_toggle", "u_core.u_spi.armed", "u_core.u_spi.due_toggle", "u_core.u_spi.req_toggle"]
reason = "Gray pointer bits, request and response toggles and level flags, each through a two-flop synchronizer. Synthesis merges each pointer's top Gray bit with its binary top bit, so the binary name stands for it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_if.u_fifo.words*"]
reason = "FIFO words are read only after the synchronized write pointer has passed them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_mem", "u_core.u_spi.req_write", "u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*"]
reason = "Host request fields are held from the request toggle until the synchronized acknowledge, and the core takes them on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.resp_data*"]
reason = "The response word is held from the response toggle until the SPI slave loads it on the synchronized toggle."

# Kit-cell wrapper whose tie is replaced by the chain end in the layout
[[mutants.keep]]
module = "scan_out"
reason = "It holds only a kit mux and the tie cell that the stitched chain end replaces in the layout. A mutant of the tie's output is the design itself in the RTL, and the proof cannot show that through the cut-out instance."

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "The scan chains and their lockup latches are stitched after global placement, and in test mode the chain ends replace the tied inputs of the record data selects. Both straps are held in functional mode."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Bond pads drawn over each pad cell
[[macro]]
name = "bondpad_70x70"
lef = "flow/bondpad_70x70.lef"
lib = "flow/bondpad_70x70.lib"
model = "flow/bondpad_70x70.v"
gds = "build/flow/gds/bondpad_70x70_placed.gds"
netlist = "flow/bondpad_70x70.cdl"

# Output pads driving the board
[[timing.macro_pin]]
name = ["u_pad_rec_data_0/u_cell/pad", "u_pad_rec_data_1/u_cell/pad", "u_pad_rec_data_2/u_cell/pad", "u_pad_rec_data_3/u_cell/pad", "u_pad_rec_data_4/u_cell/pad", "u_pad_rec_data_5/u_cell/pad", "u_pad_rec_data_6/u_cell/pad", "u_pad_rec_data_7/u_cell/pad", "u_pad_rec_parity/u_cell/pad", "u_pad_rec_valid/u_cell/pad", "u_pad_clk_rec/u_cell/pad", "u_pad_rec_epoch_irq/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "Every board load is 10 pF, above the output pad's Liberty limit of 2.1 pF at the slow corner. The pad's delay tables reach 15 pF, so the pin is held to the tables' range and the SDC's limits."
