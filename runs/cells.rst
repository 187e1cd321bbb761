Cells per unit
==============

RTL of commit 2a41c45, synthesized by ``make cells``: the same script as the
flow, with every unit and every memory wrapper kept as a module of its own
(5 min 39 s).
Counts leave out the ABC buffers, which the flow removes before the core is
sized, and the macros; a unit includes its memory wrappers.
Kept modules stop synthesis from merging equal registers across units, so the
total is 5% above the flat netlist's 128,881 cells (tie cells included there).

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - flops
     - area (mm2)
   * - ``maa_fit``
     - 5,000
     - 49,581
     - 4,057
     - 0.690
   * - ``maa_detector`` (8 ACS)
     - 7,600
     - 36,580
     - 3,555
     - 0.499
   * - ``maa_mac``
     - 10,000
     - 20,825
     - 864
     - 0.242
   * - ``maa_sync``
     - 2,300
     - 9,556
     - 1,326
     - 0.139
   * - ``maa_frontend``
     - 3,000
     - 7,487
     - 1,599
     - 0.131
   * - ``maa_regs``
     - 1,900
     - 7,475
     - 1,839
     - 0.137
   * - ``maa_capture``
     - 1,300
     - 1,684
     - 620
     - 0.041
   * - ``maa_result``
     - 500
     - 917
     - 163
     - 0.015
   * - ``maa_sequencer``
     - 500
     - 738
     - 154
     - 0.012
   * - ``maa_mbist``
     - 1,000
     - 295
     - 54
     - 0.005
   * - ``maa_ahb``
     - 400
     - 162
     - 95
     - 0.005
   * - top level (synchronizers)
     - 300 with the wrappers
     - 15
     - 6
     - 0.000
   * - total
     - about 36,000
     - 135,315
     - 14,332
     - 1.917

``maa_fit`` and ``maa_detector`` hold two thirds of the logic, and ``maa_mac``
is twice its estimate (2,600 cells a lane against about 1,000 for the
multiplier alone).
The design is 3.8 times its planned size, so the plan's outline of about
3,000 x 1,500 um does not hold, and the flow sizes the core from this netlist.

``NUM_ACS`` stays at 8.
At 16 the detector would only grow, and the block is already about four times
the required 33,000 cells at 8, so the smaller value is the one nearest the
target.
