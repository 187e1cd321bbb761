Burst sync
==========

Sync finds the training sequence in the burst buffer and measures the burst's
timing, gain, carrier phase and frequency for the detector and the fit.
We correlate the training code's 16-symbol core against the buffer at 40 lags
on the half-symbol grid, pick the lag with the most energy in a 5-lag window,
and place the timing within 1/16 symbol with a parabola through the energies
around it.
The search range is cut into three segments of 14 lags, and the best window
of each segment is a candidate.
A 22-symbol correlation at the candidates decides which one is the burst.
Two 16-symbol windows of the training sequence at the chosen lag give the
phase, gain and frequency through a CORDIC that turns one window after the
other.
The correlations and the few products run on the shared datapath (owner 1),
and a burst takes 308 cycles, or 371 when a candidate other than the best
window is chosen.
``model/maa_model/sync.py`` is the bit-exact reference.

Why the core
------------

Every GSM training code is a 16-symbol core extended cyclically by five
symbols on each side.
Over any 16 consecutive training symbols the code's autocorrelation is zero
at shifts of 1 to 5 symbols, so the neighbours of the correlated symbols
cancel as long as they are training symbols too.
The combined pulse is 0.409 at one symbol and 0.009 at two, so two symbols of
known neighbours on each side are enough.
A correlation of 16 symbols at offset delta from the true timing is then
16 G c0(delta) exp(j(phi - theta delta)), with no contribution from data or
from the other training symbols.
The exp(-j theta delta) factor comes from the front end's derotation, which
turns the pulse between symbol instants.
A correlation over all 26 symbols would also pick up the data symbols next
to the training sequence, with a weight of 0.41 each, and that biases both
the timing and the phase.

The core's weak point is 8 symbols from the peak.
There it overlaps 13 training symbols 8 places on, which correlate at -5 to
-11 with the code for the eight standard codes, and three data symbols, and
the outer points of 16QAM and 32QAM can lift that window above the true one.
This happens in about one random 16QAM or 32QAM burst in 2,000, in every
16QAM burst with the largest point beside the midamble for TSC 3 and 7 at lags
of 0 to +8 symbols, and data chosen on both sides of the midamble can lift the
windows 8 symbols before and after the burst at once.
Over training symbols 2 to 23 the same lag holds exactly 16 shifted training
symbols, which correlate at -8 or -12, and six data symbols, so its
correlation stays well below the true one, and the candidate check uses those
22 symbols.

Which windows data can lift
---------------------------

A core correlation is linear in the symbols.
At each lag it is a fixed training part plus one term for every data symbol,
so data can raise the correlation by at most the sum of the magnitudes of
those terms times the largest point of the alphabet (1.342 for 16QAM, 1.304
for 32QAM and 1 for 8PSK).
While the core and two symbols of ISI on each side stay inside the training
sequence, up to 3 symbols from the burst, that sum is zero and the core sees
only the code's periodic autocorrelation.
Further out the data enter first through the tails of the pulse.
We evaluated the bound with the model's front end, for every standard code,
for 8PSK, 16QAM and 32QAM, and for bursts 0, 1/8 and 1/4 symbol off the grid.
The table gives the largest window over any data, relative to the burst's own
window, at offsets of 8 or more lags, where the main lobe has ended.

.. list-table::
   :header-rows: 1

   * - offset (lags)
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - 8PSK
     - 0.003
     - 0.012
     - 0.035
     - 0.086
     - 0.231
     - 0.540
     - 0.867
   * - 16QAM
     - 0.004
     - 0.019
     - 0.053
     - 0.112
     - 0.286
     - 0.586
     - 1.005
   * - 32QAM
     - 0.004
     - 0.019
     - 0.051
     - 0.108
     - 0.278
     - 0.574
     - 0.983

No data can therefore lift a window within 13 lags of the burst above the
burst's own window, and from 14 lags on the bound no longer rules it out
(1.005 for 16QAM).
The burst's window is the best one within 13 lags of it, whatever the data.

