Symbol detector
===============

The detector (``maa_detector``) turns the burst buffer into the 148 symbol
decisions that the fit uses as its reference.
It works in three phases on one carrier.
Metric preparation interpolates the front-end output to each symbol centre,
removes the carrier phase ramp and normalizes each symbol to the alphabet
grid, using the shared multipliers, and stores one sample per symbol in spare
words of the survivor memories.
The trellis then runs outward from the midamble in two halves, symbols 60 down
to 0 and 87 up to 147, each starting from the known training symbols beside it.
The two halves run at the same time on one set of branch hardware, interleaved
cycle by cycle.
A traceback per half stores the decided symbols, which the fit reads through
the symbol port.

The trellis has 16 states and works on the Ungerboeck metric, which
correlates each candidate with the sample after cancelling the ISI of the
decided symbols, without whitening.
The front end's measurement filter serves as the receive filter, and the
sample of a symbol is its output at the symbol centre, so the ISI terms are
the combined pulse c0 at whole symbols.
GMSK uses the full trellis (the state is the last four bits).
8PSK, 16QAM and 32QAM use a reduced-state trellis: the state holds one subset
bit for each of the last four symbols, the best point of a subset is chosen by
slicing, and the intersymbol interference of the last four symbols is cancelled
from each survivor's own stored symbols.
GMSK runs through the same per-survivor machinery, where the stored symbols are
exactly the state bits.

The model ``model/maa_model/detector.py`` is the bit-exact reference of
everything below.

Metric preparation
------------------

Timing and taps
~~~~~~~~~~~~~~~

Symbol n is centred at front-end output (``timing`` + 16 n) / 8.
We write this as output c + 2n + f/8 with c = (``timing`` + 4) >> 3 and
f = ((``timing`` + 4) & 7) - 4, so that f lies in -4 to 3.
The interpolator has five taps, on outputs c + 2n + j for j = -2 to 2.
The detector registers f and c (as c >> 1 and its parity) at start, and the
sync unit holds ``timing`` for the whole burst.
Tap j sits 8j - f sixteenths of a symbol from the symbol centre, and its
weight p_j is the entry of the interpolator table at the distance ``|8j - f|``:

.. list-table::
   :header-rows: 1

   * - distance
     - weight
     - distance
     - weight
   * - 0
     - 16384
     - 10
     - -2342
   * - 1
     - 16121
     - 11
     - -3014
   * - 2
     - 15327
     - 12
     - -1308
   * - 3
     - 13994
     - 13
     - -568
   * - 4
     - 9469
     - 14
     - -411
   * - 5
     - 5386
     - 15
     - -216
   * - 6
     - 3386
     - 16
     - 0
   * - 7
     - 1581
     - 17
     - 221
   * - 8
     - 0
     - 18
     - 426
   * - 9
     - -1321
     - 19
     - 592

The weights are in Q14, and distances of 20 and more have weight 0.
At f = -4 the window reaches 20 sixteenths on one side only, and a weight
there would tilt the response.
The table is the least-squares choice over the eight fractions and the lags
-4 to 4 that makes the response to a symbol k places away equal c0(k), and it
meets that within 0.0044 of the main term (worst at f = -4, where four taps
are in reach).
At f = 0 only the centre tap has weight, so the sample is the front-end
output itself.
The model computes the table (``interpolator_design`` in the model), and
``maa_detector`` holds it as constants.
For example, at f = 3 the taps sit at -19, -11, -3, 5 and 13 sixteenths and
take the weights 592, -3014, 13994, 5386 and -568.

We take the sample at the symbol centre rather than a matched-filter output.
Five matched-filter taps on the half-symbol grid lie asymmetrically about the
symbol away from f = 0, so the ISI one symbol before and after it differ
(0.63 and 0.54 at f = -4), and the feedback of symmetric terms leaves a
residue.
The matched filter's ISI (0.59 and 0.10 of the main term) also leaves slicing
almost no room on 8PSK, where the half distance inside a subset is 0.71.
At the symbol centre the ISI is 0.41 and 0.009, and it is symmetric at every
fraction.

