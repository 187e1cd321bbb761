Front end
=========

The front end turns one carrier's window of 688 ring words into the 336
samples of a burst buffer, two per symbol.
It filters with the 16-tap measurement filter, keeps every second filter
output, and takes off the modulation's symbol rotation, so that the training
symbols come out real.
The multiplications run on the shared datapath (``maa_mac``, owner 0), and the
front end itself holds only a 22-word sample window, a four-word input FIFO
and the filter outputs of one group.
``maa_frontend`` also contains the two burst buffers and the read port that
sync, detector and fit share.

Arithmetic
----------

Window word j holds x_j = (I_j, Q_j), with I in bits 31:16 and Q in bits 15:0.
Output m (0 to 335) uses words 2m to 2m + 15.
Every step below is exact in integers, and ``model/maa_model/frontend.py`` is
the reference.

1. Pre-add the symmetric pairs, per component, with an arithmetic shift (floor):
   u_i = (x_{2m+i} + x_{2m+15-i}) >> 1 for i = 0 to 7.
2. Filter with the Q15 taps h_i = ``FILTER[i]`` and round:
   y = sat16((sum_i h_i u_i + 2^13) >> 14).
3. Derotate by exp(-j k pi/16) with k = (m r) mod 32, where r is 4 for GMSK,
   3 for 8PSK, 2 for 16QAM and 30 for 32QAM.
   With c = round(32767 cos(k pi/16)) and s = round(32767 sin(k pi/16)):
   d_I = sat16((y_I c + y_Q s + 2^14) >> 15) and
   d_Q = sat16((y_Q c - y_I s + 2^14) >> 15).

sat16 clamps to -32768 and 32767.
Since each u_i is the mean of two 16-bit samples, it fits 16 bits, and the
products fit the datapath's 16 x 16 multipliers unchanged.
The filter sum fits 35 bits (it reaches +2^33 when every tap and sample is
-32768) and the derotation sum 33 bits, so the rounding reads only those bits
of the 40-bit accumulators.

The derotation table has nine distinct magnitudes, 32767, 32137, 30273,
27245, 23170, 18204, 12539, 6393 and 0, for k = 0 to 8.
The RTL folds k into that range and sets the sign from bits 4 and 3 of k, and
uses s(k) = c(k - 8).
As an example, 8PSK output 5 has k = 15, so c = -32137 and s = 6393.

d is written to the burst buffer as output m, two outputs per word as
specified in :doc:`units`.

Schedule
--------

We work on four outputs at a time.
Lane 2o + c of the datapath (o = 0 to 3, c = 0 for I and 1 for Q) builds
component c of output 4g + o, where g (0 to 83) is the group.
A group takes ten steps:

.. list-table::
   :header-rows: 1

   * - step
     - lane 2o (I)
     - lane 2o + 1 (Q)
   * - 0
     - load h_0 u_0
     - load h_0 u_0
   * - 1 to 7
     - add h_i u_i
     - add h_i u_i
   * - 8
     - load c y_I of group g - 1
     - load c y_Q of group g - 1
   * - 9
     - add s y_Q of group g - 1
     - subtract s y_I of group g - 1

The operands go to the datapath unregistered, because the datapath registers
them itself.
The filter sums of group g are therefore visible on ``mac_acc`` for exactly
one cycle, three cycles after step 7, and are rounded into y there.
The derotation sums of group g - 1 appear two cycles later, also for one
cycle, and become the two burst buffer words of that group.
Both captures share one rounding, since they never fall in the same cycle.
A derotation sum is halved (floor) on its way in, because floor(x/2) rounded
at bit 14 equals x rounded at bit 15.
Group 0 has no steps 8 and 9, and a last group 84 consists of steps 8 and 9
alone.
That group would read y before it is captured, so it waits one cycle for it.

The 22-word window holds words 8g to 8g + 21 at step 0 of group g.
It shifts by one word at each fill step and at steps 0 to 7, taking the next
word from the FIFO, so at step i lane pair o reads its near sample at the
fixed position 2o and its far sample at position 2o + 15 - 2i.
Before group 0, 22 fill steps load words 0 to 21.
Groups 0 to 82 each take eight new words, so words 0 to 685 are read.
Words 686 and 687 are never needed and never read, which lets carrier 0 finish
two samples earlier.

With every sample present, a burst takes 871 cycles from ``start`` to
``done``.
They are made up of 5 cycles until the first word can leave the FIFO, 22 fill
steps, 841 group steps (840 plus the wait of the last group) and 3 cycles
to capture and write the last two words.

