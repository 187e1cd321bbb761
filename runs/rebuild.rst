Rebuild: the flow from the synthesis that keeps every register
==============================================================

The frozen RTL of commit a556e99 through the whole flow again, from the
synthesis that keeps the detector's ``word_address[6]`` flop (run
``keep-register``), which became the flow's synthesis at commit 4adebcd.
Nothing else in the flow changed since run ``closure-eco-3``.
``make cts``, ``make grt``, ``make route`` and ``make final`` ran one after
the other at 12 threads (``NUM_CORES``, now the Makefile's fixed count) from
an empty build folder, then ``make signoff SIGNOFF_ARGS=--record`` at
commit b540f03 (which removed the pending ``rtl`` rows and changed nothing
that the flow reads).

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 2 min 1 s
     - 186,077 cells (Yosys' count, with the buffers that ABC leaves), 13,896
       flops; ``u_detector.word_address[6]`` is a flop of its own
   * - floorplan
     - 20 s
     - fixed outline 3,577.98 x 1,798.99 um, effective utilization 0.530
       (``IFP-0104``)
   * - global placement, resizing, detailed placement
     - 5 min 53 s, 52 s, 1 min 6 s
     -
   * - clock tree
     - 5 min 36 s
     -
   * - global routing with its repairs
     - 47 min 16 s
     - no overflow on any layer, 33.46% of the derated resources in use
       (Metal2 53.21%, Metal3 48.52%, Metal4 29.23%, Metal5 21.02%),
       10,468,000 um; repair_design 102 resized, 294 buffers for 218 slew,
       60 fanout and 42 capacitance misses; repair_timing from 1,631 setup
       endpoints to -0.129 ns on 4 (1,061 resized, 743 buffers, 425 pin swaps),
       hold +0.068 ns with 3 hold buffers; 3,308 diodes at the memories and
       308 antenna diodes with 62 jumpers, then no antenna violation
   * - detailed routing
     - 52 min 1 s
     - markers 44,602 after the first pass, 0 after the ninth; 31 antenna
       violations, 59 diodes, then 0 markers; 8,156,456 um, 896,573 vias;
       peak 8.9 GB
   * - fill, final report, GDS
     - 9 s, 5 min 48 s, merge
     - ``6_final.gds``

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          419783        223371           53.21%             0 /  0 /  0
   Metal3          726554        352499           48.52%             0 /  0 /  0
   Metal4         1022777        299000           29.23%             0 /  0 /  0
   Metal5         1198862        252031           21.02%             0 /  0 /  0
   Total          3367976       1126901           33.46%             0 /  0 /  0
       final |      42 |    1061 |      743 |      0 |   425 |    +0.2% |   -0.129 |      -89.4 |       -0.3 |      4 | u_fit.u_solve.remainder\[20\]$_SDFFE_PP0P_/D

Global and detailed routing took 47 and 52 minutes here, against 60 minutes
and 2 h 15 min at the same 12 threads in run ``first-pass``, which ran on
another machine of this kind; times are the machine's, not the design's.
Setup at global routing, -0.129 ns on 4 endpoints, is the closure ECO's to
repair (-0.067 ns on 3 in ``first-pass``).

Closure
-------

``make closure`` at 12 threads, inside ``make signoff``: sign-off's
extraction of the routed database (``--only parasitics``, 318 s), the
closure ECO (``flow/eco.tcl``) with those parasitics into the variant
``eco``, sign-off's extraction of that (314 s) and the trim ECO
(``flow/eco_trim.tcl``) into the variant ``trim``.
The figures below are the ECO sessions' own, read with sign-off's
parasitics for the nets that they did not change.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - closure ECO, before
     - setup -0.900 ns (TNS -14.225 ns), hold -0.056 ns; 54 nets over
       1.2 ns at slow
   * - clock fixes, useful skew
     - 5 buffers taken from the hclk delay chain (hclk mean arrival 2.882 ns
       against core_clk's 2.890 ns), 53 buffers before far registers on clock
       leaves; useful skew on 29 and then 18 leaf nets, 3,129 port registers
       kept out
   * - detour repeaters, port buffers, transition
     - 28 detoured nets given repeaters; 10 ports buffered; ``repair_design``
       137 resized, 112 buffers; 4 nets left over the limit, 1 driver sized up
       and 3 buffers after drivers that have no larger size
   * - setup, hold
     - 5 cells sized up; 155 clock pins below useful-skew buffers with
       0.19 ns of hold uncertainty, 89 below far-sink buffers with 0.34 ns;
       73 hold buffers
   * - routing
     - 706 cells added, 132 resized or moved, 5 removed; 1,522 nets touched,
       829 lose their wires; detailed route 1,329 s, one antenna round 631 s,
       0 markers, no antenna violation; 8,172,428 um, 900,809 vias
   * - after, in the session
     - setup +0.043 ns, hold -0.198 ns (new nets read from global routes)
   * - trim ECO, before (sign-off's extraction of ``eco``)
     - setup -0.060 ns (TNS -0.101 ns), hold -0.008 ns
   * - trim ECO
     - 1 cell sized up, 2 hold buffers; 6 nets touched; detailed route
       1,062 s, 0 markers
   * - after, in the session
     - setup +0.065 ns, hold +0.042 ns

Sign-off of revision A
----------------------

``make signoff SIGNOFF_ARGS=--record`` (sign-off 1.6d, 8 jobs) judged the
trim database with every check in both modes, and renewed ``runs/signoff.csv``
with its figures.
Its last line:

.. code-block:: text

   SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Checks (seconds as sign-off gives them)
   :header-rows: 1

   * - check
     - result
   * - rtl
     - pass, 7 of 7 items (2,304 s); 229 of 44,817 compare points rest on
       20,000 random cycles, not on a proof
   * - slack
     - pass, 42 of 42: setup +0.0339 ns at slow
       (``u_fit.regen_gmsk`` to ``u_fit.regen_word[1]``); hold +0.0416 ns
       at fast in ``shift`` and +0.0416 ns in ``func``
       (``u_detector.event_line[19]`` to ``u_detector.mac_a[116]``); output
       hold +0.0775 ns (``scan_out[7]``, shift, fast)
   * - electrical
     - pass, 19 of 19: worst transition 1.168 ns at slow against 1.2
       (``_308028_/B``), worst capacitance 61.51 fF against 64 (a memory
       data output), fanout 8 of 8
   * - clocks
     - pass, 13 of 13: port skew at slow 0.108 ns (hclk) and 0.283 ns
       (core_clk) in ``func``, 0.725 ns (scan_clk) in ``shift``; clock pin
       slew 133.8 ps at typical against 150; mean register arrival at slow
       2.759 ns (hclk) and 2.758 ns (core_clk)
   * - drc
     - pass, 3 of 3 items, 862 KLayout rules, 0 markers (4,836 s); the
       memories are the kit's black boxes
   * - lvs
     - pass, 13 of 13: 347,342 instances, 119,112 nets, 182 ports, 0 opens,
       0 shorts (1,583 s)
   * - ir, power
     - 0.129% (1.54 mV) against 3%; 48.61 mW at the bench's ``workload``
       activity (typical)
   * - lock, design, size, structure, bench, crossings, equiv, placement,
       coverage, antenna, grid, parasitics, corners, gatesim, exceptions,
       constrained, sdc, routing, macros, mutants, goals
     - pass (coverage 99.1% of lines and 98.7% of branches, mutants 96.7% and
       80% in control)

Project scripts beside it, each with its last line:

.. code-block:: text

   scan_shift: scan_shift: pass 6_final
   reset: RESET PASS
   port_clocks: port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.076 ns
   hold_share: hold_share: PASS 3940 hold buffers, 64503.7 um2, 3.178% of standard-cell area (under 8%)
   antenna_strict: antenna: 31 rules, 8 violations / antenna: FAIL

The mean reconvergence credit of the 20 worst setup paths is 0.133 ns at slow
and 0.082 ns at typical in ``func``.

The strict antenna check fails on one net, ``_023426_``: an ``sg13g2_inv_1``
at (2132.16, 1050.84) drives only the ``GATE`` pin of the clock gate
``_345315_`` (``sg13g2_slgcp_1``) at (2016.96, 873.18), some 290 um away, and
its two gate shapes read a ratio of 200.05 against 200 on Metal4, Metal5 and
the two top metals (8 markers).
The strict copy of the deck counts only a diode as protection, and the
inverter's drain is under the 0.16 um2 that the copy takes for one, so the
whole route counts against the one small gate; the flow's antenna repair,
with the kit's rule, sees the driver and leaves it.
The fix at that cause is a diode beside the gate (or a driver whose drain is
large enough), put in by the closure ECO on the nets that the strict check
flags, before its routing. It was not in the flow of this run, so ``make
signoff-a`` fails on this script and the row ``antenna_strict_reva`` stands
in ``signoff/pending``; it is now the trim stage's (commit a8b891f), and the
trim database with it has not been signed off yet.

Revision B's build (``make signoff-revb``) ran beside the sign-off from this
trim database through its first routing pass (2,627 s, then an antenna round
1,173 s) and was stopped there, since B is to be built again from the
database with that fix; nothing of B is judged here.

Antenna fix, first steps
------------------------

``scripts/antenna_count.py --points`` on this run's strict report wrote the
centres of its two marker places, (2018.085, 874.235) and
(2018.085, 875.940); the trim stage's new procedure, run alone on the trim
database with them, chose ``_345315_/GATE`` (net ``_023426_``) for both and
would put one diode there, and it stopped with ``FAIL unread antenna marker
line`` on a file holding ``2018.0 x``.
On the test report of one violation (``tests/cases/antenna/violation.lyrdb``)
``--points`` writes one place and exits 0, and on a missing report it fails.
``make closure`` with the new trim stage was then started on this run's eco
database and stopped at its first step: the strict check was given the GDS
by a path through its report folder, which did not exist yet, so it printed
``antenna: FAIL .../antenna_strict/../6_final.gds is missing``, the marker
count could not read a report, and the stage failed before the ECO, as a
check that can't run should.
The path now names the GDS directly; the trim stage with the diodes has not
run yet.

It ran in run ``reva-final`` (``reva-final.rst``): one diode beside
``_345315_/GATE``, and the strict check found no violation on the trim
database, which sign-off passes.
