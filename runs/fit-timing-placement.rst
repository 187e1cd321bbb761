Placement of the fit's timing fix
=================================

RTL of commit d87a190 (the fit solver's timing rework), ``make flow-ci`` with
the flow of ``test-control-trees``, 8 threads, on a quiet machine.
This is the last run at global placement, and the flow as committed.

Run times: synthesis 6 min 25 s, global placement 12 min 50 s in the placer
and 2 min 5 s in the stitching hook, in all 24 min 50 s for ``make flow-ci``.
The same flow took 36 min 31 s in ``test-control-trees`` on a busy machine,
so that slowdown came from the load and not from the free test controls.
``signoff run signoff/maa.toml --early`` on the placed design took
2 min 6 s more and passed ``lock``, ``sdc``, ``constrained`` and ``exceptions``.

What the tools said
-------------------

::

  [INFO IFP-0104] Effective utilization:                0.531
  [INFO GPL-1013] Total timing-driven delta area: 127669.10 (+6.02%)
  Took 770 seconds: global_placement -density 0.6 ... -timing_driven ...
  [INFO RSZ-0055] Inserted 2613 buffers in 1 nets.
  checks: func pass
  checks: shift pass
  check_floorplan: pass

Setup at the slow corner, with ideal clocks and placement parasitics::

  tns max -186.95
  wns max -1.92

  test control and reset slews
  tree                   loads  buffers  slew (ns)
  scan_en                14915     2672      1.003
  test_mode                  4        4      0.663
  core_rst_n                 4        1      0.491
  hresetn                   42        7      0.454
  flop RESET_B pins      14578               0.720

Worst endpoints
---------------

::

  worst endpoints
  rank     slack  end_unit   start_unit endpoint <- startpoint
  1       -1.922  u_fit      u_fit      u_fit.u_solve.y[62]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  2       -1.901  u_fit      u_fit      u_fit.u_solve.y[63]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  3       -1.821  u_fit      u_fit      u_fit.u_solve.y[60]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  4       -1.804  u_fit      u_fit      u_fit.u_solve.x[63]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  5       -1.771  u_fit      u_fit      u_fit.u_solve.y[61]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  6       -1.731  u_fit      u_fit      u_fit.u_solve.x[62]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  7       -1.703  u_fit      u_fit      u_fit.u_solve.x[61]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  8       -1.670  u_fit      u_fit      u_fit.u_solve.x[59]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  9       -1.612  u_fit      u_fit      u_fit.u_solve.x[57]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  10      -1.611  u_fit      u_sequencer u_fit.u_reference/addr_q[0]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  11      -1.584  u_fit      u_fit      u_fit.u_solve.y[58]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  12      -1.569  u_fit      u_fit      u_fit.u_solve.x[60]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  13      -1.552  u_fit      u_fit      u_fit.u_solve.x[55]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  14      -1.397  u_fit      u_sequencer u_fit.u_solve.b[57]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  15      -1.368  u_fit      u_fit      u_fit.u_solve.y[59]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  16      -1.364  u_fit      u_fit      u_fit.u_solve.x[58]$_DFFE_PP_/D <- u_fit.u_solve.x_term[2]$_DFFE_PP_/Q
  17      -1.344  u_fit      u_sequencer u_fit.u_reference/req_q$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  18      -1.336  u_fit      u_fit      u_fit.u_solve.y[57]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  19      -1.328  u_fit      u_sequencer u_fit.u_reference/addr_q[5]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  20      -1.323  u_fit      u_sequencer u_fit.u_solve.b[26]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  21      -1.313  u_fit      u_sequencer u_fit.u_solve.b[60]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  22      -1.302  u_fit      u_sequencer u_fit.u_solve.b[46]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  23      -1.297  u_fit      u_sequencer u_fit.u_solve.b[43]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  24      -1.291  u_fit      u_sequencer u_fit.u_solve.b[25]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  25      -1.289  u_fit      u_sequencer u_fit.u_solve.b[37]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  26      -1.284  u_fit      u_sequencer u_fit.u_solve.b[21]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  27      -1.280  u_fit      u_sequencer u_fit.u_solve.b[38]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  28      -1.279  u_fit      u_fit      u_fit.u_solve.y[54]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  29      -1.278  u_fit      u_sequencer u_fit.u_solve.b[27]$_DFFE_PP_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  30      -1.278  u_fit      u_sequencer u_fit.u_solve.b[31]$_DFF_P_/D <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q

Failing endpoints by unit::

  top                worst   -0.433  endpoints     20  _443460_/GATE <- u_sequencer.stage_modulation[1]$_DFFE_PN0P_/Q
  u_fit              worst   -1.922  endpoints    337  u_fit.u_solve.y[62]$_DFFE_PP_/D <- u_fit.u_solve.y_term[0]$_DFFE_PP_/Q
  u_mac              worst   -0.284  endpoints      4  u_mac.acc[319]$_DFFE_PP_/D <- u_mac.g_lane[7].op_product[0]$_DFF_PN0_/Q

Diagnosis
---------

The solver's rework takes the worst slack from -8.27 ns to -1.92 ns.
Two groups are left in the fit.
The solver's own accumulators (``x`` and ``y`` from ``x_term`` and
``y_term``) miss by up to 1.92 ns.
The second group starts at ``u_sequencer.stage_modulation[1]`` and ends on the
solver's ``b`` operand, the reference wrapper's address and request, and 20
clock gate enables (``top`` above are the gates' own cells), up to 1.61 ns.
That select fans out across the die from the sequencer into the fit, so it is
a candidate for a register copy in the fit.
Both need changes in the RTL.
The commit of the rework reports -0.36 ns and 11 failing endpoints from its
own trial placement, so the full flow sees about 1.5 ns more on these paths.

The test control trees stay as the last run left them, and the five macro
enables pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``test-control-trees`` (bb1cdf8)
     - this run (d87a190)
   * - WNS at global placement (ns)
     - -8.27
     - -1.92
   * - TNS (ns)
     - -1,470.7
     - -187.0
   * - failing endpoints in ``u_fit``
     - 468
     - 337
   * - ``scan_en`` slew at its loads (ns)
     - 1.190
     - 1.003
   * - cells at the floorplan, area
     - 128,239, 1.927 mm2
     - 129,235, 1.941 mm2
   * - standard cells at placement, area
     - 149,168, 2.098 mm2
     - 147,527, 2.089 mm2
   * - ``make flow-ci``
     - 36 min 31 s (busy machine)
     - 24 min 50 s

``make congestion`` on this placement took 10 min 16 s and found the picture
of ``test-control-trees`` again: 3,239 overflowing gcell edges in 2,883
gcells (2.1%), a total overflow of 3,645 and at most 6 on one gcell.
Only 73 edges lie outside the zero-capacity gcells over ring column 2 and
``u_trace``.

Not checked in this run: hold and ``shift`` timing.
