Clock corrections after the tree, and sign-off's wire terms
============================================================

The frozen RTL of commit a556e99 rebuilt from synthesis with the flow of
commit 71351e4: the clock corrections that ``make eco`` made on the routed
database of run ``first-pass`` now run in the step after the clock tree
(``flow/clock_fixes.tcl`` from ``flow/post_cts.tcl``), and the repairs after
the tree and at global routing estimate wires in sign-off's extraction terms
(``flow/parasitics.tcl``: capacitance x1.12 at slow and x0.88 at fast, 20 ohm
per cut on Via1 to Via4).
``make synth``, ``make place`` and ``make cts`` ran at 8 threads (1 min 49 s,
5 min 24 s, 12 min), then ``make grt`` at 8 threads.

Clock tree step
---------------

From ``4_1_cts.log``:

.. code-block:: text

   clock_fixes: 36 buffers added under clock buffers over the fanout limit
   clock_fixes: 26 registers moved to leaf buffers
   clock_fixes: mean arrival core_clk 4.693 ns, hclk 0.918 ns; 37 buffers of sg13g2_buf_16 (0.103 ns) before the hclk tree
   clock_fixes: mean arrival core_clk 4.702 ns, hclk 4.507 ns after the corrections
       final |       5 |     148 |      260 |      0 |    77 |    +0.1% |   -0.042 |      -94.5 |       -0.1 |      5 | u_fit.u_solve.remainder\[39\]$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 2048 endpoints with hold violations.
       final |       0 |    2407 |            0 |    +1.1% |   0.050 |   0.000 | u_capture.u_ring_2/u_macro/A_DIN[14]

Seventeen first buffers of small gated trees drove 16 or 32 loads (as in
``first-pass``, where sign-off's fanout check failed on them); each now drives
two or four buffers of eight.
The mean arrivals above are at the slow corner with the scaled estimates.

``make port-clocks CHECK_DB=.../4_cts.odb`` (platform estimates, slow corner):

.. code-block:: text

   4_cts.odb: core utilization 58.8% (standard cells 1.970 mm2, macros 1.745 mm2, core 6.321 mm2)
   clock      sinks                count      min     mean      max     skew
   core_clk   port registers          74    4.087    4.193    4.342    0.255
   core_clk   all registers        13864    3.820    4.303    4.761    0.941
   core_clk   macro pins              15    4.181    4.363    4.514    0.333
   hclk       port registers          81    4.279    4.342    4.387    0.108
   hclk       all registers          102    4.279    4.345    4.447    0.168

The ``hclk`` registers now come at 4.35 ns against 4.30 ns for all
``core_clk`` registers, where ``first-pass`` had them about 3.1 ns early,
which was the cause of the ``shift`` hold, output hold and port skew misses.
That those misses are gone is still to be shown by sign-off on a routed
database.

Global routing
--------------

No overflow on any layer, 33.16% of the derated resources in use (Metal2
53.01%, Metal3 48.68%, Metal4 28.94%, Metal5 20.41%).
With the scaled estimates, the timing repair at global routing started from
-1.503 ns, TNS -365.0 ns over 1,918 endpoints (``first-pass`` read -1.203 ns
over 1,263 endpoints there, repaired to -0.067 ns, and sign-off then read
-1.300 ns): the estimates now see the heavy loads that sign-off found.

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.503 |     -365.0 |     -876.5 |   1918 | u_fit.angle\[32\]$_DFFE_PP_/D
     30* |       0 |      13 |        8 |      0 |     9 |    +0.0% |   -1.200 |     -354.4 |     -838.0 |   1918 | u_fit.running_rd\[44\]$_SDFFE_PP0P_/D

At this commit the repair was still running; its end, detailed routing,
the GDS and sign-off of this database are not yet run.
