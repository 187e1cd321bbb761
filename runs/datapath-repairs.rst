Measurement datapath repairs
============================

Six faults made the records of a perfect transmitter wrong, and on every
failing burst the RTL's records equalled the model's word for word, so each
cause sat in the algorithm that both share.
The repairs went into the model, the generated packages and the RTL together
(commits 2530809 to cf2e529):

- fit: mu formed in Q24, and pass 2 solves origin offset, slope and frequency
  step jointly to first order, so that the slope's share of the gain is kept
  and pass 1's offset no longer biases frequency and droop;
- fit: droop and frequency divided by the least-squares sum t^2 |R|^2 (a
  second running sum of |R|^2 in pass 1);
- fit: phase word at symbol 73.5 with the joint fit's Im mu;
- fit: main pulse table of 57 words and seven main taps in the regeneration;
- detector: the Ungerboeck metric fed with the measurement filter's output
  interpolated to the symbol centre instead of five matched-filter taps at the
  sync's fractional timing;
- sync: the best window is compared with a runner-up at least 4 symbols away
  on a 22-symbol correlation.

The fit's new steps cost 181 cycles a burst, which the worst burst at the
nominal rate could not afford, so the solve unit was made faster without a
change of any record: operands count as present when their read returns, a
multiply loads its operands before its first step, serial operations end on
their last step and write from their own registers, and 24 multiplies take
the narrower operand as the multiplier.

Tests
-----

``make accuracy`` (``python3 -m maa_model.accuracy --check``) judges the chain
against the transmitter's settings and a floating-point least-squares fit of
the same samples; ``perfect_bounds``, played after ``gmsk_perfect``, makes
the testbench check the RMS word and status of four such bursts at the ports.
Both were written before the repairs and failed on the RTL of commit a556e99.