That sets the search.
The 33 centres are cut into segments of 14 lags (centres 4 to 17, 18 to 31
and 32 to 36).
Every window of the segment that holds the burst lies within 13 lags of it,
so the burst's window is the best of its segment, also at either end of the
+/-8 symbol range.
A window that beats it lies at least 14 lags away, so when the best window
overall is not the burst's, the burst's window is the best of another segment
at least 14 lags from the best window.
The candidates are the best windows of the three segments, and only those at
least 14 lags from the best window are checked against it.
Three candidates are also needed.
Two windows that beat the burst can lie on both sides of it, 14 lags or more
away, as in the 16QAM burst ``sides_m2`` below, with 186.0 and 192.3 million
at -8 and +8 symbols against 176.8 million at the burst.

A perfect linear burst is therefore found, ``ok`` at the transmitted timing,
whenever its 22-symbol energy H (below) is larger than H at each candidate
that is checked, because E0 and P at its own lag see no data.
For 8PSK the same bound keeps H of any data below the burst's own up to 17
lags from it, the farthest we evaluated (0.86), and for 16QAM and 32QAM up to
14 lags (0.73).
Further out, data that resembles the code can beat the burst, and then the
record gets a wrong timing.
For example, a 16QAM or 8PSK burst with TSC 0 at lag -8 symbols whose data
16 symbols after the midamble was chosen to match the code is read at lag +8
(``timing`` 287 and 288), with H 1.45 and 1.17 times the burst's.
No correlation against the training code can tell such data from the
burst.
GMSK is not linear, so the bound was not evaluated for it.

Notation
--------

r[m] = (I, Q) is burst buffer output m, and training symbol k (0 to 25) is
t_k = 1 - 2 b_k, where b_k is bit 25 - k of ``tsc_table[26 tsc +: 26]``.
At lag l (half symbols), training symbol k sits at output 142 + 2k + l.
Lag index lambda = l + 20 runs from 0 to 39.

Search
------

For each lambda, with sums taken per component:

* C(lambda) = sum over k = 5 to 20 of t_k r[142 + 2k + lambda - 20].
* c = (C >> 4) per component, clamped to 16 bits (only +2^19 can overflow).
* E(lambda) = c_I^2 + c_Q^2, at most 2^31.

The window W(lambda) = E(lambda - 2) + ... + E(lambda + 2) is formed for the
centres lambda = 4 to 36, which are the lags -8 to +8 symbols.
The first centre with the largest W wins (a later one must be strictly
larger), and we call it lambda_b, with E-, E0 and E+ the energies at
lambda_b - 1, lambda_b and lambda_b + 1.

The same sweep keeps the first largest W of each segment (centres 4 to 17, 18
to 31 and 32 to 36) with its centre and three energies.
These are the three candidates, and lambda_b is one of them.

Candidate check
---------------

At a lag l the check forms

* F(l) = sum over k = 2 to 23 of t_k r[142 + 2k + l],
* f = (F >> 5) per component, which fits 16 bits without a clamp,
* H(l) = f_I^2 + f_Q^2.

The other two candidates are taken in segment order, and one counts only when
its centre is at least 14 lags from lambda_b.
Starting from lambda_b, a candidate that counts replaces the choice when its
H is larger than the H of the choice so far.
A ``sides_m2`` burst gives H of 12.6 and 15.5 million at the two lifted
windows and 36.9 million at the burst, for example.
The chosen candidate takes lambda_b's place with its three energies, and the
fine timing, the refine pass and the ``ok`` test all follow from there.
On a tie the best window stays, and between the other two the earlier one.

Fine timing
-----------

N = E+ - E- and D = 2 E0 - E+ - E-.
ratio = min(127, floor(64 |N| / D)) when D > 0, and 0 otherwise.
A parabola through the three energies peaks at ratio/256 symbol from the
grid, but the energy c0^2 is not a parabola, so we compare ratio with
thresholds taken at the true boundaries rather than rounding it.

.. list-table::
   :header-rows: 1

   * - fine offset magnitude at least
     - 1
     - 2
     - 3
     - 4
   * - ratio at least
     - 7
     - 20
     - 36
     - 54

Each threshold is ceil(64 N/D) for a clean peak (j - 1/2)/16 symbol from the
grid, computed from the default combined pulse.
The fine offset q (-4 to 4) takes the sign of N, and
``timing`` = 8 lambda_b + q, which equals 160 + 16 L for a burst at lag L.
For example, a burst at lag -3.3 gives lambda_b = 13 (lag -3.5) and q = 3,
because 3/16 is the step nearest to the true 3.2/16, so ``timing`` = 107.

