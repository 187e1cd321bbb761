Deadline repair: eight-bit multiply steps in the fit's solve unit
=================================================================

This run builds revision A again from the RTL of commit 2db26f6, whose fit
solve unit takes the multiply eight multiplier bits a step (four radix-4
Booth digits, one 64-bit sum a cycle) where the RTL of run
``measurement-repairs`` took four.
A multiply of a b below 2^(8k-1) now takes k steps.
The product is the same sum of Booth digits, so every record is unchanged.
The closure ECO also buffers a clock gate's output that is over revision B's
transition limit (commit d9036ab), so that B need not touch A's clock tree.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - bench case
     - ``stall`` then ``deadline_candidate`` (commit 1741881)
     - passes: five carrier-0 bursts whose sync takes another candidate end
       7,319 to 7,383 cycles after their strobes; with the solve unit of
       commit 2db26f6's parent it fails at 7,507, 7,504 and 7,505 cycles
       (``BURST_CYCLES`` 7,504 and 7,501)
   * - cycle sweep
     - ``bash tb/cycles/run.sh`` (seed 1)
     - 600 nominal, 300 other-candidate and 150 late slots; worst burst
       7,381 cycles, least deadline slack 116 (178 without the
       other-candidate path); the 300 other-candidate slots on the parent's
       solve unit: 9 missed deadlines, 4 ``BURST_CYCLES`` over 7,500, up to
       7,525
   * - fit unit bench
     - ``tb/unit/run_fit.sh``
     - 9 of 9 cases; to ``mac_done`` 3,284 to 3,298 cycles (3,368 to 3,386
       before), total 3,501 to 3,569
   * - sign-off function
     - ``signoff run ... --only lock,design,bench,mutants,coverage``
     - bench 16 of 16, coverage 99.2% of lines and 98.6% of branches,
       mutants 96.7% and 90.0%

Flow
----

``make closure`` from synthesis at commit 2db26f6 (stages 1 to 4), then from
global routing at commit 48b469c, 12 threads.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 2 min
     - 195,865 cells, less 101,313 ABC buffers that the floorplan removes:
       94,552 (93,397 in run ``measurement-repairs``)
   * - floorplan
     -
     - 54.2% starting utilization (``IFP-0104``)
   * - global placement
     - 8 min
     - routability mode, as before
   * - clock tree
     - 8 min
     - setup repair from -1.175 ns on 456 endpoints to -0.451 ns on 58
       (``u_fit.u_solve.quotient_less[11]``; the multiply's
       ``u_fit.u_solve.product[63]`` +0.084 ns with placement estimates);
       3,151 hold buffers
   * - global routing, first try
     - 48 min, stopped
     - 22 extra iterations, then no overflow (36.60% of the derated
       resources; Metal2 59.01%, Metal3 54.69%), 11,376,777 um;
       repair_design 103 resized, 313 buffers; the timing repair stopped
       at iteration 1,620 with DRT-9419 (``Inst _226396_ not found in
       insts_set_``, EST-0165) right after its own legalization, at
       -0.451 ns, TNS -181.0 ns
   * - global routing, second try
     - 42 min, stopped
     - the same stop; the incremental global route of the first wrapper
       (commit 832d222) then stopped on DRT-9419 for ``place32086``
   * - global routing, third try
     - 43 min
     - with ``-skip_buffer_removal`` (commit 48b469c) no stop: setup from
       -1.498 ns (``u_fit.u_solve.product[62]``) on 1,029 endpoints to
       -0.436 ns on 127, TNS -30.1 ns (1,237 resized, 897 buffers, 576 pin
       swaps), worst ``u_fit.u_solve.quotient_less[11]``; hold -0.078 ns
       at ``u_regs.word[3]`` (SCD) with 6 buffers, unmet against the
       0.13 ns margin (placement estimates give that pin +0.871 ns); 399,
       21 diodes and 63 jumpers in the antenna repair
   * - detailed routing
     - 59 min 16 s
     - 0 markers after the ninth iteration; the antenna check then found 45
       violations, 72 diodes and a second route left 3, 6 diodes and a
       third route left none; 0 markers, 8,909,496 um, 937,722 vias
   * - fill, report, GDS
     - about 6 min
     - flow IR report: worst static drop 26.9 mV on VDD, 41.8 mV on VSS

Detailed routing started from the global route at -0.436 ns, better than run
``measurement-repairs`` (-0.594 ns on 931 endpoints) and on 127 endpoints.

Closure ECO
-----------

