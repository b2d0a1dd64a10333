Mutants
=======

The mutant check of the installed ``signoff`` (1.6d) drew, on the unchanged RTL, a different set
from the one recorded below. On the bench of commit fe291d3 it caught 25 of 30 over all modules (83.3%, 26 needed), and CI failed on
it. The new survivors were mutant 10 (a reference bank port's ``read_probe`` loses its reset) and
mutant 17 (the crossbar's ``pending[1]`` inverted, which only keeps the bank clocks running).

The repairs after release 1.1 (least-squares score, first mark after a core reset, lowered
``MARK_TIMEOUT``, sample-domain reset) moved the draw. On commit 4c519f8 (eleven bench runs, six
score dividers) ``signoff run signoff/mashamo_met.toml -j 6 --only
lock,design,bench,coverage,mutants`` passed::

   PASS  mutants      3 of 3 items passed, 917 s

with 26 of 30 caught over all modules and 17 of 20 in control logic. Survivors 8, 19, 22, 90,
102 and 110 are the six explained in the table below under their earlier numbers (7, 18, 21, 90,
102 and 110). Survivor 20 was new::

   survivor 20 (all): rtl/est_divider.sv:76: 'bits > 17'd32768' stuck at 0 in 'overflow || bits > 17'd32768', in the logic of u_core.u_est_update.u_divider_i.quotient

It keeps a negative amplitude between -131,071 and -32,769 from saturating, and with the new
score no record of the bench had such an amplitude. The ``los`` run now has a fourth epoch whose
tap offsets read only the low end of the reference table, so that every candidate scores 0, the
delay is pinned, and both L1 amplitudes come to about -56,000 before saturation (commit 8cb7648).
On a copy of the RTL with the mutant the run fails on the record bytes::

   BENCH FAIL at 3914183.033 ns: record of epoch 3 byte 20 is 0xfb, expected 0x0c
   BENCH FAIL at 3914183.033 ns: record of epoch 3 byte 21 is 0x2b, expected 0x95
   [  3914.183 us] record of epoch 3: 80 bytes, 7 differ from the model

The same command at ``-j 3`` on commit 06bcd91 (twelve runs, seven score dividers) drew the same
mutants and passed with survivor 20 caught, 27 of 30 and 17 of 20, the six survivors of the table
below remaining::

   PASS  mutants      3 of 3 items passed, 1585 s

On commit a1168d9, which registers the selected score, the same command passed with 26 of 30 and
17 of 20 (1,732 s). The draw is the same, but mutant 18 (the crossbar's ``pending[1]`` inverted,
which only keeps the bank clocks running) now stands as a survivor: the tool's check for a change
seen only at a RAM's idle pins, which set it aside before, did not decide it this time. It is the
earlier mutant 17 of this record, and it is listed as a miss with the others::

   survivor 18 (all): rtl/xbar.sv:241: u_core.u_xbar.pending[1] inverted (Yosys's $aldff, pin Q, bit 1 of 4)

The ``host`` run now checks the crossbar latency probe across resets (commit e68742c). It reads
all eight banks as the first crossbar accesses after power-up, gives ``rst_n`` a 100 ns pulse and
reads banks 0 to 2 again, and the number of reads measured must equal that after power-up. It
then asserts ``rst_n`` in each of the 13 core cycles after the last address bit of a read of bank
3, and after each pulse the reads of banks 0 to 2 must again be measured as after a plain reset,
each with the specification's latency of 5 cycles. The run grows by 266 us of simulated time. On
a copy of the RTL in which bank 3's ``read_probe`` keeps its value through reset, both checks
fail::

   BENCH FAIL at 152700.000 ns: banks 0 to 2 after rst_n: 3 reads measured, expected 2 as after power-up
   BENCH FAIL at 303461.075 ns: banks 0 to 2 after rst_n in cycle 8 of a read: 2 reads measured, expected 3

``signoff run signoff/mashamo_met.toml -j 6 --only lock,design,bench,coverage,mutants`` on commit
4904571 then passed::

   PASS  mutants      3 of 3 items passed, 1191 s

with 27 of 30 caught over all modules and 17 of 20 in control logic. Mutant 10 is caught in the
``host`` run. Mutant 17 is now set aside by the tool, as a change seen only in scan mode or at a
RAM's idle pins, and redrawn. The survivors are 7, 18 and 21 over all modules, and 90, 102 and
110 in control logic, each explained in the table below.

Commit 2aa56e6 adds a bond pad to each pad wrapper and changes no logic. The same command at
``-j 4`` drew the same survivors and passed (27 of 30 and 17 of 20)::

   PASS  mutants      3 of 3 items passed, 1060 s

The lane change of commit 1f7f687 also kept the draw and its survivors (``-j 3``, 1149 s, 27 of 30
and 17 of 20). So did the formatter's stage change of commit 1f97b4d (``-j 4``, 1056 s, the same
six survivors, with bench 16 of 16 and coverage 3 of 3)::

   PASS  mutants      3 of 3 items passed, 1056 s

The projected search of commit 1ba2036 moved the draw by one place. ``signoff run
signoff/mashamo_met.toml -j 6 --only lock,design,bench,coverage,mutants`` (``make THREADS=6
mutants``, twelve bench runs, beside a layout run at 8 threads) passed with 26 of 30 over all
modules and 17 of 20 in control logic::

   PASS  coverage     3 of 3 items passed, 145 s
   PASS  bench        17 of 17 items passed, 150 s
   PASS  mutants      3 of 3 items passed, 1352 s

The survivors are the same seven mutants: 9, 18, 19 and 22 over all modules are the table's 7,
the crossbar's ``pending[1]`` above, and the table's 18 and 21, and 90, 102 and 110 in control
logic are as before. The bar of 26 of 30 is met with none to spare.

The same command on commit 621ba20, after three timing changes that keep every cycle, passed in
1,352 s with 27 of 30 and 17 of 20: mutant 18 (``pending[1]``) did not survive this time, and
the other six survivors are those above.

Earlier draw
------------

``signoff run signoff/mashamo_met.toml --only lock,design,bench,coverage,mutants`` on the RTL of
commit 10155fa with the bench of the commit that adds this record. Bench, coverage (99.6% of
lines, 99.2% of branches) and both mutant bars pass::

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The mutant check as a whole still reports a failure, because the pending row for the mutant
check no longer covers a miss::

   fail pending/*: nothing fails under the pending row mashamo_met:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - All modules (85% needed)
     - Control logic (70% needed)
   * - Commit 4fd2ffd
     - 4fd2ffd
     - 20 of 30
     - 16 of 20
   * - Commit 2bba277
     - 89957a1
     - 23 of 30
     - 16 of 20
   * - Commit 029e52f
     - d649528
     - 24 of 30
     - 16 of 20
   * - Commit 029e52f
     - 0e89692
     - 24 of 30
     - 16 of 20
   * - This commit
     - 10155fa
     - 26 of 30
     - 17 of 20

Exact fit length
----------------

Mutants 6 and 97 (``est_seq`` fit end and fit start conditions stuck at 1) only shorten the fit
that ``FIT_CYCLES`` measures. Mutant 6 takes 5 cycles off every fit and mutant 97 takes 120. The
bench held that figure to the budget of the specification's section The fit, an upper bound, so
both survived. The fit length is now given exactly. With R reflections (``REFL_COUNT``, a stored 3
counted as 2) and the windows after rounding and clamping, a fit takes

   152 + 724 (1 + R) + 6 (``W1_LOS`` + 3 ``WN``) + 6 R (``W1_REFL`` + 3 ``WN``)

cycles. A skipped reflection takes no cycles. The constants come from fit lengths read from
``FIT_CYCLES`` in a scratch bench, one fit at a time, over 26 window settings. These cover every
``REFL_COUNT`` from 0 to 3, windows below, between and above the rounding steps and clamps, window
starts inside and outside the reference table, and random samples with and without the workload
reference loaded. Every fit matched, as did the workload's three fits, the fits during host memory
requests (3,956 cycles in the ``host`` run), and every fit read from a build of the RTL with
``NUM_SAT`` set to 3, whose channels fit back to back. The per-step figure is 181 cycles against
the 186 of the specification's budget table, and the fixed part 152 against its 130. Only the
totals can be seen at the ports, so the split between the phases of a ray step was not measured.

The ``workload`` run now expects its longest fit to equal the longest that the formula gives for
the windows of its set-up and update, and the ``fit`` run does the same after each epoch of fits.
The ``fit`` run reads ``FIT_CYCLES`` after its first epoch of fits and clears it, and channel 0
changes to no reflection and unaligned windows for the second, so that the zero, one and two
reflection cases are each measured once with one satellite. Against the RTL with either mutant put
in by hand, both runs fail::

   BENCH FAIL at 1383872.562 ns: largest windows: longest fit 5295 cycles, expected exactly 5300 from the windows
   BENCH FAIL at 6433931.593 ns: longest fit 4604 cycles, expected exactly 4724 from the windows

The first line is mutant 6, the second mutant 97. The mutant check caught both in the ``fit`` run.

Earlier checks
--------------

Three checks were added before this one.

A new run, ``test_mode``, follows the specification's Test mode section. With ``rst_n`` low it
raises ``test_mode`` and keeps ``scan_en`` low. With ``spi_cs_n`` held high it then shifts a
two-word memory write into ``spi_mosi`` at one bit a ``clk_core`` cycle from the release of
``rst_n``, and cuts the third word with ``rst_n``. During the frame ``spi_miso``, ``rec_valid``
and ``rec_epoch_irq`` must stay low and ``clk_rec`` must toggle at every core edge. After test
mode is left under ``rst_n``, every register must read its reset value, the two words must read
back in functional mode and the cut word must keep its old contents. ``rec_data`` and
``rec_parity`` are never judged in test mode, because the layout netlist puts the scan chain ends
on ``rec_data``. It caught mutant 26 (the SPI clock mux's test input stuck at 1)::

   BENCH FAIL at 221532.175 ns: first word written in test mode:   memory 0x240 reads 0xffff9ab9, expected 0x00006546

The ``host`` run now reads all eight banks twice after ``MONITOR_CLEAR``. The design review makes
the latency probe take the banks round-robin, so at least 8 of the 16 reads must be measured.
On the RTL of commit d649528 this caught mutant 18, which stops the probe at bank 4::

   BENCH FAIL at 959250.000 ns: reads of every bank in turn: 2 reads measured, expected at least 8

Commit 0e89692 gave the bank ports their own clock gates, and the draw no longer holds that
mutant.

The ``resets`` run now resets the core datapath during a fit. After ``CTRL.CORE_RST`` has
cleared, ``STATUS`` must show the estimator, dump and record idle, and ``EPOCH`` must read 0xFFFF
with the settings epoch kept (the specification's Resets table and the interface description's
table of requests that meet). It caught no mutant. Written without the reset bit, it fails as it
should (``STATUS`` 0x1a, ``EPOCH`` 0x00020004).

One-line faults outside the draw
--------------------------------

Two one-line faults outside the tool's draw passed every bench run:

.. list-table::
   :header-rows: 1

   * - Fault
     - What it changes
     - Test that now fails on it
   * - ``rtl/rec_fmt.sv``: ``record_done = sending || rec_phase && last_byte``
     - ``FLAGS.RECORD_DONE`` sets in the first cycle of the record, not with its last byte. The
       ``settings`` run only looked at ``rec_epoch_irq`` once the record had ended
     - ``settings`` run: the interrupt must rise once, at the ``clk_rec`` falling edge two core
       periods after the last byte went out, as the interface description states
   * - ``rtl/est_seq.sv``: the line of sight takes ``best_offset[7 * band +: 6]``
     - The line of sight loses the offset's seventh bit. No bench window put the best candidate
       past offset 63 (the workload's first window is 64 wide)
     - ``los_wide`` test in the ``fit`` run (``tests/cases/los_wide_window``): the widest first
       window, with the true delays 75 to 77 candidates in

On a copy of the RTL with each fault, ``signoff run signoff/mashamo_met.toml -j 4 --only
design,bench`` failed on the new checks alone::

   fail run/test=settings,seed=8: BENCH FAIL at 3991076.553 ns: rec_epoch_irq rose -156.00 core
   periods after the record's last byte went out, expected 2

   fail run/test=fit,los_wide,seed=10: BENCH FAIL at 4886814.973 ns: record of epoch 0, L1: delay
   -47 against a true -1.00, corrected code 46.00 steps off

and on the unchanged RTL the same command passed 17 of 17 items. The ``fit`` run grew from 4 s to
13 s of wall time, most of it the reference load of the new case.

Survivors
---------

Each survivor is listed as a miss.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 7
     - ``fifo_overflow_set`` loses its reset
     - It runs on the free-running core clock and its inputs reset with it, so it holds 0 from
       the first edge of any reset. It differs only for an overflow found in the very cycle in
       which a reset starts, which the specification leaves open and a test cannot aim at.
   * - 10
     - A reference bank port's ``read_probe`` loses its reset
     - Its clock is gated off in reset, so a stale 1 returns a false probe in the first crossbar
       cycle after the reset. That only moves the probe on by one bank before any measurement
       runs, and no rule says on which bank the probe starts after a reset.
   * - 18
     - A FIFO write-pointer synchronizer's first flop loses its reset
     - It runs on the free-running core clock. Every reset of the read side clears the write
       pointer at once and lasts at least two core cycles, so the flop is 0 before release.
   * - 21
     - ``scan_en`` pad stuck at 0
     - In the RTL ``scan_en`` only reaches the clock gates' test enables. With ``scan_en`` high
       the layout netlist shifts its chains, and the same bench must pass there, so no bench
       run can raise it. Only the scan shift simulation can see it.
   * - 90
     - ``reflection`` loses its reset
     - It is written in the set-up cycle of every ray step, before anything reads it.
   * - 102, 110
     - ``clk_rst`` core reset counter loses its reset, core-reset run flag held at 1
     - Both change only how long the core datapath reset lasts. Mutant 110 turns the 8-cycle
       hold into single-cycle pulses over 13 to 15 cycles, and mutant 102 shortens the first
       hold after ``rst_n`` to 1 to 8 cycles. Every flop behind the reset bit is reset
       asynchronously, so the state after the reset is the same and only its end moves, by at
       most 7 cycles. ``CTRL.CORE_RST`` can be read only microseconds after the write, and no
       rule says by which cycle the first mark after the reset is accepted.

The draw differs from that of commit 029e52f in one place. Its mutant 29 (a record data pad's scan
chain end stuck at 0) is no longer drawn, because the sign-off configuration keeps the scan output
wrapper out of the draw. Its place goes to mutant 16 (``rec_data_core[6]`` stuck at 1 at the
wrapper's input), which the ``test_mode`` run catches. Every other mutant has the verdict it had
before, apart from 6 and 97. The mutant check was not run with the earlier bench on this draw, so
its 25 of 30 and 16 of 20 follow from those verdicts and were not measured.

The eleven runs simulate the same time as before, because the new reads fall inside epochs that the
runs already wait through. Their wall time follows the machine's load. It was 66 s for the new
bench and 78 s for the earlier one in two bench-only runs, and 86 s in the mutant check, which took
30 minutes. Every figure is over the 40 s that ``signoff`` advises. Gate-level simulation was not
run, so neither the ``test_mode`` run nor the new checks are yet checked on the netlists.