Phase, frequency and gain
-------------------------

At lag l_b = lambda_b - 20 the refine pass forms

* A = sum over k = 2 to 17 of t_k r[142 + 2k + l_b] (centred on symbol 70.5),
* B = sum over k = 8 to 23 of t_k r[142 + 2k + l_b] (centred on symbol 76.5),
* P = sum over k = 5 to 20 of r_I^2 + r_Q^2 (the signal energy under the core).

A CORDIC in vectoring mode takes A and then B to angles in units of
2 pi/65536 and magnitudes times 1.64676.
If x < 0 it starts from (-x, -y) with angle 32768.
Then for i = 0 to 15, with arithmetic shifts:

* if y >= 0, x += y >> i, y -= x >> i and angle += atan_i,
* if y < 0, x -= y >> i, y += x >> i and angle -= atan_i,

where both updates use the old x and y, and atan_i is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
The angle wraps at 16 bits.

.. list-table::
   :header-rows: 1

   * - result
     - computation
   * - ``phase``
     - (angle_A + (turn >> 1) - 256 rho q) mod 65536, with turn = angle_B - angle_A as a signed 16-bit value and rho = 4, 3, 2, -2 for GMSK, 8PSK, 16QAM, 32QAM
   * - ``freq``
     - sat16((turn F + 2^11) >> 12)
   * - ``gain``
     - (s G_|q| + 2^12) >> 13, with s = (|A| + |B| + 64) >> 7 from the CORDIC magnitudes, at most 19,076, so the gain stays below 48,870
   * - ``ok``
     - 1 when 32 E0 > P, at the chosen lag

The mean of the two window angles is the phase at symbol 73.5.
The term 256 rho q takes out the derotation's turn between the grid lag and
the fine timing, so ``phase`` is the phase the detector sees at ``timing``.
G_q = round(2^20 / (32 x 1.64676 x c0(q/16))) is 19898, 19964, 20164, 20503
and 20987 for |q| = 0 to 4.

The windows are 6 symbols apart, which makes F = 65536/6 = 10923 in Q12 for a
perfect estimator.
Once the carrier turns, though, the ISI terms of a window no longer cancel
exactly, and each window's phase moves by an amount that depends on
cos(theta) and on the code.
We therefore divide by the effective spacing
6 + 0.409 cos(theta) x 2 S,
where S is the code's imbalance step:

* v_k = (t_k t_{k-1} + t_k t_{k+1}) / 2, which is 1, 0 or -1,
* imbalance = sum over k = 2 to 23 of w_k v_k, with w_k = 19 - 2k below 8,
  -12 from 8 to 17, and 2k - 31 from 18,
* S = clamp((imbalance + 16) >> 5, -4, 4).

The eight standard codes have imbalance -96, -96, 96, 96, -96, 0, 32 and 32,
exact multiples of 32.
Another code is rounded to the nearest step, which leaves part of the bias.

.. list-table:: F in Q12
   :header-rows: 1

   * - S
     - -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
   * - GMSK
     - 10923
     - 10923
     - 10923
     - 10923
     - 10923
     - 10923
     - 10923
     - 10923
     - 10923
   * - 8PSK
     - 13803
     - 12949
     - 12195
     - 11524
     - 10923
     - 10381
     - 9891
     - 9445
     - 9037
   * - 16QAM, 32QAM
     - 17777
     - 15367
     - 13531
     - 12088
     - 10923
     - 9962
     - 9157
     - 8472
     - 7883

No burst
--------

