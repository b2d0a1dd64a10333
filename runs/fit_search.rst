The projected search
====================

The least-squares score of the four repairs after release 1.1 divided each candidate's power by
its own reference energy and scored every ray on its own residual. On one clean reflection 12 to
22 grid steps out it reported the excess delay at the end of its window. In the first iteration
the line of sight's amplitude takes up the part of the reflection that lies along it, and the
candidates whose reference reaches only the late taps then remove the most residual energy per
unit of their own energy.

Each search now takes one other ray's reference out of both the residual and the candidates, so
that its score is the energy that the candidate removes with the other ray's amplitude fitted
again beside it (specification, "The fit"). The runs below are of the reference model, which the
RTL matches byte for byte on every record of the bench. ``model/fit_accuracy.py`` draws 400
noise-free shapes of each kind, with taps 8 grid steps apart, ``WN`` 8 and the ideal triangle in
every band.

.. list-table:: Share of cases within 3 steps (excess delay) and 2 steps (line of sight, worst band)
   :header-rows: 1

   * - Model
     - One reflection, random phase
     - In phase or antiphase
     - Two reflections
   * - Release 1.1, power alone
     - 29.8%, 26.0%
     - 15.5%, 16.2%
     - 0.0%, 29.0%
   * - Power over own energy (commit 12cf203)
     - 0.2%, 8.5%
     - 2.5%, 0.0%
     - 0.0%, 12.5%
   * - Other ray projected out
     - 88.2%, 98.0%
     - 32.0%, 86.8%
     - 19.5%, 90.8%
   * - and a window moved on past the edge it ended on
     - 96.5%, 96.2%
     - 83.2%, 89.5%
     - 23.5%, 96.5%
   * - and the reflection's window following its absolute delay (kept)
     - 97.2%, 98.2%
     - 92.0%, 95.0%
     - 24.0%, 95.8%

The two window rules came from the traces of the bench case's misses. In signal 4 the first
line-of-sight search landed 11 steps early, the reflection search ended on its window's top
(35), and the tracking windows, 8 candidates each, walked both back by at most 4 steps an
iteration: the line of sight ended at 1 against 3.25, and the excess delay at 25 against 17.3.
The line of sight's search takes the reflection out at its absolute delay, so the reflection's
next window is now centred there, and a search that ends on an edge moves the next window on
past it.

The bench case ``refl_one`` (eight signals, 2-bit samples, 9,000 samples an epoch) is noisy for
rays this close: 9,000 samples hold 205 chips, so the sampled shapes are not quite the ideal
triangle. Over 50 draws of its noise and of the L2 register's start state, a two-ray
least-squares fit on the grid met both bounds on all eight signals in 15 draws and the model in
9 (7 of them the same). With the first draw that the generator used, the least-squares fit
itself missed on three signals, so the case could not tell a fault of the fit from a fault of the
data. The generator now takes the first draw whose least-squares fit has a margin (1.5 and 2
steps) and checks that margin. On it the model meets the bounds on every signal (worst 1.75 and
1.7 steps).

A placement of this RTL's first version (``runs/signoff.rst``, attempt 7) missed setup by 4.46 ns
on the other ray's amplitude, 3.48 ns on the ratio and 2.31 ns on the search word's correction,
each a 16 to 19-bit product formed in one cycle. Each product is now split by byte over two
cycles, as the lanes' are, and the divisor takes the other ray's term as the divider starts, so
no latency was added. Not run: a bench case with shapes near full scale (review row P1).

L5 left out of the excess delay
===============================

The projected search placed one clean reflection well when every band's line of sight lay on a
grid step. Real signals do not keep to the grid, and one grid step is 10 of L5's index steps.
With L5's true delay between two steps, the line of sight leaves a residual of several percent of
L5's amplitude, and a reflection candidate within about one L5 chip, the only place where L5's
reference reaches its taps, takes that residual up. L1's and L2's reflection scores are nearly
flat across the window when the taps are 8 steps apart, so L5's term decided the shared excess
delay. The model's first-window reflection scores on a noise-free signal (line of sight at 4.0,
4.0 and -2.5, reflection at 14, after a first line-of-sight search that ended at 8, 7 and -3):

