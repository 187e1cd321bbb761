First pass: routing, GDS and sign-off
=====================================

The frozen RTL of commit a556e99 through global and detailed routing, fill,
the final report and GDS, and then ``make signoff``: the whole ``signoff run``
in both modes at every corner, with the project's own scripts beside it.
Flow of commit 97f8049 (the memories' antenna diodes before global routing);
the stages up to the clock tree are those of run ``timing-round``, kept by
their content stamps.
``make route`` ran at 12 threads, ``make signoff`` with ``SIGNOFF_JOBS=12``
and ``SIGNOFF_ARGS=--record``.

Routing
-------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - memories' antenna diodes (``flow/macro_antenna.tcl``)
     - 11 s
     - 3,308 diodes: 2,860 at memory inputs, 448 at cells driven by memories;
       largest move in legalization 90 um
   * - pin access, global route
     - 6 min 32 s, 5 min 22 s
     - no overflow on any layer; 33.15% of the derated resources in use
       (Metal2 53.06%, Metal3 48.59%, Metal4 28.88%, Metal5 20.46%);
       10,366,488 um
   * - repair at global routing
     - 29 min (design), 15 min (timing)
     - 154 buffers and 24 resizes for 61 fanout and 10 capacitance misses;
       setup from -1.203 ns (1,263 endpoints) to -0.067 ns (3 endpoints),
       365 buffers, 636 resizes; 158 hold buffers
   * - antenna repair at global routing
     - in the step
     - 370 violations; 82 jumpers and 448 diodes in three rounds, then none
   * - whole global routing stage
     - 60 min
     - peak 3.8 GB
   * - detailed routing
     - 2 h 15 min with one antenna round
     - router markers 42,793 after the first pass, 598 after the fourth,
       21 after the eleventh and twelfth, 0 after the thirteenth; 27 antenna
       violations, 33 diodes, 0 markers four passes later; 8,053,914 um and
       886,979 vias; peak 8.7 GB
   * - fill, final report, GDS
     - 13 s, 8 min 13 s, 30 s
     - ``6_final.gds``

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          419783        222735           53.06%             0 /  0 /  0
   Metal3          726554        353045           48.59%             0 /  0 /  0
   Metal4         1022777        295370           28.88%             0 /  0 /  0
   Metal5         1198862        245308           20.46%             0 /  0 /  0
   Total          3367976       1116458           33.15%             0 /  0 /  0
       final |      14 |     636 |      365 |      0 |   246 |    +0.1% |   -0.067 |      -69.8 |       -0.1 |      3 | u_fit.u_solve.product\[63\]$_SDFFE_PP0P_/D
   [INFO DRT-0199]   Number of violations = 0.

The thirteenth pass cleared the last 21 markers, all on Metal2 beside the
first nets of small gated clock trees, which carry the tree's double-spacing
rule.

Sign-off
--------

The run's last line:

.. code-block:: text

   SIGNOFF FAIL maa (not signed off): 25 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC passed with 0 errors in the maximal rule set and in the five extra rule
sets, LVS passed (13 of 13), and power read 49.46 mW with the activity of the
bench's ``workload`` run.
``--record`` wrote the run's figures to ``runs/signoff.csv`` (record: not
compared, since there was no earlier record).
The project's scripts beside it: scan shift passed through all eight chains
on ``6_final.odb``, the four-state reset check passed, the port clock figures
are in the README, and the strict antenna check failed on one net (listed in
``signoff/pending``).
The misses are in ``signoff/pending`` with their figures, and their causes below.

Causes of the misses, read from the reports
-------------------------------------------

Setup, slew and capacitance: the flow's repair at global routing read -0.067
ns, and sign-off reads -1.300 ns on the same database.
The worst path (``u_mac.acc[24]`` to ``u_fit.coef_c[0][14]``) runs through
a ``buf_1`` with 154 fF, a ``nor3_2`` with 90 fF and a ``nand3_1`` with 80 fF
and 1.14 ns of slew: the extracted wires are far heavier than the flow's
estimates, so neither the repair of slew and capacitance nor the timing
repair saw them.
Sign-off extracts with the kit's rule file for OpenRCX, with via resistances
of 20 ohm per cut on Via1 to Via4, and takes 1.12 times the capacitance at
the slow corner.
The same repair, run on the routed database with sign-off's own parasitics
(``make eco``), reads exactly sign-off's -1.300 ns and TNS -127.4 ns before it
starts, and gets to -0.021 ns with 95 resizes and 30 pin swaps in under a
minute, so the flow's estimates are the cause.

The worst setup path, as sign-off reports it (``timing/func/slow_1p08V_125C/setup.rpt``, the clock tree's
buffers left out of the excerpt):

