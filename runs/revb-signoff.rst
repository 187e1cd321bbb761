Revb-signoff: revision A signed off again, revision B built from it and judged
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 864d45c, at the Makefile's
fixed 12 threads for the flow and the closure (``NUM_CORES``), 8 sign-off
jobs and 6 threads for revision B's build (``REVB_CORES``).
The build folder held run ``reva-final``'s flow and closure, whose content
stamps (``scripts/closure_stamp.sh``) matched the inputs of commit 864d45c,
so the flow, the closure ECO and its trim stage were kept and not run again;
B's stages had no stamp and were built.
Then ``make views NUM_CORES=2``.

Revision A
----------

Sign-off of the trim database (sign-off 1.6d):

.. code-block:: text

   SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A's figures that ``--record`` writes to ``runs/signoff.csv`` came out equal
to run ``reva-final``'s (their rows are unchanged): setup +0.033896 ns, hold
+0.041574 ns, 63,613 timed endpoints, power 48.614 mW, wire length
8.17238e6 um.
DRC took 5,211 s, ``rtl`` 2,357 s (7 of 7), LVS 1,727 s (13 of 13).
The project scripts beside it printed:

.. code-block:: text

   scan_shift: exit 0, log .../scan_shift.log: scan_shift: pass 6_final
   reset: exit 0, log .../reset.log: RESET PASS
   port_clocks: exit 0, log .../port_clocks.log: port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.076 ns
   antenna_strict: exit 0, log .../antenna_strict.log: antenna: PASS
   hold_share: exit 0, log .../hold_share.log: hold_share: PASS 3940 hold buffers, 64503.7 um2, 3.178% of standard-cell area (under 8%)

Revision B, first stage: the ECO (``eco/revb.tcl``, variant ``revb_eco``)
--------------------------------------------------------------------------

Sign-off's extraction of A's trim database (``--only parasitics``, 360 s),
then the ECO session (log ``6_0_revb``, 6 threads), from
``build/signoff/revb.log``:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - start, sign-off's parasitics of A, B's SDC
     - setup +0.034 ns, hold +0.022 ns (60 ps uncertainty); 372 nets over
       0.8 ns at slow
   * - repeaters on A's detoured nets
     - 41 of A's nets, routed far beyond their half perimeter, got 51
       repeaters (``net34604``: 2,422 um for 843 um, 3 repeaters)
   * - ``repair_design -slew_margin 20``
     - 1,488 slew and 13 fanout violations: 1,007 resized, 546 buffers in
       726 nets; 368 of the 372 nets fixed
   * - nets left over 0.8 ns
     - 5, each with a driver that has no larger size (``nor3``, ``o21ai``,
       two ``nor2``) or a tie cell (``tie__345317__1103``, 8 loads); each got
       a buffer after its driver, and 3 nets stayed over in the session
   * - hold
     - 29 hold buffers, 4,690 in all, 3.77% of the standard-cell area; then
       ``repair_design`` again: 25 slew violations, 1 buffer
   * - after, in the session
     - setup +0.040 ns, hold +0.130 ns; of 122,127 cells 1,356 added and 996
       resized (1.93%), 457 moved (0.37%)
   * - first routing pass
     - global route's antenna repair put 78 diodes; detailed route with 0
       markers, then an antenna round for 2 nets (3 diodes) and none after
       it; 8,212,697 um
   * - second routing pass
     - 45 repeaters on the detoured nets of the first pass, 8 drivers sized
       up (``buf_1`` and ``buf_2`` to ``buf_4``, ``inv_2`` to ``inv_4``);
       detailed route (the last round 1,122 s) with 0 markers, an antenna
       round for 2 nets (3 diodes), then none; 8,205,503 um
   * - end of the stage, in the session
     - setup +0.041 ns, hold -0.069 ns (the rerouted nets read from their
       routes, before extraction); of 122,127 cells 1,485 added, 998 resized
       (2.03%), 457 moved (0.37%), 0 removed; 3 nets over 0.8 ns at slow
       (``_055779_`` 0.874 ns behind a ``nor3_2``, ``_060332_`` 0.831 ns
       behind a ``nor2_2``, ``_027697_`` 0.802 ns behind an ``o21ai_1``)

Revision B, second stage: the trim ECO (variant ``revb``)
---------------------------------------------------------

