Reva-final: revision A from an empty build, with the strict antenna fix
======================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 6729ab8, from an empty build
folder, at the Makefile's fixed 12 threads for the flow and the closure
(``NUM_CORES``), 8 sign-off jobs and 6 threads for revision B's build
(``REVB_CORES``).
Commit 6729ab8 differs from run ``rebuild``'s flow only in the trim stage's
diodes at the gates that the strict antenna check flags (commits a8b891f and
0edafe7) and in records.

Flow and closure ECO
--------------------

Synthesis through detailed routing repeated run ``rebuild`` figure for
figure, as a run at a fixed thread count does: 13,896 flops; no overflow at
global routing, which ended at -0.129 ns; detailed routing with 0 markers,
8,156,456 um and 896,573 vias.
On this machine global routing with its repairs took 42 min 22 s and detailed
routing 46 min 31 s (47 and 52 minutes in ``rebuild``); the whole flow to GDS
took about 1 h 50 min.

The closure ECO (variant ``eco``) also repeated ``rebuild``: before, with
sign-off's extraction of the routed database, setup -0.900 ns (TNS
-14.225 ns) and hold -0.056 ns; after, in the session, setup +0.043 ns and
hold -0.198 ns (new nets read from global routes); detailed routing 993 s
and an antenna round 487 s, 0 markers.

Trim stage with the antenna diodes
----------------------------------

Beside sign-off's extraction of the ``eco`` database (230 s), the strict
antenna check read its GDS and found the one net that run ``rebuild`` had
left, at the same two places:

.. code-block:: text

   antenna: Ant.b_Metal4     2
   antenna: Ant.b_Metal5     2
   antenna: Ant.b_TopMetal1  2
   antenna: Ant.b_TopMetal2  2
   antenna: 31 rules, 8 violations
   antenna: FAIL

The trim ECO (``flow/eco_trim.tcl``) read those markers and the extraction:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of ``eco``)
     - setup -0.060 ns (5 endpoints, worst ``u_detector.mac_b[1]``), hold
       -0.008 ns
   * - setup
     - 1 cell sized up, 2 pin swaps
   * - hold
     - 2 hold buffers
   * - strict antenna markers
     - ``trim: trim_antenna_diode_1 on _023426_ beside _345315_/GATE``: one
       ``sg13g2_antennanp`` beside the clock gate's ``GATE`` pin
   * - routing
     - 3 cells added, 1 resized; 7 nets touched, 1 loses its wires; detailed
       route 802 s, 0 markers
   * - after, in the session
     - setup +0.065 ns, hold +0.042 ns

The closure stamps were recorded, so a later ``make signoff`` from a checkout
whose inputs are unchanged in content keeps both ECO databases.

Sign-off of revision A
----------------------

``make signoff-a`` inside ``make signoff`` (sign-off 1.6d, 8 jobs) judged the
trim database with every check in both modes and renewed
``runs/signoff.csv`` with ``--record``.
Its last line:

.. code-block:: text

   SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Checks (seconds as sign-off gives them)
   :header-rows: 1

   * - check
     - result
   * - rtl
     - pass, 7 of 7 items (2,234 s); 229 of 44,817 compare points rest on
       20,000 random cycles, not on a proof
   * - slack
     - pass, 42 of 42: setup +0.0339 ns at slow
       (``u_fit.regen_gmsk`` to ``u_fit.regen_word[1]``); hold +0.0416 ns at
       fast in ``func`` and in ``shift`` (``u_detector.event_line[19]`` to
       ``u_detector.mac_a[116]``); worst output setup 2.502 ns
       (``bist_done``, slow)
   * - electrical
     - pass, 19 of 19: worst transition 1.168 ns at slow against 1.2
       (``_308028_/B``), worst capacitance 61.51 fF against 64 (a memory
       data output), fanout 8 of 8, no port without a buffer
   * - clocks
     - pass, 13 of 13: port skew at slow 0.108 ns (hclk) and 0.283 ns
       (core_clk) in ``func``, 0.725 ns (scan_clk) in ``shift``; clock pin
       slew 133.8 ps at typical against 150; mean register arrival at slow
       2.759 ns (hclk) and 2.758 ns (core_clk)
   * - drc
     - pass, 3 of 3 items, 862 KLayout rules, 0 markers (5,018 s); the
       memories are the kit's black boxes, density was not checked
   * - lvs
     - pass, 13 of 13: 347,343 instances, 119,112 nets, 182 ports, 0 opens,
       0 shorts (1,549 s)
   * - ir, power
     - VDD 0.13% (1.54 mV), VSS 0.12% (1.43 mV) against 3%; 48.61 mW at the
       bench's ``workload`` activity (typical)
   * - lock, design, size, structure, bench, crossings, equiv, placement,
       coverage, antenna, grid, parasitics, corners, gatesim, exceptions,
       constrained, sdc, routing, macros, mutants, goals
     - pass

