First synthesis and the channel count
=====================================

The first synthesis of the full RTL (commit 98bc9d9, ``flow/synth.tcl``) sized the design and
chose ``NUM_SAT``. It was run three times on the same RTL, at the slow corner, with the SRAMs and
pads as black boxes.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_SAT``
     - Cells
     - Flops
     - Area (um2, with SRAMs)
   * - As first written (ABC inserting buffers)
     - 2
     - 177,616 (91,926 of them ``sg13g2_buf_1``)
     - 15,903
     - 3,466,362
   * - Booth multipliers, no ABC buffering
     - 2
     - 80,702
     - 15,905
     - 2,757,224
   * - Booth multipliers, no ABC buffering
     - 1
     - 63,343
     - 10,348
     - 2,382,934

The first run's ABC script ended with ``buffer -c``, which put a ``sg13g2_buf_1`` on almost
every fanout. Buffering is left to the placer's repair, which sees the wires. The eight 16 x 16
lane multipliers were then mapped with Booth encoding, because the kit has no full-adder cell and
plain partial-product arrays took about 3,000 cells a lane.

The first size estimate was 31,000 cells at two channels. The count nearest 31,000 is the one
at ``NUM_SAT`` = 1, so the RTL is set to one channel. The main differences from that estimate:

- Correlator banks: about 12,000 to 14,000 cells a bank at two channels, against 5,000. The
  per-channel settings alone are about 835 flops (shadow, active and fit copies of every
  register), and each tap has before and after accumulators and a holding register.
- Estimator and crossbar: about 28,000 cells against 9,500, most of it in the lane
  multipliers and the two normalization dividers.
- CORDIC 3,746 and formatter 2,385, against 2,500 and 1,500.

The specification's ceiling is 62,000 cells, with 1.5 times that allowed in the synthesized netlist, so
both counts are inside it. The die grows with the logic: at 53% the core is about 2.1 mm, not
the 1.425 mm first estimated.