After the front end's derotation the pulse of a symbol is turned by the
modulation's symbol rotation over the pulse's own length, c0(t) exp(-j theta t).
Each tap therefore carries the phase r (8j - f) in 1/256 turn, with r = 4, 3, 2
and -2 for GMSK, 8PSK, 16QAM and 32QAM (theta = pi/2, 3 pi/8, pi/4, -pi/4),
so that the taps interpolate the signal with the rotation undone:

   w_j = ((p_j cos a_j + 2^13) >> 14, (p_j sin a_j + 2^13) >> 14)

where (cos a_j, sin a_j) come from the sine table below.

Per symbol
~~~~~~~~~~

For each of the 122 data and tail symbols we compute:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - interpolator output u
     - sat16((sum_j w_j d_(c+2n+j) + 2^14) >> 15), complex product per tap
     - 16 bit per component
   * - ramp angle
     - (``phase`` << 5) + ``freq`` (2n - 147), mod 2^21
     - 2 pi / 2^21
   * - table index
     - ((angle + 2^12) >> 13) & 255
     - 1/256 turn
   * - rotated z
     - sat16((u exp(-j angle) + 2^13) >> 14), with (cos, sin) in Q14
     - 16 bit per component
   * - normalized y
     - sat11((z R + 2^15) >> 16)
     - 11 bit, 16 per grid level

The sine table holds round(16384 sin(2 pi r / 256)) for r = 0 to 64, and the
quadrant logic builds cos and sin from it.
Its 1.4 degree step costs at most 0.7 degree, which is small next to the
32QAM decision angle.
The file ``rtl/maa_quarter_sine.sv`` is generated from the model.

Normalization puts one grid level at 16 LSB of y, on a per-modulation grid:

.. list-table::
   :header-rows: 1

   * - modulation
     - grid level
     - alphabet levels
     - training symbol
   * - GMSK
     - 1/8
     - 8
     - 8
   * - 8PSK
     - 1/10
     - (10, 0) and (7, 7), rotated by k pi/2
     - 10
   * - 16QAM
     - d = 1/sqrt(10)
     - 1, 3
     - sqrt(10) = 3.16
   * - 32QAM
     - d = 1/sqrt(20)
     - 1, 3, 5
     - sqrt(20) = 4.47

The 8PSK grid uses 7 for cos(pi/4) times 10, so that the branch metric needs
only shifts and adds.
The odd points lie 1% inside the circle, which the metric absorbs.

The reciprocal is R = min(32767, N / s0) by restoring division, with
N = 8388608, 10485760, 3315888 and 4689374 (16 x 65536 over the grid level) and
s0 = ``gain`` >> 1, the interpolator's output for a unit symbol in the units
of z.

Multiplier schedule
~~~~~~~~~~~~~~~~~~~

Setup takes 40 cycles: lanes 6 and 7 form the complex taps, lanes 1 to 4 form
the feedback table (below), lane 5 forms the two starting angles (for symbols
60 and 87), and a 24-cycle division follows from cycle 15.
After that one symbol is issued every eight cycles.
The three burst-buffer words of a symbol are each read twice.
In the first read of a word, lane h (h = 0, 1) multiplies output h of the word
by the real tap part for I and lane 2 + h for Q, and in the second read the
same lanes take the imaginary tap part, with a subtract on the I lanes.
The interpolator output is then lanes 0 + 1 (I) and 2 + 3 (Q), so only two cross-lane
sums are needed.
The phase ramp removal accumulates in one lane per component over two cycles
(lane 4 for I, lane 5 for Q), and the normalization uses lanes 6 and 7.
The three parts of consecutive symbols use different lanes, so they overlap.
Symbols are prepared in the order 60, 87, 59, 88 and so on, alternating
between the halves, and each half keeps its own running ramp angle.
A symbol's sample is ready 24 cycles after its first read and is written to
``u_survivor_1`` in the next cycle that the trellis leaves free (at most one
cycle later).
Every multiplier operand comes from a register in the detector, and the
modulation is captured at ``start``.

Preparation runs beside the trellis.
With ``NUM_ACS`` = 8 the trellis takes two samples every 16 cycles, as fast as
preparation delivers them, and it starts once two samples are stored.
Each sample is then stored at least 5 cycles before its read.
With ``NUM_ACS`` = 16 the trellis takes samples twice as fast, so it starts
only once 63 samples are stored.

Trellis
-------

States and branches
~~~~~~~~~~~~~~~~~~~