.. code-block:: text

   Startpoint: u_mac.acc[24]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_fit.coef_c[0][14]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1  124.6055    0.2106    0.1803    0.1803 ^ core_clk (in)
        2  168.2645    0.0883    0.2203    0.4006 ^ wire42125/X (sg13g2_buf_16)
        1   48.6603    0.3157    0.3938    3.8580 ^ _344478_/GCLK (sg13g2_slgcp_1)
                       0.0552    0.0108    4.3407 ^ u_mac.acc[24]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   11.1384    0.0980    0.3635    4.7042 ^ u_mac.acc[24]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        8  153.8565    0.9639    0.8138    5.5180 ^ fanout41881/X (sg13g2_buf_1)
        3   26.4573    0.3381    0.5140    6.0320 v _195723_/Y (sg13g2_inv_1)
        2   90.1252    0.8993    0.8655    6.8976 ^ _195909_/Y (sg13g2_nor3_2)
        5   80.3430    1.1401    1.3041    8.2016 v _195911_/Y (sg13g2_nand3_1)
        2   37.3075    0.6881    0.8770    9.0786 ^ _195949_/Y (sg13g2_nor2_1)
        2    6.6243    0.1468    0.2051    9.2837 v _203451_/Y (sg13g2_inv_1)
        2    9.9863    0.2560    0.2693    9.5530 ^ _203453_/Y (sg13g2_nor3_1)
        2   11.4029    0.1843    0.2169    9.7699 v _203458_/Y (sg13g2_nand2_1)
        2   10.6227    0.2691    0.2927   10.0626 ^ _203460_/Y (sg13g2_nor3_1)
        2    8.4479    0.1347    0.1917   10.2543 v _203462_/Y (sg13g2_nand2_1)
        1    5.2416    0.1095    0.1395   10.3938 ^ _203464_/Y (sg13g2_nor2_1)
        3   13.5078    0.1650    0.2022   10.5960 v _203466_/Y (sg13g2_xnor2_1)
        4  104.3994    0.6526    0.5820   11.1781 ^ _203468_/Y (sg13g2_inv_1)
        1    3.8147    0.1903    0.2646   11.4426 v _203531_/Y (sg13g2_nand3_1)
        1    4.9461    0.1795    0.1235   11.5661 ^ _203533_/Y (sg13g2_o21ai_1)
        1   12.7814    0.2208    0.2647   11.8307 v _203574_/Y (sg13g2_nand3_1)
        6   79.8204    0.4152    0.4759   12.3067 v place28765/X (sg13g2_buf_1)
        7   26.3338    0.2434    0.3637   12.6704 ^ _203576_/Y (sg13g2_inv_1)
        5   35.1253    0.2309    0.3358   13.0062 ^ place28698/X (sg13g2_buf_1)
        1   43.1685    0.6240    0.6198   13.6260 v _203588_/Y (sg13g2_nand3_1)
        8   56.1354    0.3066    0.4430   14.0690 ^ _203598_/Y (sg13g2_nand2_2)
                       0.3070    0.0083   14.0773 ^ u_fit.coef_c[0][14]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          14.0773   data arrival time
                                 9.6150    9.6150   clock core_clk (rise edge)
                                 0.0000    9.6150   clock source latency
        1  124.6055    0.2106    0.1632    9.7782 ^ core_clk (in)
        2  168.2645    0.0883    0.1993    9.9775 ^ wire42125/X (sg13g2_buf_16)
        1   17.7626    0.1281    0.2138   13.1225 ^ _344726_/GCLK (sg13g2_slgcp_1)
                       0.0331    0.0025   13.4326 ^ u_fit.coef_c[0][14]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   13.1326   clock uncertainty
                                 0.0584   13.1910   clock reconvergence pessimism
                                -0.4142   12.7769   library setup time
                                          12.7769   data required time
   -------------------------------------------------------------------------------------
                                          12.7769   data required time
                                         -14.0773   data arrival time
   -------------------------------------------------------------------------------------
                                          -1.3004   slack (VIOLATED)

Hold in ``func``: 117 endpoints at the fast corner, worst -0.075 ns, from
memory outputs (``u_fit.u_reference``) into the fit's registers; the flow's
margin of 0.05 ns was spent on the same estimates.

Shift hold, output hold and port skew: in ``shift`` the one scan clock drives
both trees, and the ``hclk`` registers (0.73 ns at the slow corner) come
about 3.1 ns before the mean of all registers (3.83 ns).
Paths from the bus unit into the core's synchronizers then break hold by up to
2.94 ns, the bus outputs break output hold by up to 2.38 ns, and 88 port
registers lie outside the 1.2 ns port-skew window.
The lockup latch covers only the scan chain's own step from ``hclk`` to
``core_clk`` registers (review finding R18); the functional paths across the
step are timed in ``shift`` as well.

Clock fanout: the tree builder drives 16 or 32 branches from the first buffer
of 17 small gated trees (each under 200 um, so no trunk buffer is added),
against the kit's limit of 8.
Clock slew: about 30 registers hang on upper nets of the register tree, some
400 um from the buffer, and three of their clock pins see 351 ps at the
typical corner.

RTL against the final netlist: the bench passes on the final netlist
(``gatesim``), and the final netlist equals the synthesized one (``equiv``).
The ``rtl`` check pairs registers by name; 480 flip-flops of the netlist have
no name from the RTL and 572 registers of the RTL have no partner (320 of
them the sample window of ``u_frontend``, an unpacked array), so their cones,
and those that read them, cannot be paired.
That synthesis maps such arrays as memories before the flops are named is the
likely cause; it was not yet tried.