.. list-table:: accuracy check, 4 processes
   :header-rows: 1

   * - line
     - bar
     - RTL a556e99
     - RTL cf2e529
   * - ``slope_gmsk_rms`` (degree above least squares)
     - 0.01
     - 0.2812
     - -0.0022
   * - ``slope_8psk_rms`` (% above least squares)
     - 0.04
     - 0.2519
     - -0.0165
   * - ``slope_8psk_evm`` (%)
     - 0.2
     - 0.325
     - 0.059
   * - ``slope_phase`` (degree from the transmitter's phase)
     - 0.03
     - 0.329
     - 0.0066
   * - ``offset_start_frequency`` (Hz from least squares)
     - 0.5
     - 6.984
     - 0.0694
   * - ``offset_start_rms`` (degree above least squares)
     - 0.01
     - 0.3335
     - -0.0114
   * - ``offset_noise_frequency`` (Hz)
     - 2
     - 11.36
     - 0.320
   * - ``offset_noise_rms`` (degree)
     - 0.01
     - 0.1359
     - 0.0051
   * - ``droop_word`` (per symbol from the droop set)
     - 2e-5
     - 4.38e-5
     - 9.3e-7
   * - ``droop_evm`` (% above least squares)
     - 0.04
     - 0.1423
     - 0.0084
   * - ``decisions_8psk_errors`` (wrong symbols in 244 bursts)
     - 0
     - 330
     - 0
   * - ``decisions_8psk_evm`` (%)
     - 0.2
     - 14.92
     - 0.021
   * - ``gmsk_floor`` (degree)
     - 0.05
     - 0.0703
     - 0.0400
   * - ``sync_32qam_data`` (bursts missed of 4)
     - 0
     - 4
     - 0
   * - ``sync_qam_random`` (bursts missed of 2,400)
     - 0
     - 3
     - 0

On the RTL of commit a556e99 the bench's bound check printed:

.. code-block:: text

   BENCH FAIL gmsk_perfect: carrier 0 RMS word 341 above its bound 66
   BENCH FAIL gmsk_perfect: carrier 1 RMS word 6085 above its bound 200
   BENCH FAIL gmsk_perfect: carrier 2 RMS word 70 above its bound 51
   BENCH FAIL gmsk_perfect: carrier 3 status 3, bounds.hex requires 0

At commit cf2e529 all twelve bench runs pass.
Two mutants then survived that no case reached (a carry of the sync's
runner-up compare and a bit of the 8PSK branch product), so ``strobes`` and
``perfect_bounds`` took bursts that reach them.
Sign-off's function checks (``--only lock,design,bench,mutants,coverage``)
at commit eeb3642 give lock 2 of 2, design 14 of 14, bench 16 of 16,
coverage 99.0% of lines and 98.3% of branches, and mutants 96.7% and 85.0%
in control.
The workload run reads a longest burst of 7,036 cycles and a least deadline
slack of 461 (7,207 and 290 on the frozen RTL).

Trial placement
---------------

Two trial runs of ``make place`` at 8 threads in a scratch build judged the
new logic before the real run.
The first, without the faster solve unit, read -1.13 ns at placement from
``u_mac.acc`` through the reference word's 35-bit carry and its saturation
to ``regen_word`` (a ``nor4_1`` driving the saturation select took 1.39 ns),
and the clock tree's repair left -0.002 ns.
The reference word now registers the lane sums and saturates them in the
write cycle, in front of the memory wrapper's data register.

.. list-table:: second trial, at global placement
   :header-rows: 1

   * - figure
     - frozen RTL (``timing-round``)
     - repaired RTL
   * - cells after synthesis, without ABC buffers
     - 89,643
     - 92,061
   * - starting utilization at the fixed outline
     - 53.0%
     - 53.7%
   * - standard cells at global placement
     - 107,475, 1.720 mm2
     - 110,055, 1.760 mm2
   * - worst setup slack, TNS
     - -0.33 ns, -15.0 ns
     - -0.28 ns, -7.42 ns
   * - failing endpoints
     - 104, all in the fit
     - 54 in the detector's ACS, 23 in the fit

.. code-block:: text

   u_detector   worst -0.281  endpoints 54  u_detector.survivor[1][269]/D <- u_detector.pair_metric[2][22]/Q
   u_fit        worst -0.229  endpoints 23  u_fit.z5_q[2]/D <- u_mac.acc[98]/Q

The flow
--------

``make signoff SIGNOFF_ARGS=--record`` then started from an empty build folder
at commit cf2e529 (12 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 190,755 cells, of which 98,792 ABC buffers that the floorplan removes,
       so 91,963 (89,643 on the frozen RTL)
   * - floorplan
     - 53.7% starting utilization (``IFP-0104``) at the fixed outline
   * - clock tree
     - setup repair from -1.018 ns on 636 endpoints to -0.006 ns on 1
       (frozen RTL: -0.739 ns on 222 to +0.002 ns); 1,842 hold buffers for
       3,155 endpoints
   * - global routing
     - no overflow (Metal2 54.30%, Metal3 49.50%, Metal4 30.35%, Metal5
       21.11%), 10,718,769 um
   * - repair at global routing
     - setup from -1.383 ns on 1,984 endpoints (frozen RTL: -1.503 ns on
       1,918 in ``clock-fixes``, repaired to -0.129 ns on 4 in ``rebuild``)
       to -0.806 ns on 804 (931 resized, 665 buffers, 370 pin swaps) in about
       two hours; worst ``u_frontend.u_burst_0/wdata_q[18]``

The repair at global routing is far from the frozen RTL's result, so the
run was not taken on to detailed routing.
A global route of the clock-tree database in a scratch session (platform
wire values, not the flow's scaled ones) read -1.05 ns and 863 failing
endpoints: 547 inside the detector, 151 inside the fit, 48 from the
multiplier datapath into the fit.
The worst, ``u_mac.acc[121]`` to ``u_fit.running_p[19]`` and
``running_re[19]``, passes through a chain of 32 ``sg13g2_buf_1`` named
``rebuffer*`` (3.5 ns at slow) between two gates of the running-sum adder
that sit 25 um apart.
The clock tree stage's ``repair_timing`` inserted those 97 buffers (its
setup table's "inserted" column), in chains of 32, 19 and 8 in the same
adder; at the fast corner the hold path through the chain has 1.71 ns of
slack, so the chain serves no hold fix either.

.. code-block:: text

   CHAIN 32 from _330977_ (2481.12,1232.28) head rebuffer42363 master sg13g2_buf_1
   CHAIN 19 from _331013_ (2526.24,1171.8) head rebuffer42329 master sg13g2_buf_1
   CHAIN 8 from _330710_ (2570.4,1096.2) head rebuffer42372 master sg13g2_buf_1

A probe of the clock tree stage without the repair's buffering move
(``-sequence unbuffer,sizedown,sizeup,swap,clone,split``, scratch variant)
closed setup at the tree at +0.002 ns with 163 resized cells, 47 pin swaps
and no buffer, and the same scratch global route of it read -0.88 ns (TNS
-235.5 ns against -206.0 ns), now with 606 of the failing endpoints inside
the detector, worst ``u_detector.branch[0][20]`` to
``u_detector.survivor[0][231]``.
``flow/post_cts.tcl`` now leaves that move out, and ``make cts`` built the
tree again with it.
On the tree built with that change, the worst detector path at global
routing (``branch[0][20]`` to ``survivor[0][231]``, -0.88 ns) has 8.6 ns of
logic and wire, which fits the period, but its launch clock arrives at
3.46 ns through the clock gate ``_353807_`` and ``cts_split_49`` and its
capture clock at 2.65 ns through ``_353813_``: 0.81 ns of skew against it.
Balancing the detector's gated branches of the tree is the next step before
the run goes on.

Sign-off's gate-level simulation of the synthesized netlist
(``--only gatesim``, 8 jobs) passed all twelve runs from three random starts
and from all ones; the final netlist does not exist yet, so the check itself
reads ERROR.

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 136 s
           error final/build: files.odb: there is no file build/flow/results/ihp-sg13g2/maa/trim/6_final.odb

Not run yet: detailed routing, the closure ECO, revision B and both
sign-offs of the repaired RTL.
