Wire models, lane adders and clock gates
========================================

Sign-off run 1 found setup at -3.87 ns where the flow's global route had reported -1.58 ns, and
161 slew misses that no repair stage had seen. The ECO of run 1 then removed only half of them.
Both came from the flow's wire estimates.

Cause
-----

Every stage estimated wires with ``set_wire_rc -layers``, which takes each layer's resistance and
capacitance from the technology LEF. For Metal2 that is 0.093 fF/um, against 0.169 fF/um in
the flow platform's correlated values, and Metal3 is short by about the same factor. Placement,
clock tree and repair therefore sized every long net for half its real load.

The ECO of run 1 had a second fault. With sign-off's SPEF loaded, the resizer keeps no estimate of
a net that it changes, and printed::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so every net that it repaired looked as if it had no wire, and the repair stopped early.

Test
----

The routed database of run 1 (``route.odb``) was opened with sign-off's parasitics of it
(``signoff run --only parasitics``), then with the estimates of its incremental global route
under each wire model. The figures are the slow corner in ``func``, counted by OpenSTA in the
flow's own session (so the counts include the output pads, which sign-off lists as board pins).

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack (ns)
     - Slew pins over
     - Capacitance pins over
   * - Sign-off's extraction, slow corner
     - -4.11
     - 195
     - 35
   * - Global route, technology LEF values
     - -3.02
     - 19
     - 17
   * - Global route, platform's correlated values
     - -3.58
     - 72
     - 22
   * - Global route, correlated values raised 10% (sign-off's maximum RC)
     - -3.91
     - 107
     - 26

Fix
---

``flow/views.tcl`` now sets each layer's resistance and capacitance from the platform's
correlated values, raised by 10% at the slow corner and lowered by 10% at the fast one, as
sign-off's maximum and minimum RC are, with sign-off's 20 ohm a via cut. Every stage uses them.
The ECO reads sign-off's parasitics only to report where it starts, and repairs on the estimates
of the routed nets' global routes, which follow each change.

What remains is the difference between the last row and sign-off (0.2 ns and about half of the
slew pins), which the ECO's repair margins of 10% are to cover.

Placement with the new wire models
----------------------------------

With only the wire models changed, placement of the RTL of commit 10155fa gave -2.85 ns after
global placement, -1.82 ns after repair and -2.64 ns after detailed placement, all with ideal
clocks, against -0.27 ns before. The worst path ran from the estimator update unit's
``ctrl_delay[19]`` into the lane accumulators and carried a chain of 40 ``rebuffer`` cells
(``sg13g2_buf_1``) that setup repair had strung on it::

     2    0.012    0.113    0.132    3.514 ^ _104486_/Y (sg13g2_nand3_1)
     1    0.008    0.067    0.163    3.676 ^ rebuffer42966/X (sg13g2_buf_1)
     1    0.008    0.065    0.139    3.815 ^ rebuffer42965/X (sg13g2_buf_1)

The resize stage now removes such chains and repairs again without buffering, as the clock tree
stage already did.

The rest of that path is the accumulator's carry. ``next = (first ? 0 : sum) + (high << 8) + low``
is a three-operand sum, which Yosys turns into a multiply-accumulate cell and maps only inside
the technology mapping of ``synth``, after the flow's own Han-Carlson mapping had run, so it
became a ripple adder of about two gates a bit. Synthesis now hands the Han-Carlson map to
``synth -extra-map``. Synthesized alone and timed without wires at the slow corner, one lane
went from -0.56 ns to +0.55 ns of slack, and from 3,783 to 4,136 cells.

Clock gates
-----------

The placer left each clock gate (``sg13g2_slgcp_1``) beside its enable logic, 42 to 760 um from
the branch that it drives, and the tree builder put the branch's first buffer at the branch's
centre. The gate's weak output then drove that wire: 238 fF, 1.3 ns of delay and 1.5 ns of slew
on the estimator update unit's branch in sign-off run 1. The clock tree stage now moves every gate
to the centre of its loads before the tree is built. With the old wire models this narrowed the
branch means from 2.14 to 2.92 ns to 2.10 to 2.78 ns; global route stayed at -1.55 ns.

With the new wire models the update unit's branch (1,303 registers) arrived at 4.08 ns against a
median of 2.89 ns, even when lifted onto the root buffer's net. A gate of more than 400 registers
is now copied, each copy with the same enable and test inputs and about 350 registers. The
update unit's gate became four, none of them was lifted, and the branch means spread from 2.43 to
3.47 ns. The crossbar hub's gate is still lifted.

Record bus branch
-----------------

The record data, parity, valid and interrupt flops and the ``clk_rec`` divider now hang on one
branch of their own, lengthened until it arrives within 0.15 ns of the mean arrival of all
registers. In the trial above the flops stood at 2.90 ns against a mean of 3.12 ns on their old
leaves and at 3.20 ns on the new branch, with no stage needed ahead of it. Clock nets with over 8
loads (the SPI clock's first buffer had 32, two snapshot gates' first buffers 16) and the
divider's 23 loads are split behind buffers of 8 loads.

These trials ran to the clock tree only; the first full run with all of the above is the clean
run of commit fb369f6 in ``runs.rst``.
