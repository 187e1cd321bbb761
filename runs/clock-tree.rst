Clock tree from the floorplan
=============================

In run ``clock-fixes`` the stock tree reached the core_clk registers between
3.82 and 4.76 ns at the slow corner, and on the worst path of ``first-pass``
the launch clock came 0.52 ns after the capture clock with only 0.058 ns of
reconvergence credit.
The tree builder's log showed why the tree was so long: it clocks the clock
gates and memories apart from the registers (net ``core_clk``, 360 sinks,
path depth 11) and the registers on their own (``core_clk_regs``, depth 12
to 13), and every gate then has a small tree of its own below it.
With buffers every 200 um over a 3.5 mm die, most of the 4.4 ns was trunk.

Trials
------

Each trial built the tree alone on the placed frozen netlist, in a session of
its own, and read the arrivals at the slow corner with the flow's wire terms
(no repair, no corrections).
The first six used the placement of the RTL with the old register names, the
last three the placement of this run.

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk registers, min / mean / max (ns)
     - hclk registers (ns)
     - clock cells
   * - stock: buffers every 200 um, the tool's choice of cell
     - 4.091 / 4.460 / 5.021
     - 1.328 to 1.409
     - 4,711
   * - no buffer list, 600 um
     - 5.833 / 7.057 / 9.501
     - 1.279 to 4.514
     - 5,959 (the tool took sg13g2_buf_1)
   * - sg13g2_buf_8 and _16, root sg13g2_buf_16, 400 um
     - 2.736 / 3.150 / 4.527
     - 0.884 to 2.334
     - 6,056
   * - same, 600 um
     - 2.540 / 3.060 / 4.584
     - 0.794 to 2.194
     - 5,959
   * - 600 um, gates and memories clustered by 8 within 100 um
     - 2.539 / 3.013 / 3.909
     - 0.774 to 1.786
     - 3,597
   * - same, clustered by 4 within 60 um
     - 2.540 / 3.049 / 3.865
     - 0.864 to 1.882
     - 6,787
   * - clustered by 8 within 100 um, 200 um (this placement)
     - 3.290 / 3.754 / 4.503
     - 0.953 to 1.828
     - 3,734
   * - same, 300 um
     - 2.940 / 3.313 / 4.162
     - 0.858 to 1.725
     - 3,622
   * - same, 600 um (chosen)
     - 2.465 / 3.005 / 3.824
     - 0.768 to 1.738
     - 3,561