Capture reads
-------------

The front end requests word j of its carrier with ``cap_rd_en`` and takes the
data in the cycle of ``cap_rd_valid``, three cycles later.
Word j is requested only when j < 665 or j - 665 < ``after_snapshot[5c +: 5]``.
``waiting`` is a register that is high in the cycle after one in which the
next word was not yet written.
A request also needs a free FIFO slot.
We count a slot as taken from its request until its word leaves the FIFO, and
a slot that leaves in the same cycle can be requested again, so four slots
carry one word per cycle around the four-cycle loop.

For carrier 0 the last 21 words arrive one every 96 cycles after the strobe,
and the front end finishes about 26 cycles after word 685 is written.

Abort and restart
-----------------

``abort`` takes effect in its own cycle.
From that cycle on no request, datapath operation or burst buffer write is
issued, and the front end is idle in the next cycle.
Words still on their way from the capture port are dropped, because the
front end marks each request in a three-stage shift register that ``abort``
clears, and takes only returns that are marked.
A ``start`` in the cycle after ``abort`` is therefore safe.
An aborted run leaves part of its buffer written, and the next run of that
buffer rewrites all 168 words.

Burst buffers
-------------

``u_burst_0`` and ``u_burst_1`` are ``maa_sram_1p_512x64`` wrappers.
The front end writes buffer ``buffer``, and the read port serves buffer
``measure_buffer`` for the stage that ``bb_owner`` names.

.. list-table::
   :header-rows: 1

   * - ``bb_owner``
     - read request taken from
   * - 1
     - ``sync_bb_rd_en``, ``sync_bb_rd_addr``
   * - 2
     - ``detect_bb_rd_en``, ``detect_bb_rd_addr``
   * - 3
     - ``fit_bb_rd_en``, ``fit_bb_rd_addr``
   * - any other
     - none

``bb_rd_data`` is the selected wrapper's read data register, chosen by
``measure_buffer``, so it must not change between a request and its data.
The sequencer keeps ``buffer`` and ``measure_buffer`` on different buffers
while both are in use.
If they ever met, the write would win the cycle and the read would return
stale data.
Words 168 to 511 are never written or read.

Size and timing
---------------

The cell counts below come from the flow's own synthesis with every unit kept
as a module (``FLOW_VARIANT=cells``, ``SYNTH_HIERARCHICAL=1``), counted
without the ABC buffers that the flow removes.
They are the same measurement as in the block's cells record.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - flip-flops before
     - cells now
     - flip-flops now
     - plan
   * - ``maa_mac``
     - 20,025
     - 864
     - 13,441
     - 928
     - 10,000
   * - ``maa_frontend``
     - 6,691
     - 1,281
     - 5,499
     - 1,092
     - 3,000

The burst buffer wrappers add 299 cells and 159 flip-flops each to the front
end.

Most of the datapath is its eight multipliers.
Each is a radix-4 Booth multiplier written out in ``maa_mac_multiplier``,
so the size does not depend on a synthesis option, and at about 1,050 cells
it is the bulk of a lane.
The b operand is recoded into Booth digits before the operand register, and
a subtraction flips the digits' signs there instead of inverting the product.
The accumulation is split at bit 16.
The low 16 bits of the accumulator join the multiplier's adder tree as one
more row, so the product register holds product plus low half, and the
accumulate stage a cycle later adds only the upper 24 bits.
The product register keeps its value over a hold, so its low half always
equals the low half of the accumulator, and a load puts zero into that row.
The flow maps every ``+`` to a Kogge-Stone adder, which is larger than a
Brent-Kung adder and faster than these adders need to be.
The accumulator and the front end's pre-add and rounding adders are therefore
instances of ``maa_mac_adder``, a Brent-Kung adder.
Synthesized alone, the datapath has 13,340 cells with its accumulator on
Kogge-Stone adders and 11,992 with Brent-Kung adders.
The front end has no operand registers of its own (196 flip-flops), because
the datapath registers its operands anyway, and one rounding serves both of
its captures.

What remains in the front end is mostly the window (704 flip-flops), the
8:1 far sample select (four 32-bit words) and the eight 17-bit pre-adds.
The window cannot be narrower than the 22 words that one group reads, and the
capture port delivers one word a cycle, so those words must be held here.
The datapath lane is about 1,680 cells, against the 1,250 that the plan
allows, so the datapath is about a third above its plan.
The timing stages described below added 1,419 cells to the datapath, mostly
the sixteen extra bits in each multiplier's adder tree, and took 424 from the
front end, where the one-hot tap select is smaller than the binary one.