The test compares the correlation with the energy under it.
|C|^2 can reach 16 P (Cauchy-Schwarz), and since E0 is about |C|^2/256 the
test 32 E0 > P asks for half of that limit.
For a burst, |C| is close to 16 G while P is about 16 x 1.34 G^2 because of
the ISI at one symbol, so 32 E0/P is about 1.5.
Over 40 clean bursts it was 1.35 at least, and over 200 windows of noise
alone it averaged 0.26 and never passed 0.86.
A window of zeros gives ``ok`` = 0 as well.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - search
     - 218
     - 10 passes of 20 cycles, each with 17 reads, 16 correlation steps for four lags (lanes 2p and 2p + 1 for lag 4P + p) and two square steps, then the last pass's window
   * - window
     - (overlaps)
     - the four energies of a pass enter the window every second cycle
   * - refine
     - 29
     - 22 reads (k = 2 to 23), lanes 0 to 5 for A, B and P and lanes 6 and 7 for F at lambda_b, with the eight-bit restoring division (two cycles a step) beside it
   * - CORDIC
     - (overlaps)
     - A, then B, 16 iterations each (34 cycles), each loaded straight from its lanes
   * - check
     - 56
     - 22 reads at each of the other two candidates' lags, the first into lanes 4 and 5 and the second into lanes 0 and 1, then two square steps that write their H into lanes 4 and 0 and H at lambda_b into lane 6, and three compares
   * - second refine
     - 63
     - only when another candidate is chosen: refine, division and CORDIC again at its lag, with no check
   * - scale
     - 4
     - one datapath step for s G and turn F

Each pass P reads words 66 + 2P to 82 + 2P.
For the same symbol k, lags 4P and 4P + 1 need the word before the one that
lags 4P + 2 and 4P + 3 need.
Lanes 0 to 3 therefore take each word as it arrives, with the sign of symbol
k + 1, one step ahead of lanes 4 to 7, so one read a cycle feeds four lags
and no word is held.
The operands go to the datapath unregistered, because it registers them
itself, so a sum is visible on ``mac_acc`` three cycles after the step that
completes it, and for a single cycle.
Every capture is timed by a shift register from that step.
The two square steps of a pass come three cycles after its last correlation
step and take the correlations straight from the lanes, so no correlation is
held in sync.
They write the energies into lanes 4 to 7, which the next pass loads one
cycle later, and the energies enter a four-entry queue in that cycle.
The imbalance is summed one symbol a cycle during the search.

The check's reads start in the CORDIC's first cycle and take 44 cycles, the
second candidate's right after the first's.
The square steps come three cycles after the last correlation step, and the
compares of lanes 4, 0 and 6 are registered when the second square has
settled, 22 cycles after the CORDIC's end.
The CORDIC holds B's result until then.
The check's end goes to the scale step or, when another candidate is chosen,
to a new refine pass.
Both candidates are read even when one of them is within 14 lags of
lambda_b, so every burst takes the same 308 cycles up to that point.
The division starts in the second cycle of each refine pass, so it follows a
change of lag as well.

As an example, pass 0 reads word 66 in its cycle 0 and word 82 in cycle 16.
Word 66 reaches lanes 0 to 3 four cycles later as their first step (symbol
5), and word 67 reaches lanes 4 to 7 as theirs (symbol 5 as well).
The squares follow in cycles 23 and 24, and cycle 24 is also when the first
word of pass 1 arrives.

Sync reads words 65 to 102 of the buffer.
Its operations hold outside its run, and its results stay in their registers
until the next ``start``.

Size and timing
---------------

Measured the way :doc:`frontend` describes, sync came down from 9,357 to
7,240 cells and from 1,326 to 872 flip-flops, against 2,300 planned.
The operand registers went first (272 flip-flops), since the datapath
registers its operands.
The correlation registers (128) went with the square steps that read the
lanes, at two cycles a pass, and the held previous word (64) went with the
early lanes 0 to 3.
One CORDIC instead of two saves about 1,100 cells for 17 cycles.
The window, compare, divider, parabola, energy sum and rounding adders are
instances of ``maa_mac_adder``, because the flow's Kogge-Stone adders are
larger.
The divider's compare is the borrow of its subtraction, and each rounding is
an increment of only the bits that are kept.

What remains is mostly the energy arithmetic.
The queue and history hold nine 32-bit energies, the best window's three
energies are kept for the parabola, and the window, compare and divider work
on 35 to 43 bits, all of which the bit-exact model fixes.
The CORDIC, with its two 23-bit shifters, is the longest path, about 6.6 ns
of logic from the iteration counter (fanout 86 before repair) into y.
The window compare has a cycle of its own and the energy sum P is added in two
20-bit halves, because with ripple adders both missed the cycle.

Timing at placement
-------------------

