Clock tree
==========

These runs took the stitched, placed netlist (``NUM_SAT`` = 1, 8 threads) through the clock tree
stage, ``make cts``. Timing is the stage's own report with both corners loaded and propagated
clocks on placement parasitics. With both corners in one session, ``clk_rec`` (generated behind
the divider flop) takes one corner's latency against the other corner's data, so the record bus
shows setup misses of about -2.9 ns and hold misses of about -0.8 ns here that sign-off, which
loads one corner at a time, does not see. Those endpoints are left out of the figures below and
kept from repair (``flow/record_paths.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Change
     - Skew of ``clk_core`` (ns)
     - Worst other setup slack after repair (ns)
     - Hold buffers
   * - 1
     - d649528
     - First tree, root buffer in the corridor
     - not built
     - stopped
     - 
   * - 2
     - d649528
     - Root buffer left out of the tree builder's list
     - 2.80
     - not repaired
     - 
   * - 3
     - 0e89692
     - One clock gate per bank port
     - 2.07
     - -1.25
     - 1,699
   * - 4
     - 10155fa
     - Prompt products registered early, buffer chains removed
     - 2.07
     - -1.35
     - 1,833

Run 1 found no tree for ``clk_core``. The tree builder skipped the net behind the hand-placed root
buffer because that buffer's cell was in its own buffer list::

   [WARNING CTS-0105] Net "clk_core_tree30195" already has clock buffer clk_core_root30195. Skipping...

and 5,105 endpoints failed hold, the worst at an SRAM address pin by -3.7 ns. The root buffer is
now a ``sg13g2_buf_16``, which the tree builder's list leaves out.

Run 2 built the tree, with a skew of 2.8 ns. One clock gate in the crossbar hub drove the hub, all
eight bank ports and the SRAMs' crossbar-side clocks, so its tree spread over the whole core and
reached the bank ports through 14 buffer levels after the gate::

   1.437 ^ clkbuf_leaf_12_clk_core_core/X
   1.965 ^ u_core/u_xbar/u_clk_gate/u_cell/GCLK
   ...
   4.239 ^ clkbuf_leaf_47_u_core/bank_clk_regs/X

The hub and each bank port now have a gate of their own on the same enable (review row 29).

Run 3 left two kinds of real misses. Setup repair had strung 45 ``sg13g2_buf_1`` cells in a row on
the lane accumulators' carry path (-1.25 ns), and the correlator's sign decision for a dump had
two 10 x 10 multiplies and their sum in one cycle (-0.63 ns). The chains are now removed after
the first round of setup repair, which then runs again without buffering, and the prompt
products are registered a stage earlier in the RTL. Placed timing after the latter reached
-0.27 ns (detailed placement, ideal clocks), inside this stage's target of -0.37 ns.

Run 4 showed the remaining cause. The estimator's update unit has 1,303 flops behind one gate, and
its tree put them at a mean arrival of 3.25 ns against a median over all 109 branches of 2.27 ns.
Its paths into the lanes, whose accumulators are ripple adders of 35 bits, then failed by up to
-1.35 ns. Global routing of run 4 had no overflow (22.9% of the routing resource used) and a
setup slack of -2.97 ns including the record bus.

Two ways of balancing the branches were tried on the database of run 4, before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst setup slack before repair (ns)
     - Cells added
   * - None
     - -1.35
     - 0
   * - Move the three latest gates onto the root buffer's net
     - -0.75
     - 0
   * - The same, then delay every branch to the latest branch's mean
     - -0.96
     - 461 buffers

The clock tree stage now lifts the gates whose branch is more than 0.7 ns later than the median
(``flow/balance.tcl``) and does not delay the others.

Lane sum control
----------------

After the bond pad commit (2aa56e6) the worst paths after the tree ran from the estimator update
unit's ``ctrl_delay`` register, which holds the lanes' sum control, into the 35-bit lane sums. One
register drove the first-term select of 280 accumulator bits in four lanes. Commit 1f7f687 sends
the control one stage earlier and registers a copy inside each lane. Both runs below went through
the clock tree and global routing at commit 2aa56e6, the second with that change and commit
3d83378's repair fix. The first two figures were read from ``cts.odb`` with the slow corner alone,
placement parasitics and ideal clocks, after the stage's repair. The last is the global route
stage's own report with both corners and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2aa56e6
     - With the lane change
   * - Worst path into the lane sums (ns)
     - -0.64, from ``ctrl_delay``
     - -0.07, from the lane's own ``acc_first``
   * - Worst path (ns)
     - -0.64 (the same)
     - -0.75, the L2 correlator's prompt select into ``stage1_power_i``
   * - Global route, worst and total (ns)
     - -4.15 and -888.5, from ``stage2_negate`` into ``hold_q`` over a 0.36 pF net at 2.25 ns of slew
     - -3.31 and -703.4, the prompt select into the prompt power

The lane paths are closed by the change. The prompt select and the 10 x 10 prompt multiply in one
cycle are now the worst path, 7.58 ns of logic against 6.83 ns, and they are the next RTL change.
The stage's own figure at global route still counts nets that no stage repairs before the ECO.
