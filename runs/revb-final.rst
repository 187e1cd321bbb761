Revb-final: revision A and revision B, both built again with the corrected transition list, and signed off
=========================================================================================================

``make closure`` at commit a97cff5, then ``make signoff SIGNOFF_ARGS=--record``
at commit 32f17fc, at the Makefile's fixed 12 threads for the flow and the
closure (``NUM_CORES``), 14 threads for revision B's build (``REVB_CORES``)
and 7 sign-off jobs (``SIDE_JOBS``).
The change of commit a97cff5 (the ECO's list of nets over the transition
limit takes a port's own net) is in ``flow/eco_common.tcl``, which every
closure stage's content stamp reads, so both of A's closure stages and both
of B's stages were built again; the flow's stages (synthesis to routing)
were kept by their stamps.
Commit 32f17fc changes only the Makefile's order: B's build first, then the
two sign-offs side by side; ``make signoff`` kept the closure that
``make closure`` had built (1 h 38 min) by its stamps.

Revision A: closure ECO
-----------------------

The closure ECO's list, now with ports, read 54 nets over A's 1.2 ns at
slow, among them the input port ``scan_in[0]`` (1.506 ns, 3,591 um of half
perimeter), which the former list had dropped; ``repair_design`` buffered it
with the rest (211 transition violations, 112 buffers in 157 nets).
The trim stage then read sign-off's extraction: setup -0.060 ns on 5
endpoints and hold -0.008 ns before; 1 cell sized up and 2 hold buffers;
setup +0.065 ns and hold +0.042 ns in the session after its reroute.

Sign-off of the trim database (sign-off 1.6d, 7 jobs, beside nothing else
once B's build had stopped; see below):

.. code-block:: text

   SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that ``--record`` writes came out equal to runs ``reva-final``
and ``revb-signoff`` (``runs/signoff.csv`` unchanged): setup +0.033896 ns,
hold +0.041574 ns, power 48.614 mW; worst transition 1.168 ns at slow,
clock pin slew 133.81 ps, IR drop VDD 0.12867% and VSS 0.11908%.
DRC took 5,238 s (0 markers), LVS 1,706 s (13 of 13), ``rtl`` 2,577 s
(7 of 7).
The project scripts beside it printed:

.. code-block:: text

   scan_shift: exit 0, log .../scan_shift.log: scan_shift: pass 6_final
   reset: exit 0, log .../reset.log: RESET PASS
   port_clocks: exit 0, log .../port_clocks.log: port-clocks-fast-shift: mean reconvergence credit over 20 paths: 0.076 ns
   antenna_strict: exit 0, log .../antenna_strict.log: antenna: PASS
   hold_share: exit 0, log .../hold_share.log: hold_share: PASS 3940 hold buffers, 64503.7 um2, 3.178% of standard-cell area (under 8%)

Revision B, first stage: the ECO (``eco/revb.tcl``, variant ``revb_eco``)
--------------------------------------------------------------------------

Sign-off's extraction of A's new trim database, then the ECO session (log
``6_0_revb``, 14 threads), from ``build/signoff/revb.log``:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - start, sign-off's parasitics of A, B's SDC
     - setup +0.034 ns, hold +0.022 ns (60 ps uncertainty); 373 nets over
       0.8 ns at slow, now with the output port ``scan_out[0]`` (0.861 ns
       behind ``wire41605``, ``buf_8``, 2,521 um of half perimeter)
   * - repeaters on A's detoured nets
     - 41 of the 373 nets, routed far beyond their half perimeter, got
       repeaters (``net34604``: 2,422 um for 843 um, 3 repeaters)
   * - ``repair_design -slew_margin 20``
     - 1,488 slew and 13 fanout violations: 1,007 resized, 546 buffers in
       726 nets; 368 of the 373 nets fixed
   * - nets left over 0.8 ns
     - ``scan_out[0]``: ``wire41605`` sized up from ``buf_8`` to
       ``buf_16``; five nets whose driver has no larger size (``nor3``,
       ``o21ai``, two ``nor2``) or is a tie cell got a buffer after the
       driver; 3 nets stayed over in the session
   * - hold
     - 821 endpoints under the repair's 0.13 ns hold margin; 29 hold
       buffers, 4,690 in all, 3.77% of the standard-cell
       area; then ``repair_design`` again: 25 slew violations, 1 buffer
   * - after, in the session
     - setup +0.040 ns, hold +0.130 ns; of 122,127 cells 1,356 added and
       997 resized (1.93%), 458 moved (0.38%)
   * - first routing pass
     - detailed route 1,202 s with 0 markers; antenna rounds for 36 nets (50
       diodes, 521 s), 2 nets (2 diodes, 495 s) and 1 net (1 diode, 571 s),
       then none; 8,205,392 um
   * - second routing pass
     - 33 repeaters on the detoured nets of the first pass, 9 drivers sized
       up (``buf_1`` and ``buf_2`` to ``buf_4``, ``inv_2`` to ``inv_4``);
       72 nets touched, 39 of them rerouted; detailed route 1,244 s with 0
       markers, an antenna round for 1 net (3 diodes, 526 s), then none;
       8,201,214 um
   * - end of the stage, in the session
     - setup +0.041 ns, hold -0.069 ns (the rerouted nets read from their
       routes, before extraction); of 122,127 cells 1,445 added, 1,000
       resized (2.00%), 458 moved (0.38%), 0 removed; 3 nets over 0.8 ns at
       slow (``_055779_`` 0.874 ns behind a ``nor3_2``, ``_060332_`` 0.831
       ns behind a ``nor2_2``, ``_027697_`` 0.802 ns behind an
       ``o21ai_1``)

The routing passes took 4,607 s at 14 threads, against 8,243 s at 6 threads
in run ``revb-signoff``.

Revision B, second stage: the trim ECO stopped
----------------------------------------------

Beside sign-off's extraction of ``revb_eco``, the strict antenna check read
its GDS and found two markers at one place, the inputs ``A1`` and ``A2`` of
the ``a21o_1`` ``_195664_`` (``antenna: 31 rules, 8 violations``: the two
markers under ``Ant.b`` on Metal4, Metal5, TopMetal1 and TopMetal2, ratio
200.86 against 200).
The trim ECO read sign-off's extraction (setup +0.005 ns, hold +0.071 ns),
sized one cell up for setup and found no hold violation, and then stopped
where it puts a diode at each marker:

.. code-block:: text

   Error: eco_trim.tcl, 135 invalid command name "NULL"

B starts from A's trim database, which already holds A's diode
``trim_antenna_diode_1``; the stage named its first diode the same, and
``dbInst_create`` gives NULL for a name in use.
``make revb`` failed there, so ``make signoff`` ran A's sign-off alone and
B was not judged.
Commit 775ac6d gives each diode a name that the block doesn't hold yet and
stops the session with a message when a diode can't be made.
The proc alone, on ``revb_eco``'s database with the two markers, stops with
the same error in its former text and places ``trim_antenna_diode_2`` and
``_3`` in the new one.

Since ``flow/eco_trim.tcl`` is an input of A's trim stage too, the next
``make signoff`` builds A's trim stage and both of B's stages again.

Probe: B's trim stage with the corrected script
-----------------------------------------------

To learn before that run whether B then meets its limits, the trim stage ran
with the corrected script on this run's ``revb_eco`` into a variant of its
own, ``revb_probe`` (``make eco`` with B's SDC, ``MAA_TRIM_SLEW=1`` and the
two markers, 8 threads), which no stamp or sign-off configuration of the
project reads:

- setup: 1 cell sized up; transition at slow: 3 nets over 0.8 ns, one driver
  sized up (``nor3_1`` to ``nor3_2``) and a buffer after the two drivers
  without a larger size (``_046426_`` behind an ``a221oi_1``, 0.836 ns;
  ``_058467_`` behind an ``xnor2_1``, 0.831 ns); the two diodes; 4 cells
  added, 2 resized; 12 nets touched, 2 of them rerouted;
- detailed route 1,219 s, 0 markers; setup +0.055 ns and hold +0.071 ns in
  the session.

Sign-off 1.6d on that database, ``--only electrical,slack`` with a copy of
``signoff/maa_revb.toml`` that names the probe's database (so no sign-off):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 299 s
   PASS  slack        42 of 42 items passed, 300 s
   figures: period_ns=9.615 setup_slack_ns=0.054549 hold_slack_ns=0.045673

The worst transition at slow is 0.7838 ns (``place29286/A``) in both modes,
0 pins over 0.8 ns, so ``scan_out[0]`` (now behind a ``buf_16``) is under
it.
The strict antenna check on the probe's GDS (``scripts/antenna_strict.sh``)
passes: ``antenna: 31 rules, 0 violations``, so the two diodes mend both
markers.
Its first start named a relative report folder, which the deck resolves
from the GDS's folder, so it ran its rules, could not write its report and
failed (``antenna: FAIL cannot read ...antenna.lyrdb``); the script now
makes the folder absolute, and the second start gave that verdict.
DRC, LVS, ``rtl``, ``frozen`` and the rest were not run on the probe.

Next
----

The next ``make signoff`` builds A's trim stage (about 40 min), B's two
stages (about 2 h 20 min at 14 threads) and both sign-offs (about 1 h 30
min) again from commit 775ac6d on.
