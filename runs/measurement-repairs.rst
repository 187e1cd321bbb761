Measurement repairs: joint droop shares and segment candidates
===============================================================

This run builds revision A again from the RTL of commit 557ae52, which adds
two repairs of the measurement datapath to the RTL of run
``acs-carry-save``.

- The fit's solve program takes the droop and frequency step's shares of
  gain, phase and offset from the joint gain-and-offset fit.
  The program grows from 267 to 291 words, and the solve unit itself is
  unchanged (``doc/fit.rst``, Solve).
- The sync compares its best window with the best window of each 14-lag
  segment by the 22-symbol correlation, instead of with one runner-up
  (``doc/sync.rst``).
  That stores three candidates and puts a three-way selector in front of the
  fine timing's subtractions.

Function checks
---------------

These were run on the merged RTL before the flow.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - accuracy
     - ``make accuracy``
     - 22 of 22 lines (7 new: droop up to 2e-3, QAM data that lifts both
       sync sidelobes); on the RTL of commit 8079247 the 7 new lines fail
   * - bench
     - ``bash tb/run.sh``
     - 12 of 12 runs
   * - unit benches
     - ``tb/unit/run_frontend.sh``, ``tb/unit/run_fit.sh``
     - pass (sync 28 cases, 308 sync cycles, 371 when another candidate
       wins; fit 3,652 cycles in the longest case)
   * - cycle sweep
     - ``bash tb/cycles/run.sh`` (seed 1)
     - worst burst 7,448 cycles, least deadline slack 49 cycles (276 before
       both repairs); no burst took another sync candidate
   * - sign-off function
     - ``signoff run ... --only bench,coverage,mutants``
     - bench 16 of 16, coverage 99.0% of lines and 98.4% of branches,
       mutants 93.3% and 90.0% at commit 3817513; with the case
       ``fine_edges`` (commit 97cb043) 96.7% and 90.0%

The one new survivor at commit 3817513 was bit 4 of ``candidate_plus[0]``
inverted in ``maa_sync``, which moves the fine timing only when the
parabola's ratio sits on a threshold.
The case ``fine_edges`` puts four bursts there, and the bench then catches it.

Flow
----

``make closure`` at commit 557ae52, 12 threads, from synthesis.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 2 min 14 s
     - 193,514 cells, less 100,117 ABC buffers that the floorplan removes:
       93,397 (93,316 in run ``acs-carry-save``)
   * - floorplan
     -
     - 54.0% starting utilization (``IFP-0104``); 1,583 tie cells; 3,308
       diodes at the memories
   * - global placement
     - 8 min 14 s
     - routability mode: 9.79% artificial inflation, final weighted
       congestion 1.137
   * - clock tree
     - 4 min 37 s
     - setup repair from -0.947 ns on 515 endpoints to -0.158 ns on 23
       (``u_fit.u_solve.remainder[2]``); 3,641 hold buffers
   * - global routing
     - 31 min 58 s with its repairs
     - 15 extra iterations, then no overflow (35.74% of the derated
       resources; Metal2 57.73%, Metal3 53.99%), 11,145,578 um;
       repair_design 56 resized, 237 buffers; repair_timing from -1.567 ns
       on 1,633 endpoints (``u_fit.u_solve.z[31]``) to -0.594 ns on 931,
       TNS -181.1 ns (749 resized, 493 buffers, 330 pin swaps, 7 buffers
       removed), worst ``u_detector.cancelled_i[1][1]``; hold +0.111 ns
       against the 0.13 ns margin with 11 buffers; 395, 14 and 1 antenna
       diodes, then no violation
   * - detailed routing
     - 59 min 22 s
     - 0 markers after the tenth iteration (2,530 s); the antenna check then
       found 42 violations, 55 diodes and a second route left 3, one more
       round left none; 0 markers, 8,710,610 um, 929,554 vias, 61%
       utilization
   * - fill, report, GDS
     - about 6 min
     - flow IR report: worst static drop 31.8 mV on VDD, 41.0 mV on VSS

