Sign-off
========

Run 1 judged the first routed database (RTL commit 10155fa, layout from ``make final`` and
``make gds``, constraints of commit 269b518). It was started as ``signoff run
signoff/mashamo_met.toml --only`` with every check but ``drc`` and ``lvs`` while the GDS was being
written (``--out build/signoff/full_a``), and ``drc`` and ``lvs`` were to follow on the GDS in a run
of their own. After the first results, ``structure`` and ``crossings`` were run again with the
configuration of commit 075a65e (``--out build/signoff/fix_c``). No single run has given a verdict
over every check, and no ``make signoff`` from a clean checkout has run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, placement, equiv, coverage, parasitics, corners, grid,
       constrained, sdc, exceptions, power, ir, gatesim, mutants, goals
     - pass
     - bench 16 of 16 items; equiv compared with ``scan_en`` and ``test_mode`` at 0; power
       33.75 mW; every goal met (fit 4,724 cycles, epoch latency 24,000, crossbar latency 5 with
       no spread, 3 epochs)
   * - rtl
     - fail
     - 3,794 of 10,983 registers' next states differ in the random comparison, with 244 RTL
       registers and 64 netlist registers without a partner. The formal equivalence passes, so the
       register partnering is suspected; not analysed yet
   * - macros
     - error
     - the bond pad macro had no Liberty view and no model; with both in ``flow/`` the check
       passes (19 of 19, ``--only macros --out build/signoff/fix_d``)
   * - record
     - error
     - ``runs/signoff.csv`` needs a run over every check with ``--record``
   * - structure
     - pass after listing the lockup latches (7 of 7)
     - run 1 found the 253 ``scan_lockup_*`` latches unlisted
   * - crossings
     - pass after listing the sample inputs (12 of 12)
     - the bound on the scan data paths made ``smp_data`` look asynchronous
   * - antenna
     - fail
     - 14 nets over the ratio, the worst 319.6 against 200 (``net28100`` on Metal3)
   * - electrical
     - fail
     - slow corner: 161 slew pins (worst 5.15 ns against 2.51), 20 capacitance pins (626 fF
       against 300), 5 fanout pins (an SPI clock buffer with 32 loads, the ``clk_rec`` divider
       with 24)
   * - slack
     - fail
     - setup ``func`` slow -3.87 ns (1,623 endpoints); hold ``func`` fast -0.28 ns (114
       endpoints); ``spi_miso`` output setup in ``shift`` -1.41 ns
   * - clocks
     - fail
     - record bus port registers 0.76 ns from the mean arrival (0.5 allowed); 51 clock pins over
       150 ps of slew at the typical corner
   * - routing
     - fail, against a locked limit
     - 34 port nets above Metal5: each port's shape is its bond pad on TopMetal1 and TopMetal2, which
       bonding needs. The router laid no signal wire above Metal5. The locked ``top_layer`` counts
       ports too, while the specification keeps only signal routing to Metal1 to Metal5, so the
       item stays pending
   * - rebuilt, frozen
     - not applicable
     - nothing listed

``power`` passed (5 of 5 items, activity from the workload run without cell delays) and ``ir``
passed with a static drop of 0.18% on VDD and 0.15% on VSS, fed at the eight core supply pads
(limit 3%). ``gatesim`` passed (22 of 22 items: every bench run on the synthesized and the final netlist,
the test-mode run included). Run 1 ended with::

   SIGNOFF FAIL mashamo_met (not signed off): 18 passed; failed: rtl, structure, crossings, macros,
   routing, antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels,
   faults; not run: drc, lvs

``drc`` and ``lvs`` have not run, since the GDS stage's density check failed (``routing.rst``).

The project's current density check on run 1's ``ir`` files (``scripts/check_current_density.py
build/signoff/full_a``) fails: 20 VDD segments on Metal3 and Metal4 are over the DC limit, the
worst 3.92 against 2 mA/um at (309, 1288) um. Every one lies at the inner edge of a pad cell,
where the check finds no net shape in the DEF and judges the segment at the layer's minimum
width of 0.2 um. The pad cells' own supply metal is not in the DEF, so the figure may be an
artefact of the check. Metal1 is at 24.7% of its limit and every via at under 2%.

Diagnosis
---------

The worst setup paths run through weak gates that drive long routed nets. For example, in the
register file's read select::

     8   50.1171    0.6528    0.5911    4.3483 ^ _092585_/Y (sg13g2_nor2_1)
    10  225.5797    2.8457    2.4151    7.5308 ^ _092623_/Y (sg13g2_nor2_1)
     4  172.6348    1.5421    2.1738    9.7046 v _092624_/Y (sg13g2_inv_1)
                                       -3.8722   slack (VIOLATED)

The repair stages sized these nets on placement parasitics, and repair at global route did not
finish (``routing.rst``). The same nets make up most of the slew and capacitance misses. The next
step is the ECO on the routed database, ``flow/eco.tcl``, which repairs slew, capacitance, setup
and hold on sign-off's own parasitics (``parasitics/*.spef``) and routes the changed nets again.

The hold misses come from the estimator's sequencer into its update unit. The clock tree stage
lifted the update unit's gate onto the root net, and the arrival at its flops then moved relative
to the sequencer's after routing. The port-skew miss has the same root: the gated branches pull
the mean arrival of all registers to 3.18 ns, while the record bus registers sit at 2.42 ns on the
ungated tree.

ECO 1
-----

