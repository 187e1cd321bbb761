Wrapper registers kept beside their macros
==========================================

RTL of commit 2a41c45 again, with each memory wrapper kept as a module of its
own in synthesis (``keep`` variant), so that flat synthesis can no longer merge
the equal BIST request registers of the ten wrappers into one flop.
This is the last run, and the flow as committed.

Run times: synthesis 5 min 22 s, floorplan and grid 48 s, global placement
11 min 51 s (652 s in the placer, 21 s for the scan chains), checks 1 min 50 s,
in all about 20 min 30 s.
``check_floorplan``, both constraint checks and their two bad-input tests
passed, and ``signoff run signoff/maa.toml --early`` on this database passed
lock, sdc, constrained and exceptions in 2 min 27 s.

What the tools said
-------------------

::

  tns max -1398.05
  wns max -74.77
  1   -74.765  u_capture  u_mbist    u_capture.u_ring_2/u_macro/A_MEN <- u_mbist.running$_DFFE_PN0P_/Q
  2   -43.944  u_fit      u_fit      u_fit.u_reference/u_macro/A_BIST_MEN <- u_fit.u_reference/bist_req_q$_DFF_P_/Q
  3   -35.730  u_frontend u_frontend u_frontend.u_burst_1/u_macro/A_BIST_MEN <- u_frontend.u_burst_1/bist_req_q$_DFF_P_/Q
  4   -32.493  u_frontend u_mbist    u_frontend.u_burst_0/u_macro/A_MEN <- u_mbist.running$_DFFE_PN0P_/Q
  5   -24.736  u_frontend u_frontend u_frontend.u_burst_0/u_macro/A_BIST_MEN <- u_frontend.u_burst_0/bist_req_q$_DFF_P_/Q
  6    -6.085  u_fit      u_fit      u_fit.u_solve.x[63]$_DFFE_PP_/D <- u_fit.u_solve.a[1]$_DFFE_PP_/Q

The memory paths now start at the macro's own wrapper, as planned, but five
macro enables see slews of 41 to 87 ns::

     1    0.09   65.13    0.41    1.31 v u_capture.u_ring_2/_151_/Y (sg13g2_nor3_1)
                 86.84    0.05    1.36 v u_capture.u_ring_2/u_macro/A_MEN (RM_IHPSG13_2P_1024x32_c2_bm_bist)

Diagnosis
---------

The enable gates take ``scan_en``, and ``scan_en`` reaches every scan flop
since the chains are stitched after global placement.
Nothing buffers it before the resize step, so it has 14,000 loads and a slew
of 290 ns::

  u_ahb.bus_addr[0]$_DFFE_PP_/SCE         1.20  290.97 -289.77 (VIOLATED)
  u_capture.u_ring_0/_151_/B              1.20  289.32 -288.12 (VIOLATED)

Case analysis holds ``scan_en`` at 0 in ``func``, but its slew still reaches
the enable gates' outputs, and the macro's setup table is read far outside its
range.
The base run had the same net; its merged BIST flops hid it behind longer
paths.
A ``repair_design`` on this database in a scratch session inserted 503
buffers but left ``scan_en`` alone, because the resizer does not touch a net
that case analysis holds constant.
The five enables stayed at -24.8 to -35.9 ns and the solver at -6.08 ns.

Fix for the next stage: the flow must read its SDC with ``scan_en`` and
``test_mode`` free, which sign-off's two modes then hold, so that the resizer
buffers ``scan_en`` like any other net (or ``insert_buffer`` in the stitching
hook).
The figures must then be read again.

.. list-table::
   :header-rows: 1

   * - figure
     - base run (merged wrapper registers)
     - this run
   * - WNS at global placement (ns)
     - -8.34
     - -74.77 (-6.09 without the five macro enables)
   * - TNS (ns)
     - -1,535.6
     - -1,398.1
   * - worst ``u_fit.u_solve`` path (ns)
     - -8.34
     - -6.09
   * - worst cross-die memory path (ns)
     - -4.43
     - none
   * - standard cells, area
     - 146,148, 2.059 mm2
     - 147,234, 2.075 mm2
   * - failing units besides ``u_fit`` and the enables
     - ``u_sync`` -0.41, ``u_detector`` -0.32, ``u_mac`` -0.17, ``hresetn`` -0.24
     - ``u_detector`` -0.48, ``u_sync`` -0.32, ``hresetn`` -0.24

Not checked in this run: hold, ``shift`` timing, routing congestion.
