Size restructure through the clock tree
=======================================

RTL of commit 8bf741c, after the fit, detector, multiplier datapath, sync,
front end and register units were restructured for size, and the flow of the
same commit with Booth multipliers, shared tie cells, the lockup latch and
clock tree buffers every 200 um.
``make final`` at 8 threads was stopped at global routing, once the placed
timing had shown that the RTL needs another round.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fit-timing-placement`` (RTL d87a190)
     - this run
   * - cells after synthesis, without ABC buffers
     - 129,412
     - 88,045
   * - tie cells
     - 12,901
     - 1,532
   * - scan flops, lockup latches
     - 14,426, none
     - 13,718, 1
   * - die (53% starting utilization, 2:1)
     - 3,743.5 x 1,881.7 um
     - 3,563.72 x 1,791.86 um (6,385,687 um2)
   * - standard cells at global placement
     - 147,527, 2.089 mm2
     - 107,922, 1.711 mm2
   * - worst setup slack at global placement (``make timing``)
     - -1.92 ns, TNS -187 ns
     - -1.78 ns, TNS -188.6 ns

Times: synthesis 6 min 4 s, global placement 19 min 17 s, clock tree with
its repair 23 min 52 s.

Placement
---------

.. code-block:: text

   u_detector         worst   -0.251  endpoints     10  u_detector.sliced_code_i[1][4]$_DFFE_PP_/D <- u_detector.kind[0]$_DFFE_PP_/Q
   u_fit              worst   -1.781  endpoints    240  u_fit.u_solve.mem_wdata[63]$_DFFE_PP_/D <- u_fit.u_solve.y_step[0]$_SDFFCE_PP0P_/Q
   u_mac              worst   -0.669  endpoints     30  u_mac.acc[319]$_DFFE_PP_/D <- u_mac.g_lane[7].op_product[0]$_DFF_PN0_/Q
   u_sync             worst   -0.917  endpoints     45  u_sync.remainder[35]$_DFFE_PP_/D <- u_sync.energy_plus[0]$_DFFE_PP_/Q

The restructure for size moved the worst paths rather than removing them.
The fit's solve unit now does add, subtract, negation, magnitude and the
divide's 3d on the same two 33-bit adders, and ``y_step[0]`` reaches them
through a fanout tree and a long carry chain (-1.78 ns).
The sync's divider and the multiplier lanes' accumulators went onto a
Brent-Kung adder of their own, which is slower than the Kogge-Stone adder it
replaced (-0.92 and -0.67 ns).
These paths go back to their units for register stages before the RTL is
frozen.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 351 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2200 sinks.
   [INFO CTS-0037] Total number of delay buffers: 389
       final |       3 |     233 |       97 |      0 |    62 |    +0.0% |   -0.911 |     -130.3 |     -149.2 |    469 | u_sync.remainder\[35\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1102 hold buffers.

The repair after the tree started from -1.73 ns (535 endpoints) and stopped at
-0.91 ns (469 endpoints), with 1,102 hold buffers (1.1% of the area).
``make port-clocks`` on ``4_cts.odb``:

.. code-block:: text

   4_cts.odb: core utilization 59.0% (standard cells 1.955 mm2, macros 1.745 mm2, core 6.268 mm2)
   clock      sinks                count      min     mean      max     skew
   core_clk   port registers          74    3.708    3.876    3.923    0.215
   core_clk   all registers        13617    3.449    3.950    4.622    1.173
   core_clk   macro pins              15    3.907    4.053    4.172    0.265
   hclk       port registers          81    1.175    1.282    1.383    0.208

With buffers every 200 um the mean insertion delay of ``core_clk`` is 3.95 ns,
against 4.36 ns at 100 um in the run ``merged-trial``.
The spread over all registers (1.17 ns) comes from the gated branches, which
the tree builder balances coarsely, and it is what the hold buffers pay for.

Not run: global and detailed routing, hold and ``shift`` timing at sign-off.
