Timing round at placement
=========================

RTL of commit a556e99, the frozen RTL: the restructured units of
``size-restructure`` with register stages at the causes of its placement
failures.
``make place`` at 8 threads (13 min 32 s for the global placement with the
scan stitching) and ``make timing``.

The changes, unit by unit:

- fit: the CORDIC low halves pre-shifted in the high cycle, so the low-half
  adds start from registers; the adder operand selects of the solve unit
  registered from the next program step instead of decoded in front of about
  130 loads; the reference word's two lanes and rounding added in one
  carry-save layer with a single carry; a copy of the slot phase for the
  running-sum adders;
- multiplier datapath: the low 16 bits of the accumulator added inside the
  multiplier's tree a stage earlier, Booth digits of the second operand formed
  ahead of their register;
- sync: slope and curvature registered before the division, two cycles a
  division step with the low carry registered, the window change registered a
  cycle ahead;
- front end: a one-hot select of the far tap;
- detector: the slicer's candidates formed beside the error compare, and the
  tap offset registered at the start.

.. list-table::
   :header-rows: 1

   * - figure
     - ``size-restructure`` (8bf741c)
     - this run (a556e99)
   * - cells after synthesis, without ABC buffers
     - 88,045
     - 89,643
   * - die (53% starting utilization, 2:1)
     - 3,563.72 x 1,791.86 um
     - 3,577.98 x 1,798.99 um (6,436,750 um2)
   * - standard cells at global placement
     - 107,922, 1.711 mm2
     - 107,475, 1.720 mm2
   * - worst setup slack, TNS, failing endpoints
     - -1.78 ns, -188.6 ns, 325
     - -0.33 ns, -15.0 ns, 104
   * - longest burst, least deadline slack (bench ``workload``)
     - 7,206 and 291 cycles
     - 7,207 and 290 cycles

.. code-block:: text

   u_fit              worst   -0.334  endpoints    104  u_fit.regen_word[4]$_DFFE_PP_/D <- u_fit.regen_gmsk$_DFFE_PN0P_/Q
   2       -0.308  u_fit      u_fit      u_fit.u_solve.quotient_less[28]$_SDFFE_PP1P_/D <- u_fit.u_solve.rooting$_DFFE_PP_/Q
   10      -0.246  u_fit      u_fit      u_fit.u_solve.remainder[6]$_SDFFE_PP0P_/D <- u_fit.u_solve.rooting$_DFFE_PP_/Q
   wns max -0.33
   tns max -15.00

The target for placement, -0.48 ns, is met, and every failing endpoint is in
the fit.
The multiplier datapath grew by 12% (12,022 to 13,441 cells with the units
kept), mostly for the 16 extra bits in each lane's adder tree.

On the first attempt the stitch hook stopped the flow, because chain 0 would
have ended on a synchronizer's first stage; the hook now stitches such a chain
again to end on the second stage (chain 7 here).

A lower ABC delay target (``ABC_CLOCK_PERIOD_IN_PS`` of 6,000 on make's
command line) gave the same netlist, cell for cell, so it did not reach the
synthesis script; it was not pursued.

Clock tree
----------

``make cts`` then continued from this placement (9 min 20 s at 8 threads for
the resize, detailed placement, tree and repair):

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 371
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.739 |      -73.2 |      -62.6 |    222 | u_fit.u_solve.quotient_less\[28\]$_SDFFE_PP1P_/D
       final |       0 |      33 |       58 |      0 |    10 |    +0.0% |    0.002 |      -69.2 |        0.0 |      0 | u_detector.branch\[3\]\[70\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 1981 endpoints with hold violations.
       final |       0 |    2288 |            0 |    +1.0% |   0.050 |   0.000 | u_sync.queue[0][1]$_DFFE_PP_/SCD
   [INFO RSZ-0032] Inserted 2288 hold buffers.

After the tree the worst setup slack was -0.74 ns (222 endpoints), and the
repair closed it to +0.002 ns with 58 buffers and 33 resized cells.
The hold repair took 2,288 buffers (1.0% of the area); most of them sit on the
scan inputs and the macro data inputs, where the tree's spread between gated
and free branches and the late macro clocks fall.

``make port-clocks`` on ``4_cts.odb``:

.. code-block:: text

   4_cts.odb: core utilization 58.6% (standard cells 1.962 mm2, macros 1.745 mm2, core 6.321 mm2)
   clock      sinks                count      min     mean      max     skew
   core_clk   port registers          74    4.087    4.196    4.429    0.342
   core_clk   all registers        13864    3.820    4.300    4.801    0.981
   core_clk   macro pins              15    4.181    4.361    4.498    0.317
   hclk       port registers          81    0.786    0.848    0.896    0.110

Not run: routing, GDS and sign-off on this RTL.