.. code-block:: text

   candidate   4    5    6    7    8   10   12   14   16   20   25   30   35
   L1          0    0    0  249  257  258  251  250  245  233  238  239  241
   L2          0    0  450  470  475  482  474  474  466  448  445  443  446
   L5        187  180  176  168    0    0    0    0    0    0    0    0    0

The shared excess delay is now chosen by q\ :sub:`0` + q\ :sub:`1`, and L5's amplitude is still
fitted at that delay (specification, "The fit"). The RTL adds 0 for L5's quotient in the update
unit's band sum. The schedule, the fit's length and the crossbar do not change.

``model/fit_accuracy.py`` now draws every band's line of sight and every reflection anywhere
between grid steps, 1,000 cases of each kind, and two kinds more: L5's line of sight held at -2.5,
and a reflection within 8 steps. The integration notes give its figures after the change. The
figures before come from the same script with L5's term put back into a copy of the model. Before
and after, share within 3 steps (excess delay) and 2 steps (worse of L1 and L2):

.. list-table::
   :header-rows: 1

   * - Signal
     - Before
     - After
   * - Taps 8 apart, L1 and L2 in half steps, L5 at -2.5, one reflection at 12 to 22
     - 60.1%, 68.6% (largest 31.0)
     - 97.2%, 96.6% (largest 3.5)
   * - Taps 8 apart, one reflection at 2 to 8, ``REFL_START`` 1
     - 60.5%, 24.7% (largest 24.4)
     - 52.6%, 50.4% (largest 13.4)
   * - Taps 8 apart, one reflection, random phase
     - 95.7%, 94.5% (largest 24.6)
     - 97.6%, 95.7% (largest 3.3)
   * - The same, in phase or antiphase
     - 88.1%, 79.1% (largest 31.1)
     - 91.0%, 85.9% (largest 4.0)
   * - Taps 8 apart, two reflections
     - 24.6%, 89.6%
     - 25.0%, 89.8%
   * - Workload taps, one reflection
     - 84.2%, 70.6% (largest 23.3)
     - 89.7%, 78.9% (largest 9.2)
   * - Workload taps, two reflections
     - 6.1%, 14.4% (largest 41.7)
     - 6.1%, 14.3% (largest 15.8)

The bench case ``refl_l5_between`` has eight noisy signals of the ``refl_one`` kind with L5's line
of sight at -2.5, -2.25, -3.5 and +1.7, on the first pair of seeds. A two-ray least-squares fit
meets the bounds on five of them, which are checked. Before the change the model reported signal
4 (true 4.5, 2.5 and -2.5, excess 12) with L2 at -14 and the excess delay at 23. After it, every
checked signal meets the bounds. Over 24 pairs of seeds (signal seeds 31 to 36, noise seeds 1 to
4) of the same eight signals, the least-squares fit met the bounds in 146 records, and the model
in 89 of them before the change and in 120 after. In the remaining misses that were traced, the
first line-of-sight search had ended 3 to 4.5 steps off, before any reflection was known. The
``refl_one`` records are unchanged, and so is its census over 50 pairs of seeds (least squares on
all eight signals in 15, the model in 9). In the workload, channel 1's L2 line of sight in epoch
2 moved from 24 steps off to 3, and channel 0's from 13 to 8.

A reflection within about 6 grid steps is now found by no band, because L1's and L2's divisors
are below their floor there (review row X1), which the second row shows. On the RTL, the bench's
``refl_l5`` test fails on the previous ``est_update.sv`` with these lines and passes on the
current one:

.. code-block:: text

   BENCH FAIL at 4955770.333 ns: signal 4, L2: line-of-sight delay -14 against a true 2.50
   BENCH FAIL at 4955770.333 ns: signal 4: excess delay 23 against a true 12.00
   BENCH FAIL at 4955770.333 ns: record of epoch 0 byte 11 is 0x92, expected 0x96

