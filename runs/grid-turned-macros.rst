Grid on the turned macros
=========================

Scratch netlist with the ten macros in their places and a little logic, die
3,007 x 1,513 um, floorplan step only.
The power grid step ends with ``check_power_grid`` on both nets.

First attempt
-------------

Every macro had its own grid with stripes over its whole outline: Metal5 pairs
on the strip macros, TopMetal1 pairs on the turned ones.
The strip macros connected, the turned ones did not::

  [WARNING PSM-0038] Unconnected shape on net VDD at (20.160um, 28.825um) - (352.120um, 33.245um), layer: Metal4.
  [WARNING PSM-0038] Unconnected shape on net VDD at (20.160um, 46.505um) - (352.120um, 50.925um), layer: Metal4.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The lying ``VDDARRAY!`` straps of ``u_ring_1`` were on no grid.
The via stacks from the macro's TopMetal1 stripes down to Metal4 were there, but
pdngen cuts the core's Metal5 and TopMetal1 stripes around every macro whose
grid has shapes on those layers.
The macro's TopMetal1 stripes were therefore an island.

Fix
---

The turned macros now have grids with via stacks only, so the core's TopMetal1
stripes run over them and take the stacks.
Where no core pair falls inside a macro's ``VDD!`` band, the core grid gets one
more TopMetal1 pair inside it (column 1 and ``u_trace``, see the physical
design page).

A second, smaller failure came from tie cells that the floorplan step places at
macro pins, which sit on no row until placement.
The check now runs with ``-floorplanning``, which judges the fixed instances
and the grid itself, and the placed design is judged again at sign-off.

.. list-table::
   :header-rows: 1

   * - attempt
     - unconnected shapes
     - result
   * - macro grids with own TopMetal1 stripes
     - 1,000 and more (message limit), on all six turned macros
     - PSM-0069, flow stops
   * - via stacks only, extra band pairs
     - 0
     - ``All shapes on net VDD are connected``, same for VSS

Not checked here: static IR drop, and whether the via stacks on the turned
macros clear the core's Metal5 stripes of the other net (left to DRC after
routing).