A state is s = 8 p_n + 4 p_(n-1) + 2 p_(n-2) + p_(n-3), where p is the subset
bit of a symbol.
State s has the predecessors 2(s & 7) and 2(s & 7) + 1, so states j and j + 8
share the predecessor pair 2j, 2j + 1.

.. list-table::
   :header-rows: 1

   * - modulation
     - subset bit of a symbol
     - points per subset
   * - GMSK
     - the bit
     - 1
   * - 8PSK
     - k & 1
     - 4
   * - 16QAM
     - (i + q) & 1 on the 4 x 4 grid
     - 8
   * - 32QAM
     - (i + q) & 1 on the 6 x 6 grid, corners excluded
     - 16

Per predecessor, we first cancel the ISI of its four stored symbols:

   y = sat11(z - sum_(k=1..4) rho_k exp(+- j theta k) A_k)

where A_k is the survivor's symbol k steps back in trellis order and rho_k is
``ISI[m][k]`` (Q14, the combined pulse c0 at k symbols, ``ISI[m][0]`` is not
used).
Every survivor starts with the four training symbols beside its half (61 to 64
for half 1, 86 down to 83 for half 2), so the first steps cancel the training
symbols' ISI exactly.
The sign of the exponent is + in half 1, which runs towards earlier symbols,
and - in half 2.
Each rotated stored point has components that are a sign times one of at most
ten magnitudes, so the feedback table holds rho_k times each magnitude,
rounded (``(rho_k M + 2^13) >> 14``, M in 1/16 grid level):

.. list-table::
   :header-rows: 1

   * - modulation
     - magnitudes by code 1, 2, ...
   * - GMSK
     - 128
   * - 8PSK
     - 160, 148, 113, 61 (cos of 0, pi/8, pi/4, 3 pi/8)
   * - 16QAM
     - 16, 48, 80, 23, 45, 68, 91, 113, 51, 36
   * - 32QAM
     - 16, 48, 80, 23, 45, 68, 91, 113, 72, 51

For QAM, codes 1 to 3 are levels 1, 3 and 5, codes 4 to 8 are the diagonal
values 2 to 10 over sqrt(2) (a point turned by an odd multiple of pi/4), and
codes 9 and 10 are the training symbol and the training symbol on a diagonal.
``maa_feedback_code`` derives the codes from the stored symbol index, the
distance k and the half.

Then, for both subsets, the slicer picks a point and the branch metric is

   B = 2 (a_I y_I + a_Q y_Q) - 16 (a_I^2 + a_Q^2)

in grid levels.
Slicing rules:

- GMSK: the point is the subset's only point.
- 8PSK, even subset: the axis of the larger of ``|y_I|`` and ``|y_Q|``, with its sign (a tie goes to I).
- 8PSK, odd subset: the diagonal in the quadrant of y.
- QAM: each component goes to its nearest level (clamped).
  If the grid point is in the wrong subset, the component with the larger error
  (I on a tie) moves one level towards y, or inward at the edge.
  A 32QAM corner then moves to the diagonal neighbour inside.

For QAM the nearest grid point is always the answer for its own subset, and
the moved point for the other one, so one slicer (``maa_slicer``) serves both
subsets of a predecessor with a single grid search and error compare.

The slicer works on the sample directly rather than on a shifted copy.
A component is outside the grid when y >= 64 or y < -64 in 16QAM (96 in
32QAM), and its error is then measured from the outer level (48 or 80).
Inside the grid the column is y[7:5] plus 2 or 3 (modulo 8), and the error
is y[4:0] - 16.
For example, y = -37 in 32QAM has y[7:5] = 6 and y[4:0] = 27, so the column is
1 (level -48) and the error 11.
The three candidates (nearest, I moved, Q moved) and their level codes are
formed beside the error compare, whose result then only steers a final
select.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Each ACS adds the branch metric of both predecessors to their metrics,
subtracts the two sums and selects by the sign of the difference
(predecessor 1 wins only when its sum is strictly larger).
The difference is taken from the four operands at once, as
metric 1 + branch 1 + not metric 0 + not branch 0 + 2 through two carry-save
stages and one 20-bit carry-propagate adder, so that the select waits for one
carry chain; the two sums, of which the select keeps one, are formed beside it.
``scripts/acs_equiv.sh`` proves by SAT that the unit's select and metric equal
those of the plain form (two sums and their difference,
``tests/cases/acs/reference.sv``) for every input, and refuses a copy with one
carry bit dropped (``make check-acs check-acs-bad``, part of ``make test``).
The new survivor is the branch's symbol followed by the first three symbols of
the chosen predecessor's survivor.
A state's decision is 6 bits, the predecessor bit and the 5-bit symbol index.

