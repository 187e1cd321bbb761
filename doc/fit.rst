Fit
===

The fit compares one measured burst with the ideal burst built from the
decided symbols.
We regenerate the ideal signal at the sync's timing into the reference
memory, one word per symbol, and then make three passes over the burst on
the shared multipliers.
Passes 1 and 2 correlate the measured samples with the reference and a
serial solve unit turns the sums into gain, phase, frequency, origin offset,
timing and droop.
Pass 3 applies every term, writes the per-symbol error trace and sums the
error, and a last solve gives the eight summary words.

Everything below is integer arithmetic and bit-exact with the model
(``maa_model.fit``), which is the reference when this page and the code
disagree.
``>>`` is an arithmetic shift (floor), sat16 clamps to -32768..32767,
round14(x) is sat16((x + 2^13) >> 14), and a division truncates toward zero.

Sample and reference
--------------------

We use one front-end output per symbol, the one nearest the symbol centre.
With the sync timing T (1/16 symbol), symbol n uses output m0 + 2n, where
m0 = (T + 4) >> 3, and that output lies q0 = 8 m0 - T sixteenths of a symbol
from the centre, with q0 between -4 and 3 for every symbol.
For example, T = 163 gives m0 = 20 and q0 = -3, and symbol n is read from
burst-buffer word 10 + n, bits 63:32.

The transmitter turns symbol n by n theta before the pulse, and the front end
undoes that turn sample by sample, which leaves the pulse turned inside its
own span.
We work in the transmitter's frame instead, where the pulse is real.
The symbol s_n (alphabet point in Q12, or (4096 (1 - 2b), 0) for training
symbols 61 to 86 from the training code, whatever the symbol port returns
there) is turned by 8 r n steps of pi/64, with r the front-end step of the
modulation (4, 3, 2, 30):

.. math::

   w_n = ((s_I c - s_Q s + 2^{12}) >> 13,\ (s_I s + s_Q c + 2^{12}) >> 13)

where c and s are cos and sin of the quarter-wave table
round(32767 sin(i pi/64)), i = 0 to 32, folded to a full turn of 128 steps.
For GMSK the second Laurent pulse carries v_n = w_n b_{n-1} b_{n+1}, with
b_n the sign of the real symbol, and v_0 = v_147 = 0.
Symbols outside 0 to 147 are zero.

The pulse taps are scaled by the sync gain g (clamped to 32767), for
k = -3 to 3 on the main pulse and k = -1 to 1 on the second pulse (GMSK only,
zero otherwise), with q = q0 - 16k:

.. math::

   c_k = \mathrm{round14}(P[|q|] g), \qquad
   d_k = \mathrm{round14}(\mathrm{sat16}(P[|q+1|] - P[|q-1|]) g)

The reference word of symbol n holds R_n and its slope D_n, in burst-buffer
units:

.. math::

   R_n = \mathrm{round14}\Big(\sum_k c^0_k w_{n+k} + \sum_k c^1_k v_{n+k}\Big),
   \qquad
   D_n = \mathrm{round14}\Big(\sum_k d^0_k w_{n+k} + \sum_k d^1_k v_{n+k}\Big)

D_n is R one sixteenth of a symbol later less R one sixteenth earlier, so a
measured sample that matches R_n + kappa D_n sits 2 kappa sixteenths later
than the reference.

.. list-table:: reference memory
   :header-rows: 1

   * - word
     - bits
     - contents
   * - n = 0 to 147
     - 63:48, 47:32, 31:16, 15:0
     - R_I, R_Q, D_I, D_Q of symbol n
   * - 256 + i
     - 63:0
     - solve word i (pass sums, estimates, temporaries), signed

Frame and phasor
----------------

A 32-bit phase accumulator (2 pi / 2^32) undoes the front end's derotation
and removes the carrier at the same time.
With phase phi and frequency omega (per symbol) in the same unit,

.. math::

   \alpha_n = ((m_0 r) \ll 27) - \phi + ((147 \omega) \gg 1) - n \omega
              + n ((2r) \ll 27) \pmod{2^{32}}

Pass 1 starts from the sync results, phi = (phase << 16) + ((r T) << 24)
and omega = freq << 12; the second term refers the sync phase, taken in the
derotated frame, to ours.
The phasor E_n = exp(j alpha_n) in Q15 comes from table step
i = (alpha + 2^24) >> 25 and the remainder f = (alpha - (i << 25)) >> 9:

.. math::

   E_I = \mathrm{sat16}(c_i - ((S_i f + 2^{19}) \gg 20)), \qquad
   E_Q = \mathrm{sat16}(s_i + ((C_i f + 2^{19}) \gg 20))

with C and S from the second table round(2 pi 4096 sin(i pi/64)).
The measured sample Y_n becomes
Z_n = sat16((Y E + 2^14) >> 15) as a complex product.
Passes 1 and 2 keep the origin offset in Z and fit it beside the gain.