``flow/eco.tcl`` ran once on the final database of run 1 with run 1's parasitics (4 threads, 43
minutes, most of it in detailed routing of 5,010 changed nets, which ended with no violation).
``signoff run --only slack,electrical,antenna`` on its database (``--out
build/signoff/eco_a``) compares as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - After ECO 1
   * - Setup slack, ``func``, slow
     - -3.87 ns, 1,623 endpoints, -1,451 ns in all
     - -2.84 ns, 490 endpoints, -328 ns in all
   * - Hold slack, ``func``, fast
     - -0.28 ns, 114 endpoints
     - met at every corner
   * - Hold slack, ``shift``, slow
     - -0.77 ns, 141 endpoints
     - -0.27 ns, 3 endpoints (``smp_data[0]`` into a chain head)
   * - Slew, capacitance, fanout pins over at slow
     - 161, 20, 5
     - 75, 7, 5
   * - Antenna nets over the ratio
     - 14
     - 30

The worst setup path is again the estimator update unit's control into the lane accumulators'
ripple adders (``ctrl_delay[19]`` to ``sum_q[34]``), and the rerouted nets broke the antenna rule
on 30 nets, so the ECO needs an antenna round after it. The ECO's database has not been taken
through the final and GDS stages or a full sign-off run, so run 1 stays the judged layout.

Run 2: first clean make signoff
-------------------------------

``make THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
065b88a, with the ECO moved between routing and antenna repair. Every stage up to routing gave the
same figures as run 1 (same inputs, same thread count). The ECO stopped 2.5 minutes in::

   [INFO RSZ-0094] Found 2290 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _104573_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_092678_/Y' and net '_039338_'
   at grid (1299600, 1674000): found route to 1 pins, expected 2

so ``signoff run`` did not start. Its log also showed the repair judging changed nets with no wire
(``EST-0027``), which ``wire_models.rst`` follows up. The ECO now repairs on placement estimates
with the calibrated wire models; on this run's routed database it started from -3.93 ns and 106
slew misses, near sign-off's -4.11 ns and 195 pins.

Run 3: second clean make signoff, and the routed database judged
-----------------------------------------------------------------

``make THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
fb369f6 (calibrated wire models, prefix adders for the three-operand sums, copied and centred
clock gates, the record bus branch). It reached detailed routing in 95 minutes with no router
violation and no global-route overflow, and stopped in the ECO on the same error as run 2, now on
a record data flop::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_core\/u_rec_fmt\/rec_data\[1\]$_DFFE_PN0P_/Q' and net 'net25879'