``make closure`` went on from the routed database at commit 48b469c.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of the routed database, 260 s)
     - setup -0.547 ns, TNS -3.163 ns; hold -0.006 ns
   * - clock corrections
     - ``core_clk`` mean 2.841 ns, ``hclk`` 3.330 ns; one clock gate output
       over B's limit: ``eco_gate_buffer_0`` between ``_363642_`` and
       ``_181011_`` (1.247 ns at slow), 1 of 350 gates; 5 buffers taken from
       the ``hclk`` delay chain; 23 buffers before far registers on clock
       leaves
   * - useful skew
     - setup +0.011 ns, TNS 0
   * - transition
     - 15 nets over A's limit at slow; the detour repeaters took 2
       (``u_regs.word[8]``, 2,242 um routed against 459 um of half
       perimeter, and ``u_fit.u_reference/net37802``, 2,204 against 442); 10
       scan ports given a buffer
   * - cells
     - 364 added, 97 resized or moved, 5 removed
   * - routing
     - the changed nets routed again with antenna rounds, 0 markers, 0
       antenna violations
   * - after (the session's estimates on the rerouted nets)
     - setup +0.045 ns, TNS 0; hold -0.028 ns

Trim stage
----------

The trim stage ran first at commit 85ac9d3 and was stopped in its routing. At
commit 819713c it ran through from the kept ``eco`` stage (first trim
database below), and sign-off's run on that database failed two checks. At
commit b7d8e88 it ran again from the same ``eco`` stage and strict antenna
report (second trim database), which revision A's sign-off judges.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of the ``eco`` database)
     - setup +0.053 ns, TNS 0; hold +0.055 ns
   * - strict antenna check of the ``eco`` GDS
     - 31 rules, 52 violations at a few gates (ratios up to 205)
   * - first trim database (commit 819713c)
     - 1 net over the capacitance limit
       (``u_frontend.u_burst_1/u_macro/A_DOUT[14]``, 70.5 fF against 64.0)
       given a buffer, 0 nets over the transition limit, 5 diodes at gates
       that the antenna check flags and 1 at the new buffer; 8 cells added;
       routing 0 violations
   * - sign-off on the first trim database (``make signoff-a``, stopped
       after LVS)
     - ``electrical`` 17 of 19: ``A_DOUT[12]`` of the same memory at
       64.53 fF in both modes, which the timer's list of violators leaves
       out (it was so on the ``eco`` database too); ``clocks`` 11 of 13:
       ``u_detector.tap_real[5][11]`` and ``tap_imag[5][11]`` at 152.7 and
       151.6 ps at typical against 150, on the leaf net
       ``clknet_3_4__leaf__181149_``, which the ECO had routed again 700 um
       to its new buffer ``eco_far_clock_8`` beside them; lock, design,
       size, structure, bench, crossings, equiv, placement, antenna, grid,
       slack, corners, coverage, constrained, exceptions, sdc, power,
       routing, gatesim, ir, macros, LVS and mutants passed
   * - second trim database (commit b7d8e88)
     - the capacitance limit read from every pin, with pins within 1 fF
       under it mended too: 2 memory outputs given a buffer
       (``A_DOUT[14]`` and ``A_DOUT[12]``); register clock pins over
       0.15 ns at slow: 3, behind 2 new buffers (``trim_far_clock_*``);
       5 diodes at flagged gates and 2 at the new buffers; 12 cells added,
       0 resized or moved; routing 0 violations; the session's estimate
       setup +0.053 ns, hold +0.055 ns

Revision A's sign-off
---------------------

``make signoff-a SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` at commit b7d8e88
(sign-off 1.6d) on the second trim database, 75 minutes:
``SIGNOFF PASS maa: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``.
The target itself failed, since the strict antenna check beside it failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 42 of 42: setup +0.046 ns (func, slow), hold +0.0405 ns (shift,
       fast); func at fast +0.0539 ns
   * - electrical
     - 19 of 19: worst capacitance ``u_frontend.u_burst_1/u_macro/A_DOUT[11]``
       62.48 fF against 64; worst slew ``u_frontend.u_burst_0/u_macro/A_DIN[5]``
       0.549 ns against the pin's 0.595
   * - clocks
     - 13 of 13: clock pin slew 129.0 ps at typical
       (``u_detector.feedback[0][48]``); port skew at slow 0.133 ns
       (``core_clk``), 0.083 ns (``hclk``), 0.584 ns (``scan_clk``, shift)
   * - size
     - 96,828 logic cells as sign-off counts them, buffers and ties aside
       (at most 99,000); 198,163 synthesized cells
   * - layout
     - routing 6 of 6, 0 router violations, 8,918,626 um, 940,226 vias;
       DRC 862 rules, 0 markers (4,390 s); LVS 13 of 13 (356,356 instances,
       126,105 nets); antenna 0 nets; utilization 61.2% (standard cells
       2.123 mm2, macros 1.745 mm2)
   * - power and IR
     - 50.74 mW (clock 27.97 mW); static drop VDD 0.334% (4.01 mV), VSS
       0.148% (1.77 mV)
   * - function
     - bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, ``rtl`` 7 of 7,
       coverage 99.2% and 98.6%, mutants 96.7% and 90.0%
   * - own scripts
     - scan shift passes, four-state reset passes, port clocks written, hold
       buffers 3,795 (2.917% of standard-cell area); strict antenna fails:
       31 rules, 12 violations at two gates inside ``u_capture.u_ring_3``,
       ratio 204.89 (``signoff/pending``, row ``antenna_strict_ring_3``)

Revision B is still to be run.
