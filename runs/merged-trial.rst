Merged trial through detailed routing
=====================================

A trial of the whole flow past placement, on a merge of the units' first
size and timing changes (merge commit 8c10d57, between c8a2817 and the
restructured RTL of 8bf741c), with the flow of commit aa62c45: Booth
multipliers, shared tie cells, lockup latches, clock tree buffers every
100 um and the flow SDC with ``test_mode`` held at 0.
``make final`` at 8 threads, started at 20:50, in a build folder of its own.
Its purpose was to find what the later stages need before the RTL freezes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 21 s
     - 98,033 cells without ABC buffers; sign-off's size check counts 100,300 against its bar of 99,000
   * - floorplan
     - under 1 min
     - die 3,622.97 x 1,821.49 um
   * - global placement, with the scan stitching
     - 17 min 46 s
     - 
   * - clock tree and repair
     - 11 min 49 s
     - setup -2.70 ns before the repair and -0.48 ns after it (``bist_start`` into its synchronizer, 3 endpoints); 619 hold buffers
   * - global routing and repair
     - 61 min 8 s (pin access 21 min, routing 11 min)
     - no overflow on any layer, 33.5% of the derated resources in use; setup -1.32 ns before the repair and -0.22 ns after it (9 endpoints, the fit's divider); antenna violations 21, then 0 after repair
   * - detailed routing
     - about 2 h at 8 threads, still in a third antenna round when this record was written
     - router markers 43,905, 9,790, 8,912, 370, 76, 32, 23, 22, 22 and 0 over ten passes; then 42 antenna violations, repaired, and a second routing from 925 markers to 0 in four passes

Clock tree
----------

With buffers every 100 um the tree took 4.36 ns on average to reach the
``core_clk`` registers (``scripts/port_clocks.tcl`` on ``4_cts.odb``), and the
budgets of the asynchronous inputs, counted from that mean, left no room for
the 9.6 ns bound:

.. code-block:: text

   4.80    9.43 v input external delay
   0.02    9.44 v bist_start (in)
   ...
           9.76   data arrival time
   9.60    9.60   max_delay
  -0.37    9.23   library setup time
          -0.54   slack (VIOLATED)

``core_rst_n`` is now bounded from its pin and ``bist_start`` is timed as a
plain ``core_clk`` input (commit 932d6f7), and the tree's buffers stand 200 um
apart (3.95 ns in the run ``size-restructure``).

The tree builder balanced the macro clock pins against the latest register
branches, so the burst buffer's clock came 0.9 ns after its own input
registers (4.76 against 3.86 ns), and the hold repair put up to three delay
cells on each macro data input:

.. code-block:: text

   u_frontend.u_burst_1/wdata_q[34]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   4.17
   u_frontend.u_burst_1/hold47359/X (sg13g2_dlygate4sd3_1)           4.75
   u_frontend.u_burst_1/hold45690/X (sg13g2_dlygate4sd3_1)           5.30
   u_frontend.u_burst_1/hold47360/X (sg13g2_dlygate4sd3_1)           5.89
   u_frontend.u_burst_1/u_macro/A_DIN[34]                            5.89

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          434535        231647           53.31%             0 /  0 /  0
   Metal3          753367        366519           48.65%             0 /  0 /  0
   Metal4         1060326        306389           28.90%             0 /  0 /  0
   Metal5         1241964        265018           21.34%             0 /  0 /  0
   Total          3490192       1169573           33.51%             0 /  0 /  0

The overflow over ring column 2 and ``u_trace`` that the estimate on the
globally placed design had shown (runs ``test-control-trees`` and
``fit-timing-placement``) does not occur once the placement is legal, and the
power grid was left as it is.

Not run: the finishing stage, GDS and sign-off on this trial, which was stopped with the session.