The repair at global routing ended with the same worst slack as run
``acs-carry-save`` (-0.594 ns against -0.664 ns) but on 931 endpoints
instead of 135, TNS -181.1 ns against -40.5 ns.
A scratch session on the global routing database (flow wire values) put 564
of the failing endpoints in the detector, 273 in the fit, 73 in the
multiplier lanes, 43 in the front end and 34 in the sync.
Its worst path runs from ``u_sync.best[0]`` through the new candidate
selector into the curvature subtraction (``u_sync.curve[32]``, -0.698 ns),
launched 0.42 ns after its capture clock.
Detailed routing started from there, because sign-off's extraction had
taken run ``acs-carry-save`` from -0.664 ns at global routing to -0.165 ns
on the routed database, within reach of the closure ECO.

Closure ECO
-----------

``make closure`` went on from the routed database at commit 557ae52.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of the routed database)
     - setup -0.433 ns (``u_fit.u_reference/wdata_q[28]``), TNS -7.049 ns;
       hold -0.065 ns (``u_capture.u_ring_3/u_macro/A_DIN[2]``)
   * - clock corrections
     - 5 buffers taken from the ``hclk`` delay chain (``core_clk`` mean
       2.859 ns, ``hclk`` about 2.888 ns); 27 buffers before registers far
       out on 19 clock leaves
   * - useful skew
     - 40 leaf nets delayed in round 0, 17 in round 1, none in round 2; 95
       buffers; setup 0.000 ns, TNS 0
   * - transition
     - 13 nets over the limit at slow; repair_design resized 108 cells and
       put 115 buffers in 131 nets; one delay cell's net then got a buffer
       after it
   * - setup, then hold
     - 39 endpoints from -0.094 ns to +0.047 ns by 8 cells sized up and 2
       pin swaps; 289 hold buffers
   * - totals
     - 551 cells added, 99 resized or moved, 5 removed
   * - routing
     - detailed route 861 s, 0 markers; 15 antenna violations, 27 diodes,
       detailed route 494 s, 0 markers and no antenna violation
   * - after, in the session
     - setup +0.049 ns, hold -0.292 ns (new nets read from global routes,
       with the ECO's extra hold uncertainty below the skew buffers)

Trim stage
~~~~~~~~~~

Sign-off extracted the ``eco`` database beside the strict antenna check of
its GDS, which found 18 violations (``scripts/antenna_strict.sh``, 31 rules).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of ``eco``)
     - setup -0.134 ns, TNS -0.614 ns; hold +0.045 ns
   * - setup
     - 14 endpoints, 10 pin swaps, worst +0.052 ns
   * - capacitance and transition
     - no net over the capacitance limit; 2 nets over the transition limit,
       one driver from ``buf_1`` to ``buf_2``, one buffer after a delay cell
   * - hold
     - no miss
   * - strict antenna markers
     - 3 diodes, on ``net38120``, ``_027058_`` and ``net29897``
   * - totals
     - 4 cells added, 1 resized or moved
   * - routing
     - detailed route 542 s, 0 markers, no antenna violation; 8,727,848 um,
       932,963 vias
   * - after, in the session
     - setup +0.052 ns, hold +0.045 ns

Revision A's sign-off of this database (``make signoff-a``) failed
``slack`` on one item:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 316 s
           fail setup/func/slow_1p08V_125C: -0.12284 ns (at least 0), u_detector.centre_odd$_DFFE_PP_/Q to u_detector.mac_b[117]$_DFFE_PP_/D; 7 of 30401 endpoints miss, by 0.419 ns in all

The ten pin swaps had carried the trim session from -0.134 ns to +0.052 ns,
but a swapped net keeps the extracted network of its old pins, so the session
read those nets too fast.
The path still starts with a ``nand3_1`` driving 73.9 fF at 1.01 ns of slew.
That sign-off was stopped after its other checks had passed as far as they
had run (``rtl``, ``lvs``, ``ir``, ``routing``, ``power``, ``mutants``,
``electrical`` and the rest up to that point; ``drc``, ``gatesim`` and
``antenna`` had not ended), and its figures are not kept.

Trim stage without pin swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_trim.tcl`` now repairs setup by sizing up alone.
The stage was run again from the same ``eco`` database, extraction and
antenna markers (into a scratch variant, then copied to ``trim``; its stamp
recorded):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup
     - 14 endpoints, 13 cells sized up, worst +0.010 ns
   * - capacitance, transition, hold, antenna markers
     - as before: one driver sized up, one buffer, no hold miss, 3 diodes
   * - totals
     - 4 cells added, 13 resized or moved
   * - routing
     - detailed route 686 s, 0 markers, no antenna violation
   * - after, in the session
     - setup +0.070 ns, hold +0.045 ns

