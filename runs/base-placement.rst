Placement of the committed RTL
==============================

RTL of commit 2a41c45, ``make flow-ci`` with the settings of ``flow/config.mk``
(timing-driven global placement, routability mode off), 8 threads.

Run times: synthesis 7 min 37 s, floorplan and grid 52 s, global placement
13 min 10 s (730 s in the placer, 26 s for the scan chains), checks 2 min.
The whole target took 25 min, against the 20 min that CI aims at.

What the tools said
-------------------

::

  [INFO IFP-0104] Effective utilization:                0.531
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO GPL-1013] Total timing-driven delta area: 142528.67 (+6.80%)
  checks: func pass
  checks: shift pass
  check_floorplan: pass

Setup at the slow corner (ideal clocks, placement parasitics, scan flops and
clock gates in)::

  tns max -1535.58
  wns max -8.34

Worst endpoints
---------------

The 30 worst endpoints all lie in the fit's solver (``maa_fit_solve``)::

  rank     slack  end_unit   start_unit endpoint <- startpoint
  1       -8.339  u_fit      u_fit      u_fit.u_solve.x[63]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  2       -8.289  u_fit      u_fit      u_fit.u_solve.multiplicand[63]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  3       -8.280  u_fit      u_fit      u_fit.u_solve.x[62]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  4       -8.147  u_fit      u_fit      u_fit.u_solve.x[61]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  5       -8.133  u_fit      u_fit      u_fit.u_solve.multiplicand[62]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  6       -8.050  u_fit      u_fit      u_fit.u_solve.multiplicand[61]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  7       -8.007  u_fit      u_fit      u_fit.u_solve.x[60]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  8       -7.899  u_fit      u_fit      u_fit.u_solve.multiplicand[60]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  9       -7.752  u_fit      u_fit      u_fit.u_solve.x[59]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  10      -7.687  u_fit      u_fit      u_fit.u_solve.multiplicand[59]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  11      -7.632  u_fit      u_fit      u_fit.u_solve.x[58]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  12      -7.507  u_fit      u_fit      u_fit.u_solve.multiplicand[58]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  13      -7.459  u_fit      u_fit      u_fit.u_solve.x[57]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  14      -7.428  u_fit      u_fit      u_fit.u_solve.x[56]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  15      -7.327  u_fit      u_fit      u_fit.u_solve.multiplicand[57]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  16      -7.258  u_fit      u_fit      u_fit.u_solve.multiplicand[56]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  17      -7.150  u_fit      u_fit      u_fit.u_solve.x[55]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  18      -6.991  u_fit      u_fit      u_fit.u_solve.multiplicand[55]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  19      -6.619  u_fit      u_fit      u_fit.u_solve.divisor_3[37]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  20      -6.577  u_fit      u_fit      u_fit.u_solve.multiplicand[54]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  21      -6.538  u_fit      u_fit      u_fit.u_solve.x[54]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  22      -6.483  u_fit      u_fit      u_fit.u_solve.divisor_3[41]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  23      -6.421  u_fit      u_fit      u_fit.u_solve.divisor_3[39]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  24      -6.421  u_fit      u_fit      u_fit.u_solve.divisor_3[34]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  25      -6.419  u_fit      u_fit      u_fit.u_solve.divisor_3[36]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  26      -6.413  u_fit      u_fit      u_fit.u_solve.divisor_3[38]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  27      -6.377  u_fit      u_fit      u_fit.u_solve.divisor_3[40]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  28      -6.242  u_fit      u_fit      u_fit.u_solve.x[53]$_DFFE_PP_/D <- u_fit.u_solve.a[0]$_DFFE_PP_/Q
  29      -6.206  u_fit      u_fit      u_fit.u_solve.divisor_3[35]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q
  30      -6.196  u_fit      u_fit      u_fit.u_solve.divisor_3[32]$_DFFE_PP_/D <- u_fit.u_solve.b[0]$_DFFE_PP_/Q

Worst path of every unit with failing endpoints:

.. list-table::
   :header-rows: 1

   * - unit
     - worst (ns)
     - failing endpoints
     - worst path
   * - ``u_fit``
     - -8.339
     - 425
     - ``u_solve.x[63]`` from ``u_solve.a[0]``
   * - top level
     - -5.759
     - 2
     - clock gate enable from ``u_fit.u_solve.b[0]``
   * - ``u_frontend``
     - -4.427
     - 8
     - ``u_burst_0`` macro ``A_BIST_MEN`` from ``u_fit.u_reference.bist_req_q``
   * - ``u_capture``
     - -1.741
     - 4
     - ``u_ring_0`` macro ``A_BIST_MEN`` from ``u_result.u_trace.bist_we_q``
   * - ``u_result``
     - -0.676
     - 1
     - ``u_trace.bist_mismatch`` from ``u_fit.u_reference.expect_q3``
   * - ``u_sync``
     - -0.412
     - 16
     - ``fine[1]`` from ``energy_centre[0]``
   * - ``u_detector``
     - -0.319
     - 2
     - ``sliced_index[1][7]`` from ``kind[0]``
   * - ``u_ahb``
     - -0.244
     - 2
     - ``u_ready_release.meta`` reset from ``hresetn``
   * - ``u_mac``
     - -0.174
     - 4
     - ``g_lane[7].product[31]`` from ``g_lane[7].a_operand[1]``
   * - ``u_bus_reset_sync``
     - -0.163
     - 2
     - ``meta`` reset from ``hresetn``

Diagnosis
---------

The solver computes a 64-bit step (multiply, divide by a normalized divisor)
in one cycle, about 17 ns of logic at the slow corner.
No placement can recover that, so ``maa_fit_solve`` must be pipelined or
iterated over more cycles, and its clock gate enable must come from a
register.
It is far outside the trial netlist's bound of -0.48 ns.

The memory paths in ``u_frontend``, ``u_capture`` and ``u_result`` start at
registers of another macro's wrapper.
The BIST request registers of all ten wrappers have the same inputs, so flat
synthesis merged them into one flop per bit, which then drives every macro
across the die.
Synthesis now keeps each wrapper as a module of its own, and the run with that
change is recorded as ``wrapper-registers``.

The rest are within 0.7 ns and are left to the timing repair after the
clock tree, except the two ``hresetn`` paths.
Those have 0.6 ns from the pin (9.0 ns of input delay under a 9.6 ns bound),
and the reset synchronizer of ``maa_ahb`` must therefore stand next to the
north pins.

Not checked in this run: hold (no repair before the clock tree), the
``shift`` timing, and routing congestion (the placer's routability mode was
off, see ``trial-placement``).
``signoff run signoff/maa.toml --early`` on this database passed lock, sdc,
constrained and exceptions in 1 min 45 s.