Not run: a trace of every remaining noisy miss, and a search for a mend of the first iteration's
pull, which has another cause.

The precision of the search scores
==================================

On the noisy records of the ``refl_l5_between`` kind, the fit looked limited by its search. Each
ray step holds the other ray, so after a first line-of-sight search that a reflection pulls off,
the tracking steps approach the joint best of both rays only part of the way. A joint search of
each band's line of sight and the shared excess delay was the planned mend. Before it was built,
``model/fit_census.py`` measured how well any search can do on the chip's own scores. It models
the 24 pairs of seeds of the census above (192 records), fits two rays by least squares in
floating point, and also scores every pair of the first windows (every L1 and L2 line of sight
against every excess delay, shared by the two bands) by the chip's arithmetic: the line of sight's
score alone plus the reflection's score with the line of sight taken out. The best pair is then
the result of a search that misses nothing. The script also repeats that exhaustive search in
floating point, with the line of sight taken out of the words before the reflection's sums are
formed, as in the chip, and each sum truncated toward zero to a multiple of 2\ :sup:`s`.

.. code-block:: text

   census: least squares within 1.5 and 2.0 steps in 101 records; the fit within 2 and 3 in 92; the best pair on the chip's scores in 94
   census:   the best pair in floating point with the sums cut to 2^0: 101
   census:   the best pair in floating point with the sums cut to 2^13: 101
   census:   the best pair in floating point with the sums cut to 2^17: 95
   census: least squares within 2.0 and 3.0 steps in 146 records; the fit within 2 and 3 in 120; the best pair on the chip's scores in 117
   census:   the best pair in floating point with the sums cut to 2^0: 146
   census:   the best pair in floating point with the sums cut to 2^13: 144
   census:   the best pair in floating point with the sums cut to 2^17: 124
   census: FAIL, the fit misses its bounds where the least-squares fit meets them

.. list-table:: Records within 2 steps (L1 and L2 line of sight) and 3 steps (excess delay)
   :header-rows: 1

   * - Result
     - Where least squares is within 1.5 and 2 (101 records)
     - Where least squares is within 2 and 3 (146 records)
   * - The fit (reference model, commit 2092004)
     - 92
     - 120
   * - Best pair of the first windows on the chip's scores
     - 94
     - 117
   * - Best pair in floating point, sums cut to 16 bits as in the chip (2\ :sup:`17`)
     - 95
     - 124
   * - Best pair in floating point, sums cut to 20 bits (2\ :sup:`13`)
     - 101
     - 144

