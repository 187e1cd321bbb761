Foligno-MAA specification
=========================

Foligno-MAA measures the modulation accuracy of four GSM/EDGE/EGPRS2 carriers
of a transmitter under test.
Each slot the down-converter delivers four channelized carriers on one sample
bus.
We capture each carrier into its own ring, and after the slot strobe we
measure the four bursts one after another: filter and derotate, find the
midamble, detect the symbols, regenerate the ideal signal, fit it to the
measured one, and send a result record with a per-symbol error trace out of
the east edge.
Carrier k's record has left within (k + 1) x 7,500 cycles of the accepted
strobe, so the four carriers use half of each 60,000-cycle slot.

The block is one flat level, ``maa``, in IHP SG13G2.
Everything runs on the 104 MHz core clock except the AHB-Lite subordinate on
the 50 MHz fabric clock.
The ports, registers and records are specified in :doc:`interface`, and the
signals between units in :doc:`units`.
The arithmetic of each measurement step is given in :doc:`measurement`,
:doc:`frontend`, :doc:`sync`, :doc:`detector` and :doc:`fit`; the control
units in :doc:`control` and :doc:`bus`; the floorplan, pins and power grid in
:doc:`physical`.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - memories
     - planned cells
   * - ``maa_capture``
     - carrier-tag demultiplexer, ring write addresses that also count the words written, pointer snapshot at an accepted strobe, registered ring read
     - 4 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 1,300
   * - ``maa_frontend``
     - measurement filter (16 symmetric taps), derotation, decimation to 2 samples per symbol, burst buffer write and read
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3,000
   * - ``maa_mac``
     - shared multiplier datapath: 8 signed 16 x 16 multipliers, each with its own operand select and 40-bit accumulator
     -
     - 10,000
   * - ``maa_sync``
     - training sequence correlation over +/-8 symbols, 5-tap energy window, fine timing, gain, phase and frequency
     -
     - 2,300
   * - ``maa_detector``, ``maa_acs``
     - metric preparation, 16-state trellis in two halves, per-survivor feedback, traceback
     - 2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 7,600 at 8 ACS
   * - ``maa_fit``
     - reference regeneration, three-pass least-squares fit, error figures, error trace
     - 1 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 5,000
   * - ``maa_result``
     - record framing, trace FIFO, east output
     - 1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 500
   * - ``maa_sequencer``
     - slot and carrier schedule, accepted strobe, busy, stage control, missed-slot count, sample timeout
     -
     - 500
   * - ``maa_ahb``
     - AHB-Lite subordinate on ``hclk``, request/acknowledge handshake to the core
     -
     - 400
   * - ``maa_regs``
     - control, carrier configuration, tables, status on ``core_clk``
     -
     - 1,900
   * - ``maa_mbist``
     - March C- engine over the ten macros
     -
     - 1,000
   * - wrappers
     - ``maa_sram_*``, ``maa_clock_gate``, ``maa_sync_2ff``, ``maa_reset_sync``
     -
     - 300

The sizing parameter is ``NUM_ACS`` (16 planned, 8 allowed, in which case a
trellis step takes two cycles).
It is set to 8, the smaller choice, because the first synthesis is far above
the planned size at either value.

The first synthesis with every unit kept (run ``cells`` in ``runs/``, RTL of
commit 2a41c45) gave about 135,000 cells without the synthesis buffers,
against about 36,000 planned at 8 ACS.
The fit, detector, multiplier datapath, sync, front end and register units
were then restructured for size without a change of function: serial solve
arithmetic on shared adders, one slicer and branch lane per half-step with both
trellis halves interleaved, a hand-written Booth multiplier, narrower sums
proven against the model, and the table read-back by decoded words.
That brought the block to 95,915 cells with the units kept and 88,045 flat
(RTL of commit 8bf741c), and the register stages of the following timing round
to 89,643 flat (RTL of commit a556e99).
The repairs of the measurement datapath (fit solve program, seven main pulse
taps, the detector's interpolator and the sync's second lag) bring it to
91,963 flat (commit cf2e529, run ``datapath-repairs``), and the
add-compare-select's carry-save difference to 93,316 (commit c65aad4, run
``acs-carry-save``), and the fit's joint droop shares and the sync's segment
candidates to 93,397 (commit 557ae52, run ``measurement-repairs``), and the
solve unit's eight-bit multiply steps to 94,552 (commit 2db26f6, run
``deadline-repair``).
What is left is listed per unit in the run record ``cells``: mainly the fit's
solve unit and its wide sums, the detector's eight one-cycle ACS units and two
branch lanes, and the 1,968 table bits that four units read in parallel.
As the plan rules for a design still above 33,000 cells at 8 ACS, the planned
size is corrected to the measured 89,643 cells.
The required size of about 33,000 cells is missed by a factor of 2.9, and that
miss stays listed among the open items.