The strong buffers shorten the trunk, and the clustering of the gates keeps
each gate's tree near its registers instead of hanging a leaf 1.5 mm from its
parent, which is what made the 4.5 ns tail in the 400 um trial.
With the strong buffers the small hclk tree is balanced badly between its own
leaves and the three gates below it.
Building hclk in a second call with other settings failed
(``CTS-0065``: the second call's buffer characterization is out of range), so
the step after the tree now evens out the hclk leaves (``maa_balance_leaves``
in ``flow/clock_fixes.tcl``).

After the tree
--------------

``make cts`` at 8 threads with ``flow/config_cts.mk``, from ``4_1_cts.log``:

.. code-block:: text

   clock_fixes: 92 buffers added under clock buffers over the fanout limit
   clock_fixes: hclk round 0, leaves 1.210 to 1.552 ns, 14 leaf nets early
   clock_fixes: hclk round 3, leaves 1.509 to 1.592 ns, 0 leaf nets early
   clock_fixes: 36 buffers added on the leaves of hclk
   clock_fixes: mean arrival core_clk 3.589 ns, hclk 1.543 ns; 20 buffers of sg13g2_buf_16 (0.104 ns) before the hclk tree
       final |       7 |      65 |       29 |      0 |    24 |    +0.0% |    0.002 |      -86.9 |        0.0 |      0 | u_detector.mac_b\[116\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 3171 hold buffers.

``make port-clocks`` on ``4_cts.odb`` (one session per corner and mode,
placement parasitics with the platform's wire terms):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk registers, min / mean / max (ns)
     - core_clk port registers
     - hclk port registers
     - shift port registers
   * - slow
     - 2.751 / 3.254 / 3.868
     - 3.004 to 3.318
     - 3.225 to 3.378
     - 2.788 to 3.414
   * - typical
     - 1.955 / 2.316 / 2.818
     - 2.083 to 2.352
     - 2.077 to 2.229
     - 2.070 to 2.436
   * - fast
     - 1.454 / 1.774 / 2.221
     - 1.576 to 1.807
     - 1.454 to 1.627
     - 1.591 to 1.925

The hclk registers match core_clk's mean at the slow corner (3.28 against
3.25 ns) but come 0.18 ns early at typical and 0.26 ns early at fast, because
the delay chain before the hclk tree is buffer delay while the core_clk tree
is largely wire.
The shift-mode port registers lie within 0.47 ns of the mean at every corner.

The worst setup paths into registers, slow corner:

.. list-table::
   :header-rows: 1

   * - database
     - launch latency (ns)
     - capture latency (ns)
     - reconvergence credit, mean of 20 (ns)
   * - stock tree (trial, before corrections)
     - 4.166
     - 3.684
     - 0.069
   * - this run, after the tree and corrections
     - 3.691
     - 2.649
     - 0.120

The shorter tree costs less derate, but its spread is wider (1.12 ns against
0.86 ns), and the worst paths now launch 1.04 ns after they capture.
The repair after the tree met setup anyway at placement parasitics; whether
the skew costs more than the derate saves is for global routing and sign-off
to show.

Global routing
--------------

``make grt`` at 10 threads (70 min): no overflow, 33.49% of the derated
resources in use (Metal2 53.23%, Metal3 48.04%, Metal4 29.43%, Metal5
21.23%), 10.48 m of wire.
``repair_design`` fixed 210 slew, 61 fanout and 34 capacitance violations
with the 20% margins, and the timing repair started from -1.700 ns and
stopped short:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.700 |     -340.9 |     -827.0 |   1815 | u_sync.remainder\[37\]$_DFFE_PP_/D
       final |       9 |    1097 |      616 |      0 |   393 |    +0.2% |   -0.491 |      -96.9 |      -12.5 |     85 | u_fit.regen_word\[44\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |      13 |            0 |    +0.3% |  -0.112 |  -0.112 | u_ahb.bus_wdata[17]$_DFFE_PP_/SCD

The worst path, timed again on ``5_1_grt.odb`` with the global routes
(-0.552 ns), shows the cause in its clock paths:

.. code-block:: text

        1    0.229    0.334    0.393    0.393 ^ core_clk (in)
        2    0.150    0.086    0.293    0.686 ^ wire41045/X (sg13g2_buf_16)
        1    0.034    0.037    0.176    0.862 ^ delaybuf_294_core_clk/X (sg13g2_buf_16)
   ...  11 more delay buffers to delaybuf_305_core_clk, 0.11 ns each
        1    0.026    0.032    0.111    2.220 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
                      0.046    0.004    3.629 ^ u_fit.regen_gmsk$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   ...
                      0.038    0.004   12.485 ^ u_fit.regen_word[44]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               0.065   12.250   clock reconvergence pessimism

The registers without a clock gate hang on a tree of their own, which the
tree builder balanced against the gates' trees with a chain of twelve delay
buffers at its root.
Here the launch register comes at 3.63 ns and the capture register behind a
gate at 2.87 ns, and the two paths share only the port's buffer, so the
5% derate works on nearly all of both.
Every one of the 20 worst paths after the tree launched from the register
tree into a gated register 0.7 to 1.0 ns earlier.

The first guess was that the delay chain was too long, and a step that takes
buffers out of it until the two groups' mean arrivals match was tried after
the tree.
It found nothing to take out: at the placement's wire terms the registers on
that tree came at 3.554 ns on average and those behind the gates at
3.558 ns, so the chain is right on average, and the early capture registers
are the tail of the gated trees' spread (2.75 to 3.87 ns over all registers).
The step was dropped again.
The fix still to be tried is to balance against the wire terms that sign-off
extracts with (the tree builder uses the platform's nominal clock wire), and
to narrow the gated trees' spread; this run's database is the start of the
next routing run.

A trial on the repaired database after the tree (placement's wire terms, in a
session of its own) measured the gated trees' spread: of 2,861 leaf nets,
320 reach their registers 0.2 to 0.65 ns before the mean of 3.589 ns.
Putting buffers in front of the 395 leaf nets more than 0.15 ns early until
none was took 781 buffers in four rounds and moved the worst setup slack
only from -0.077 to -0.064 ns (TNS -0.342 to -0.141 ns) at those wire terms,
with hold still met (+0.030 ns).
It is not in the flow; whether it pays at global routing's wire terms is
still to be measured.

The tree and global routing were built a second time from the same inputs at
the same thread counts, after the trial step above had been dropped, and gave
the same figures to the last digit (3,171 hold buffers after the tree, -0.491 ns
and 85 endpoints after the repair at global routing, 10.48 m of wire).
That database (``5_1_grt.odb``, stamped as its own stage) is where the next
routing run starts.