A search that misses nothing does no better on the chip's scores than the fit does, so the
search is not what limits the fit on these records. The least-squares objective is flat across
many pairs here, and the chip's scores cannot rank them: the correlation sums are truncated to 16
bits before they are squared, and with that truncation alone an exhaustive search in floating
point meets 95 of the 101 records. Four more bits give 101. A joint step of both rays was also
tried in a copy of the model, a line-of-sight search followed by five held line-of-sight settings
(each band's line of sight moved by -1, 0 or +1 steps, one band at a time) against eight excess
delays, with the held ray's own score added. It met the bounds in 93 of the 101 records, and was
not kept.

Four more bits would widen the lanes' score outputs, the update unit's squarer, its power
register and the score dividers' inputs. They would not be enough: in a copy of the model with
20-bit sums and the rest of the chip's arithmetic unchanged, the best pair met 93 of the 101
records, so the held ray's amplitude and the search-word correction would need more bits too.
The squarer alone grows by more than the 209 cells left under the size check's bar. A registered
squarer, synthesized on its own with the flow's ABC script and the slow library, takes 1,514
cells at 16 bits and 2,386 at 20:

.. code-block:: text

   module sq (input clk, input signed [W-1:0] a, output reg [2*W-1:0] p);
     reg signed [W-1:0] r;
     always @(posedge clk) begin r <= a; p <= r*r; end
   endmodule

   yosys -p "read_verilog sq.v; synth -flatten -top sq; dfflibmap -liberty $LIB; \
             abc -script flow/abc.script -liberty $LIB -D 7405; stat"

So the target of one clean reflection on noisy records (every record where the least-squares fit is
within 1.5 and 2 steps) is not met. A search that ranks pairs by the chip's scores cannot meet it,
and scores precise enough cost more cells than the size bar leaves. ``make fit-census`` runs the
script. It fails on the current model, and the miss stands in ``signoff/pending``. Not run: the
census on the RTL or on a netlist. The RTL matches the model byte for byte on every record of the
bench's cases, but the census records were not simulated.

Joint tracking search
=====================

A record that the fit misses is first pulled by a reflection close to in phase. The first
line-of-sight search, with nothing taken out, peaks between the two rays, and the reflection's
first search then works on what that line of sight leaves, so its scores are nearly flat and it
can end anywhere in its window. After that, each ray step moves its ray only part of the way
toward the joint best, because the other ray is held at its last delay.

``model/fit_census.py`` now also runs a joint tracking search on each census record: the chip's
first iteration, then three searches of every pair in a square of 12 L1 and L2 line-of-sight
delays and 12 excess delays around the last estimate, each band's line of sight chosen for each
excess delay. In floating point, with both amplitudes fitted by least squares, it meets the bounds
on every record. Ranked by the chip's own scores (the line of sight's score alone plus the
reflection's score with that line of sight taken out), it meets 93:

.. code-block:: text

   census: least squares within 1.5 and 2.0 steps in 101 records; the fit within 2 and 3 in 92; the best pair on the chip's scores in 94
   census:   joint tracking searches of 12 by 12 pairs by least squares in floating point: 101
   census:   joint tracking searches of 12 by 12 pairs on the chip's scores: 93
   census: least squares within 2.0 and 3.0 steps in 146 records; the fit within 2 and 3 in 120; the best pair on the chip's scores in 117
   census:   joint tracking searches of 12 by 12 pairs by least squares in floating point: 146
   census:   joint tracking searches of 12 by 12 pairs on the chip's scores: 116

So the steps are half of the cause and the scores' precision the other half. Between neighbouring
pairs near the best, the energy that the two rays remove differs by about 10\ :sup:`-5` of its
value. In a copy of the model with eight more bits in the correlation sums, in the held ray's
amplitude and in the reference bytes, the joint tracking search met 97 of the 101. The reciprocal
of the held ray's energy, about 12 bits at these levels, still limits it there.

The mend does not fit the chip's limits:

- Cycles. With the search unit as it is, each held line-of-sight position is one pass: 33 cycles
  for the held ray's reference, 6 for each excess delay and 15 for the score dividers' tail. A
  joint search of ``WN`` by ``WN`` pairs then takes ``WN`` (48 + 6 ``WN``) cycles. At ``WN`` 16
  that is 2,304 cycles an iteration, where the line-of-sight step and the first reflection's step
  that it replaces take 650, so the fit at the largest windows would grow from 5,492 cycles to
  about 10,500, against the limit of 5,500.
- Cells. The pass order needs each band's best score for every excess delay kept across the
  passes, 2 ``WN`` scores of at least 24 bits, or about 770 flops at ``WN`` 16, and the precision
  above widens the lanes' byte multipliers, the update unit's squarer and the score dividers. The
  size bar leaves 311 cells (92,689 against 93,000 in sign-off's count).

The target therefore stays not met, and the RTL and the specification keep the fit as it is.

The bench case ``refl_pull`` (``tests/cases/README.rst``) holds four records of the first kind
(line of sight at -1.0, -1.0 and -2.5, excess delay 17, reflection at 347 degrees on L1) among
eight, on a pair of seeds on which the model misses. ``make refl-pull`` runs the testbench's
``refl_pull`` test on the RTL. It fails, and it stands in ``signoff/pending`` until a fit meets
it. It is not one of the sign-off bench runs, which must all pass for the mutant and netlist
checks.