Metrics are 20-bit modulo numbers and are never normalized.
The derivation of that width is as follows.
y is saturated to +-1024 and no level exceeds 10, so
B lies in -44,160 to 40,960 (a range of 85,120).
Any state can be reached from any state in four steps, so after four steps the
spread of the 16 metrics is at most 4 x 85,120 = 340,480.
The two sums that one ACS compares differ by at most the spread plus one
branch range, 425,600, which is below 2^19 = 524,288.
The sign of a 20-bit difference is therefore always right.
Every state starts at metric 0, so the bound holds from the first step.
The model checks on every compare that the modulo difference equals the true
difference, and records the largest values:

.. list-table::
   :header-rows: 1

   * - bursts (bench set)
     - largest compared difference
     - largest spread
   * - GMSK
     - 4,576
     - 17,888
   * - 8PSK
     - 3,350
     - 4,716
   * - 16QAM, 32QAM
     - 450
     - 486

Step timing
~~~~~~~~~~~

Branch preparation runs in four register stages (feedback codes, cancel,
slice, branch metric) on ``NUM_ACS`` / 4 predecessors per cycle, so two lanes
at ``NUM_ACS`` = 8.
A half needs 8 cycles to pass its 16 predecessors through a stage, and its
next step can only start once the last group of the current step has
committed, which is 12 cycles after its start.
We therefore run the two halves together in a frame of 16 cycles: half 1
starts its step at frame cycle 0 and half 2 at cycle 8.
Every stage then works in every cycle, on half 1 in one cycle and on half 2 a
batch run later.
The table gives the step of half 1, and the step of half 2 is the same 8 cycles
later (modulo 16).

.. list-table::
   :header-rows: 1

   * - frame cycle
     - codes
     - cancel
     - slice
     - branch metric
     - ACS
   * - 0-3
     - predecessors 0-7
     - 0-5
     - 0-3
     - 0-1
     -
   * - 4-7
     - 8-15
     - 6-13
     - 4-11
     - 2-9
     - cycle 7: states 0-3, 8-11 (8-11 held)
   * - 8-11
     -
     - 14-15
     - 12-15
     - 10-15
     - cycle 11: states 4-7, 12-15, all 16 committed
   * - 13
     -
     -
     -
     -
     - decisions written

A group fires four cycles after its last batch of codes, at offsets 7 and 11
of its half's step, and the old metrics of its predecessors are copied into
registers in the cycle before, so the ACS starts at a register and holds
nothing but add, compare, select.
Half 2's groups fire at frame cycles 15 and 3, so the eight ACS never serve
both halves in one cycle.
The first group writes states 0 to 3 at once, but its results for states 8 to
11 wait in holding registers, because the second group still reads the old
metrics and survivors of those states.
The holding registers and the decision word are shared by the halves, because
their use does not overlap.
Branch metrics are kept in four batch slots, which the later batches of a step
overwrite only after the first group has fired.

With ``NUM_ACS`` = 16 there are four lanes and the frame is 8 cycles.
All 16 states fire at offset 7 of a half's step, and the halves fire at frame
cycles 7 and 3.

Every stage is one register-to-register cycle.
The code stage was first merged with the cancel sum, and that path came to
13.4 ns in a trial synthesis at the slow corner, so it was split.
The expected depths, at the slow corner, are:

- codes: 32:1 survivor select, training substitution, feedback code logic, about 5.5 ns
- cancel: half select of the sample, 10:1 table select, two pair sums and a three-input sum (13 bits), saturation, about 6.5 ns
- slice: constant compares and 12-bit error sizes, 11-bit size compare, three-way candidate select, about 4 ns (the 32QAM symbol index is formed from the registered point in the next stage)
- branch metric: shift-add product, two adds, about 5.5 ns
- ACS: two carry-save stages and a 20-bit add to the difference, sign and zero test, 2:1 select with its fan-out to 20 metric, 20 survivor and 6 decision bits

Survivors
~~~~~~~~~

