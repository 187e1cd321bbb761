Synthesis options
=================

RTL of commit c8a2817, synthesized with every unit kept (``make cells`` with
the options below), counts without the ABC buffers and the memory wrappers.
The question was whether Booth-encoded multipliers (``synth -booth``) and the
default ripple adders in place of the Kogge-Stone map would take cells off the
multiplier lanes and the wide adders of the fit without losing speed.

.. list-table::
   :header-rows: 1

   * - unit
     - stock (run ``cells``)
     - Booth, Kogge-Stone
     - Booth, ripple
   * - ``maa_mac``
     - 20,825
     - 14,878
     - 13,296
   * - ``maa_detector``
     - 36,580
     - 32,708
     - 30,967
   * - ``maa_fit``
     - 49,581 (older RTL)
     - 42,116
     - 38,681
   * - ``maa_sync``
     - 9,556
     - 9,303
     - 8,797
   * - all units
     - 135,315
     - 115,202
     - 107,514

The ripple variant was placed (``make place VARIANT=ripple``, 4 threads,
23 min) and timed with ``make timing``:

.. code-block:: text

   u_fit      worst   -5.886  endpoints    654  u_fit.u_solve.y[63]$_DFFE_PP_/D <- u_fit.u_solve.y_term[1]$_DFFE_PP_/Q
   u_mac      worst   -0.259  endpoints     15  u_mac.acc[319]$_DFFE_PP_/D <- u_mac.g_lane[7].op_product[0]$_DFF_PN0_/Q
   wns max -5.89

Against -1.92 ns with Kogge-Stone adders (run ``fit-timing-placement``), the
fit's 64-bit adds lose 4 ns as ripple adders, while the Booth lanes of
``maa_mac`` stay at their earlier -0.26 to -0.28 ns.
The flow therefore keeps the Kogge-Stone map and takes Booth multipliers.
The Booth and Kogge-Stone pair was not placed on its own.
