Revision A again: the trim stage's diodes under memories
========================================================

This run builds revision A of the RTL of commit 2db26f6 again, from
synthesis, with ``make closure`` at commit 5d2d5e1 (12 threads), on a machine
whose build folder started empty.
Its flow scripts up to the ``eco`` stage are those of run
``deadline-repair`` (commit 48b469c); only the trim stage differs: since
commit d74d83f an antenna marker under a memory gets a diode on every signal
input within 1 um of the nearest one, placed at its pin, where the stage of
run ``deadline-repair`` put one diode on the nearest pin's net at the
memory's origin, and left the strict antenna check failing on two gates
inside ``u_capture.u_ring_3`` (ratio 204.89).

Flow to the ``eco`` stage
-------------------------

Every figure that run ``deadline-repair`` recorded came out the same, so the
flow repeats exactly at 12 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result, equal to run ``deadline-repair``
   * - synthesis
     - 2 min 54 s
     - 195,865 cells
   * - floorplan
     -
     - 54.2% starting utilization (``IFP-0104``)
   * - global placement
     - 9 min 8 s
     -
   * - clock tree
     - 6 min 35 s
     - 3,151 hold buffers
   * - global routing
     - 55 min 43 s
     - setup -0.436 ns on 127 endpoints (worst
       ``u_fit.u_solve.quotient_less[11]``), TNS -30.1 ns; 1,237 resized,
       897 buffers, 576 pin swaps; hold -0.078 ns at ``u_regs.word[3]``;
       21, 5 and 1 diodes
   * - detailed routing
     - 1 h 31 min (59 min in run ``deadline-repair``, on another machine)
     - 45 antenna violations after the first route, 72 diodes; 3 after the
       second, 6 diodes; none after the third; 0 markers, 8,909,496 um,
       937,722 vias
   * - fill, report, GDS
     - 8 min
     -
   * - sign-off's extraction of the routed database
     - 6 min
     - setup -0.547 ns, hold -0.006 ns
   * - ``eco`` stage
     - 61 min, then 7 min report and GDS
     - useful skew +0.011 ns; 364 cells added, 97 resized or moved, 5
       removed; 8,918,293 um, 940,070 vias; the session's estimate setup
       +0.045 ns, hold -0.028 ns

Trim stage
----------

The strict antenna check of the ``eco`` GDS ran beside sign-off's extraction
of the ``eco`` database (together 46 min): 31 rules, 52 violations at 12
marker places, as in run ``deadline-repair``.
The trim session then found:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - capacitance, read from every pin
     - ``u_frontend.u_burst_1/u_macro/A_DOUT[14]`` 70.5 fF and ``A_DOUT[12]``
       64.5 fF against 64.0, each given a buffer
   * - register clock pins over 0.15 ns at slow
     - 3, behind 2 new buffers on the leaf nets ``clknet_3_4__leaf__181144_``
       and ``clknet_3_4__leaf__181149_``
   * - transition
     - 0 nets over the limit at slow
   * - diodes at flagged gates
     - 7: two at ``u_ahb.hrdata[1]``, one each on
       ``u_capture.u_ring_3/u_macro`` ``A_DIN[16]`` (``net46186``),
       ``A_BIST_DIN[16]`` (``net45078``) and ``B_BIST_DIN[16]`` (its tie
       net), at their pins, under the new rule; one at ``_255400_``, one at
       a register's reset tie; 2 more at the new buffers on memory outputs
   * - cells
     - 14 added, 0 resized or moved
   * - routing
     - the changed nets routed again: 1,136 markers after the first
       iteration, 0 after the fifth; the flow's antenna check 0 violations;
       8,918,286 um, 940,167 vias
   * - the session's estimate after routing
     - setup +0.053 ns, hold +0.055 ns
   * - time
     - trim session with its routing 21 min, report and GDS 8 min

Not yet run on this database: sign-off (``make signoff-a``) and the strict
antenna check of its GDS, which decide whether the diodes under
``u_capture.u_ring_3`` clear its markers; revision B.