Synthesis recovers area on every adder that its own timing model lets pass,
so a ``maa_mac_adder`` ends up close to a ripple adder, and placement adds
about 3 to 3.5 ns to the logic delay of a path in this design.
Two adders in series on 34 to 43 bits therefore missed the cycle at placement,
and the fix is a register between them rather than a faster adder.

.. list-table::
   :header-rows: 1

   * - path
     - change
     - cost
   * - energies to ``remainder`` and ``divisor`` (slope, then its magnitude, and the curvature in two subtractions)
     - slope and curvature are registered, and the division starts in the refine pass's second cycle
     - 70 flip-flops, no cycle (the division runs beside the refine pass)
   * - ``remainder`` and ``divisor`` around the 43-bit subtraction
     - each division step takes two cycles, with the carry out of the low 21 bits registered in the first
     - two flip-flops, 8 more cycles, still beside the refine pass
   * - ``queue`` and ``history`` to ``window`` (add, then subtract)
     - the change of the window is registered in the cycle before each push, and the first push after a capture waits a cycle for it
     - 33 flip-flops, one cycle (285 to 286)

These stages brought sync from 7,316 to 7,431 cells and from 872 to 974
flip-flops, measured as above.
The slack of these paths is listed in :doc:`frontend` with the datapath's.

The candidate check keeps three centres with their energies (306
flip-flops) and the best window of the current segment (35), and it adds a
36-bit compare for the segment and three 31-bit compares of H.
The chosen candidate's energies are read through a three-way multiplexer
rather than copied, so the multiplexer sits in front of the slope and
curvature subtractions.
Synthesized alone with Yosys (``read_slang``, ``synth``, ``abc`` on the kit's
typical library), sync has 8,846 cells and 1,236 flip-flops.
The check has not been placed.

Accuracy
--------

``python3 tb/unit/sync_accuracy.py --bursts 40`` measures the model on bursts
from ``signal.py`` at random lags over -8 to +8 symbols with random fractions
of a 1/16 symbol, random phase, frequencies within +/-200 Hz and all eight
codes.
The phase error is taken against the phase at the reported timing.

.. list-table::
   :header-rows: 1

   * - bursts
     - ok
     - timing error max (1/16)
     - phase RMS (deg)
     - phase max
     - gain RMS (%)
     - gain max
     - freq RMS (Hz)
     - freq max
   * - GMSK clean
     - 40/40
     - 0.55
     - 0.015
     - 0.044
     - 0.43
     - 1.33
     - 1.0
     - 2.8
   * - 8PSK clean
     - 40/40
     - 0.53
     - 0.018
     - 0.065
     - 0.44
     - 0.85
     - 2.1
     - 5.3
   * - 16QAM clean
     - 40/40
     - 0.53
     - 0.027
     - 0.054
     - 0.39
     - 1.07
     - 2.7
     - 10.8
   * - 32QAM clean
     - 40/40
     - 0.53
     - 0.022
     - 0.046
     - 0.43
     - 1.04
     - 2.9
     - 10.4
   * - GMSK, EVM 5%
     - 40/40
     - 0.64
     - 0.47
     - 1.04
     - 1.06
     - 2.56
     - 52
     - 144
   * - 8PSK, EVM 5%
     - 40/40
     - 0.72
     - 0.53
     - 1.30
     - 1.11
     - 3.06
     - 64
     - 183
   * - 16QAM, EVM 5%
     - 40/40
     - 0.67
     - 0.52
     - 1.47
     - 1.02
     - 2.56
     - 69
     - 250
   * - 32QAM, EVM 5%
     - 40/40
     - 0.64
     - 0.50
     - 1.00
     - 1.05
     - 2.56
     - 70
     - 224
   * - GMSK, EVM 15%
     - 40/40
     - 1.39
     - 1.29
     - 3.25
     - 2.62
     - 5.32
     - 177
     - 414
   * - 8PSK, EVM 15%
     - 40/40
     - 1.47
     - 1.75
     - 3.88
     - 3.19
     - 8.34
     - 176
     - 480
   * - 16QAM, EVM 15%
     - 40/40
     - 1.66
     - 1.88
     - 5.77
     - 2.62
     - 5.57
     - 172
     - 387
   * - 32QAM, EVM 15%
     - 40/40
     - 1.66
     - 1.83
     - 3.71
     - 2.59
     - 6.78
     - 182
     - 386