A survivor holds the last four decided symbols of its path, 5 bits each, so
20 bits per state and half.
In the first four steps of a half, the older entries of every survivor are the
training symbols beside the half, the same for all states.
They are not stored: in step i, entry k (distance k + 1) is a training symbol
when k is at least i, and the code stage takes it from the training code
instead (bit 25 - (k - i) in half 1, bit k - i in half 2).
The survivors are therefore not initialized, and only the metrics are cleared
at the start of the trellis.

Memory use
~~~~~~~~~~

Decisions of states 0-7 go to ``u_survivor_0`` and of states 8-15 to
``u_survivor_1``, 6 bits per state (state s at bits 6s +: 6).

.. list-table::
   :header-rows: 1

   * - addresses
     - ``u_survivor_0``
     - ``u_survivor_1``
   * - 0-60
     - half 1 decisions, step i (symbol 60 - i)
     - half 1 decisions
   * - 64-82
     - decided symbols, eight per word (symbol n in word 64 + n / 8, bits 5 (n mod 8) +: 5)
     - prepared sample of symbol n at 64 + n (I at bits 21:11, Q at 10:0), n up to 60
   * - 128-188
     - half 2 decisions, step i (symbol 87 + i) at 128 + i
     - half 2 decisions
   * - 192-252
     -
     - prepared sample of symbol n at n + 105