With commit 4504b91 (record outputs out of the ECO's repair) the ECO was started again on the
same routed database and stopped on RSZ-0074 at another net (``_049457_``). Commit 9951c76
repaired setup by sizing and pin swaps alone, and stopped on RSZ-0074 too (``net28594``), so
the error does not come from rebuffering alone but from any repair inside incremental global
routing. The ECO then repaired before incremental routing started (commit f965821). That fourth start
crashed 2.3 minutes in, in setup repair's pin swap, which notifies a global router that has not
been set up::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

Next: repair before incremental routing with ``-skip_pin_swap``, or keep incremental routing and
catch RSZ-0074 per pass. The GDS, ``drc``, ``lvs`` and a full ``signoff run`` have not been made
from this clone.

The routed database before the ECO was judged by ``signoff run -D
layout=build/flow/route.odb --only slack,electrical,clocks,antenna,routing`` (``--out
build/signoff/route_judged`` in the clone):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (final database)
     - Run 3 (routed database, before ECO and antenna repair)
   * - Setup slack, ``func``, slow
     - -3.87 ns, 1,623 endpoints
     - -0.94 ns, 141 endpoints, -46.1 ns in all
   * - Hold slack, ``func``
     - -0.28 ns at fast, 114 endpoints
     - -0.18 ns at slow (2 endpoints), -0.09 ns at fast (15), shape bank port A addresses
   * - ``spi_miso`` output in ``shift``
     - -1.41 ns
     - -0.21 ns
   * - Slew, capacitance, fanout pins over at slow
     - 161, 20, 5
     - 28, 4, 0
   * - Record bus port registers against the mean arrival
     - 0.76 ns (0.5 allowed)
     - within the limit (item passes)
   * - Clock pins over 150 ps at typical
     - 51
     - 20 (worst 297 ps, a synchronizer of the sample-domain reset)
   * - Antenna nets
     - 14 after one round of diodes
     - 194 before any diode

The worst setup path now runs in the L2 correlator, from the fit registers' prompt tap into
the power squarer (``fit_prompt[2]`` to ``stage1_power_q[18]``); the lane accumulators no longer
appear among the worst. The ECO and the antenna stage, which follow, had not run on this database.

Run 4: third clean make signoff, through the ECO
------------------------------------------------

``make THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
fe291d3. Before its ECO stage started, the clone was brought to commit 26d0dc3, whose only flow
change is the ECO script (``eco.rst``), and before its hand-off stage to commit 4904571 (hand-off
timing model, bond pad layout for sign-off). Every database up to routing had the same SHA-256 as
that of clean run 3, and the ECO, antenna and final databases the same as those of run 3's clone
carried on with the same commits at 7 threads, so the figures below stand for both. That
clone's sign-off run was stopped by hand after its first lvs result, to free the cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - ECO
     - 129 cells sized up, 445 pin swaps, 250 hold buffers, 9 slew drivers repaired; 2,686 nets
       routed again with no router violation; 24 minutes
   * - Antenna
     - 195 nets over the ratio, then 17, 1 and 1 after three rounds of diodes; 51 minutes
   * - Final routing
     - 4,952,852 um of wire, 638,956 vias, no router violation
   * - GDS
     - stream-out, seal ring and fill in 200 s

``signoff run signoff/mashamo_met.toml -j 8 --record`` on this layout had reported the checks
below when this record was written (about 100 minutes in). ``drc``, ``goals``, ``levels``,
``faults`` and ``record`` had not reported, so the run has no
verdict yet and ``runs/signoff.csv`` was not written. ``lock`` was not applicable in the clone,
which has no locked limits beside it; in the project's own checkout the lock passes (CI).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, bench, crossings, placement, coverage, grid, parasitics,
       corners, constrained, sdc, exceptions, power, ir, macros, gatesim
     - pass
     - IR drop 0.17% on VDD and 0.15% on VSS (limit 3%); gatesim 22 of 22 items, every run on the
       synthesized and the final netlist
   * - slack
     - open
     - setup -1.04 ns in ``func`` at slow, 191 of 22,338 endpoints, -58.7 ns in all (run 3:
       -0.94 ns, 141 endpoints); ``spi_miso`` in ``shift`` -0.17 ns; hold met in every mode and
       corner (run 3: -0.18 ns)
   * - electrical
     - open
     - 1 slew pin, ``u_shape_l2`` ``A_ADDR[7]`` at 0.614 ns against 0.595 ns; no capacitance or
       fanout miss (run 3: 28 slew and 4 capacitance pins)
   * - antenna
     - open
     - 1 net, ``net5007`` on Metal4 at a scan data pin of ``u_xbar``, ratio 543 against 200
   * - clocks
     - open
     - 21 clock pins over 150 ps at typical, worst 297 ps; record bus port skew passes
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before; no opens, shorts or router markers
   * - equiv
     - fail
     - the 64 bond pads are macros only in the final netlist; every other item passes
   * - rtl
     - open
     - 3,794 of 10,983 registers differ in the random comparison, as in run 1, and the bond pads
       are macros only in the final netlist
   * - lvs
     - fail
     - the bond pad's port has no label in the pad's own layout (the macro item that failed in
       the first attempt, a pad without a layout file to compare with, passes with commit 4904571)

The ECO cleared hold and all but one electrical miss, but setup is 0.1 ns worse than on the
routed database before it. The ECO repaired setup only by sizing and pin swaps on the flow's own
timing with sign-off's parasitics, which read -1.18 ns where sign-off read -0.94 ns, and the 250
hold buffers and the rerouted nets then cost more than the sizing gained. The worst paths are
those of run 3, the correlators' prompt select into the prompt power and the estimator's lane
outputs into the crossbar write data, where the gated launch branches arrive 0.2 to 0.6 ns after
the ungated capture registers (``eco.rst``).

The project's current density check on this run's ``ir`` files passes (worst Metal4 segment at
32.7% of its limit). Commit 1715016 labels the bond pad's terminal in its layout. The GDS stage was run again with it on
the same final database in run 3's clone, and ``signoff run --only lvs,macros --out
build/signoff/lvs_check`` then passed::

   PASS  macros       19 of 19 items passed, 208 s
   PASS  lvs          24 of 24 items passed, 2085 s

Run 5: bond pads in the RTL, fourth clean make signoff stopped
---------------------------------------------------------------

Commit 2aa56e6 instantiates a bond pad in each pad wrapper, moves those instances to the places
that ``place_bondpad`` finds, and splits nets in synthesis before flops are named after them. Its
floorplan database was judged with ``signoff run --only equiv,rtl -D
layout=build/flow/floorplan.odb``, since both checks compare netlists and the floorplan already
holds the scan flops and the bond pads:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4 (final database)
     - Commit 2aa56e6 (floorplan database)
   * - equiv
     - fail: the 64 bond pads are macros only in the final netlist
     - every item passes
   * - rtl
     - 3,794 of 10,983 registers differ in the random comparison
     - every item passes, 387 of 34,113 compare points resting on 20,000 random cycles (the
       correlators' prompt power bits), 519 s

Both checks then failed only on their pending rows, which no longer covered a miss, and the rows
were removed. The bond pad's pin is now an input in its LEF, Liberty and model, because Verilator
rejects a top-level input that drives a module's inout port (``ASSIGNIN``) and the bench would not
elaborate. ``design`` and ``bench`` pass with it.

``make THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` then ran in a fresh clone of commit
2aa56e6 and was stopped during detailed routing. The floorplan check, run on a copy of its
stitched database as CI runs it, failed::

   check_floorplan: FAIL west side holds its 16 pads in order
   check_floorplan: FAIL east side holds its 16 pads in order
   check_floorplan: FAIL north side holds its 16 pads in order

``place_pads`` ordered each side by the bond pads it found on the pads' nets, which had no place
yet, and ``make signoff`` would have stopped at the same check on the final database. Commit
9c2cff2 keeps the bond pads off their nets until the pad cells are placed. The 128 pad and bond
pad places then equal those of run 4, and the floorplan check passes. The same run also showed
that the floorplan had sized the core at 1,775.7 um and the die at 2,476 um, as in run 4, against
the outline of 2,475 um recorded at the RTL freeze. Commit 39a5e90 holds the frozen core of
1,775 um. Its global route figures are in ``clock_tree.rst`` (lane sum control).

Run 6: fifth clean make signoff, to a sign-off result
-----------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
39a5e90 (bond pads in the RTL, lane sum control, pad order and frozen outline fixes), with no
commit pulled in between. The flow took 84 minutes from synthesis to the filled GDS at 12
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 2,475 um, core 1,775 um, starting utilization 53.2%; 8 chains of 1,353 to 1,358 flops,
       258 lockup latches; the floorplan check and ``signoff --early`` pass on the stitched
       database
   * - Placement repair
     - -3.30 ns after repair (run 5: -0.53 ns), on one lane multiplier; see below
   * - Global route
     - no overflow, 23.6% of the resource used; -3.77 ns with both corners
   * - ECO
     - 153 cells sized up, 396 pin swaps, 284 hold buffers, 7 slew drivers; 2,758 nets routed
       again; -2.63 to -2.29 ns on the flow's timing with sign-off's parasitics; 8 minutes
   * - Antenna
     - 197 nets over the ratio, then 14 and 0 after two rounds of diodes; 12 minutes
   * - Final routing
     - 4,925,962 um of wire, 633,936 vias, no router violation

The sign-off command's results, from ``make.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, bench, crossings, equiv, coverage, grid, parasitics,
       corners, sdc, constrained, exceptions, power, macros, ir, lvs, gatesim, mutants, rtl
     - pass
     - equiv 6 of 6 and rtl 7 of 7 items (385 of 34,115 points on random cycles); lvs 25 of 25;
       gatesim 22 of 22; mutants 27 of 30 and 17 of 20, as before
   * - antenna
     - fail, on its pending row only
     - no net over the ratio; the row is removed
   * - slack
     - open
     - setup -2.66 ns in ``func`` at slow, 131 of 22,362 endpoints, -73.6 ns in all, from
       ``lane_word`` into ``u_est_lane1`` ``high_q``; ``spi_miso`` in ``shift`` -0.19 ns; hold in
       ``shift`` -0.057 ns at slow on 3 endpoints, the FIFO's read pointer into its synchronizer
       (-0.049 ns at fast)
   * - electrical
     - open
     - 4 pins over 300 fF at slow, worst ``u_smp_if/frame_start`` at 372 fF and
       ``u_corr_l2/stage1_dump`` at 368 fF; no slew or fanout miss
   * - clocks
     - open
     - 14 of 11,111 clock pins over 150 ps at typical, worst 400 ps at ``scan_lockup_178/GATE_N``
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before
   * - drc
     - fail
     - 3 of 15 items pass, 8,402 s; see below
   * - goals
     - pass
     - 6 of 6 items
   * - record
     - fail, on its pending row only
     - 21 figures written to ``runs/signoff.csv``; the row is removed

The run ended::

   SIGNOFF FAIL mashamo_met (not signed off): 22 passed; failed: antenna, drc, record; open:
   routing, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it. ``make signoff``
then ran the project's own checks, which all passed: current density (worst Metal4 segment at
33.0% of its limit), the four-state simulation and the scan shift simulation (eight chains,
918 s).

The lane multiplier's miss comes from placement. An ``xor2_1`` and an ``o21ai_1`` of
``u_est_lane1``'s product were placed far from their loads and drove 0.11 and 0.13 pF at up to
1.9 ns of slew. That breaks no limit, so ``repair_design`` left them, and ``repair_timing`` spent
over 5,000 iterations on the path without buffering them. The other paths are within -0.83 ns
after the tree. The ECO trial of ``eco.rst`` buffers such drivers.

DRC, the failing rules (the front-end rules pass):

.. list-table::
   :header-rows: 1

   * - Rule
     - Items
     - Cause
   * - ``M2Fil.a1``, ``M3Fil.a1``, ``M4Fil.a1`` (fill width 1.0 um)
     - 2,282, 532, 306
     - the gap fill's pieces keep narrow necks after its opening by half the width
   * - ``M2Fil.b``, ``M3Fil.b``, ``M4Fil.b`` (fill space 0.42 um)
     - 1,266, 723, 593
     - gap fill pieces, and their notches, closer than the fill space
   * - ``M2.j`` (Metal2 density)
     - 1
     - the gap fill leaves Metal2 at the lower density limit
   * - ``Pad.fR_M3`` to ``Pad.fR_TM2`` (recommended metal exit length of 7 um at a pad)
     - 365, 64 bond pads on each of five layers and 109 on TopMetal2
     - the metals of the pad cells leave the bond pads' openings over less than 7 um

The fill is the project's own (``flow/gds.py``) and had not been judged by ``drc`` before, since
no earlier run reached it. The gap fill needs a width and space check on its pieces, and Metal2
more fill of its own. The bond pad's offset from its pad cell is to be set so that each metal
leaves the opening over 7 um.

Run 7: sixth clean make signoff, denser placement and the shift ECO
-------------------------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
d2f3577 (gap fill with checked pieces, bond pads over their pad strips, global placement at a
target density of 0.80, the ECO's name lookup, clock sink buffers and the new ``eco_shift``
stage). The ECO stopped on its list of near-critical registers::

   [ERROR STA-2204] get_property _58f6b68084550000_p_Instance _d0f6b68084550000_p_Instance is not an object.

The fix (fbddc12, and 174218f for the same lookup in ``eco_shift``) was pulled into the clone,
and ``make`` went on from the ECO stage, since no earlier stage's inputs had changed. The flow
took about 100 minutes of run time from synthesis to the filled GDS at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 2,475 um, core 1,775 um, starting utilization 53.2%; 8 chains of 1,353 to 1,357 flops,
       253 lockup latches
   * - Global placement
     - -1.04 ns, -45.5 ns TNS (run 6: -3.94 and -200.6)
   * - Placement repair
     - -0.35 ns, -2.2 ns TNS, 7.5 minutes (run 6: -3.30 ns, 22 minutes); -0.48 ns after detailed
       placement, led by the correlators' prompt select
   * - Global route
     - no overflow, 20.9% of the resource used (run 6: 23.6%); -1.90 ns with both corners
   * - Detailed route
     - 4,428,182 um of wire, 629,189 vias (run 6: 4,925,962 um)
   * - ECO
     - 44 clock buffers sized up, 6 clock sinks buffered, 9 slew or capacitance drivers, 25 slow
       drivers buffered, 158 cells sized up, 336 pin swaps, 318 hold buffers; 5,556 nets routed
       again; 11 minutes
   * - Shift ECO
     - one register input delayed (hold slack +0.002 ns on sign-off's parasitics); 7 minutes
   * - Antenna
     - 165 nets over the ratio, then 11, 1 and 0 after three rounds; 20 minutes
   * - Final routing
     - 4,518,117 um of wire, 639,107 vias, no router violation

The sign-off command's results, from ``make.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, bench, antenna, placement, crossings, equiv, coverage,
       parasitics, corners, constrained, exceptions, sdc, grid, macros, power, lvs, ir, gatesim,
       mutants, rtl
     - pass
     - equiv 6 of 6 and rtl 7 of 7 items (385 of 34,115 points on random cycles); lvs 25 of 25;
       gatesim 22 of 22; mutants 27 of 30 and 17 of 20, the same six survivors
   * - clocks
     - fail, on its pending row only
     - no clock pin over 150 ps at typical (run 6: 14); the row is removed
   * - slack
     - open
     - setup -2.01 ns in ``func`` at slow, 101 of 22,357 endpoints, -40.4 ns in all, from
       ``u_regs/reg_addr`` into ``u_regs/resp_data``; hold in ``shift`` -0.018 ns at fast on one
       scan enable input (``scan_en`` to ``u_est_lane0/sum_q[8]``); ``spi_miso`` and the FIFO's
       shift hold met
   * - electrical
     - open
     - 41 slew pins over at slow (worst 3.33 ns against 2.51), 10 capacitance pins (worst
       ``u_regs/reg_wdata[8]`` at 505 fF against 300)
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before
   * - drc
     - open
     - 3 of 4 items pass, 8,193 s: 863 rules and the density deck run, and only ``Pad.fR_M2`` fails, 36 items; fill rules and density pass (Metal2 38.18%)
   * - goals
     - pass
     - 6 of 6 items
   * - record
     - not applicable
     - 21 figures written to ``runs/signoff.csv`` (``--record``)

The run ended::

   SIGNOFF FAIL mashamo_met (not signed off): 23 passed; failed: clocks; open: routing, drc,
   slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no locked limits beside it. ``make signoff``
then ran the project's own checks, which all passed: current density (worst Metal4 segment of VSS
at 34.7% of its limit), the four-state simulation (no control output unknown in 10,000 cycles)
and the scan shift simulation (eight chains, 682 s). ``make`` ended with an error only because the
sign-off command did.

The worst setup paths of run 6 are gone: the lane multiplier's logic now sits beside its
registers. Setup by register group, at slow in ``func``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ns)
     - Failing
   * - ``u_regs/resp_data``
     - -2.01
     - 20
   * - ``u_corr_l2`` and ``u_corr_l5`` prompt power
     - -0.85 and -0.81
     - 26
   * - ``u_xbar/issue_word_wdata``
     - -0.79
     - 15
   * - ``u_corr_l1`` prompt power
     - -0.65
     - 13
   * - everything else
     - -0.51 to -0.03
     - 27

The register file's read path had 0.48 ns of slack on the routed database before the ECO; the
ECO's legalization moved its cells, and the router laid the nets again three to four times
heavier (``eco.rst``, the ECO's reroute). The register file's write data nets are the cause of
the electrical misses in the same way.

Run 8: seventh clean make signoff, with the prompt split and the held ECO
-------------------------------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
ea343d5 (the correlators' prompt multiply split over two cycles, bd4234e; the ECO holding every
cell that it does not change, e612234). While the flow ran, commit 512965d (the pads' Metal2
exits) was pulled into the clone; it changes only the GDS writer, whose stage had not started.
The flow took about 80 minutes from synthesis to the filled GDS at 12 threads, and the sign-off run
2 hours 8 minutes, most of it in ``drc``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 2,475 um, core 1,775 um, 53.5% starting utilization in the frozen core; 8 chains of
       1,364 and 1,365 flops, 250 lockup latches
   * - Global placement
     - -1.08 ns, -79.0 ns TNS (run 7: -1.04 and -45.5)
   * - Placement repair
     - -0.26 ns, -4.1 ns TNS, 5.4 minutes (run 7: -0.35 ns); -0.28 ns after detailed placement
       (run 7: -0.48, led by the prompt select, which has left the worst list)
   * - Global route
     - no overflow, 21.1% of the resource used; -1.48 ns with both corners (run 7: -1.90)
   * - Detailed route
     - 4,466,675 um of wire, 638,510 vias, 14 minutes
   * - ECO
     - 39 clock buffers sized up, 8 clock sinks buffered, 13 slew or capacitance drivers, 19 slow
       drivers buffered, 113 cells sized up, 272 pin swaps, 174 hold buffers; 92,034 unchanged
       cells held in place; 1,304 nets routed again (run 7: 5,556); 7.5 minutes; its own session
       read -1.03 ns before and -0.71 ns after, on sign-off's parasitics
   * - Shift ECO
     - 30 register inputs delayed, 2 paths from ports skipped; 6 minutes
   * - Antenna
     - 170 nets over the ratio, then 18, 4 and 1 after three rounds; 17 minutes. The stage ended
       with the one net left
   * - Final routing
     - 4,478,275 um of wire, 641,132 vias, no router violation
   * - GDS
     - 36 Metal2 pad exits drawn on to 7 um; 3.4 minutes

The sign-off command's results, from ``make.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, bench, equiv, crossings, coverage, parasitics,
       corners, grid, sdc, clocks, constrained, exceptions, macros, power, ir, gatesim, mutants,
       rtl, lvs, goals
     - pass
     - equiv 6 of 6 and rtl 7 of 7 items (345 of 34,313 points on random cycles); lvs 25 of 25
       with the drawn pad exits; gatesim 22 of 22; mutants with the same six survivors; power
       34.3 mW; goals 6 of 6
   * - drc
     - fail, on its pending row only
     - 3 of 4 items pass, 7,697 s: every rule of the main, extra and density decks passes,
       ``Pad.fR_M2`` included (run 7: 36 items). The row is removed
   * - slack
     - open
     - setup -0.372 ns in ``func`` at slow, 57 of 22,474 endpoints, -7.54 ns in all (run 7:
       -2.01, 101, -40.4); hold in ``shift`` -0.035 ns at fast from ``smp_data[0]`` to
       ``u_smp_if/data_in[0]``; the scan enable of run 7 met
   * - electrical
     - open
     - 2 slew pins at slow, worst ``_089206_/D`` 2.586 ns against 2.507 (run 7: 41 slew and 10
       capacitance pins); no capacitance pin over
   * - antenna
     - fail
     - 1 net: ``net36541`` on Metal3 at ``u_xbar/u_port_ref3/sram_wdata[2]`` D, cumulative ratio
       216.68 against 200, the net that the antenna stage's third round left
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before
   * - record
     - not applicable
     - 22 figures written to ``runs/signoff.csv`` (``--record``)

The run ended::

   SIGNOFF FAIL mashamo_met (not signed off): 23 passed; failed: antenna, drc; open: routing,
   slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks, which all passed: current density (worst
Metal4 segment at 34.5% of its limit), the four-state simulation (no control output unknown in
10,000 cycles) and the scan shift simulation (eight chains, 546 s). ``make`` ended with an error
only because the sign-off command did.

Setup misses at slow in ``func``, from the sign-off report's worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``u_regs/reg_addr[1]`` to ``u_regs/resp_data[15]``
     - -0.372
   * - ``u_corr_l1`` channel 0 ``fit_prompt[2]`` to ``stage1_high_q[14]``
     - -0.350
   * - ``u_est_lane0/high_q[1]`` to ``u_xbar/issue_word_wdata[11]``
     - -0.227
   * - ``u_est_update/divisor[0]`` to ``u_divider_i/remainder[11]``
     - -0.214

Diagnosis: holding the unchanged cells in place kept the register file's nets as routed (1,304
nets routed again against 5,556), which took setup from -2.01 to -0.37 ns and the electrical
misses from 51 pins to 2. The rest is what one ECO round leaves: its own session read -0.71 ns
after the round, on sign-off's parasitics of the routed database, and stopped (RSZ-0062). The
shift hold miss is a tester input path, which the shift ECO's rule left out; commit f45071e
takes in paths from the ports and from ``scan_en``. The antenna net is the one that the third
and last round left; commit f45071e runs up to six rounds. Neither change has been through a
clean run.

Run 9: eighth clean make signoff, with the ECO's second round
-------------------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
30ba126 (the shift ECO's rule for tester inputs and ``scan_en``, up to six antenna rounds,
f45071e; a second round of the ECO, shift ECO and antenna stages, 30ba126). The flow took 1 hour
56 minutes from synthesis to the filled GDS at 12 threads, and the sign-off run 2 hours 34
minutes, most of it in ``drc``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 2,475 um, core 1,775 um, 53.5% starting utilization in the frozen core; 8 chains of
       1,364 and 1,365 flops, 250 lockup latches
   * - Global placement
     - -1.08 ns, -79.0 ns TNS (as run 8)
   * - Placement repair
     - -0.26 ns, -4.1 ns TNS; -0.28 ns after detailed placement (as run 8)
   * - Global route
     - no overflow, 21.1% of the resource used; -1.48 ns with both corners
   * - Detailed route
     - 0 router violations
   * - ECO, first round
     - 39 clock buffers sized up, 8 clock sinks buffered, 13 slew or capacitance drivers, 19 slow
       drivers buffered, 113 cells sized up, 272 pin swaps, 174 hold buffers; 1,304 nets routed
       again; its session read -1.03 ns before and -0.71 ns after (as run 8)
   * - Shift ECO, first round
     - 32 register inputs delayed, ``u_smp_if/data_in[0]`` from ``smp_data[0]`` (-0.053 ns in its
       session) and a lockup latch among them
   * - Antenna, first round
     - 169 nets over the ratio, then 15, 3 and 0 after three rounds
   * - ECO, second round
     - 3 clock sinks buffered, 1 slew driver, 2 slow drivers buffered, 92 cells sized up, 324
       pin swaps, 40 hold buffers; 919 nets routed again, 0 router violations; its session read
       -0.61 ns before and -0.30 ns after
   * - Shift ECO and antenna, second round
     - no register input to delay; 3 antenna nets, none after one round
   * - Final routing
     - 4,479,582 um of wire, 641,473 vias, no router violation
   * - GDS
     - 36 Metal2 pad exits drawn on to 7 um

The sign-off command's results, from ``make.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, bench, equiv, crossings, coverage, parasitics,
       corners, grid, sdc, clocks, constrained, exceptions, macros, power, ir, gatesim, mutants,
       lvs, drc, goals
     - pass
     - drc 3 of 3 items, 9,263 s, every rule and the density deck; lvs 25 of 25; equiv 6 of 6;
       gatesim 22 of 22; mutants with the same six survivors; power 34.3 mW; goals 6 of 6
   * - slack
     - open
     - setup -0.305 ns in ``func`` at slow, 28 of 22,474 endpoints, -3.33 ns in all (run 8:
       -0.372, 57, -7.54); hold met in every mode and corner, worst +0.060 ns (run 8: -0.035 ns
       in ``shift``)
   * - electrical
     - fail, on its pending row only
     - no slew, capacitance or fanout miss (run 8: 2 slew pins). The row is removed
   * - antenna
     - fail, on its pending row only
     - no net over the ratio (run 8: 1 net). The row is removed
   * - rtl
     - fail
     - 5 of 6 items, 3,615 s: "3909 of 11050 registers' next states differ from the RTL", 248
       registers of the RTL and 68 of the final netlist without a partner (run 8: 7 of 7 items,
       3,113 s)
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before
   * - record
     - not applicable
     - 21 figures written to ``runs/signoff.csv`` (``--record``)

The run ended::

   SIGNOFF FAIL mashamo_met (not signed off): 23 passed; failed: rtl, antenna, electrical; open:
   routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks, which all passed: current density (worst
Metal4 segment at 34.5% of its limit), the four-state simulation (no control output unknown in
10,000 cycles) and the scan shift simulation (eight chains, 788 s).

The rtl failure does not follow the layout. ``signoff run --only rtl --out
build/signoff/rtl_rerun`` in the same clone, on the same netlist and layout, run alone after the
whole run, passed 7 of 7 items in 492 s (342 of 34,313 compare points on 20,000 random cycles).
The synthesized netlist is byte for byte that of run 8, whose rtl check passed, and ``equiv``
proves this run's final netlist equal to it. The same lone run on run 8's layout passed too (7 of
7, 503 s, 345 points on random cycles). The check's verdict on one layout thus changed between
the whole run and a run of its own; it stands as a pending row whose reason starts with
``tool:``, with the lone run, ``equiv`` and ``gatesim`` in its place.

Setup misses at slow in ``func``, from the sign-off timer's facts:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``u_corr_l1`` channel 0 ``fit_prompt[2]`` to ``stage1_high_q[14]``
     - -0.305
   * - ``u_corr_l1`` channel 0 ``fit_prompt[2]`` to ``stage1_high_q[13]``
     - -0.247
   * - ``u_est_lane0/low_q[1]`` to ``u_est_lane0/sum_q[34]``
     - -0.206
   * - ``u_est_lane0/high_q[1]`` to ``u_xbar/issue_word_wdata[14]``
     - -0.195

Diagnosis: the second round closed hold, the slew limits and the antenna rule, as the trial on run
8's database had shown, and setup went from -0.372 to -0.305 ns on half as many endpoints. The
register file's read path has left the list. What is left is sizing's limit: the prompt
multiply's launch register is on a gated branch that the clock tree reaches 0.8 ns after the
capture register (``eco.rst``, useful skew). Commits 279bf00 and 6b2bb8f give the ECO useful
skew for such registers; a trial of it took a second round's sign-off setup to -0.090 ns on 11
endpoints. No clean run has built it.

Run 10: ninth clean make signoff, with useful skew and the formatter's stage change
-----------------------------------------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
080bdcc (useful skew in both ECO rounds, 279bf00 and 6b2bb8f; the formatter's correction byte
formed before its stage register, 1f97b4d). The flow took 1 hour 50 minutes from synthesis to
the hand-off views at 12 threads, and the sign-off run 2 hours 15 minutes, most of it in ``drc``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 68,760 cells (run 9: 68,739)
   * - Floorplan
     - die 2,475 um, core 1,775 um, 53.5% starting utilization in the frozen core; 8 chains of
       1,361 to 1,364 flops, 255 lockup latches
   * - Placement repair and detailed placement
     - -0.22 ns, -10.96 ns TNS after detailed placement (run 9: -0.28 ns, -15.39 ns)
   * - Global route
     - no overflow, 20.85% of the resource used; -1.45 ns with both corners (run 9: -1.48 ns)
   * - ECO, first round
     - 23 clock buffers sized up, 17 slew or capacitance drivers, 21 slow drivers buffered; useful
       skew gave 43 registers 94 clock buffers (6 at the four-buffer limit); its session read
       -0.80 ns before and -0.07 ns after; 1,652 nets routed again, 0 router violations
   * - Shift ECO, first round
     - no register input to delay
   * - Antenna, first round
     - 196 nets over the ratio, then 15, 2 and 0 after three rounds
   * - ECO, second round
     - 3 slow drivers buffered; useful skew gave 5 registers 6 clock buffers; its session read
       -0.32 ns before and +0.01 ns after; 648 nets routed again, 0 router violations
   * - Shift ECO and antenna, second round
     - no register input to delay; no antenna net
   * - Final routing
     - 4,434,767 um of wire, 640,804 vias, no router violation

The sign-off command's results, from ``make.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, bench, placement, antenna, equiv, crossings, parasitics, grid,
       electrical, corners, coverage, constrained, clocks, exceptions, sdc, power, lvs, macros,
       ir, gatesim, mutants, rtl, drc, goals
     - pass
     - drc 3 of 3 items, 8,055 s; lvs 25 of 25; equiv 6 of 6; gatesim 22 of 22; rtl 7 of 7
       (3,287 s); mutants with the same six survivors; power 33.96 mW; IR drop 0.17% on VDD and
       0.14% on VSS; goals 6 of 6
   * - slack
     - open
     - setup -0.061 ns in ``func`` at slow, 2 of 22,459 endpoints, -0.11 ns in all (run 9:
       -0.305, 28, -3.33); hold met in every mode and corner, worst +0.060 ns
   * - routing
     - open, against the locked top layer
     - the 34 port nets at the bond pads, as before
   * - record
     - not applicable
     - 21 figures written to ``runs/signoff.csv`` (``--record``)

The run ended::

   SIGNOFF OPEN mashamo_met (not signed off): 26 passed; open: routing, slack; not applicable:
   lock, frozen, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks, which all passed: current density (worst
Metal4 segment at 33.3% of its limit), the four-state simulation (no control output unknown in
10,000 cycles) and the scan shift simulation (eight chains of 1,361 to 1,364 flops shift five
blocks intact, 867 s).

The ``rtl`` check passed in the whole run this time (343 of 34,283 compare points on 20,000
random cycles), on a netlist that differs from run 9's by the formatter's change. The command
noted that nothing fails under the pending row, which has been removed.

The two setup misses are lane 0's sum, from ``u_est_lane0/low_q[2]`` through the 35-bit adder
(6.3 ns of logic in about 50 cells) to ``sum_q[33]`` (-0.061 ns) and ``sum_q[32]`` (-0.050 ns).
In run 9 the same adder stood at -0.206 ns (``low_q[1]`` to ``sum_q[34]``). The second ECO
round's session read +0.01 ns for the whole design, with the kit's slower Liberty, on the
parasitics from before its reroute of 648 nets, so the reroute gave back at least 0.07 ns on
this path. The record formatter's
parity, which stood at -0.112 ns in the trial on run 9's database, is off the list. A third ECO
round, timed with sign-off's Liberty, was tried on this run's database (``eco.rst``, a third
round).

Kit Liberty: the last routed databases judged again
---------------------------------------------------

Sign-off read the standard cells from the flow scripts' platform (revision 0.1.3) up to run 10,
while the flow timed them on the kit's own Liberty (revision 0.1.4), which is about 0.23 ns
slower on the worst path (``eco.rst``, two revisions). From commit e136721 each sign-off corner
takes the kit's standard-cell Liberty of that corner (``lib`` in ``signoff/mashamo_met.toml``),
and every flow stage reads the same files. Before any rebuild, ``signoff run --only
parasitics,slack,electrical,clocks`` judged clean run 10's final database and the third ECO
round's trial database on the kit's Liberty. The timing scripts under the run's output folder
read ``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` beside the kit's pad and
SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 10, final database
     - Third round's trial database
   * - Setup, ``func``, slow
     - -0.302 ns, 127 of 22,459 endpoints, -13.35 ns in all
     - -0.250 ns, 126 endpoints, -12.71 ns in all
   * - Worst path
     - ``u_est_lane0/low_q[2]`` to ``sum_q[33]``
     - ``u_est_lane3/acc_first`` to ``sum_q[33]``
   * - Hold, worst
     - +0.050 ns
     - +0.050 ns
   * - Electrical, clocks
     - pass
     - pass

The endpoints within 0.1 ns of a miss on clean run 10's database, grouped by start and end
(from the slow corner's ``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst (ns)
     - Missing
   * - Lane sums (``low_q`` or ``acc_first`` to ``sum_q`` or ``sum_i``), lanes 0, 3, 1 and 2
     - -0.302, -0.250, -0.134, -0.026
     - 15
   * - Lane 0's product into the crossbar's write data and the next model word
     - -0.220, -0.183
     - 26
   * - Estimator update: ``word_hold2`` to ``ray_residual``, squares, divider
     - -0.218, -0.221, -0.085
     - 41
   * - Lane multipliers (``operand`` or ``lane_word`` to ``high``/``low``)
     - -0.182
     - 14
   * - Correlators' prompt products (``fit_prompt`` to ``stage1_*``)
     - -0.138
     - 29
   * - Channel enable into the L2 code generator
     - -0.070
     - 2

The second ECO round of run 10 is where most of this arises. Its session read +0.01 ns on the
kit's Liberty, on the extracted parasitics of its input, after sizing 648 nets' drivers and
receivers. Judged on its output (``eco2.odb``), sign-off reads -0.302 ns, the same as on the final
database, so the shift ECO and antenna rounds after it change nothing and the loss comes from
the reroute of those nets. On the worst path the adder's carry chain sits in two groups about
200 um apart, joined by placement buffers that drive 110 to 150 fF.

The lane adder is a ripple of about 40 ``nand2``/``nand3`` stages after synthesis. ABC maps the
whole core against one required time, so the adder keeps the depth of the deepest path of the
core. A trial that mapped the lanes, the update unit, the correlators and the CORDIC in ABC runs
of their own gave 0.1 to 0.6 ns on three of the four lane sums without wires, for 0.7% more cell
area, but the adders stayed ripples of similar depth, and the trial was not taken further.

On run 10's routed database before the ECO, the flow's placement estimates and sign-off's
extraction were compared endpoint by endpoint (slow corner, ``func``). Over the 3,546 endpoints
within 1.5 ns of a miss, extraction reads 0.10 ns better on average, but the 190 endpoints that
miss on the extraction read 0.23 ns worse there than on the estimates. Commit c624c45 therefore
repairs setup at the clock tree stage to a margin of 0.2 ns, and commit 8fbefac leaves the
record outputs out of that repair, where their 3.96 ns miss, seen only in the stage's two-corner
session, had stood as the worst endpoint through all 3,800 iterations. The same commit keeps the
three correlator banks' slot control flops apart, since synthesis had merged them into one set
that drove all three banks across the west column. Clean run 11 builds these changes.

Run 11: tenth clean make signoff, on the kit's Liberty
-----------------------------------------------------

``make THREADS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record signoff`` ran in a fresh clone of commit
c624c45, the first clean run with the kit's standard-cell Liberty in every flow stage and in
sign-off. Its changes against run 10 are those of the record above: the correlator banks' control
flops kept apart, the record outputs left out of the tree stage's setup repair, a setup margin of
0.2 ns there, and the third ECO round on the kit's Liberty. The flow took 2 hours 10 minutes from
synthesis to the hand-off views at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 68,966 cells (run 10: 68,760)
   * - Floorplan and scan
     - die 2,475 um, core 1,775 um, 53.5% starting utilization; 8 chains of 1,365 to 1,366 flops,
       268 lockup latches
   * - Placement repair and detailed placement
     - -0.34 ns, then -0.45 ns (-21.72 ns TNS) after detailed placement
   * - Clock tree
     - 492 endpoints within the 0.2 ns margin before repair, worst -0.845 ns; -0.62 ns and
       -34.00 ns TNS after it, led by the L5 correlator's prompt product and the update unit's
       divider; 909 hold buffers; 1,902,812 um2 of cells
   * - Global route
     - no overflow, 20.90% of the resource used; -1.43 ns, -366 ns TNS with both corners (run 10:
       -1.45 ns, -555 ns)
   * - ECO, first round
     - session -1.01 ns before, -0.60 ns after; useful skew gave 86 of 107 registers 220 clock
       buffers; 1,800 nets routed again
   * - ECO, second round
     - session -0.69 ns before, -0.50 ns after; all 29 registers short of setup stopped at their
       hold limit; 622 nets routed again
   * - ECO, third round
     - session -0.35 ns before and after; useful skew gave 111 of 121 registers 223 clock
       buffers; 507 nets routed again
   * - Shift ECO and antenna
     - 42 register inputs delayed in the first round, none later; antenna nets 181, then 10, 2, 1, 1
       and 0; 4 after the second round's reroute, then 0; none after the third
   * - Final routing
     - 4,427,146 um of wire, 644,017 vias, no wire or via of a signal above Metal5 (``check-final``)
