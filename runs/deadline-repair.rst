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

The trim stage ran at commit 85ac9d3 and was stopped in its routing, so it
left no database; ``make closure`` runs it again from the kept ``eco`` stage.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (sign-off's extraction of the ``eco`` database)
     - setup +0.053 ns, TNS 0; hold +0.055 ns
   * - strict antenna check of the ``eco`` GDS
     - 31 rules, 52 violations
   * - repairs
     - 0 nets over the transition limit, 1 over the capacitance limit
       (``u_frontend.u_burst_1/macro_dout[14]``, 70.5 fF against 64.0 at
       the memory's output), 5 diodes at gates that the antenna check flags
       and 1 at a new gate on a memory output; 8 cells added, 0 resized or
       moved, 0 listed nets routed again

Revision A's sign-off and revision B are still to be run.
