Trial placement of the unit RTL
===============================

Working-tree RTL as of the first full synthesis, floorplan and global
placement with both the routability and the timing modes of the placer
(``trial`` variant).
It was the first run of the real netlist through our floorplan, grid and
checks, and it decided four changes before the recorded run.

What the tools said
-------------------

The placer took 28 min and could not relieve the congestion::

  [INFO GPL-0042] Number of overflowed tiles: 29760 (17.51%)
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1013] Total timing-driven delta area: 196971.02 (+9.58%)
  Took 1708 seconds: global_placement -density 0.6 ... -routability_driven -timing_driven ...

Setup at the slow corner, with ideal clocks and placement parasitics::

  tns max -3851.47
  wns max -8.62
  1  -8.618  u_fit  u_fit  u_fit.u_solve.y[62]$_DFFE_PP_/D <- u_fit.u_solve.pc[2]$_DFFE_PN0P_/Q

The floorplan check and the constraint checks failed::

  FAIL utilization at the floorplan is 54.47%, not 53.0% +-1
  FAIL survivor0 is not in the north strip east of column 2
  Warning: There are 8 output ports missing set_output_delay.
  Warning: There are 16 unconstrained endpoints.

Causes and fixes
----------------

The floorplan step makes one tie cell for every flop whose reset pin is held,
after the core has been sized.
There were 12,292 of them (94,000 um2), so the core came out 1.5 points too
full.
``flow/netlist.tcl`` now makes the tie cells before the core is sized.

The survivor macros were bottom-aligned with the reference, which left a
75 um strip between them and the core edge that only a few cells could have
used.
All north strip macros now stand 10 um from the north edge, and the macro grid
finds each supply band wherever it lies.

The first flop of each scan chain has only ``scan_in`` behind its scan input,
and the false path from ``scan_in`` left those eight inputs unconstrained.
The scan inputs are now held at 0 by case analysis in ``func``, which is what
the tester does.
The scan outputs got an output delay under their false path.

The routability mode reverted to its snapshot five times without reaching its
target and cost about 10 min, so it is off in the recorded run.
The congestion it measured (17.5% of the tiles) is left to the global router
of the next stage, where the layer adjustments can be set.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - after the fixes
   * - utilization at the floorplan
     - 54.47%
     - 53.1% (recorded run)
   * - unconstrained endpoints, ``func``
     - 16
     - 0
   * - placer time
     - 28 min
     - see the recorded run

Not checked in this run: hold, the ``shift`` timing, and congestion after
global routing.
