Add-compare-select from one carry chain
=======================================

The repaired RTL's run ``datapath-repairs`` stopped at the repair at global
routing.
This run took up from the clock tree built without the buffering move
(commit 5592711) and looked for the cause of the detector's failing paths.

Clock skew at the detector's trellis
------------------------------------

All figures in this section are from scratch sessions on the clock tree
database of commit 5592711.
The figures at global routing come from a global route with the project's
``flow/fastroute.tcl``.
Where it says so, the wire values are the platform's own; elsewhere they are
the flow's (``flow/parasitics.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - placement estimate
     - global routing
   * - ``core_clk`` at its 14,206 register clock pins, slow corner (ns)
     - 2.913 to 3.922, mean 3.538, standard deviation 0.164
     - 2.572 to 5.161, mean 3.333, standard deviation 0.232 (platform wire
       values)
   * - setup, slow corner
     - closed by the clock tree stage's repair
     - -0.88 ns, TNS -235.5 ns (platform wire values); -1.372 ns, TNS
       -890.5 ns on 2,001 endpoints, 1,152 of them inside the detector (flow
       wire values)

The tree builder's latency balancing inserted 334 delay buffers into the
``core_clk`` tree.
The worst detector path, ``branch[0][20]`` to ``survivor[0][231]``, is
launched through seven of them, and its capture side has none.
Its launch clock arrived 0.81 ns after its capture clock at global routing,
against 0.27 ns in the placement estimate.
The path itself is two 20-bit carry chains in series, the two sums and then
their difference, followed by the compare and the select's fan-out.
That comes to 8.6 ns of logic in a 9.615 ns period.

Useful skew before the repair at global routing, tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this trial, ``flow/useful_skew.tcl`` ran on a first global route, from a
hook before the stage's own route and repair.
That is the procedure that the closure ECO uses.

- It found 583 leaf nets with setup misses.
- In five rounds it added 4,003 ``sg13g2_buf_16``, most leaves getting the
  chain limit of eight.
- Detailed placement then moved the cells by 6.9 um on average, and HPWL grew
  by 11%.
- The placement estimate read -14.78 ns.

The stage was stopped, and the hook was not kept.
At this size the procedure is for the last misses with sign-off's
extraction, as in the closure ECO, and not for the start of the repair.

Clock gates
~~~~~~~~~~~

All 349 clock gates (``sg13g2_slgcp_1``) drive one buffer, the root of their
own subtree.
Of these gates, 64 sit more than 100 um from that buffer, and the farthest sits
422 um from it.
The subtree of that farthest gate (``u_regs`` registers) came 1.2 ns later at
global routing than in the placement estimate.
The others came at most 0.06 ns later.
This was read and not changed; no failing path runs through that subtree.

The change
----------

``maa_acs`` now takes the difference from the four operands at once, as
metric 1 + branch 1 + not metric 0 + not branch 0 + 2.
It uses two carry-save stages and one 20-bit adder, and forms the two sums
beside it for the kept metric (``doc/detector.rst``, Add, compare, select).
``scripts/acs_equiv.sh`` proves the unit equal to the plain form by SAT for
every input.
It refuses a copy of the unit, written by ``make check-acs-bad``, in which one
carry bit is dropped (``make check-acs check-acs-bad``).

The same scratch global route of the clock tree database was run for the
variant ``acs`` (8 threads, flow wire values, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - commit 5592711
     - add-compare-select of one carry chain
   * - worst setup (ns)
     - -1.372
     - -1.562
   * - TNS (ns)
     - -890.5
     - -464.3
   * - failing endpoints
     - 2,001
     - 1,082
   * - of them inside the detector
     - 1,152
     - 281

The worst paths are now inside the fit's solve unit (``z[31]`` from
``turn[0]``, the 32-bit negation of ``z <= -turn`` as a ripple of 64 gates),
the sync's ``late_size`` and the multiplier lanes' products.
The frozen RTL had the same kind of paths there (it started the repair at
global routing at -1.503 ns on 1,918 endpoints in run ``clock-fixes``).