Against run ``rebuild`` (the trim database without the diode) setup moved
from 0.033882 to 0.033896 ns, hold from 0.041576 to 0.041574 ns and the wire
length from 8.17234e6 to 8.17238e6 um (``runs/signoff.csv``); every other
figure recorded there is unchanged.

Project scripts beside it, each with its last line as ``make signoff-a``
printed it:

.. code-block:: text

   scan_shift: exit 0, log .../scan_shift.log: scan_shift: pass 6_final
   reset: exit 0, log .../reset.log: RESET PASS
   port_clocks: exit 0, log .../port_clocks.log: port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.076 ns
   antenna_strict: exit 0, log .../antenna_strict.log: antenna: PASS
   hold_share: exit 0, log .../hold_share.log: hold_share: PASS 3940 hold buffers, 64503.7 um2, 3.178% of standard-cell area (under 8%)

The strict antenna check read ``antenna: 31 rules, 0 violations`` on the trim
database's GDS, so the net of run ``rebuild`` is mended at its cause.
The port clock figures (placement parasitics) are in
``doc/integration.rst``; the mean reconvergence credit of the 20 worst setup
paths is 0.133 ns at slow, 0.082 ns at typical and 0.081 ns at fast in
``func``.

Revision B
----------

``make signoff-revb`` (``REVB_CORES`` = 6 threads) started beside A's
sign-off as soon as the closure ended: sign-off's extraction of A's trim
database (``--only parasitics``), then the ECO ``eco/revb.tcl`` into the
variant ``revb_eco``.
The session stops here, so B's build is cut short; its figures so far, from
``build/signoff/revb.log``:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - start, sign-off's parasitics of A, B's SDC
     - setup +0.034 ns, hold +0.022 ns (60 ps uncertainty); 372 nets over
       0.8 ns at slow
   * - repeaters on A's detoured nets, ``repair_design``
     - 1,488 slew and 13 fanout violations: 1,007 resized, 546 buffers in
       726 nets; 368 of the 372 nets fixed
   * - nets left over 0.8 ns
     - 5, each with a driver that has no larger size (``nor3``, ``o21ai``,
       two ``nor2``) or a tie cell (``tie__345317__1103``, 8 loads); each got
       a buffer after its driver, and 3 nets were still over in the session
   * - hold
     - 29 hold buffers; 4,690 in all, 3.77% of the standard-cell area
   * - after, in the session
     - setup +0.040 ns, hold +0.130 ns
   * - counts in the session
     - of 122,127 cells, 1,356 added and 996 resized (1.93%), 457 moved
       (0.37%), 0 removed
   * - first routing pass
     - 5,215 nets touched, 3,859 lose their wires; detailed route 2,850 s,
       0 markers; an antenna round (1,367 s), then a second one for 2 nets
   * - second routing pass
     - 1,638 of the 5,215 nets grew by more than 1.3 times or are new; 45
       repeaters on the detoured ones, and drivers sized up to size 4; 91
       nets touched, 46 lose their wires; detailed route 1,778 s
   * - after that
     - an antenna round was running when the session ended; the final
       report, the GDS and B's trim stage were not reached

``make views-a NUM_CORES=2`` then wrote all eleven views of revision A from
this trim database in about 7 minutes, beside B's build.

B is therefore neither built nor signed off from this A; B's last complete
build remains run ``revb-from-trim``, from the trim database of the earlier
synthesis.
