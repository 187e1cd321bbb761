Revb-from-trim: revision B built from revision A's trim database
================================================================

``make revb REVB_SPEF=build/signoff/maa/parasitics NUM_CORES=10`` at commit
1c862ce, on the trim database that run ``trim-signoff`` signed off; the
parasitics folder is sign-off's extraction of that database from run
``trim-signoff``, which is what ``make revb`` now extracts itself when
``REVB_SPEF`` is empty.
Then ``make signoff-revb-checks SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
(sign-off 1.6d) and ``make views-b``.

Changes since B's previous build (run ``closure-eco-3``)
--------------------------------------------------------

That B, built from the variant ``eco`` with the flow's own extraction of A,
had 43 pins over 0.8 ns at slow at sign-off.
Reading its routed database against A's showed two causes:

- 11 nets that B's ECO had routed anew came out 1.5 to 3.5 times as long as
  in A (``_043768_`` from 413 to 1,428 um behind an ``inv_2``; ``net29584``
  from 470 to 1,164 um behind a ``buf_1``, 1.77 ns), while no net that the
  ECO left alone had grown;
- nets that the ECO did not reroute but whose slew the session read lower
  than sign-off (``_057129_``, an ``a22oi_1`` over 213 um, 0.84 ns), since the
  session read the flow's extraction of A, and the setup and hold repairs
  came after the transition repair.

So the ECO now reads sign-off's extraction of A, runs ``repair_design``
again after the timing repairs (and hold once more after that), and routes a
second pass: the nets of the first pass that grew by more than 1.3 times or
are new (``eco/grown_nets.py``) and are detoured get repeaters along their new
wires.

ECO session (log ``6_0_revb``)
------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - start, sign-off's parasitics of A
     - setup +0.053 ns, hold -0.002 ns (B's 60 ps), 372 nets over 0.8 ns at slow
   * - repeaters on A's detoured nets
     - 47 of the 372 nets detoured
   * - ``repair_design -slew_margin 20``
     - 1,479 violations: 1,042 resized, 519 buffers in 695 nets; 370 of the
       372 nets fixed, the other two got a buffer after their driver
   * - hold repair
     - 161 hold buffers; 4,710 in all, 3.80% of the standard-cell area
   * - transition again, then hold
     - 26 violations: 2 resized, 2 buffers; session setup +0.061 ns, hold
       +0.130 ns
   * - first routing pass
     - 5,080 nets touched, 3,823 lose their wires; detailed route 3,106 s at
       10 threads, antenna rounds of 38 nets (49 diodes, 1,398 s) and 1 net
       (1 diode, 1,156 s)
   * - second routing pass
     - 1,467 of the 5,080 nets grew by more than 1.3 times or are new; 39 of
       them detoured, 71 repeaters (every 400 um), 12 drivers sized up to size
       4; 122 nets routed again, 1,920 s, no antenna violation
   * - counts (session)
     - of 121,851 cells 1,378 added and 1,040 resized (1.98%), 459 displaced
       by legalisation (0.38%)

Sign-off of B
-------------

.. list-table::
   :header-rows: 1

   * - check
     - B of run ``closure-eco-3`` (from ``eco``)
     - this run (from ``trim``)
   * - slack
     - pass: setup +0.0548 ns, hold +0.0370 ns
     - fails on one endpoint: setup -0.3315 ns at slow,
       ``u_regs.index[0]`` to ``u_regs.bus_rdata[8]``; hold passes
   * - electrical
     - 43 pins over 0.8 ns at slow, 2 at typical
     - 15 pins over 0.8 ns at slow, none at typical; worst ``_275796_/B``
       0.907 ns (``_028364_``, a ``nand3_1``)
   * - verdict
     - ``SIGNOFF FAIL maa_revb``: 5 passed; failed: electrical (partial run)
     - ``SIGNOFF FAIL maa_revb (not signed off): 27 passed; failed: slack;
       open: rtl, electrical``; DRC, LVS (13 of 13) and every other check pass

The setup miss is the second pass's own: the path runs through six
``buf_8`` repeaters that the pass put every 400 um on ``net46277`` (2,641 um
routed for 815 um of half perimeter, a net that the transition repair had
made), about 1.1 ns.
The second pass now puts them every 600 um, as the first does.

Project checks of B:

.. code-block:: text

   eco_counts: PASS added or resized 2418 (1.984%, at most 3%), moved 0 (0.000%, at most 2%) of 121851 cells
   hold_share: PASS 4710 hold buffers, 76881.6 um2, 3.753% of standard-cell area (under 8%)
   macros_unchanged: PASS 10 macros, each with its master, place, orientation and status

``make views-b`` wrote all eleven views of B (``build/views/B``).

Trim trial on B (run ``revb-trim``)
-----------------------------------

``make eco ECO_FROM=revb ECO_VARIANT=revb_trim ECO_SCRIPT=flow/eco_trim.tcl``
with sign-off's extraction of B, B's SDC and ``MAA_TRIM_SLEW=1`` (6 threads):
the session read sign-off's -0.331 ns, met it with 5 resizes (+0.050 ns),
sized up 2 drivers and buffered 2 nets for transition (2 nets left over 0.8 ns
in the session), and routed 21 nets again with 0 markers (2,573 s).
Its database (variant ``revb_trim``) has not been judged by sign-off.