Function checks of the change, from ``signoff run ... --only
lock,design,bench,mutants,coverage`` on the branch:

- bench 16 of 16 items;
- coverage 99.0% of lines and 98.3% of branches;
- mutants 96.7% and 85.0% (control);
- figures ``bench_burst_cycles`` 7,036 and ``bench_deadline_slack_cycles``
  461.

Flow
----

The flow was started from synthesis at the merged commit c65aad4, at 12
threads.
Its global routing stopped on congestion:

- The first global route needed 17 extra iterations to clear its overflow:
  35.51% of the derated resources, Metal3 51.00%, and 11,135,354 um.
  Commit 5592711 had needed none: 34.16%, Metal3 50.04%, and 10,753,797 um.
- repair_design then took 872 s: 165 resized and 400 buffers in 306 nets.
- The incremental route after it ended on ``GRT-0116``, global routing
  finished with congestion.

The congestion reports put 412 congested gcells at the fifth iteration.
Most of them lie in a band at x 800 to 1,400 um, y 1,000 to 1,200 um, below the
south-east corner of ``u_capture.u_ring_3`` (606 to 991 um, 1,092 to
1,778 um), with others over that memory.
The register file's flops centre at (1,181, 1,060) um, and 469 of them lie in
that band.
The nets named in the last reports are the register file's (``responding``,
``write_data``) and buffers of the repair.
Global placement is therefore made routability-driven
(``GPL_ROUTABILITY_DRIVEN`` 1 in ``flow/config.mk``), and the flow is run
again from synthesis.

Flow with routability-driven placement
--------------------------------------

This is ``make final`` at commit 48ad62c, at 12 threads, from synthesis.
The stage inputs are the same at commit 0c87176.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 1 min 54 s
     - 193,461 cells, less 100,145 ABC buffers that the floorplan removes:
       93,316
   * - floorplan
     -
     - 53.9% starting utilization (``IFP-0104``)
   * - global placement
     - 8 min 48 s
     - routability mode: 19.30% artificial inflation, final weighted
       congestion 1.102
   * - clock tree
     - 5 min 29 s
     - setup repair from -1.522 ns on 426 endpoints to -0.543 ns on 70
       (``u_mac`` products); 2,546 hold buffers
   * - global routing
     - 33 min 5 s with its repairs
     - 11 extra iterations, then no overflow (36.75% of the derated
       resources; Metal2 59.71%, Metal3 56.11%, Metal4 30.08%, Metal5
       22.67%), 11,376,223 um; repair_design 60 resized, 237 buffers;
       repair_timing from -1.643 ns on 863 endpoints (``u_fit.u_solve.z[31]``)
       to -0.664 ns on 135, TNS -40.5 ns (1,217 resized, 666 buffers, 603 pin
       swaps, 23 buffers removed), worst ``u_mac.g_lane[0].product[29]``;
       hold +0.037 ns against the 0.13 ns margin with 2 buffers; 423 and 15
       antenna diodes, then no violation
   * - detailed routing
     - 41 min 34 s
     - 40,604 markers after the first pass, 0 after the eighth iteration;
       8,972,508 um, 921,811 vias
   * - fill, report, GDS
     - 4 min 43 s for the report
     -

The repair at global routing ended 0.535 ns further from closure than the
frozen RTL's (-0.129 ns on 4 endpoints in run ``rebuild``).
The worst endpoints are the top bits of the multiplier lanes' products.
Closure ECO
-----------

``make closure`` at commit 078011a.
Sign-off extracted the routed database (``--only parasitics``, 245 s), and
the timing ECO (``flow/eco.tcl``, variant ``eco``) read that extraction.
The flow's scaled estimates had read -0.664 ns at global routing.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of the routed database)
     - setup -0.165 ns, TNS -0.837 ns; hold -0.007 ns
   * - clock corrections
     - 4 buffers taken from the ``hclk`` delay chain (``core_clk`` mean
       3.000 ns, ``hclk`` about 2.966 ns); 30 buffers before registers far
       out on 16 clock leaves
   * - useful skew
     - 10 leaf nets delayed in round 0, 8 in round 1, none in round 2; 23
       buffers; setup +0.010 ns, TNS 0
   * - transition
     - repair_design on 161 slew misses
   * - setup, then hold
     - 4 cells sized up, 2 pin swaps; 77 hold buffers
   * - totals
     - 282 cells added, 93 resized or moved, 4 removed
   * - routing
     - detailed route 580 s, 0 markers; 11 antenna violations, 13 diodes,
       detailed route 450 s, 0 markers and no antenna violation
   * - after, in the session
     - setup +0.054 ns, hold -0.064 ns (new nets read from global routes)

