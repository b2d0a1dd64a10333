ECO on the routed database
==========================

The ECO stage (``flow/eco.tcl``) repairs the routed database on sign-off's own parasitics of it
and routes the changed nets again. Its first form stopped in both clean runs (``signoff.rst``,
runs 2 and 3). Seven trials on the routed database of clean run 3 (commit fb369f6, 4 threads,
sign-off's parasitics from ``signoff run --only parasitics``) found an order that runs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics
     - Repair
     - Incremental global routing
     - Result
   * - 1
     - sign-off's, then placement estimates
     - ``repair_design``, ``repair_timing`` without pin swaps
     - started after the repair
     - crash in ``makeBufferedNetGroute`` at the first rebuffering
   * - 2
     - placement estimates
     - ``repair_design``, ``repair_timing``
     - started after the repair
     - crash in ``GlobalRouter::addDirtyNet`` at the first pin swap
   * - 3
     - placement estimates
     - ``repair_design``, ``repair_timing``
     - started before the repair
     - ``RSZ-0074``
   * - 4
     - placement estimates
     - ``repair_timing`` without buffering or cloning
     - started before the repair
     - ``RSZ-0074``
   * - 5
     - sign-off's
     - ``repair_timing`` by sizing and pin swaps, then hold
     - started before the repair
     - repair ran; stopped by hand in routing to change the net record
   * - 6
     - sign-off's
     - as 5, with drivers sized up for slew and capacitance
     - started before the repair
     - repair ran; stopped by hand in detailed routing to free the cores for a clean run
   * - 7
     - sign-off's
     - as 6, with a buffer where no stronger size exists
     - started before the repair
     - repair ran; ended before routing, as written

The two crashes end with::

    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

and the errors read::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28594/X' and net
    'net28594' at grid (2113200, 1148400): found route to 1 pins, expected 2

On a routed database the resizer builds every buffer tree from the global router's routes, even
after ``estimate_parasitics -placement``, and the router must be running for any change of a
connection. Inside incremental global routing the routes loaded for some nets miss one of their
pins. Rebuffering is therefore left out of the ECO. Setup is repaired by sizing and pin swaps,
hold by ``repair_timing -hold``, and each slew or capacitance miss by sizing its driver up one
step or, for a cell that has no stronger size (``o21ai_1``, ``xnor2_1``), by one ``buf_4``
beside it. Sizing keeps every net, so sign-off's parasitics stay valid for it.

In trials 1 to 5 the list of changed nets left out resized cells, whose place stays the same
while their pin shapes change. The net record now includes each pin's cell, so that these
nets are routed again.

In trial 7 (flow timing with sign-off's parasitics, record outputs left out):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the repair, before routing
   * - Setup WNS, slow
     - -1.18 ns, 288 endpoints
     - -0.86 ns
   * - Hold WNS
     - -0.21 ns (shape bank port A address)
     - +0.05 ns, 250 hold buffers
   * - Cells resized, pins swapped
     -
     - 129, 445
   * - Slew and capacitance drivers repaired (pads aside)
     -
     - 9, and one delay cell left at 0.37 ns against 0.30

The after figures are the flow's own and optimistic for the five buffered nets, whose new
output nets carry no parasitics in that session. The routed result is judged by sign-off in the
clean runs of ``signoff.rst``.

Sizing alone does not reach the worst paths. The 141 setup misses of clean run 3 cluster in a few
register groups, among them the correlators' prompt select into the prompt power
(``fit_prompt`` to ``stage1_power_*``, up to -0.94 ns) and the estimator lane outputs into the
crossbar write data. In those groups the launching registers sit behind clock gates and arrive
0.2 to 0.5 ns later than the ungated capture registers (sign-off's clock arrivals at the slow
corner), so clock skew takes a large part of each miss. The tree's balance between gated and
ungated branches is the next change, and needs a new clock tree stage.

Clock slew and slow drivers, on clean run 6
-------------------------------------------

Clean run 6 (``signoff.rst``) missed setup by -2.66 ns, all of it on one lane multiplier, where
placement had left an ``xor2_1`` and an ``o21ai_1`` far from their loads. They drove 0.11 and
0.13 pF at up to 1.9 ns of slew, which breaks no limit, and neither cell has a stronger size, so
neither placement repair nor the ECO's sizing touched them. The clock check also found 14 clock
pins over 150 ps at the typical corner.

The ECO now sizes up the clock buffers whose sinks see more than 0.2 ns of slew at the slow
corner, leaving the record bus leaves alone, and puts a ``sg13g2_buf_8`` beside every driver on a
failing path whose output slew is over 0.8 ns. Clock nets count among the nets whose wires are
destroyed after a change. The trial ran ``flow/eco.tcl`` on a copy of clean run 6's routed
database and sign-off parasitics at 3 threads (23 minutes, 0 router violations), and ``signoff
run --only parasitics,slack,clocks,electrical`` judged the result before antenna repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 6, final database
     - Trial, ECO database
   * - Clock buffers sized up, slow drivers buffered
     -
     - 21, 14
   * - Setup, ``func``, slow
     - -2.66 ns, 131 endpoints, -73.6 ns in all
     - -2.04 ns, 123 endpoints, -66.0 ns in all
   * - Clock pins over 150 ps at typical
     - 14, worst 400 ps (``scan_lockup_178/GATE_N``)
     - 13, worst 390 ps (the same pin)
   * - Hold in ``shift``, slow
     - -0.057 ns, 3 endpoints
     - -0.165 ns, 4 endpoints (the FIFO's read pointer into its synchronizer)
   * - Capacitance pins over
     - 4
     - 3

The trial gains 0.6 ns of setup but does not reach the lockup latches' gate pins, whose nets are
not driven by a clock buffer, and the ECO repairs hold in ``func`` only, where the FIFO pointer
paths are crossings. Both are left for the next run, together with the placement of the lane
multiplier.

Flop drivers, clock sinks and the shift mode, on clean run 6
------------------------------------------------------------

The first trial above left three capacitance pins, all on flop outputs. The ECO looked each
driver up in the database by the timer's name, and the database keeps the escapes of the
hierarchical flop names (``u_core\/u_smp_if\/frame_start$_DFF_PN0_``), so no flop was ever sized.
It now maps instances and nets through the timer (``sta::sta_to_db_inst``). The lockup latches'
gate pins stayed slow with a stronger leaf buffer, because each latch lies some hundred um from
the leaf that clocks it. Every register or latch clock pin still over 0.16 ns of slew at the slow
corner now gets a ``sg13g2_buf_4`` of its own beside it. Slow drivers are looked for on up to 20
paths an endpoint.

The functional ECO cannot see the ``shift`` mode, where the sample FIFO's read pointers reach
their synchronizers on ``clk_core`` through the test muxes. A new stage, ``eco_shift``, reads
sign-off's parasitics of the ECO database with the shift constraints and puts a
``sg13g2_dlygate4sd3_1`` before each register data input that misses hold from another register
by less than 0.03 ns. It leaves the registers that the functional ECO lists within 1.5 ns of a
setup miss, and the scan enables and tester inputs, which sign-off times against the clock tree's
latency. A first version read the flow's own nominal extraction instead, saw 806 inputs within
0.1 ns of a miss, and its router stopped on diagonal wires (``DRT-1010``); it was not kept.

Both stages ran on a copy of clean run 6's routed database at 3 and 4 threads, and ``signoff run
--only slack,electrical,clocks`` judged each database before antenna repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 6, final database
     - ``eco`` (commit 6b3e18f, clock limit 0.2 ns)
     - then ``eco_shift``
   * - Setup, ``func``, slow
     - -2.66 ns, 131 endpoints
     - -2.04 ns, 120 endpoints
     - -2.04 ns, 120 endpoints
   * - Hold, ``shift``, slow
     - -0.057 ns, 3 endpoints
     - -0.100 ns, 4 endpoints
     - met (7 inputs delayed)
   * - ``spi_miso`` output, ``shift``
     - -0.19 ns
     - -0.21 ns
     - met
   * - Capacitance pins over
     - 4
     - 1 (``place36100/X``, 315 fF)
     - 1 (the same)
   * - Clock pins over 150 ps at typical
     - 14, worst 400 ps
     - 1, 177 ps (``u_corr_l5/stage2_negate[1]``)
     - 1, 179 ps (the same pin)

The remaining setup miss is the lane multiplier that placement spread out, which the denser
placement of ``placement.rst`` addresses. The clock slew limit of the ECO was lowered to 0.16 ns
after this trial, for the one pin left at 177 ps; that value has not run yet.

The ECO's reroute, in clean run 7
---------------------------------

Clean run 7 (``signoff.rst``) missed setup by 2.01 ns on the register file's read path
(``reg_addr`` into ``resp_data``), which had 0.48 ns of slack on the routed database before the
ECO, with sign-off's own parasitics of that database. The ECO's ``detailed_placement`` moved
the three cells of that path by 2.4 to 7.5 um to make room for new buffers, so their nets were
rerouted, and sign-off's extraction shows the new wires three to four times heavier:

.. list-table::
   :header-rows: 1

   * - Net (slow corner, pF)
     - Routed database
     - After the ECO
     - Final database
   * - ``net33192`` (``place33192``, ``sg13g2_buf_1``)
     - 0.077
     - 0.219
     - 0.226
   * - ``net33191`` (``place33191``, ``sg13g2_buf_1``)
     - 0.054
     - 0.158
     - 0.155
   * - ``_042926_`` (``_097483_``, ``sg13g2_nand4_1``)
     - 0.032
     - 0.114
     - 0.111

The register file's write data nets went the same way, ``reg_wdata[8]`` and ``[12]`` from 0.127
and 0.142 pF to 0.436 and 0.444 pF, so that sign-off finds 10 capacitance pins over the limit
(worst 505 fF) and 41 slew pins over it at the shadow registers that those nets feed. A second round of ``flow/eco.tcl`` on clean run 7's
final database and its sign-off parasitics (3 threads, 25 minutes, not kept) made it worse:
setup -2.60 ns, 23 slew and 4 capacitance pins over, and hold misses of up to -0.27 ns in both
modes from the clock buffers that it sized. The next change is to hold every unchanged cell in
place (``LOCKED``) around the ECO's legalization, so that only new and resized cells move and
fewer nets are routed again, and to find why the incremental router lays the moved nets so long.

The ECO now marks every cell that it neither added nor resized ``LOCKED`` around its
``detailed_placement``, and frees them again after it. On a copy of clean run 7's routed
database and sign-off parasitics (3 threads, 19 minutes, 0 router violations), judged by
``signoff run --only slack,electrical,clocks`` before the shift ECO and antenna repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 7, final database
     - ECO with unchanged cells held
   * - Nets routed again
     - 5,556
     - 1,778
   * - Setup, ``func``, slow
     - -2.01 ns, 101 endpoints, -40.4 ns in all
     - -0.82 ns, 59 endpoints, -25.5 ns in all, led by the prompt power of ``u_corr_l5``
   * - Slew and capacitance pins over
     - 41 and 10
     - none
   * - Clock pins over 150 ps at typical
     - none
     - none
   * - Hold
     - -0.018 ns in ``shift`` at fast, 1 endpoint
     - -0.036 ns in ``func`` at fast on 10 scan data inputs; -0.066 ns in ``shift`` at fast on
       13 scan enables
   * - ``spi_miso`` output in ``shift``
     - met
     - -0.10 ns (the shift ECO, which sizes this path, had not run)

The held placement keeps the register file's nets as routed. The small hold misses and the
``spi_miso`` output are left to the shift ECO and to a clean run, which has not been made with
this change.

A second round, on clean run 8
------------------------------

Clean run 8 (``signoff.rst``, run 8) ran the held ECO once and missed setup by 0.37 ns on 57
endpoints, with 2 slew pins, one shift hold path from ``smp_data[0]`` and one antenna net. The
ECO's own session had read -0.71 ns after its round, and stopped (RSZ-0062). A second round was
tried in a scratch copy of that run's build at commit f45071e: clean run 8's ``final.odb`` was
given to the flow as the routed database, and ``make THREADS=8 FLOW_THREADS=8 gds`` ran the
sign-off extraction, ``eco``, ``eco_shift``, ``antenna``, ``final`` and the GDS on it. Then
``signoff run --only antenna,parasitics,slack,electrical,clocks`` judged the result.

- ECO: its session read -0.61 ns before and -0.30 ns after; 3 clock sinks buffered, 1 slew
  driver, 2 slow drivers buffered, 92 cells sized up, 316 pin swaps, 47 hold buffers; 924 nets
  routed again.
- Shift ECO (the new rule): ``u_smp_if/data_in[0]`` D delayed from ``smp_data[0]`` (-0.056 ns in
  its session), and one chain head's scan input.
- Antenna: 4 nets over, none after the first round.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Clean run 8
     - After a second round
   * - Setup, ``func``, slow
     - -0.372 ns, 57 endpoints, -7.54 ns in all
     - -0.299 ns, 27 endpoints, -2.74 ns in all, led by ``u_corr_l1`` ``fit_prompt[2]`` to
       ``stage1_high_q[14]``
   * - Hold, every mode and corner
     - -0.035 ns in ``shift`` at fast
     - met, worst +0.060 ns
   * - Slew and capacitance pins over
     - 2 and 0
     - none
   * - Antenna nets
     - 1
     - none
   * - Clock checks
     - pass
     - pass

A second round pays: it closes hold, electrical and antenna, and halves the setup misses. The
flow gets a second round of stages as a result; it has not been through a clean run. The drc, lvs
and the other checks were not run on this trial's layout.

Useful skew for the last misses
-------------------------------

After the second round the misses were registers whose clock comes from the main tree or the
register tree while their data starts on a gated branch, which the clock tree reaches up to
0.8 ns later (``balance.tcl``): ``u_corr_l1`` ``fit_prompt[2]`` is clocked at 3.07 ns and
``stage1_high_q[14]`` at 2.24 ns, at sign-off's slow corner. Sizing had nothing left to give
on those paths, while the registers' own outgoing paths had 0.6 to 5.9 ns of slack.

``flow/skew.tcl``, sourced by the ECO after its setup repair, takes each register that still
misses setup in the ECO's session and puts ``sg13g2_buf_2`` cells, up to four, between its leaf
net and its clock pin, beside the register. Each buffer is judged on the timer before the next:
the chain stops when the register's setup is met, when its outgoing paths would keep less than
0.10 ns, or when hold on its functional inputs would keep less than 0.08 ns at either corner. The
scan data input is left to the ECO's hold repair and to the shift ECO. The registers of the
record formatter, the clock and reset unit, the sample interface and the SPI slave keep their
clocks, since sign-off holds the port registers near their branch's mean arrival.

Trial: the ECO stage's second round (``eco2``) at 3 threads on a copy of the second-round
trial's final database and its sign-off parasitics, judged by
``signoff run --only parasitics,slack,electrical,clocks`` on the ECO's database.

- A first version judged hold on every input, the scan data input too: it gave 25 of 81
  registers 31 buffers and stopped the rest at the scan data pin's hold slack. Sign-off setup
  went from -0.299 to -0.318 ns (43 endpoints): ``stage1_high_q[14]`` was not reached, and the
  reroute slowed other paths.
- With hold judged on the functional inputs only, 80 of 81 registers got 115 buffers and met
  setup in the session (the record formatter's ``rec_parity`` kept its clock). The ECO's hold
  repair then found the worst hold at +0.019 ns and added nothing. The session read -0.54 ns
  before and -0.18 ns after; 847 nets were routed again, with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Second-round trial
     - With useful skew
   * - Setup, ``func``, slow
     - -0.299 ns, 27 endpoints, -2.74 ns in all
     - -0.091 ns, 24 endpoints, -0.97 ns in all
   * - Worst path
     - ``fit_prompt[2]`` to ``stage1_high_q[14]``
     - ``u_rec_fmt`` ``stage_b[3]`` to ``rec_parity`` (-0.091 ns), then the update unit's
       divider (``divisor[0]`` to ``u_divider_i`` ``remainder[12]``, -0.078 ns)
   * - Hold, worst
     - +0.060 ns
     - +0.060 ns
   * - Clock checks
     - pass
     - pass

The trial then ran ``eco_shift2``, ``antenna2`` and ``final`` on that database (``eco_shift2``
on sign-off's parasitics of it), and ``signoff run --only antenna,parasitics,slack,electrical,clocks``
on the final database: setup the same (-0.091 ns, 24 endpoints), hold met (+0.060 ns), no slew,
capacitance or antenna misses, the clock checks passing. The shift ECO found no register input
to delay, so the delayed clocks made no shift hold miss. drc and lvs were not run on this trial.

The divider's paths did not miss before this round. The same path, cell for cell, is 0.20 ns
slower after it: the delays grow by 5 to 45 ps a stage from ``_102744_`` on, which is the wire
of nets that the detailed router laid again around the new cells. The round's sizing and skew
were judged on the parasitics from before that reroute. ``rec_parity`` is a port register and
keeps its clock.

The skew now seeks the setup repair's own margin of 0.05 ns instead of 0. The same trial, from
the same database, with that margin: 80 registers got 148 buffers (78 reached the margin, one
the four-buffer limit, one its outgoing paths' margin), the session read -0.18 ns after, 886
nets were routed again, and sign-off read setup at -0.090 ns on 11 endpoints (-0.44 ns in all):
``rec_parity`` (-0.090 ns), seven of the divider's registers (-0.063 ns and less) and two of
``u_corr_l1``'s ``stage1_low_i`` (-0.033 ns and less). Hold stayed at +0.060 ns, with no slew or
capacitance miss and the clock checks passing. The later stages were not run on this version.

Two revisions of the standard-cell Liberty
------------------------------------------

On the same database and the same sign-off parasitics, the ECO's session reads the worst setup
path at -0.54 ns and sign-off at -0.30 ns. The clock paths agree to a few ps; the data path is
0.23 ns slower in the session, and its loads are up to 7% heavier (``fit_prompt[2]`` Q: 81 fF
against 75.5 fF). The flow reads the standard cells' Liberty from the kit
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), while sign-off's timing scripts read the copy
in the flow scripts' IHP SG13G2 platform (revision 0.1.3). The two differ in 1,820 table rows
and in the input pin capacitance ranges that revision 0.1.4 adds. The flow keeps the kit's
revision, so its stages repair against the slower of the two, and its session lists about five
times as many failing endpoints as sign-off.

Both rounds with useful skew, on clean run 9's routed database
---------------------------------------------------------------

A scratch clone of commit 6b2bb8f was given clean run 9's build folder (its routed database and
sign-off parasitics of it), and ``make FLOW_THREADS=3 gds`` ran from the ECO stage on; the stage
hashes kept every earlier stage. ``signoff run --only parasitics,slack,electrical,clocks`` judged
the databases after each round.

- First round: after sizing, 52 registers missed setup in the ECO's session; 51 got 120 clock
  buffers (43 reached the margin, 8 the four-buffer limit; the record formatter's
  ``rec_parity`` kept its clock). The session read -1.03 ns before and -0.36 ns after; 1,464 nets
  were routed again. The shift ECO delayed 32 register inputs; antenna repair went from 170 nets
  to 17, 5, 1 and 0 in four rounds. Sign-off on the antenna-repaired database: setup -0.510 ns
  on 28 endpoints (-3.55 ns in all), led by the register file's read path (``reg_addr[1]`` to
  ``resp_data[15]``), which the reroute had slowed; 6 slew pins at slow; hold +0.040 ns.
- Second round: 9 registers missed setup after sizing; 8 got 9 clock buffers. The session read
  -0.63 ns before and -0.12 ns after; 813 nets were routed again. Sign-off on this database:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Clean run 9, final database
     - Both rounds with useful skew, second-round ECO database
   * - Setup, ``func``, slow
     - -0.305 ns, 28 endpoints, -3.33 ns in all
     - -0.112 ns, 2 endpoints, -0.117 ns in all: ``u_rec_fmt`` ``stage_b[3]`` to
       ``rec_parity`` (-0.112 ns) and ``u_divider_i`` ``remainder[6]`` (-0.005 ns)
   * - Hold, worst
     - +0.060 ns
     - +0.060 ns
   * - Slew and capacitance pins over
     - none
     - none
   * - Clock checks
     - pass
     - pass

The second round's shift ECO, antenna repair, final stage and GDS were still running at 3 threads
when these records were written, and nothing after the second ECO database is judged here.
``rec_parity`` is now the one path of weight left: the formatter scales a 16-bit L5 field by ten,
adds it byte by byte with a carry and takes the parity of the byte in one cycle (6.3 ns of
logic), and its register drives a port, so it keeps its clock. Commit 1f97b4d changes the RTL
for it: the correction operand (the scaling by ten, the addend, the byte select and the
inversion) is formed from the stage's inputs before the stage register, so the launch cycle
keeps only the 8-bit add and the parity. The bench and coverage pass on it, and the mutant draw
keeps the same six survivors (``mutants.rst``).

A third round
-------------

Clean run 10 (``signoff.rst``, run 10) built useful skew into both rounds and left setup at
-0.061 ns on two endpoints, lane 0's ``sum_q[33]`` and ``sum_q[32]``. The second round's session
had read +0.01 ns, with the kit's Liberty, before its reroute of 648 nets. A third round of the
ECO, shift ECO and antenna stages (``flow/eco3.tcl``, ``eco_shift3.tcl``, ``antenna3.tcl``)
runs on the second round's result. Its sessions read the standard-cell Liberty that sign-off
reads (revision 0.1.3), so the round sees the same misses as sign-off and changes only those.

Trial: a scratch clone of commit 562e524 took clean run 10's build folder, the stage hashes up to
``antenna2`` were renewed by hand (the change to ``views.tcl`` leaves those stages reading the
kit's Liberty as before), and ``make FLOW_THREADS=3 final gds handoff check-final`` ran the third
round. The third round's session read -0.06 ns before any change, as sign-off did.

- With pin swaps, as in the first two rounds: setup repair made six pin swaps on the adder, and
  the session read +0.051 ns; 12 nets were routed again. Sign-off then read -0.009 ns on
  ``sum_q[33]``, so the swaps gave 0.05 ns of the 0.11 ns that the session had counted on.
- Sizing only (commit 3b13164): sizing changed two cells without gain, and useful skew gave
  ``sum_q[33]`` two clock buffers (0.229 ns later) and ``sum_q[32]`` one (0.128 ns later). The
  session read +0.03 ns; 10 nets were routed again. The shift ECO found no register input to
  delay, and antenna repair no net over the ratio.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Clean run 10, final database
     - Third round, sizing only
   * - Setup, ``func``, slow
     - -0.061 ns, 2 endpoints, -0.11 ns in all
     - +0.017 ns (``u_est_lane0/sum_q[31]``), no endpoint missing
   * - Hold, worst
     - +0.060 ns
     - +0.060 ns
   * - Slew, capacitance and fanout
     - none over
     - none over

These figures come from ``signoff run`` with ``--only`` on the trial's final database:
``structure``, ``placement``, ``antenna``, ``equiv``, ``parasitics``, ``electrical``, ``slack``
and ``corners`` passed, apart from the pending slack row, which nothing fails under. A whole
sign-off run of the same database at 11 threads then passed every check that it finished:
design, size, structure, placement, bench, antenna, crossings, grid, parasitics, electrical,
corners, equiv, coverage, constrained, clocks, exceptions, sdc, power, ir (0.17% on VDD, 0.14%
on VSS), macros, lvs (25 of 25), gatesim (22 of 22), rtl (7 of 7) and mutants; slack failed only
on its stale pending row, and routing stayed open on the bond pads. The run was stopped 65
minutes in, while its ``drc`` decks were running, so DRC, ``goals`` and ``record`` were not
judged on the trial's layout. No clean run has built the third round yet.

Resizes that legalization moves far
-----------------------------------

In clean run 10's second round the session read +0.01 ns on the kit's Liberty, and sign-off on
the round's output read -0.302 ns. Of the 50 cells that the round resized, 34 kept their place, 11
moved under 5 um, 3 moved 5 to 20 um, and 2 moved further: ``u_est_lane0/high_q[0]`` (to
``sdfrbpq_2``) by 107 um and ``place37711`` (to ``buf_16``) by 50 um, both on lane 0's worst
paths. Legalization held every unchanged cell in place, so a larger cell that no longer fitted
went to the nearest free sites, while the session still timed it on the wires of its old place.

Commit 6fe5549 legalizes right after setup repair in each round and undoes each setup resize that
moved over 10 um, then legalizes again before useful skew. Trial: a scratch clone took clean
run 11's build up to its routed database and sign-off parasitics, and ``make FLOW_THREADS=3 eco``
ran the first round alone. It undid 6 resizes (12.9 to 44.5 um), and its session read -0.71 ns
after skew against the clean run's -0.60 ns. ``signoff run --only parasitics,slack`` on both
results:

.. list-table::
   :header-rows: 1

   * - Sign-off figure after the first round
     - Clean run 11
     - Trial with the undo
   * - Setup, ``func``, slow
     - -0.675 ns, 163 endpoints, -39.50 ns in all
     - -0.667 ns, 154 endpoints, -39.07 ns in all

The gain is small in the first round, where the far moves are few, and the session's figure is
now closer to what sign-off reads. No clean run has built it yet.

Useful skew bounded over the rounds
-----------------------------------

Clean run 18 ended its sign-off with misses that the skew made: hold at -0.826 ns (slow) and
-0.327 ns (fast) from ``next_model[15]`` to ``ray_residual[1]``, clock pin slew at 180.69 ps on
three ``ray_residual`` pins, and port skew in ``shift`` at 2.73 ns against 1.2 on 23 port
registers. Each of the three rounds gave the ``ray_residual`` registers up to four
``eco_skew_buf`` cells without counting the ones already there, so their clock passed twelve.
Each step also judged hold on both corners at once against the fast corner's step, which is
the smaller one.

``flow/skew.tcl`` now counts the ``eco_skew_buf`` cells between the tree and each clock pin and
stops at four in all, judges hold at the slow and the fast corner apart, each against its own
step, and stops a register whose latest clock arrival would come more than 0.9 ns after the mean
of the core clock's registers at slow. The last bound stands for sign-off's port skew in
``shift``: there ``scan_en`` is a timed tester input that reaches every scan flop, so sign-off
takes 13,336 of the 13,574 clock pins as port registers, and none can be kept out of the skew.
The clock pin slew cannot be judged in the session, since a new buffer's nets have no
parasitics until they are routed. It is left to the next round's clock driver sizing.

The capacitance miss has the same root as clean run 19's first-round one. The ECO upsized
``fit_tap_offset[8]`` (389.6 fF on its own net), whose scan input hangs on the net of
``fit_tap_offset[24]``. That net went from 236.5 fF to 416 fF in sign-off's extraction when the
router laid it again, which the ECO cannot see, since it times each changed net on its old wires. The shift ECO
reads sign-off's parasitics of the functional ECO's database, so it now sizes up the drivers
over a slew or capacitance limit there (``flow/limits.tcl``, shared with the ECO). A check of
the changed nets on their new global routes was tried and dropped: it read 196 fF for that net.

Trial: a clone took clean run 19's build up to its routed database and sign-off parasitics, and
``make FLOW_THREADS=4 build/flow/eco.odb`` ran the first round alone (75 minutes). ``signoff run
--only parasitics,slack,clocks,electrical`` judged its database. Clean run 19's figures come from
sign-off's timing sessions of its own first-round database, read by the same rules.

.. code-block:: text

   skew: 409 registers were short of the margin; 345 got 760 clock buffers, 46 were left alone
   skew: 84 registers stopped at: buffer limit
   skew: 2 registers stopped at: port skew

Only ``correction_q[15]`` and ``correction_q[17]``, already 0.69 ns late, took fewer buffers than
in clean run 19 (two each, for three and four), and their session slack fell by 0.09 and 0.18 ns.
Clean run 19's one slow hold miss after the round, ``search_amp_q[15]`` to ``correction_q[17]``
at -0.117 ns, is gone.

.. list-table::
   :header-rows: 1

   * - Sign-off figure after the first round
     - Clean run 19
     - Trial
   * - Setup, ``func``, slow
     - -1.151 ns, 507 endpoints, -127.8 ns in all
     - -1.153 ns, 596 endpoints, -130.9 ns in all
   * - Hold, ``func``, slow
     - -0.117 ns, 1 endpoint
     - -0.204 ns, 22 endpoints
   * - Hold, ``func``, fast
     - -0.111 ns, 7 endpoints
     - -0.088 ns, 14 endpoints
   * - Clock pin slew, typical
     - 156.9 ps, 2 pins
     - 312.7 ps, 3 pins
   * - Port skew, ``shift``, slow
     - 1.236 ns at most, on any register
     - 1.585 ns, 34 of 13,336 port registers
   * - Capacitance
     - 422.1 fF, 3 pins
     - 390.7 fF, 3 pins

The trial's new misses are the router's, not the skew's. Its detailed routing at four threads
laid two clock nets that the ECO had changed with far more wire than clean run 19's at eight:
lane 2's gated clock ``lane_clk`` (0.138 to 0.206 pF in sign-off's file) and the sample clock's
leaf ``clknet_5_16__leaf_u_core/smp_clk`` (0.179 to 0.248 pF). The first put 369 of lane 2's
clock pins 0.486 ns later, which makes 20 of the 22 hold misses (``amplitude_q`` into lane 2's
``word``) and the port skew (``u_est_lane2/low_q[23]`` at 4.558 ns, mean 2.973). The second
drives the slew pin, ``u_smp_req_sync/meta``. Neither is judged before sign-off, and the shift
ECO sizes signal nets only.

``make FLOW_THREADS=4 build/flow/eco_shift.odb`` then ran on that database, with the judging run
above as its sign-off parasitics. It sized up four drivers (the three ``fit_tap_offset`` flops and
one on a slew miss), delayed 69 register inputs for shift hold, and routed with 0 violations. Its
database was not judged, and antenna and the second and third rounds were not run, so the bound's
effect on rounds that stack skew is still unmeasured on a layout.
