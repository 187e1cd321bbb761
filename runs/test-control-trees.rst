Test control trees and the bus reset
====================================

RTL of commit bb1cdf8, ``make flow-ci`` with the flow as committed after this
run: the flow reads ``constraints/flow.sdc`` (the functional mode with
``scan_en`` and ``test_mode`` free), the stitching hook buffers both test
controls, ``hresetn`` is timed as an ``hclk`` input, and the floorplan sets
the tracks and layer adjustments of ``flow/make_tracks.tcl`` and
``flow/fastroute.tcl``.

Run times: synthesis 7 min 45 s, global placement 21 min 11 s in the placer
and 3 min in the stitching hook, in all 36 min 31 s for ``make flow-ci``.
The previous run took 20 min 30 s for the same target, with 5 min 22 s of
synthesis and 652 s in the placer.
Other jobs shared the machine during this run, and the synthesis, which the
changes do not touch, was 45% slower as well.
The same flow took 24 min 50 s on a quiet machine in ``fit-timing-placement``,
so the slowdown came from the load.

What the tools said
-------------------

::

  [INFO IFP-0104] Effective utilization:                0.530
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO GPL-1013] Total timing-driven delta area: 151519.39 (+7.20%)
  Took 1271 seconds: global_placement -density 0.6 ... -timing_driven ...
  [INFO RSZ-0055] Inserted 2565 buffers in 1 nets.
  Took 180 seconds: source /work/main/flow/stitch.tcl
  checks: func pass
  checks: shift pass
  check_floorplan: pass

Setup at the slow corner, with ideal clocks and placement parasitics::

  tns max -1470.72
  wns max -8.27

  test control and reset slews
  tree                   loads  buffers  slew (ns)
  scan_en                14761     2624      1.190
  test_mode                  4        4      0.988
  core_rst_n                 4        1      0.349
  hresetn                   42        7      0.351
  flop RESET_B pins      14426               0.819

The bus reset, from a scratch session on the placed design::

  u_ahb.error$_DFFE_PN1P_/RESET_B (sg13g2_sdfrbpq_1)     19.40   10.31    9.09 (MET)    recovery
  u_ahb.hrdata[4]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)  -0.22    0.25    0.47 (MET)    removal

``signoff run signoff/maa.toml --early`` on the placed design passed
``lock``, ``sdc``, ``constrained`` and ``exceptions``.

Diagnosis and fix
-----------------

``scan_en`` had 14,000 loads on one driver and a slew of 290 ns, which
reached five macro enables through their gates (-74.8 ns).
``func.sdc`` holds it at 0 by case analysis, and the resizer leaves a constant
net alone.
The flow now reads ``flow.sdc``, which sources ``func.sdc`` and releases the
case analysis on both test controls, while sign-off keeps its two modes.
That alone does not reach the placed database, because the chains are
stitched after the placer and the resize step comes later.
The stitching hook therefore repairs ``scan_en`` and ``test_mode`` with the
resizer's single-net repair, which inserted 2,565 buffers in this run.
The five enables are off the list of failing endpoints.

``hresetn`` had the 9.0 ns bus budget and also the 9.6 ns bound of the
asynchronous inputs, which left 0.6 ns for its net (-0.24 ns).
It now keeps only the budget and is timed by the recovery and removal checks
of the ``hclk`` flops that it resets, with 9.09 ns and 0.47 ns to spare.
Sign-off's checks accept this form (above), and the limits' input budget of
every ``h*`` port is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run (``wrapper-registers``)
     - this run
   * - WNS at global placement (ns)
     - -74.77
     - -8.27
   * - TNS (ns)
     - -1,398.1
     - -1,470.7
   * - ``scan_en`` slew at its loads (ns)
     - 290.97
     - 1.190
   * - ``test_mode`` slew (ns)
     - 4.01
     - 0.988
   * - worst ``hresetn`` path (ns)
     - -0.24
     - 9.09
   * - failing units besides ``u_fit``
     - five macro enables, ``u_detector``, ``u_sync``, ``hresetn``
     - ``u_detector`` -0.34, ``u_sync`` -0.17, ``u_frontend`` -0.01
   * - standard cells, area
     - 147,234, 2.075 mm2
     - 149,168, 2.098 mm2

The RTL differs from the previous run's (register map, sequencer and bus
subordinate), so the small units' figures are not a clean comparison.
The fit's solver still holds the 30 worst endpoints (-8.27 ns), as before.

Congestion
----------

``make congestion`` ran the global router on the placed design with the new
tracks and layer adjustments, single-threaded, in 11 min 30 s::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report lists 3,305 overflowing gcell edges in 2,913 gcells of 7.2 um, about
2.2% of the die's 135,000, with a total overflow of 3,685 and at most 5 on
one gcell.
Only 59 of them lie in the standard-cell area.
The other 3,246 have no capacity at all and sit over the turned macros of ring
column 2 (x from 605 to 991 um) and ``u_trace`` (x from 3,585 to 3,632 um),
lined up in columns under the TopMetal1 stripes (x = 626.4, 705.6, 777.6,
856.8 and 928.8 um against stripe pairs at 628.48 um and every 75.6 um).
The via stacks that join those stripes to the macros' Metal4 straps wall off
Metal5, which is the only free layer over a macro, so every net that crosses
ring column 2 or ``u_trace`` away from the ring gap is forced through them.
Column 1 has the same stacks but no overflow, because no net needs to cross it.

To check this, a scratch session rebuilt the grid of the placed design
without the macro grids of the six turned macros and ran the same estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - grid as committed
     - without the turned macros' stacks
   * - overflowing gcell edges
     - 3,305
     - 935
   * - total overflow
     - 3,685
     - 1,029
   * - edges with no capacity
     - 3,246
     - 887
   * - global routing time
     - 11 min 30 s
     - 6 min 4 s

The rest lies over ring column 2 between the stripes (x from 640 to 763 um).
It is the traffic from the cells in the ring channel to the logic east of the
column, which has only Metal5 over the macros.
The next stage must leave Metal5 tracks free between the stacks (fewer
straps joined over the turned macros, or stacks only in the pin band) and
keep cells that talk to the east out of the ring channel, before it routes.

Not checked in this run: hold and ``shift`` timing.
The placed design still has 276 slew, 107 capacitance and 322 fanout misses
on ordinary nets (scan connections across the die among them, such as
``scan_out[4]`` at 4.2 ns), which the resize step after global placement
repairs.