Data flow and schedule
----------------------

A carrier gets one sample every 96 cycles at the nominal rate (4 samples per
symbol, 1.0833 Msps), and the bus one every 24.
The burst window of a carrier is 688 samples, from 665 samples before the
strobe's pointer snapshot to 23 after it.
It covers the 148-symbol burst, lags of -8 to +8 symbols, and the spans of the
measurement filter and the detector's interpolator.
The front end stalls while the word it needs has not been written yet, so
carrier 0 waits for the 21 samples after the snapshot that it reads (up to
2,016 cycles after the strobe at the nominal rate).

Each burst goes through the stages below on one carrier at a time, sharing
the multiplier datapath.
The front end of carrier k + 1 starts once the fit of carrier k has issued its
last multiplication, and runs beside carrier k's solve and record, in the
other burst buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - planned cycles
     - RTL cycles
   * - front end
     - 688 ring reads, 336 outputs at 2 samples per symbol, 20 multiplies each
     - 860 (carrier 0 is paced by its last samples, done near 2,250)
     - 872 (carrier 0 is done 2,040 cycles after the accept at its latest
       sample phase)
   * - sync
     - 33 lags x 26 training symbols, energy window, interpolation, gain, phase, frequency
     - 500
     - 308 (371 when another candidate is chosen)
   * - metric preparation, trellis and traceback
     - interpolation to the symbol centre, phase ramp removal, ISI terms scaled
       by gain, then 2 halves x 64 steps x 16 / ``NUM_ACS`` cycles and
       2 x 64 traceback steps
     - 450 + 386 at 8 ACS
     - 1,241 at 8 ACS
   * - reference
     - 296 samples x 5 pulse taps at the fine timing
     - 600
     - 658
   * - fit
     - 3 passes x 148 symbols
     - 1,400
     - passes 953 to 963, solves 1 and 2 with their state loads 1,673 to 1,685
   * - solve and record
     - divides and square roots, then 157 record words
     - 600
     - final solve 206 to 282, then 157 record words

Carrier 0 then finishes near 6,000 cycles after the strobe and carrier 3 near
20,500, against 7,500 and 30,000.

The RTL takes longer than planned in the detector, where the per-survivor
feedback sets the length of a trellis step (:doc:`detector`), and in the
fit, most of it in the solve programs.
The front end of carrier k + 1 takes its 872 cycles beside carrier k's final
solve and record (364 to 439 cycles), so about 430 to 510 of them add to
every carrier after the first.

The RTL column and the figures below come from the cycle sweep
(``tb/cycles/run.sh``, described in ``tb/README.rst``, seed 1, RTL of commit
2db26f6), which plays random slots through the top-level testbench at the
nominal sample rate.
Carrier 0 is at its latest sample phase, with its 21st sample after the
snapshot 2,016 cycles after the strobe.
In 600 slots every carrier has a random modulation, TSC, data, amplitude
(4,096 to 24,000), lag within +/-8 symbols, phase and frequency within
+/-199 Hz.
In 300 more, carrier 0 is a 16QAM burst on TSC 3 whose data lift the windows
8 symbols from the burst above its own, at amplitudes of 10,000 to 24,000
(the largest samples clip), with droops of up to +/-2e-3 per symbol, in half
of them an origin offset of -15 to -30 dBc and in half noise; in 158 of them
the sync chose another candidate window.
Over all 900 slots ``BURST_CYCLES`` reaches 7,381 on carrier 0 and 6,215 on
carriers 1 to 3, and the last words of carriers 0 to 3 leave at most 7,384,
13,159, 18,824 and 24,596 cycles after the strobe on the pins.
The worst burst and the least deadline slack, 116 cycles, are those of a
carrier 0 whose sync took another candidate (amplitude 17,392, lag -5.855
symbols, 39 Hz, droop -9.3e-4 per symbol, origin offset -20 dBc, 1.7% EVM);
without the other-candidate path the least slack is 178 cycles.
The stages' data-dependent lengths are the sync's other candidate (63
cycles), the passes (953 to 963), the solves, whose multiplies take a step
for every eight bits of their multiplier (fit to ``mac_done`` 3,283 to
3,302), and the final solve (206 to 282).
Their largest values together on one carrier-0 burst would leave its last
word 7,400 cycles after the strobe, 100 cycles inside the deadline.
The bench's ``stall`` run then plays five such bursts on carrier 0
(``deadline_candidate``), which end 7,319 to 7,383 cycles after the strobe.