A timing error up to 0.5 is the 1/16 quantization itself.
The script also counts missed bursts, with ``ok`` = 0 or a timing more than
1/16 symbol off, at 0 Hz.
None of 2,000 random 16QAM and 32QAM bursts was missed, and none of 1,088
bursts with the largest point beside the midamble (every modulation, both
patterns, every code, lags -8 to +8 symbols), and none of the 34 bursts of
``sides_m2`` and ``sides0_m3`` at lags -1/2 to +1/2 symbol in steps of 1/16.
Noise alone, at levels from 10 to 10,000 LSB, gave ``ok`` = 1 in none of 160
windows.

The frequency is the weak result.
The two windows share ten symbols, so only six symbols at each end carry the
turn, and with 5% EVM the estimate is off by about 60 Hz RMS.
That is close to what any estimate from these 22 symbols can do, since a
least-squares slope over 22 independent symbol phases has a variance only 13%
lower than the window difference.
Over the 74 symbols from the midamble to a tail, 60 Hz turns the signal by
about 6 degrees, which the detector's decisions must tolerate until the fit
measures the frequency again.
The gain scale and the fine-timing thresholds come from the default pulse, so
a rewritten filter table leaves them slightly off.

Verification
------------

``tb/unit/run_frontend.sh`` also writes sync vectors with
``tb/unit/sync_vectors.py`` (bursts from ``signal.py`` through the front-end
model) and runs ``tb/unit/maa_sync_tb.sv`` on each in Verilator and in
Icarus, with ``maa_mac`` and a three-cycle burst buffer model.
The bench runs sync twice per case, compares all five results with the model,
checks that no datapath operation follows ``done``, and holds the run to 500
cycles.
Before writing the vectors, ``sync_vectors.py`` checks that the tables typed
into ``rtl/maa_sync.sv`` (arctangents, G, F and the fine-timing thresholds)
equal the ones the model derives from the default tables, so a new default
pulse or filter is caught there first.

.. list-table::
   :header-rows: 1

   * - cases
     - what they cover
   * - ``lag0`` to ``lag8``
     - lags -8, +8, 0, 1/4, 3/16, -3.3, 5.03, -7.72 and 2.5, every modulation and code, frequencies from -240 to +240 Hz
   * - ``noisy_m0`` to ``noisy_m3``
     - EVM 8% with a 30 LSB noise floor
   * - ``weak_m2``, ``strong_m1``, ``strong_m0``
     - amplitudes 300, 30,000 and 32,000
   * - ``noise_only``, ``empty``
     - no burst (``ok`` = 0), and a buffer of zeros (D = 0)
   * - ``custom_m2``, ``custom_m3``
     - random codes that are not cyclic, with imbalances off the standard steps
   * - ``peak_m2``, ``sidelobe_m2``, ``sidelobe_m3``, ``given_m3``
     - bursts whose window 8 symbols early outweighs the true one, so another candidate is chosen: 16QAM with the largest point beside the midamble (TSC 3), two random bursts, and a 32QAM burst with given data at lag 6.375 (TSC 3, ``timing`` 262)
   * - ``sides_m2``, ``sides0_m3`` to ``sides2_m3``
     - bursts with TSC 3 whose windows 8 symbols before and after both outweigh the true one: 16QAM at lag 0 (seed 0 with symbols 55 to 60 set to 12, 15, 15, 15, 15, 15 and 87 to 92 to 0, 0, 12, 12, 12, 15), and 32QAM at lags -0.2, 0.1 and 0.4 (seed 0 with 0, 0, 3, 9, 9, 9 and 22, 22, 4, 4, 0, 4)

For the ``sides`` cases ``sync_vectors.py`` also requires the model to report
``ok`` within 1/16 symbol of the transmitter's timing before it writes them.
All 28 cases match the model in both simulators, in 308 cycles, or 371 for
the eight above and ``noise_only``, where another candidate is chosen as
well.
A case with one wrong expected value is rejected.
The trial netlist of an earlier version of sync passed four of the cases in
Icarus with the kit's cell models, its unreset flip-flops starting unknown.
That check first failed because the divider's step counter had no reset and
came out unknown, and the counter is now reset with the other control state.
It is not part of the script and has not been repeated on the present RTL.