Passes
------

Passes 1 and 2 run over the useful part, symbols 3 to 144 (N = 142, time
t_n = n - 73.5), pass 3 over all 148.
A running sum C of a sum S is the sum over the pass of S after each symbol,
so that 143 S - 2 C = 2 sum t_n x_n.
Pass 1 also forms the second running sum C2 of abs(R)^2, the sum over the
pass of (C >> 8) after each symbol, which gives the second moment:

.. math::

   4 \sum t_n^2 \lvert R_n\rvert^2 = 2^{11} C_2 + 143^2 P - 576 C_P

The shift by 8 as each term is added keeps C2 below 2^42 and costs less
than 2^-20 of the moment.

.. list-table:: pass sums
   :header-rows: 1

   * - pass
     - sum over the pass
     - also its running sum
   * - 1 and 2
     - A = sum Z R*
     - yes
   * - 1 and 2
     - SZ = sum Z
     -
   * - 1
     - P = sum abs(R)^2, PD = sum abs(D)^2, Re sum D R*
     - P (and C2) and Re sum D R*
   * - 1
     - SR = sum R, SD = sum D
     - SR
   * - 2
     - Re X = Re sum Z D*, Im sum D R*
     - Im sum D R*

Solve
-----

The solve unit runs a program of 291 instructions on 64-bit words.
Each instruction takes two operands (solve words or constants) and writes
one word.

.. list-table:: operations
   :header-rows: 1

   * - operation
     - result
   * - add, sub
     - a + b, a - b
   * - mul
     - (a b) >> k, with abs(b) below 2^39 and the product within 64 bits
   * - div
     - (a << k) / b, b below 1 taken as 1, quotient clamped to 2^39 - 1
   * - shl, shr, sat
     - a << k, a >> k, a clamped to k signed bits
   * - sqrt
     - floor square root of a (0 if negative)
   * - vector
     - 24 CORDIC steps: angle of (a, b) kept as the phase found, length times K = 1.64676 as result
   * - turn_x
     - x of (a, b) turned back by the phase found, times K
   * - turn_y
     - y of the last turn_x, which must have turned the same operands
   * - wrap
     - a modulo 2^32

We fit the linearized model

.. math::

   Z_n = G R_n + H D_n + O + b\, t_n R_n

with G and O complex, H real and b = G (delta + j omega) holding droop and
frequency, and solve it as a chain of small steps.
After pass 1 the program takes the reference's own sums once: T1 =
sum t abs(R)^2, the weighted centre c = T1 / P, ST = sum t R,
ST' = sum (t - c) R and the moment left after the joint gain-and-offset fit
below has taken its part,

.. math::

   T_2' = \sum t^2 \lvert R\rvert^2 - T_1^2 / P - \lvert ST'\rvert^2 P / \mathrm{den}

with den = N P - abs(SR)^2.
The program forms 2^32 P / den as (P << 18) / den_s, where den_s is
den >> 14.
It is about 2^32 / N, but abs(SR)^2 reaches several percent of N P on
random data (6.3% on the 8PSK burst below), and with 1 / N in place of
P / den the droop and the frequency step read about 0.5% low.

Gain and origin offset are solved together,

.. math::

   V_0 = \frac{N A - SZ\,\overline{SR}}{N P - |SR|^2}, \qquad
   O_0 = \frac{SZ - V_0\,SR}{N}

In pass 1 the phase of V0 corrects phi, its length gives the gain in Q14,
and the frequency step is Im of 2 sum t Z R* turned back by the phase
found, divided by 2 K, the gain and T2'.
Pass 1 leaves the offset alone, because a frequency error that is still
large turns the burst and the offset takes up part of that turn.

Pass 2 first takes out the slope term, since D and R are far from
orthogonal once the symbols turn.
Its share along R is mu, in Q24.
The real part of mu is sum D R* / P, the share along R alone.
The imaginary part is the share that the joint gain-and-offset fit gave V0,
Im(N sum D R* - conj(SR) SD) / (N P - abs(SR)^2), so that V below takes back
the part of the phase that went with the offset.
The real part of the joint share would move the gain word by about two LSB
at most and is left out.
With E = SD - mu SR (the slope's residual along the offset),

.. math::

   H_0 = \frac{\mathrm{Re}\big(X - \bar\mu A - O_0 \bar E\big)}
              {PD - \lvert\textstyle\sum D R^*\rvert^2 / P}

and V = V0 - H0 mu gives phase and gain.
The offset becomes O = O0 - H0 E / N, kept in Q8 and turned into the next
frame.
The t-weighted correlation drops the shares of offset and slope,
2 sum t Z R* - 2 O conj(ST) - 2 H0 sum t D R*, and is turned back by the
phase found.
Frequency and slope are then solved together to first order.
The slope's share of the t-weighted sum along j t R is
Q = Im sum t D R* - T1 Im(mu), so the frequency step divides by
T2' - Q Im(sum t D R*) / PD' instead of T2' (PD' is the denominator of H0),
and the slope and phase then drop their share of the step:
H = H0 - G omega Q / PD', and phi moves by (H0 - H) Im(mu) / G with G taken
as 1.
The real part, less the gain's own share G T1, gives the droop over T2'.