Trim stage
~~~~~~~~~~

Sign-off extracted the ``eco`` database beside the strict antenna check of its
GDS (``scripts/antenna_strict.sh``: 31 rules, 0 violations, PASS).
The trim ECO (``flow/eco_trim.tcl``, variant ``trim``) read that extraction:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of ``eco``)
     - setup +0.036 ns, TNS 0; hold +0.056 ns
   * - strict antenna markers
     - none, so no diode
   * - totals
     - 0 cells added, 1 resized or moved
   * - routing
     - detailed route 505 s, 0 markers, no antenna violation

The closure stamps of ``eco`` and ``trim`` were recorded.
The flow's report of the trim database gives a worst static IR drop of
32.8 mV (2.73%); sign-off's own IR check has not yet read this database.

.. image:: layout.png
   :width: 100%

The picture is the trim database's GDS (``make layout-picture VARIANT=trim``).

Sign-off probe of the trim database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/maa.toml --only parasitics,slack,electrical -j 8``
(sign-off 1.6d, own output folder) read:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 249 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_frontend.window[21][4]$_DFFE_PP_/D 1.212 ns (at most 1.2), place33922/X 1.207 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_ring_3/u_macro/B_DOUT[29] 65.91 fF (at most 64)
           (the same two in shift)
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  slack        42 of 42 items passed, 252 s
   figures: period_ns=9.615 setup_slack_ns=0.031825 hold_slack_ns=0.048083

The trim ECO had no transition or capacitance step for revision A (only
revision B's trim ran one), so it left these misses, although its own
session with sign-off's extraction of ``eco`` read exactly the same three
pins.

Trim stage with a transition and capacitance step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_trim.tcl`` now repairs both limits for either revision before
its hold repair.
A memory output over its load limit gets a ``buf_4`` at the pin itself,
which takes all the net's loads, and a standard-cell driver over either
limit a larger size.
The stage was run again on the same ``eco`` database with the same
extraction and antenna markers (``make eco ECO_FROM=eco ECO_VARIANT=trim``
with the arguments that ``make closure`` gives it; its stamp recorded):

.. code-block:: text

   trim: u_capture.u_ring_3/macro_dout\[29\] 65.9 fF at u_capture.u_ring_3/u_macro/B_DOUT[29] (at most 64.0), driver RM_IHPSG13_2P_1024x32_c2_bm_bist, 2 loads
   trim: u_capture.u_ring_3/macro_dout\[29\]: a buffer at u_capture.u_ring_3/u_macro/B_DOUT[29] for its 2 loads
   trim: net33920: place33922 from sg13g2_buf_1 to sg13g2_buf_2
   trim: 2 cells added, 2 resized or moved

The detailed route of the changed nets took 530 s with 0 markers.
After this run the memory output's buffer moved into the shared
``maa_buffer_slew_nets`` (``flow/eco_common.tcl``), which now places every
such buffer at its driver's pin; a session of the changed script on the same
database, stopped before the setup repair, made the same two changes.
A second probe (same command, own output folder) then read:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 243 s
           fail pending/slew/*: nothing fails under the pending row maa:electrical:slew/*: remove the row
           fail pending/capacitance/*: nothing fails under the pending row maa:electrical:capacitance/*: remove the row
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  slack        42 of 42 items passed, 244 s
   figures: period_ns=9.615 setup_slack_ns=0.031826 hold_slack_ns=0.048083

The two rows were removed.
This database was not signed off in full, because the measurement repairs
that followed change the RTL again.
