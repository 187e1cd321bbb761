Trim-signoff: full sign-off of revision A's trim database
=========================================================

``make signoff-a SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit 495e91b
(sign-off 1.6d), on the build of run ``closure-eco-3``: the closure stamps kept
the variants ``eco`` and ``trim``, so the run judged the trim database that run
``closure-eco-3`` had made, with the project's own scripts beside it.
It renewed ``runs/signoff.csv`` with its figures.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL maa (not signed off): 28 passed; failed: record; open: rtl;
   not applicable: frozen, rebuilt, levels, faults

``record`` failed only because nothing failed any more under the pending row
``maa:record:*`` (the record of run ``closure-eco-3``, variant ``eco``), which
this run renewed; the row is removed with this record.
``rtl`` stays open on the one next state of the pending row ``maa:rtl:*``
(``u_detector.u_survivor_0.addr_q[6]``), whose fix needs a rebuild from
synthesis (run ``keep-register``).

.. list-table:: Checks (seconds as sign-off gives them, 8 jobs)
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 42 of 42: setup +0.0528 ns at slow (``u_detector.setup_count[0]``
       to ``u_detector.mac_a[113]``); hold +0.0178 ns at fast in both modes
       (``u_fit.u_solve.state[1]`` to ``u_fit.u_solve.x_carry``); output
       hold +0.168 ns (``scan_out[4]``, shift, fast)
   * - electrical
     - pass, 19 of 19: worst transition 1.145 ns at slow against 1.2
       (``_302730_/A2``), worst capacitance 61.8 fF against 64 (a memory data
       output), fanout 8 of 8
   * - clocks
     - pass, 13 of 13: port skew 0.162 ns (hclk) and 0.160 ns (core_clk) at
       slow in ``func``; clock pin slew 141 ps at typical against 150
   * - DRC
     - pass, 3 of 3 items, 862 KLayout rules, 0 markers (8,701 s); the
       memories are the kit's black boxes
   * - LVS
     - pass, 13 of 13: 347,295 instances, 118,738 nets, 182 ports, 0 opens,
       0 shorts (2,704 s)
   * - ir, power
     - VDD 0.13%, VSS 0.15% against 3%; 48.65 mW at the bench's
       ``workload`` activity (typical)
   * - equiv, gatesim, structure, routing, antenna, placement, macros, grid,
       corners, parasitics, sdc, constrained, exceptions, crossings, size,
       bench, coverage, mutants, design, lock, goals
     - pass
   * - rtl
     - open, 5 of 6 items: 1 of 14,039 next states
       (``u_detector.u_survivor_0.addr_q[6]``)

Project scripts, each with its last line:

.. code-block:: text

   scan_shift: exit 0: scan_shift: pass 6_final
   reset: exit 0: RESET PASS
   port_clocks: exit 0: port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.057 ns
   antenna_strict: exit 0: antenna: PASS
   hold_share: exit 0: hold_share: PASS 4054 hold buffers, 66183.9 um2, 3.269% of standard-cell area (under 8%)

The mean reconvergence credit of the 20 worst setup paths is 0.139 ns at slow
and 0.086 ns at typical in ``func``.