The deadline holds for samples at the nominal rate.
A carrier whose samples come late can still be measured, since the front end
waits up to 3,000 cycles for the last 21 samples after the snapshot, but its
record then leaves after the deadline.
For example, a carrier 0 whose 21st sample after the snapshot comes 2,980
cycles after the strobe gets a correct record whose last word leaves 8,218
to 8,224 cycles after the strobe, over the sweep's 150 random GMSK bursts of
that kind.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_ring_0`` .. ``u_ring_3``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - per-carrier capture ring, port A write, port B read
   * - ``u_burst_0``, ``u_burst_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ping-pong burst buffers, two samples a word
   * - ``u_reference``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - regenerated ideal signal
   * - ``u_survivor_0``, ``u_survivor_1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - trellis decisions of states 0-7 and 8-15
   * - ``u_trace``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - per-symbol error trace FIFO

Every macro sits behind a ``maa_sram_*`` wrapper, which registers its inputs
and its read data because a read takes 6.4 ns (512 x 64) to 7.5 ns
(1024 x 32) at the slow corner.
The slow, typical and fast Liberty views of all four macro types come with
the kit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``core_clk``
     - ``core_clk``
     - 9.615 ns
     - ``func``
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - ``func``, asynchronous to ``core_clk``
   * - ``scan_clk``
     - ``core_clk`` and ``hclk``
     - 40 ns
     - ``shift``; the tester drives both clock ports in phase

In ``func`` mode ``test_mode`` and ``scan_en`` are 0; in ``shift`` mode both are
1.
Setup uncertainty is 300 ps and hold uncertainty 40 ps on every clock in both
modes, with 5% on-chip variation.

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released through
two-stage ``maa_reset_sync`` instances in their own domains; ``test_mode``
bypasses them.
The AHB subordinate's state machine and response flops are the exception:
they are released by ``hresetn`` directly, so that a transfer on the first
``hclk`` edge after the release is taken, which is safe because the AHB master
is reset by the same ``hresetn`` and drives IDLE on that edge (see :doc:`bus`).
A core reset alone returns every core register, table and counter to its
reset value and empties the rings (their write counts restart).
While the core is in reset, ``dc_valid`` is ignored, ``res_valid`` stays low and
AHB transfers to core registers complete with ERROR.
An AHB reset alone returns the subordinate to idle, and measurement goes on.
The crossing between the two clocks and what each reset does to a transfer
in flight are specified in :doc:`bus`.

Test
----

Full scan with eight balanced chains.
Every register bank has a clock gate (``sg13g2_slgcp_1``) whose test enable is
``scan_en``.
The ``hclk`` flip-flops sit on one chain, and that chain's change of clock
domain has a lockup latch.
Memory enables are held off while ``scan_en`` is high, so shift never writes a
macro.
``maa_mbist`` runs a March C- pass over all ten macros when an accepted
``bist_start`` rises.

Known limitations
-----------------

The detector keeps the Ungerboeck metric form that the requirements state,
with its real ISI terms, but feeds it the measurement filter's output
interpolated to the symbol centre rather than a matched-filter output
(:doc:`detector`), because the five matched-filter taps at the sync's
fractional timing left wrong symbols on a perfect 8PSK transmitter.
The accuracy cases below fall short of the requirements.
Each was measured in the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - measured
     - cause
     - change for a later functional revision
   * - 32QAM detection
     - 49 to 73 of 122 symbols wrong without noise
     - slicing within a subset fails on the future-symbol ISI of this pulse
       (0.41 of the main term)
     - a whitened metric ahead of the trellis, which needs the stated metric
       to change
   * - 16QAM detection
     - wrong symbols in 43 of 60 perfect bursts half a sync step (1/32 symbol)
       off the 1/16 grid, in 14 of 16 with a -30 dBc origin offset, and on
       the grid in 2 of 320 at -199 to +199 Hz, 19 of 320 with a droop of up
       to +/-5e-4 per symbol and 1 of 320 with neither
     - the same future-symbol ISI, with the residue of the timing step, the
       offset, the droop or the sync's estimates, which only the fit removes
     - as for 32QAM
   * - sync on data that resembles the code
     - a 16QAM or 8PSK burst with TSC 0 at lag -8 symbols, whose data 16
       symbols after the midamble was chosen to match the code, is read at
       lag +8 (:doc:`sync`)
     - that data's 22-symbol correlation with the code exceeds the burst's
     - none, since no correlation against the code separates the two
   * - residual frequency
     - 20 wrong 8PSK symbols in two bursts at 19 degrees of residual rotation
       at the burst's tails, none up to 15 degrees
     - phase and frequency are estimated once, before detection
     - a second estimation pass on the decided symbols

Late samples are covered under the schedule above: the record is correct but
leaves after the deadline.

Revision B
----------

Revision B is an ECO script on the routed revision-A database: hold
uncertainty 60 ps, maximum transition 0.8 ns on core nets, and hold buffers
under 8% of standard-cell area.
Function, clock tree, macros and pins are frozen; added or resized cells stay
under 3% of instances and moved cells under 2%.
