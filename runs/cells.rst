Cells per unit
==============

``make cells`` synthesizes the RTL with every unit and every memory wrapper
kept as a module of its own, with the same script as the flow.
Counts leave out the ABC buffers, which the flow removes before the core is
sized, and the macros; a unit includes its memory wrappers.
Kept modules stop synthesis from merging equal registers across units, so the
total is above the flat netlist's count.

The first column is the RTL of commit 2a41c45, before the units were
restructured for size (5 min 39 s, Kogge-Stone adders and plain multipliers).
The second is the frozen RTL of commit 8bf741c, synthesized with the flow's
present script, which adds Booth multipliers (run ``synthesis-options``).

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells at 2a41c45
     - cells, frozen RTL
     - flops, frozen RTL
   * - ``maa_fit``
     - 5,000
     - 49,581
     - 34,151
     - 3,856
   * - ``maa_detector`` (8 ACS)
     - 7,600
     - 36,580
     - 26,349
     - 3,825
   * - ``maa_mac``
     - 10,000
     - 20,825
     - 12,022
     - 864
   * - ``maa_sync``
     - 2,300
     - 9,556
     - 7,316
     - 872
   * - ``maa_frontend``
     - 3,000
     - 7,487
     - 6,523
     - 1,402
   * - ``maa_regs``
     - 1,900
     - 7,475
     - 5,969
     - 1,839
   * - ``maa_capture``
     - 1,300
     - 1,684
     - 1,476
     - 584
   * - ``maa_result``
     - 500
     - 917
     - 868
     - 163
   * - ``maa_sequencer``
     - 500
     - 738
     - 768
     - 158
   * - ``maa_mbist``
     - 1,000
     - 295
     - 282
     - 54
   * - ``maa_ahb``
     - 400
     - 162
     - 177
     - 110
   * - top level (synchronizers)
     - 300 with the wrappers
     - 15
     - 15
     - 6
   * - total
     - about 36,000
     - 135,315
     - 95,915
     - 13,733

The flat netlist of the frozen RTL, which the flow places, has 88,045 cells
without the ABC buffers (run ``freeze-flow``), and sign-off's size check
counts it the same way.
That is 2.7 times the required 33,000 cells.
What is left in each unit, and why it could not go at the present cycle
budget, is written on the unit pages of the specification.
The largest parts are the fit's solve unit and its wide sums, the detector's
eight one-cycle ACS units and two lanes of branch preparation, and 1,712 table
bits in flops in the register block, which four units read in parallel while
all ten macros are in use.

``NUM_ACS`` stays at 8.
At 16 the detector would only grow, and with the trellis halves now
interleaved it is no faster (1,241 cycles either way), so the smaller value is
the one nearest the target.