In the front end the longest path runs from the far sample select through a
pre-add into the datapath's operand register.
The select is a one-hot register of its own (``far_select``), loaded from the
step counter's next value, because as a binary select the step counter fed
about 400 mux inputs and its buffer tree alone took 2.9 ns at placement.

Timing at placement
-------------------

Synthesis recovers area on every path that its own timing model lets pass,
so a ``maa_mac_adder`` or a multiplier's final add ends up close to a ripple
adder, and placement adds about 3 to 3.5 ns (fanout buffers, wires, derate
and the scan flop's setup) to the logic delay of a path in this design.
A faster adder structure is therefore undone, and each fix below puts a
register into the carry chain or takes a select off it instead.
The slacks are setup slacks after global placement of the whole block at the
slow corner, with 300 ps of uncertainty, before and after these changes.

.. list-table::
   :header-rows: 1

   * - path
     - change
     - slack before (ns)
     - slack after (ns)
   * - ``maa_mac`` operation to ``acc`` (40-bit accumulate)
     - the low 16 bits are accumulated in the multiplier stage, the accumulate stage adds 24 bits, load and write are decoded a stage ahead
     - -0.67
     - +1.13
   * - ``maa_mac`` operation and operands to ``product``
     - Booth digits and the subtraction are recoded before the operand register
     - -0.29
     - +0.06
   * - front end step counter to the datapath's b operand
     - one-hot far tap select register
     - -0.48
     - +0.31
   * - sync energies to ``remainder`` and ``fine``
     - slope and curvature registered
     - -0.92
     - +1.07 (``remainder[35]``)
   * - sync ``divisor`` to ``remainder`` and ``ratio``
     - two cycles a division step
     - -0.45
     - above +0.6
   * - sync ``queue`` to ``window``
     - window change registered a cycle ahead
     - -0.20
     - above +0.6

The datapath gains 64 flip-flops (the Booth digits take 24 bits a lane where
the b operand took 16), the sync 105 and the front end 8.
Sync takes one cycle more per burst, and the front end and the
datapath's throughput and latency are unchanged.

The product path is still the datapath's longest, a 32-bit final add behind
the adder tree that synthesis leaves close to a ripple adder, and its margin
is below the 0.3 ns that clock tree and routing are expected to take.

Verification
------------

``tb/unit/run_frontend.sh`` writes vectors with ``tb/unit/frontend_vectors.py``
into ``build/frontend/``, builds ``tb/unit/maa_frontend_tb.sv`` with the
front end, the datapath, the wrappers and the kit's SRAM model in Verilator
and in Icarus (four-state), and compares all 168 words of each case with the
model.
The bench also checks every capture request against ``after_snapshot``, that
the other datapath clients never reach a lane, the ``waiting`` flag and the
cycle budget of 880.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
     - cycles
   * - ``noise_m0`` to ``noise_m3``
     - noise through the default filter, every modulation, both buffers
     - 871
   * - ``overdrive_m1``
     - random full-range taps and overdriven input, so both roundings saturate
     - 871
   * - ``extreme_m3``
     - constant full-scale words and taps of 32767
     - 871
   * - ``tone_m0``
     - a tone at the rotation rate
     - 871
   * - ``late_m2``
     - carrier 0 with its last 23 words arriving every 96 cycles during the run
     - 2,040
   * - ``abort_m1``
     - abort after 300 cycles, restart in the next cycle with reads in flight
     - 871

All nine cases match the model in both simulators, and a copy of one case
with a single wrong expected word is rejected.

The same script runs ``tb/unit/maa_mac_tb.sv``, which drives random operands
(with the extremes -32768, 32767 and -1 weighted in) and random operations
from all four clients while ``owner`` changes at random, including to the
values 4 to 7.
It compares every lane with a reference accumulator three cycles later,
about 160,000 comparisons per seed in Verilator and 23,000 in Icarus, and
rejects a reference that is off by one in a single cycle.

The trial netlists of an earlier version of the front end and the datapath
passed a few cases each in Icarus with the kit's cell, clock gate and SRAM
models, their unreset flip-flops starting unknown.
That check is not part of the script and has not been repeated on the
present RTL.