A sign-off probe (``--only parasitics,slack,electrical``) then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  slack        42 of 42 items passed, 240 s
   figures: period_ns=9.615 setup_slack_ns=0.005318 hold_slack_ns=0.046146

.. image:: layout.png
   :width: 100%

The picture is the trim database's GDS (``make layout-picture VARIANT=trim``).

Revision A's sign-off
---------------------

``make signoff-a SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` at commit f7442fe
(sign-off 1.6d) on the trim database without pin swaps:

.. code-block:: text

   PASS  placement 3/3, size 2/2, structure 7/7, bench 16/16, antenna 1/1, grid 7/7, crossings 8/8, equiv 6/6
   PASS  parasitics 3/3, electrical 19/19, slack 42/42, corners 12/12, macros 19/19, coverage 3/3, mutants 2/2
   PASS  gatesim 24/24, clocks 13/13, exceptions 3/3, constrained 19/19, sdc 23/23, power 4/4, routing 6/6
   PASS  ir 2/2, lvs 13/13, rtl 7/7, goals 3/3

Beside it the project's scripts passed: scan shift, the four-state reset
check, the port clock figures, the strict antenna check of the trim GDS (31
rules, 0 violations) and the hold-buffer share (4,424 buffers, 3.409% of the
standard-cell area).
The IR logs read a worst static drop of 2.12 mV (0.18%) on VDD and 2.08 mV
(0.17%) on VSS.
DRC failed on one marker after 4,294 s, so the run ends ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4294 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2051.40, 841.26) in maa

The marker is listed in ``signoff/pending``; it has not been read yet.
The run's figures were written to ``runs/signoff.csv``.

The M2.b marker and the trim stage again
----------------------------------------

The marker's edge pair, read from the DRC report, joins two corners
0.21 um apart at (2051.38, 841.16) and (2051.425, 841.365) um.
The Metal2 there belongs to ``net32938`` at the A2 pin of ``_272660_``
(``sg13g2_a221oi_1``): the flow's detailed routing had left 5 nm jogs in
it (segments from x 2051.345 to 2051.525 um and from y 841.260 to
841.265 um), and the router's own check had passed them (0 markers after
detailed routing).
The same wires are in the routed, eco and trim databases, so no ECO made
them.
In the routed database's DEF 1,620 nets have a Metal2 segment of 20 nm or
less, and only this one was flagged.

The trim stage now routes again the nets of ``flow/reroute_trim.txt``
(commit be109d1).
It was run by hand with the inputs that ``make closure`` gives it (the eco
stage's parasitics and strict antenna markers were unchanged) and its stamp
recorded:

.. code-block:: text

   trim: 4 cells added, 13 resized or moved
   trim: net32938 routed again (listed)
   detailed route: 0 markers
   after, in the session: setup +0.070 ns, hold +0.045 ns

``net32938`` now leaves the pin by another path.

Revision A's sign-off again
---------------------------

``make signoff-a SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at commit be109d1,
beside revision B's build, read DRC clean: 0 markers in every deck
(5,110 s). It still ended ``SIGNOFF FAIL``, on the pending row alone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5110 s
           fail pending/rule/M2.b: nothing fails under the pending row maa:drc:rule/M2.b: remove the row

Every other check passed, with the same figures as the run at commit
f7442fe (setup +0.0053 ns, hold +0.0461 ns, 66,297 timed endpoints), and so
did the project's scripts (strict antenna 0 of 31 rules, hold share 3.409%).
The row was removed (commit fe37392) and ``make signoff-a`` run again.

``make signoff-a SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` at commit fe37392
(sign-off 1.6d), beside revision B's build and sign-off:

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, bench 16/16, crossings 8/8, equiv 6/6, placement 3/3
   PASS  antenna 1/1, grid 7/7, coverage 3/3, parasitics 3/3, electrical 19/19, slack 42/42, corners 12/12
   PASS  exceptions 3/3, constrained 19/19, clocks 13/13, sdc 23/23, power 4/4, gatesim 24/24, routing 6/6
   PASS  ir 2/2, macros 19/19, lvs 13/13, mutants 2/2, rtl 7/7, drc 3/3 (4,797 s), goals 3/3
   figures: setup_slack_ns=0.005318 hold_slack_ns=0.046146 power_mw=51.049 wire_length_um=8.7279e+06
   SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts passed beside it: scan shift through all eight