Beside sign-off's extraction of ``revb_eco`` (266 s), the strict antenna
check read its GDS: ``antenna: 31 rules, 0 violations``, so the trim stage
had no marker to mend.
The trim ECO (``flow/eco_trim.tcl``, B's SDC, ``MAA_TRIM_SLEW`` set) read
that extraction:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - before (sign-off's extraction of ``revb_eco``)
     - setup -0.000 ns on 3 endpoints (worst
       ``u_frontend.u_burst_0/wdata_q[4]``), hold +0.071 ns
   * - setup
     - 1 cell sized up, 4 pin swaps: +0.059 ns in the session
   * - transition at slow
     - 5 nets over 0.8 ns, none of them the 3 that the ECO session had read
       over: three drivers sized up (``buf_2`` to ``buf_4`` for
       ``net30492``, 8 loads, 0.863 ns; ``inv_1`` to ``inv_2``;
       ``nor3_1`` to ``nor3_2``), and a ``buf_4`` after the two drivers that
       have no larger size (``_046426_`` behind an ``a221oi_1``, 0.912 ns;
       ``_058467_`` behind an ``xnor2_1``, 0.830 ns)
   * - setup and hold again
     - no setup and no hold violation in the session
   * - counts
     - 2 cells added, 4 resized; 14 nets touched, none loses its
       wires

Detailed route of the 14 nets: 1,349 s (the router's first passes run over
the whole block), 0 markers, no antenna violation, 8,205,566 um; in the
session setup +0.059 ns and hold +0.071 ns after it.
The final report and GDS of the variant ``revb`` followed; the layout
picture ``runs/layout_revb.png`` is drawn from that GDS
(``flow/layout_picture.py``).

Sign-off of B
-------------

``signoff run signoff/maa_revb.toml`` on the variant ``revb`` (sign-off
1.6d, 8 jobs):

.. code-block:: text

   SIGNOFF FAIL maa_revb (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electrical
     - fails, 17 of 19 items: ``slew/func/slow_1p08V_125C`` and
       ``slew/shift/slow_1p08V_125C``, 1 pin over, the output port
       ``scan_out[0]`` at 0.8548 ns against 0.8; 0.6897 ns at typical;
       capacitance 61.68 fF at most (64), fanout 5 at most (8)
   * - slack
     - pass, 42 of 42: setup +0.023365 ns (``u_fit.regen_gmsk`` to
       ``u_fit.regen_word[48]``); hold +0.07132 ns at fast in ``func`` and
       +0.071295 ns in ``shift`` (``u_fit.u_reference/rdata[31]`` to
       ``u_fit.u_solve.a[31]``); the least of the hold family is the reset
       removal ``core_rst_n`` to ``u_core_reset_sync.meta`` in ``shift`` at
       fast, +0.028769 ns
   * - clocks
     - pass, 13 of 13: port skew at slow 0.107 ns (hclk), 0.284 ns
       (core_clk), 0.725 ns (scan_clk); clock pin slew 134.11 ps
   * - frozen, goals
     - pass: 0 changes to logic, ports, clock tree, pins, pin order and
       outline against A's trim database; sign-off's own ECO figures
       1.9681% added or resized and 0.37479% moved (goals at 3 and 2)
   * - drc, lvs, rtl
     - pass: 862 rules, 0 markers (5,009 s); 347,574 instances, 120,515
       nets, 182 ports, 0 opens, 0 shorts; ``rtl`` 7 of 7 (13,810 of 14,040
       next states proved, the rest in 64 random runs)
   * - ir, power
     - VDD 0.12883% (1.55 mV), VSS 0.119% (1.43 mV); 48.7 mW at the bench's
       ``workload`` activity
   * - lock, design, size, structure, bench, crossings, equiv, placement,
       antenna, parasitics, grid, corners, coverage, gatesim, exceptions,
       constrained, sdc, macros, routing, mutants
     - pass

Sign-off's ECO figures differ from the project's count: sign-off counts a
resized cell that moved as moved too, and the project's script counts it as
resized only (457 resized cells moved in legalisation, as the ECO session
counted them).

Project checks of B, as ``make signoff-revb`` printed them:

.. code-block:: text

   eco_counts: PASS added or resized 2489 (2.038%, at most 3%), moved 0 (0.000%, at most 2%) of 122127 cells
   hold_share: PASS 4690 hold buffers, 76729.2 um2, 3.735% of standard-cell area (under 8%)
   macros_unchanged: PASS 10 macros, each with its master, place, orientation and status
   scan_shift: pass 6_final
   port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.076 ns
   antenna: PASS (31 rules, 0 violations)

The counts take instances with a signal pin: standard cells, tie cells,
antenna diodes and macros; fill and tap cells are out, since the ECO removes
the fill and places it again and a tap carries no signal.

Why ``scan_out[0]`` was missed
------------------------------

The port's net is A's, untouched by either B stage: the output buffer
``wire41605`` (``buf_8``) stands 2.5 mm from the port's pin on the south
edge, and the net carries 0.436 pF in sign-off's extraction.
A took it at 1.2 ns; B's limit finds it.
The ECO's list of nets over the limit (``maa_slew_offenders`` in
``flow/eco_common.tcl``) reads the timer's violator report and looks up each
pin's net; a port is a pin of the top instance, for which the timer gives no
net, and the list dropped such lines without a word.
A session on B's database with sign-off's parasitics (``openroad`` with the
slow libraries, ``constraints/revb/flow.sdc`` and
``build/signoff/maa_revb/parasitics``) read the same 0.855 ns at the port;
with the list taking a port's own net, ``maa_upsize_slew_drivers`` sized
``wire41605`` up to ``buf_16``, and the port then read 0.73 ns at slow with
the same parasitics, no other pin over 0.8 ns.
The list now does that, and stops on a pin that it can't resolve instead of
skipping it.
B has not been built and signed off again with it: the change is in a file
that every ECO stage's content stamp reads, so A's closure stages and both of
B's are built again.

Views
-----

``runs/signoff.csv`` took B's figures from this run (``--record``); A's rows are unchanged.

``make views NUM_CORES=2`` wrote all eleven files of both revisions
(``views: 11 views each of revisions A and B``), beside B's sign-off.