Per frame (``NUM_ACS`` = 8), ``u_survivor_1`` serves two sample reads (half 2 at
cycle 0, half 1's next sample at cycle 8) and both memories take the decisions
of half 2 at cycle 5 and of half 1 at cycle 13.
Sample writes from preparation take the other cycles.

Traceback
---------

When both halves are done, the state with the largest metric of half 1 is
found by comparing states 1 to 15 in turn against the best metric so far (sign
of the 20-bit difference).
Each metric is registered before its compare, so the search takes 16 cycles.
The traceback then reads one step per cycle from both memories, starting at
step 60.
From state s and its decision (x, symbol), the symbol is kept and the previous
state is 2(s & 7) + x.
Half 1 is decoded from symbol 0 upwards, and eight symbols fill a word of
``u_survivor_0``.
A full word is written in the cycle after its last symbol, which takes the
place of one read, so a half needs 61 reads, 8 writes and the 3-cycle read
latency.
Half 2 follows in the same way, from symbol 147 downwards.
No word holds symbols of both halves, because symbols 61 to 86 lie between
them.

Symbol port
-----------

While the detector is idle, ``symbol_rd_en`` reads word 64 + n / 8 of
``u_survivor_0``, and field n mod 8 of the data is returned three cycles later,
as the interface requires.
Symbols 61 to 86 are answered from the training code captured at
``start`` (bit 25 - (n - 61)), as the training bit b, on every modulation.
The fields of a word that belong to training symbols, or lie beyond symbol
147, are never returned.
The symbols stay valid until the next ``start``.

Cycles
------

.. list-table::
   :header-rows: 1

   * - phase
     - ``NUM_ACS`` = 8
     - ``NUM_ACS`` = 16
   * - setup, and preparation up to the samples that the trellis waits for
     - about 77
     - about 565
   * - both halves: first sample, 61 frames and the last decision write
     - 986
     - 498
   * - per half: best state and traceback
     - about 2 x 89
     - about 2 x 89
   * - total, start to done (measured)
     - 1,241
     - 1,241

The rest of preparation is hidden under the trellis.
The specification's schedule (Data flow and schedule) allows 836 cycles, 450
for metric preparation and 386 for trellis and traceback at 8 ACS.
The excess of 405 cycles comes from the per-survivor feedback loop, which
sets the step length.

Size
----

We synthesized ``maa_detector`` alone with its submodules kept (Yosys with the
slang front end, ABC at 9.615 ns with the slow 1.08 V, 125 C library, the
flow's clock gating), counting cells without the ABC buffers and the macros.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
   * - ``maa_acs``
     - 8
     - 3,448
   * - ``maa_branch_metric``
     - 2
     - 2,594
   * - ``maa_feedback_code``
     - 8
     - 1,156
   * - ``maa_slicer``
     - 2
     - 1,066
   * - ``maa_sram_1p_256x48``
     - 2
     - 460
   * - ``maa_detector`` itself
     - 1
     - 19,006
   * - total
     -
     - 27,735, of them 3,966 flip-flops

In the flow's synthesis of the whole block, where the detector is one kept
unit, it comes to 33,217 cells without its two memory wrappers (233 cells
each), of them 3,595 flip-flops.

Branch preparation costs about 4,400 cells per lane (codes, feedback table
select, cancel sums, slicer and branch metrics), so the interleaved halves
save about 8,800 cells against four lanes, and the second set of metrics and
survivors costs about 2,000 back.
The rest of the unit itself is storage and selection: metrics and survivors of
both halves (1,280 flip-flops with their 32:1 selects), the feedback table
(400), the complex taps (192), the multiplier operands (272) and the branch
slots (368), and the preparation sums and saturations on the 36-bit lane
results.
The unit is still about 3.4 times the 7,600 cells that the specification
(Units) plans at 8 ACS.

A static timing run of the unit netlist after fan-out repair, without wires,
leaves 1.7 ns of slack on the worst register path (``kind`` through the setup
tap angle and the sine table to a multiplier operand, 7.7 ns).
The next ones are the code stage (7.2 ns from ``code_half``) and the cancel
stage (6.7 ns).
The slice stage is 4.2 ns, of which 1.2 ns is the fan-out of ``kind``.
These figures have no placement, clock tree or extraction.

Verification
------------

``tb/unit/run_detector.sh`` writes 23 bursts from the transmitter generator
through the front-end model, with sync results taken from the generator's own
parameters:

- three per modulation: random data, lag -3.3 symbols with 150 Hz, and lag +6.8 symbols with -199 Hz and the alternating worst-case pattern beside the midamble
- GMSK and 8PSK at full scale (amplitude 30,000, lag -7.9 symbols, largest point repeated beside the midamble)
- the window edges (GMSK at lag +8 with amplitude 100, where the reciprocal saturates, and 8PSK at lag -8 with -199 Hz)
- seven bursts that cover the timing fractions f = -4 to 3 on all modulations

The Verilator bench checks every prepared sample, every decision word and all
148 symbols against the model, at ``NUM_ACS`` 8 and 16, and the same bench
runs every case four-state in Icarus at ``NUM_ACS`` 8.
Icarus does not follow a continuous assignment that reads a two-dimensional
array at a variable index, so the ACS pairs pick their predecessors' survivors
with constant indices.
It also checks that a case with one wrong expected symbol fails.
All 23 cases are bit-exact in every run.

Detection quality
-----------------

Symbol errors of the model against the transmitted symbols in the noise-free
cases of the unit bench:

.. list-table::
   :header-rows: 1

   * - modulation
     - random data (two bursts)
     - worst-case pattern, +6.8 symbols, -199 Hz
     - full scale, repeated peak, -7.9 symbols
   * - GMSK
     - 0
     - 0
     - 0
   * - 8PSK
     - 0
     - 0
     - 1 of 122
   * - 16QAM
     - 0
     - 0
     -
   * - 32QAM
     - 49 and 60 of 122
     - 66 of 122
     -

Over the seven timing-fraction bursts, GMSK, 8PSK and 16QAM have no errors
and the 32QAM burst has 72.
The window-edge bursts (8PSK at lag -8 and -199 Hz, the weak GMSK burst at
lag +8) have none.
The full-scale 8PSK burst is clipped by the front end (its outputs reach
32767), so it is not a perfect signal.

Slicing sees the ISI of the symbols that are not yet decided, 0.41 of the
main term one symbol away and 0.009 two symbols away.
On 8PSK that turns the sample by at most 25 degrees, well inside the 45
degrees that slicing allows inside a subset.
On 16QAM a single corner symbol one place ahead can reach 0.41 x 3 sqrt(2) =
1.74 grid levels (d), just beyond the half distance of 1.41 d inside a
subset, so only rare data patterns fail.
On 32QAM it reaches 0.41 x sqrt(34) = 2.4 d, and slicing with the true past
symbols cancelled still picks a wrong point for 51 of 122 symbols of the
random burst, so 32QAM detection is not usable yet, although the hardware
matches the model bit for bit.

A residual frequency error, added to the sync results of the two random 8PSK
bursts of the unit bench, gives no errors up to a rotation of 15 degrees at
74 symbols from the midamble, 20 errors at 19 degrees and 40 at 25 degrees.
The two random GMSK bursts have no errors up to 25 degrees.
No re-estimation of phase and frequency after a first detection pass is done.