chains, the four-state reset check, the port clock figures, the strict
antenna check of the trim GDS (31 rules, 0 violations) and the hold-buffer
share (4,424 buffers, 3.409%).
Static IR drop: 2.12 mV (0.18%) on VDD, 2.08 mV (0.17%) on VSS.
Revision A of the RTL of commit 557ae52 is signed off.
``make views-a NUM_CORES=2`` then wrote its eleven hand-off files.

Revision B
----------

``make revb`` (14 threads) from revision A's trim database, beside A's
sign-off.
The first try, at commit be109d1, stopped in ``eco/revb.tcl`` with
ODB-0373: among the 385 nets over 0.8 ns at slow on sign-off's extraction
of A, the detour repeaters took ``_178660_``, a clock net that the script
holds.
It joins the clock gate ``_358940_`` (``sg13g2_slgcp_1``, which has no
larger size) of the 39 ``u_regs.write_data`` registers to its tree's first
buffer ``clkbuf_0__178660_`` (``sg13g2_buf_16``), 1,247 um routed around
the memory ``u_capture.u_ring_3`` (419 um of half perimeter), at 1.117 ns.
Commits 9842bac and e58af00 put a ``sg13g2_buf_16`` between the gate and
that net instead; the first form, a buffer after the driver, read the old
extracted network (1.004 ns) and the routing stopped on the held net.
At commit e58af00 (``REVB_SPEF`` set to the extraction of A that the first
try had made):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``revb_eco``
     - 385 nets over 0.8 ns at the start, 0 after the repairs; 5,037 hold
       buffers (3.88% in the session); two routing passes (16 repeaters on
       detoured nets in the second), 0 router markers, 8,759,489 um;
       1,445 cells added and 1,039 resized (1.94%), 458 moved (0.36%) of
       128,001
   * - sign-off's extraction of ``revb_eco``
     - setup +0.088 ns, hold +0.107 ns; strict antenna 0 of 31 rules
   * - trim under B's SDC
     - one memory output over its load (``u_burst_1`` ``A_DOUT[40]``,
       65.1 fF) buffered, 2 flops sized for transition, 2 cells added;
       0 router markers, 8,759,241 um

B's sign-off, ``make signoff-revb-checks`` at commit e58af00 beside A's
sign-off, was killed by the kernel's out-of-memory killer at 1,015 s, with
A's sign-off, B's views and a routing trial running beside it; 22 checks
had passed, ``frozen`` had failed on the buffer and ``electrical`` only on
its old pending row.
``make signoff-revb-checks SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` at commit
121c3fb, alone:

.. code-block:: text

   OPEN  frozen       5 of 6 items passed
           fail clock_tree: 2 changes: clkbuf_0__178660_ (was sg13g2_buf_16 on _358940_.GCLK ..., is sg13g2_buf_16
           on revb_clock_buffer_0.X ...), revb_clock_buffer_0 (added)
   PASS  electrical 19/19, slack 42/42, corners 12/12, clocks 13/13, routing 6/6, lvs 13/13, rtl 7/7, drc 3/3 (4,709 s)
   figures: setup_slack_ns=0.08803 hold_slack_ns=0.075194 power_mw=51.124 eco_added_resized_pct=1.8858 eco_moved_pct=0.3592
   SIGNOFF OPEN maa_revb (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

B's checks passed beside it: ECO counts (2,488 added or resized, 1.944%, 0
moved), hold share (5,037 buffers, 3.838%), macros unchanged, scan shift,
port clocks and strict antenna.
Worst transition 0.793 ns at slow (``_318345_/A``); IR 0.18% on VDD, 0.17%
on VSS.
Revision B is not signed off: its ECO changes the frozen clock tree.
In a trial on A's trim database the net routed again with the clock layers
on Metal4-Metal5 came back on the same path (1,244 um on Metal2 and
Metal3), although the memory does not obstruct Metal5.
The fix is still to be made: the gate and its tree on one side of the
memory in A, or a Metal5 route of the net over the memory in B.
``make views-b NUM_CORES=2`` wrote B's eleven files.