V and O came from the joint gain-and-offset fit, so they took up the term
b t R in the same way as a sample.
V took b kappa and O took b lambda, with

.. math::

   \kappa = \frac{N T_1 - \overline{SR}\,ST}{\mathrm{den}}
          = c - \frac{\overline{SR}\,ST'}{\mathrm{den}}, \qquad
   \lambda = \frac{ST'\,P}{\mathrm{den}}

kappa is complex, and on random data conj(SR) ST' / den is as large as c.
For example, the 8PSK burst ``Burst(1, tsc=2, seed=226178, lag=4,
phase=0.8865, amplitude=10962, droop=-2e-3)`` has c = 4.12 symbols and
kappa = 1.41 + 1.02j symbols.
Gain, phase and offset therefore drop

.. math::

   \Delta G = G\,(\delta\,\mathrm{Re}\,\kappa - \omega\,\mathrm{Im}\,\kappa),
   \qquad
   \Delta\phi = \delta\,\mathrm{Im}\,\kappa + \omega\,\mathrm{Re}\,\kappa,
   \qquad
   \Delta O = b\,\lambda

and the frequency step gains delta times the droop's part of the phase,
delta^2 Im kappa, because the t-weighted sum was turned back by the phase
of V and not by that of G.
That last term is 0.18 Hz on the burst above.

The program forms kappa in 2^-15 symbol from the centre word (c in 1/512
symbol) and the words ``centred_r`` (2 ST'):
Re kappa = (centre << 6) - Re(conj(SR) 2 ST') / den_s and
Im kappa = -Im(conj(SR) 2 ST') / den_s, since 2^15 / den = 2 / den_s.
Both are clamped to 24 bits (256 symbols) so that every product stays
within 64 bits.
The droop word and the step t3 hold G delta and G omega times 2^10, with
G in Q14, so the gain drops (droop Re kappa - t3 Im kappa) >> 25.
The phase takes omega Re kappa exactly from the step, and delta Im kappa
with G taken as 1, as (((droop Im kappa) >> 14) 2^32 / (2 pi)) >> 25.
The frequency then gains (droop x that phase share) >> 24, and the offset
drops (b 2 ST' >> 24) (2^32 P / den) >> 33.
The exact instruction order and the rounding shifts are those of the
program lists in ``maa_model.fit``, which also generate the package the RTL
reads.

Pass 3 and trace
----------------

Pass 3 models each symbol as

.. math::

   M_n = \mathrm{sat16}\big(((G_n R_n + H D_n + 2^{13}) \gg 14) + O\big),
   \qquad G_n = \mathrm{sat16}(G + ((\delta (2n - 147)) \gg 11))

with delta the droop word and O the origin offset for the linear modulations
(zero for GMSK, whose phase error keeps the leakage as a transmitter would
show it).
The error is e_n = sat16(Z_n - M_n).

A linear modulation's trace word holds e_n times 2^39 / (G g), that is the
error in Q12 of a unit symbol: bits 29:15 I and 14:0 Q, each
(e x + 2^12) >> 13 clamped to 15 signed bits.
A GMSK trace word holds the phase error in 1/1024 degree, sign-extended to 30
bits:

.. math::

   \theta_n = \mathrm{sat16}\big((\mathrm{sat16}(\mathrm{Im}(e M^*) \gg s)\,
   Q[(\lvert M\rvert^2 \gg s) \gg 7 - 128] + 2^{12}) \gg 13\big)

where s = bitlength(abs(M)^2) - 15 (a negative s shifts left) and
Q[i] = round(1024 (180/pi) 2^13 / ((i + 128.5) 2^7)), i = 0 to 127.
theta is 0 when M is 0.

Summary words
-------------

Statistics cover symbols 3 to 144.
E is sum abs(e)^2 and Pref = (((G^2 >> 14) P) >> 28), the reference power
in 2^-14 units.

.. list-table::
   :header-rows: 1

   * - word
     - field
     - unit
     - value
   * - 0
     - RMS error
     - 1/1024 degree (GMSK), 1/1000 percent
     - GMSK sqrt(sum theta^2 / N); linear (3125 sqrt((E << 18) / Pref)) >> 11,
       with (E << 18) / Pref clamped to 2^32 - 1, so at most 99,998, which
       reads as over range
   * - 1
     - peak error
     - as word 0
     - GMSK largest abs(theta); linear as word 0 with N max abs(e)^2 for E,
       also at most 99,998
   * - 2
     - origin offset
     - 2^-28, power ratio
     - ((abs(O)^2 N) << 14) / Pref, clamped to 2^30 - 1
   * - 3
     - frequency
     - 2 pi / 2^30 per symbol, signed
     - omega >> 2, 0.25 mHz per LSB
   * - 4
     - phase
     - 2 pi / 2^30
     - phi >> 2, carrier phase at symbol 73.5 in the transmitter's frame
   * - 5
     - timing
     - 1/1024 symbol
     - 64 T - (128 H) / G, on the scale of the sync timing
   * - 6
     - amplitude
     - 1/16 burst-buffer LSB
     - (G g) >> 10, the fitted unit-symbol peak
   * - 7
     - droop
     - 2^-24 per symbol, signed
     - (delta << 14) / G, relative amplitude change per symbol

The origin offset in dB is 10 log10(word / 2^28), against the filtered
reference, so it reads about 0.7 dB above the leakage set against the
unfiltered burst.

Words 2 to 7 agree with a floating-point least-squares fit of the same
samples (``model/maa_model/least_squares.py`` with seven main and three
second-pulse taps) within the figures below.
Both fits are given the transmitted symbols, so that a wrong decision does
not enter.
The figures are the largest differences over 100 random bursts of each
modulation, clean and again with noise, from

.. code-block:: sh

   cd model && python3 -m maa_model.accuracy --words

Every burst has a random TSC, data, phase, amplitude (4,096 to 12,288), lag
(-8 to +8 symbols), frequency (-199 to +199 Hz) and droop (-2e-4 to 2e-4
per symbol), and the linear modulations an origin offset of -40 to -25 dBc.
The linear columns give the worst of 8PSK, 16QAM and 32QAM.

.. list-table:: summary words against least squares, largest difference
   :header-rows: 1

   * - word
     - GMSK, clean
     - GMSK, 1.4 degree phase noise
     - linear, clean
     - linear, 5% EVM
   * - 2, origin offset
     -
     -
     - 0.11 dB
     - 0.11 dB
   * - 3, frequency
     - 0.07 Hz
     - 1.0 Hz
     - 0.15 Hz
     - 0.50 Hz
   * - 4, phase
     - 0.0045 degree
     - 0.045 degree
     - 0.008 degree
     - 0.022 degree
   * - 5, timing
     - 0.0010 symbol
     - 0.0010 symbol
     - 0.0011 symbol
     - 0.0011 symbol
   * - 6, amplitude
     - 0.03%
     - 0.12%
     - 0.03%
     - 0.03%
   * - 7, droop
     - 3.5e-6 per symbol
     - 29e-6 per symbol
     - 2.7e-6 per symbol
     - 3.5e-6 per symbol

Least squares fits no origin offset to GMSK, so word 2 has no GMSK figure.
Above an amplitude of about 16,000 the droop word of 16QAM and 32QAM bursts
departs from least squares by up to 41e-6 per symbol, so the set stops at
12,288.
The timing figure is about one step of word 5 (1/1024 symbol).

Schedule and hardware
---------------------

``maa_fit`` holds the reference memory (``u_reference``, a 512x64
single-port macro) and the solve unit ``maa_fit_solve``.
The modulation is held from ``start``, since the sequencer keeps it for the
whole burst.
The setup forms the ten scaled tap pairs (c_k, d_k) on lanes 0 and 1, three
table reads and one product pair a tap, in 32 cycles.
Regeneration then takes four cycles a symbol, with the seven newest turned
symbols in a shift window.
Lanes 0 to 3 take main taps n-3 to n of R_I, R_Q, D_I and D_Q, one tap a
cycle.
Lanes 4 to 7 take main taps n+1 to n+3 and, for GMSK, the second pulse.

.. list-table:: lanes 4 to 7 in regeneration
   :header-rows: 1

   * - cycle
     - GMSK
     - other modulations
   * - 0
     - main tap n+1 or n+2
     - turn of symbol n+4, one product a lane
   * - 1
     - main tap n+3
     - main tap n+1
   * - 2
     - second-pulse tap n-1 or n
     - main tap n+2
   * - 3
     - second-pulse tap n+1
     - main tap n+3

A GMSK symbol turns by quarter turns, so its turned value (1 + c)/2 or
(1 - c)/2 needs no multiplier, and it lies on I for an even index and on Q
for an odd one.
Of two neighbouring taps, only one therefore has a product on a given lane,
and lanes 4 and 6 (I) take the one whose symbol lies on I while lanes 5 and
7 (Q) take the other.
For example, for an odd n lane 4 takes main tap n+1 in cycle 0 and
second-pulse tap n-1 in cycle 2, and lane 5 takes n+2 and n.
The other modulations turn a symbol in cycle 0 as s_I c, s_I s, s_Q s and
s_Q c on lanes 4 to 7, and the window takes (s_I c - s_Q s + 2^12) >> 13 and
(s_I s + s_Q c + 2^12) >> 13 from them in cycle 3.
Only bits 13 to 28 of these sums are kept, so each is one carry-save layer
ahead of a 29-bit carry.
Every lane ends its symbol with its last operation in cycle 3, so a reference
word adds lane i and lane i + 4 with no select between them, and the
rounding half of round14 goes in as the third term of one carry-save layer
ahead of a single 35-bit carry.
A pass takes two cycles a symbol.
Each symbol moves through fixed stages, named by its age in two-cycle slots.

.. list-table:: pass stages
   :header-rows: 1

   * - age
     - lanes
     - work
   * - 0
     - 0
     - phasor step products; burst-buffer read
   * - 3
     - 1, 2
     - Z = Y E
   * - 4
     -
     - reference-memory read
   * - 6
     - 3 to 7
     - pass sums, or G_n R + H D in pass 3
   * - 9
     - 5, 6
     - trace scaling and abs(e)^2, or Im(e M*) and abs(M)^2 (GMSK)
   * - 12, 15
     - 7
     - GMSK phase error and its square

``mac_done`` is pulsed after the last pass-3 operation, before the final
solve.

The inputs of the local sums (Z, R and D at age 6) hold for both cycles of a
slot, so the I parts are added in the first cycle and the Q parts in the
second, on the same three adders.
The running sums of the accumulators share two adders the same way, with
lanes 5 and 7 held from the first cycle because the lanes move on.
The second running sum of abs(R)^2 adds ``running_p >> 8`` once a symbol
has reached it (age 9), the low 21 bits in the first cycle of the slot and
the high bits with the registered carry in the second, so that no 42-bit
carry sits in one cycle.
Its word is the eighteenth result of pass 1.
These two adders select their operands on their own copy of ``ph``, which
takes 184 select loads off the slot phase.
The sums are as wide as 142 symbols need: 24 bits for a sum of 16-bit
values, 30 bits for its running sum and 46 bits for the running sum of an
accumulator, which grows by at most 2^31 a symbol.

The phase accumulator holds 2 alpha in 33 bits, so that (147 omega) >> 1 is
exact when 147 omega is summed as 128 + 16 + 2 + 1 times omega.
A sequence of additions on the accumulator's own adder forms twice the step,
(r << 29) - 2 omega, then twice the start angle, and for passes 1 and 2 adds
three steps, because those passes begin at symbol 3.
The sequence runs at the start of the setup for pass 1 and in cycles 5 to 15
of a state load (5 to 12 before pass 3), once phase and frequency are in.
The droop term of pass 3 starts at -147 delta, summed on its own adder in
cycles 10 to 13 of the second state load.

.. list-table:: cycles from ``start`` (unit bench)
   :header-rows: 1

   * - part
     - cycles
   * - setup and regeneration
     - 658
   * - passes and their sums
     - 953 (GMSK 963)
   * - solves 1 and 2, state loads
     - about 1,675
   * - to ``mac_done``
     - 3,284 to 3,298
   * - final solve and summary, total
     - 3,501 to 3,569

The solve programs dominate.
Most of their time goes to radix-4 divide steps, 8-bit multiply steps, the
two-cycle CORDIC steps, the WRITE cycle of each instruction and the waits
for operands that could not be read ahead.

Solve datapath
~~~~~~~~~~~~~~

An instruction waits in FETCH for operands that are still to be read, runs
in EXEC and writes its result to the reference memory in one more cycle
(WRITE).
While an instruction runs, the operands of the next one are read into a and
b in its first two EXEC cycles, unless the next one takes the result
(forwarded) or a constant.
A read returns three cycles after its request, and the operand counts as
present in that cycle, because a or b holds it by the first EXEC cycle.
A multiply, divide, square root, vector or turn_x ends with its last step,
and WRITE takes the result from the unit's own registers (the product
through the right shifter, the quotient or root, or x) for the memory and
for the next instruction's operands.
The one-cycle operations, add, sub and turn_y leave their result in a
register at the end of EXEC instead.
The written word has a multiplexer of its own, so that the path from a
through the saturation test stays off the memory and the operand loads.

The flow maps logic with the ABC area script, which turns every carry chain
into a ripple of about 0.12 to 0.2 ns a bit at the slow corner, and a mapped
adder costs about ten cells a bit.
The solve unit therefore has few wide adders, and the only 64-bit carry left
is the multiply's.

* Two 33-bit adders, one on x and one on y, do the adds that are not multiply
  or divide steps.
  A CORDIC step takes two cycles.
  The first shifts, adds the low halves and keeps the carry and the high half
  of the shifted term, already inverted for a subtraction.
  The second adds the high halves.
  It also shifts the low halves of x and y for the next step into
  ``x_low`` and ``y_low``, so the first cycle shifts only the high halves.
  Their bits enter the adders from the top, and the carries start from
  registers.
  The adder operand selects (low or high half, loaded term or shifted
  operand) are registered from the next EXEC age.
* Before the CORDIC steps, two cycles add the term and carry as loaded.
  The operands are loaded inverted with a carry of one when they must be
  negated, so these cycles complete the negation.
* Add and sub run on the x adder, low half first, and take two cycles.
* A divide loads the numerator (inverted when negative) into x and the
  divisor into y, with 2d as y's term, so the same two cycles leave the
  numerator's magnitude in x and 3d in y.
  The steps then take the numerator's bits from x, from bit 39 down, and try
  d, 2d and 3d at once.
  Each trial subtraction gives its compare as the borrow.
  The quotient bound is checked in the first step, on the registered
  magnitude.
  The quotient less one is built beside the quotient, so a negative quotient
  is the inverse of that word.
* The square root runs on the divide's registers and its first trial
  subtraction: x holds the radicand, ``quotient`` the root and ``divisor_1``
  the trial 4 root + 1.
* The multiply recodes the signed multiplier into radix-4 Booth digits, four
  a cycle, so neither operand is negated on load and no 3a multiple is formed.
  A negative digit adds the inverted multiple with a carry of one.
  The loop ends with the step after which the multiplier bits still to come
  all equal the pending Booth bit, which takes one step for every eight bits
  of b, counting its sign bit (b = 127 takes one step, b = 128 two).
  The program therefore gives a multiply the narrower operand as b wherever
  that operand is bounded below 2^39, for example a saturated word, a
  quotient, or the partner of a constant of 2^24 or more (the 64-bit product
  bounds it).
  The multiplicand and multiplier follow a and b in every cycle outside EXEC,
  so the first EXEC cycle is already a step and a multiply takes one EXEC
  cycle a step.
* One right shifter serves shr, the multiply's result and the saturation
  test.
  A left shift (shl, and the numerator of a divide) shifts the bit-reversed
  operand with zeros coming in.
  A saturation to k bits takes its lower bound -1 << (k - 1) from a compare
  per bit.
* The program word after the current one is read into a register, and the
  program bounds and the quarter-turn test of the phase found are
  registered, so no operand load or memory request waits for a table or a
  compare.
  The program counter has 9 bits, because the program holds more than 256
  words.

Since divides, add and sub use x, and divides also y, turn_y takes y from
its turn_x only when no divide lies between them.
The model's solver refuses a program that breaks this order.

Size
~~~~

The figures of this section are from a synthesis with a program of 237
words, a program counter of 8 bits and no second running sum.
The 291-word program, the 9-bit counter, the 42-bit sum with its carry
(43 flip-flops and two adders of about 21 bits) and the solve unit's 64-bit
multiplexer of the written word are not in them.

With the flow's synthesis (units kept, ABC buffers removed), ``maa_fit`` has
33,625 cells, of which 3,697 are flip-flops, against 42,310 and 4,132
before the changes of this section.
A synthesis of the fit alone in the same way, with the solve unit kept,
shows where they are.

.. list-table:: cells of the fit alone, ABC buffers removed
   :header-rows: 1

   * - part
     - before
     - after
   * - ``maa_fit_solve``
     - 16,779 (1,276 flip-flops)
     - 14,165 (970 flip-flops)
   * - rest of ``maa_fit``
     - 26,177 (2,856 flip-flops)
     - 19,957 (2,727 flip-flops)
   * - reference memory wrapper
     - 299
     - 299

Outside the solve unit the cells went down with the pass sums (two adders
shared by four running sums, three by six local sums, and widths cut to the
ranges above), the start angle and droop start (formed serially instead of
by multiplies by 147), the result-word multiplexer (48 bits wide, the sign
extended behind it), one table and one adder for the phasor, one normalizing
shifter for the GMSK phase error, and saturation by sign bits.
In the solve unit they went down with the shared x and y adders, the square
root on the divide's registers and the single shifter.

The largest parts left are needed at the present rate of work.
In the solve unit these are the Booth adder (three 64-bit operands), the
three 43-bit trial subtractions of the radix-4 divide, the program table
(about 1,150 cells for 237 words) and the shifters.
Outside it they are the lane operand and result-word multiplexers, the pulse
table word multiplexers (about 1,000 cells), the four 35-bit adds with
rounding in regeneration, the 46-bit running sums and the per-symbol
saturations.
A narrower solve unit would need more cycles than the burst allows.
Halving the multiply to one Booth digit a cycle alone would add about 350
cycles.

Accuracy
--------

Figures from the bit-exact chain (front end, sync and fit on the transmitted
symbols) with bursts from the transmitter model and no noise.
The perfect bursts at lag s/16 use seed 40 + s, TSC s mod 8 and phase 0.5,
the leakage and droop bursts seed 70 and TSC 0, and the 199 Hz bursts seed
62 (16QAM) and 63 (32QAM), TSC 1 and phase -0.8.

.. list-table::
   :header-rows: 1

   * - case
     - GMSK (degree)
     - 8PSK (%)
     - 16QAM (%)
     - 32QAM (%)
   * - perfect, lag 0
     - 0.036
     - 0.036
     - 0.047
     - 0.038
   * - perfect, worst of lags 0 to 8/16
     - 0.039
     - 0.051
     - 0.064
     - 0.044
   * - -30 dBc leakage
     - 1.445
     - 0.038
     - 0.096
     - 0.068
   * - leakage read as origin offset (dB)
     - -29.2
     - -29.3
     - -29.3
     - -29.2
   * - droop 5e-4 per symbol
     - 0.037
     - 0.082
     - 0.157
     - 0.097
   * - 199 Hz
     -
     -
     - 0.088
     - 0.071

On random data, perfect GMSK bursts read at most 0.043 degree over 16 bursts
at each of the 16 timing fractions (lags -7 to 6 symbols plus s/16, random
TSC and phase), and at most 0.033 degree over 128 bursts each at T/4 and
3T/4.
The main taps three symbols away are small (PULSE0[48] is -8), but a
reference with five main taps reads up to 0.073 degree on the same bursts.
The first-order timing term leaves about 0.1 percent at a residual of 1/32
symbol, so the sync's timing must stay within that of the burst.

The table below compares the fit with a least-squares fit in floating
point of the same samples (default pulses at the sync's timing, seven main
and three second-pulse taps as in the fit's reference, slope term, origin
offset, frequency and droop), with the transmitter's own symbols.
The bursts are those of the accuracy check's slope, offset and droop lines
and of the 8PSK leakage figure (:doc:`measurement`), printed by

.. code-block:: sh

   cd model && python3 -m maa_model.limits --fit

.. list-table:: fit against least squares of the same samples
   :header-rows: 1

   * - burst
     - fit
     - least squares
   * - GMSK, lags 2.0281, -1.8469, -0.9719, 3.0281 (0.45/16 off the grid)
     - 0.043 to 0.046 degree
     - 0.043 to 0.047 degree
   * - GMSK, 132 Hz, lag -7.1540, amplitude 20,234
     - 0.045 degree, 132.03 Hz
     - 0.045 degree, 132.05 Hz
   * - GMSK, -145 Hz, lag -5.7149, amplitude 22,263
     - 0.039 degree, -145.02 Hz
     - 0.040 degree, -145.03 Hz
   * - 8PSK, lag 2.0281, 15 bursts, median and worst
     - 0.054 and 0.057 %
     - 0.053 and 0.058 %
   * - GMSK, 77.5 Hz, seeds 0 to 5, sync frequency 155 Hz off either way
     - 77.45 to 77.54 Hz, 0.031 to 0.036 degree
     - 77.45 to 77.54 Hz, 0.031 to 0.035 degree
   * - 8PSK, droop -5e-4 per symbol, lag 4, seeds 0 to 11
     - -4.991e-4 to -5.003e-4, 0.015 to 0.032 %
     - -4.998e-4 to -5.001e-4, 0.0062 to 0.0075 %
   * - 8PSK, -30 dBc leakage
     - 0.012 %, -29.3 dB
     - 0.007 %, -29.3 dB

The remaining gap comes from the single linearized step of pass 2.
The slope H is solved before the droop and keeps the droop's share, because
only the frequency step's share is taken back from it.
With a droop of 2e-3 per symbol the timing word moves by about 1/1000
symbol where least squares moves by 1/3000, which leaves up to 0.13% EVM on
8PSK against 0.01% for least squares.

Verification
------------

``tb/unit/run_fit.sh`` writes eight bursts with the transmitter model, runs
the model's front end and sync on them, and gives the fit the transmitted
symbols.
The testbench drives ``maa_fit`` with ``maa_mac`` as the only client, a
burst buffer and a symbol port with three cycles of latency, and compares
every trace word as it is written and the eight summary words at ``done``.
Each case runs in Verilator and in Icarus (four-state), and a copy of one
case with one expected trace word changed must fail.

.. list-table::
   :header-rows: 1

   * - case
     - burst
     - result
   * - ``gmsk_perfect``
     - GMSK, lag 0
     - pass, both simulators
   * - ``gmsk_lag``
     - GMSK, lag -5.3, 120 Hz
     - pass, both simulators
   * - ``gmsk_phase_noise``
     - GMSK, 3 degree phase noise, droop 4e-4
     - pass, both simulators
   * - ``8psk_perfect``
     - 8PSK, lag 2
     - pass, both simulators
   * - ``8psk_leakage``
     - 8PSK, -30 dBc leakage
     - pass, both simulators
   * - ``8psk_noise``
     - 8PSK, 4 percent EVM, lag 7.4
     - pass, both simulators
   * - ``16qam_frequency``
     - 16QAM, -199 Hz, lag -7.9
     - pass, both simulators
   * - ``32qam_droop``
     - 32QAM, droop -5e-4, amplitude 12,000
     - pass, both simulators

The clamped divide and the saturations of the solve program are not reached
by these cases.

The clamped divide and the clamping of a saturation are not reached.

A trial placement of ``maa_fit`` alone follows the flow's synthesis
(Kogge-Stone adder map, clock gates, ABC area script at 9,615 ps), removes
the ABC buffers and runs OpenROAD's timing-driven global placement in a
1,200 x 1,200 um outline with the macro in place and the pins spread along
the edges.
Timing uses wires estimated from the placement, an ideal clock, 300 ps
uncertainty, 5% derate and 1 ns port delays.
The table compares the fit before and after the changes of the sections on
the solve datapath and size.

.. list-table:: trial placement of ``maa_fit``
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack (ns)
     - -0.85
     - -0.54
   * - failing endpoints
     - 35
     - 25
   * - total negative slack (ns)
     - -11.03
     - -6.36
   * - fit cycles (unit bench)
     - 3,511 to 3,613
     - 3,549 to 3,651

Before, the worst paths were the 64-bit CORDIC adds into y and x (-0.85 ns
and -0.53 ns), the modulation port through the program bounds and the
program table into the reference memory's request (-0.60 ns) and the model
M behind lane 3 (-0.14 ns).
After, every failing endpoint is a pass-3 trace register (``trace_data`` and
``trace_i``, -0.54 ns), on the rounding of lane 5 straight from the
``mac_acc`` port.
A run of the RTL one change earlier failed instead on the three pulse-table
words of the setup (-0.32 ns, 9 endpoints), from the table ports through
the 41-word multiplexer.
Both start at a pin with a 1 ns delay, where the block has a register of
``maa_mac`` or ``maa_regs``.
Neither failed before the changes, although only the trace rounding's
saturation test was rewritten (by sign bits, the same function).
No path of the solve unit fails in either run.
Without wires, OpenSTA finds no register-to-register path in the fit with
more than 6.4 ns of logic at the slow corner (5% derate included).
Paths move by up to a nanosecond between trial runs of slightly different
RTL, because ABC picks a different carry structure each time, so a path
near zero slack here is not safe.
An earlier run showed the divide step into ``remainder`` at -0.68 ns, which
led to decoding the square root's bit select with the instruction.

Timing at placement of the whole block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole block was synthesized and globally placed by the flow (slow corner,
9.615 ns, 300 ps uncertainty, 5% derate, wires estimated from the placement,
ideal clocks).
Before this round the fit held the worst paths of the block, all ending in
long carry chains that ABC maps as ripples of about 0.2 ns a bit there.

* The CORDIC low cycle shifted x and y by the step count and then added the
  low halves, so ``y_step[0]`` (about 20 loads through buffers) and five
  multiplexer levels sat in front of a 32-bit carry.
  The same adder feeds ``x``, ``remainder`` (the divide load) and the
  add and sub result, so these endpoints failed as well.
* The reference word added two lanes behind a select decoded from
  ``burst_modulation``, then added the rounding half in a second carry.
* The running sums selected their operands on ``ph``, which also drives
  most of the pass multiplexers.

The changes are described with the solve datapath, regeneration and the
pass sums above.
None of them adds a cycle, and the unit bench and the block bench give the
same figures as before (burst cycles 7,206, deadline slack 291 cycles).

Two whole-block trial placements checked the changes.
The first still had the step direction registered from the end of the y
carry in the high cycle, and that register became the worst endpoint of the
fit (-1.51 ns), so the direction went back to a decode of the sign bits.
The second run has the RTL as it stands.

.. list-table:: worst setup slack at placement (ns)
   :header-rows: 1

   * - endpoints
     - before
     - first trial
     - present RTL
   * - ``u_solve`` x, ``mem_wdata``, ``remainder``
     - -1.78
     - -1.28
     - -0.45
   * - ``regen_word``
     - -1.37
     - 0.26
     - -0.48
   * - ``running_rd``
     - -0.79
     - -0.19
     - -0.53
   * - ``running_p``, ``running_re``
     - -0.57
     - -0.25
     - -0.94
   * - worst of the fit
     - -1.78
     - -1.51
     - -0.94
   * - failing fit endpoints
     - 240
     - 172
     - 157
   * - worst of the block, total negative (ns)
     - -1.78, -188.6
     - -1.51, -111.2
     - -1.24, -72.3

The solve paths now start at ``y[63]`` through the step direction, or at the
operand selects, and then run the whole 32-bit ripple carry.
That carry alone takes about 6.5 ns at placement, so these paths cannot reach
0.3 ns of margin while ABC maps the adds as ripples, unless a CORDIC step
takes a third cycle (24 cycles for each of the burst's CORDIC operations,
more than the fit may add).
The running sums and the reference words start at ``mac_acc`` and move by
up to 0.7 ns between the two runs, with the placement of the lanes.
None of these endpoints has the margin yet.
