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
