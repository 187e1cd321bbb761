Foligno-MAA physical design
===========================

The block is one flat ``maa`` in the IHP SG13G2 kit, with ten SRAM macros set
around the edges of a 2:1 core so that the data can run west to east through the
middle.
Samples come in at the west edge, where the four capture rings stand in two
columns.
The burst buffers lie along the south edge, the reference and survivor macros
along the north edge, and the trace FIFO stands on the east edge beside the
result pins.
The logic fills the middle, and the flow places it without regions.

.. figure:: ../runs/placement.png

   The placed design: macros in grey, standard-cell area in steps of 20% of
   each 40 um square (darker is denser), signal pins in red.

Figures without a run name below are from the run ``test-control-trees`` of
the run records.

Outline
-------

The die is fixed at 3,577.98 x 1,798.99 um (6,436,750 um2), with the core
10 um inside it, in ``flow/config.mk``.
That is the outline of the frozen netlist at RTL freeze, sized at 53%
utilization with a height of half the width, and chip integration plans with
it, so a change of synthesis no longer moves it.
The netlist is counted after the ABC buffers are removed, the flops are
replaced by scan flops and the held reset pins have their tie cells, because
all three happen before the floorplan.
The frozen netlist of run ``register-names`` starts at 53.0% of the core
(``IFP-0104``).
The netlist of the repaired measurement datapath has 4.2% more cells and
starts at 54.0% in the same outline (floorplan of run
``measurement-repairs``), and with the solve unit's eight-bit multiply steps
at 54.2% (run ``deadline-repair``),
because the die may not grow past the 6,437,000 um2 limit.

Every flop of the kit has a reset pin, so a register without a reset holds
that pin high with a tie cell.
The stock repair gives each load a tie cell of its own, which cost 13,003
cells in the trial netlist.
``flow/ties.tcl`` instead gives each tie cell up to eight loads (the kit's
fanout limit), taken in name order so that one tie net stays inside one
register bank.
On the netlist of the run ``fit-timing-placement`` that makes 1,692 tie cells.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,577.98 x 1,798.99 um
   * - core, 10 um inside the die
     - 3,557.98 x 1,778.99 um
   * - macros
     - 1.745 mm2
   * - starting utilization of the frozen netlist (run ``register-names``)
     - 53.0%

For example, the ring columns need a core height of at least
2 x 685.49 + 3 x 10 = 1,401 um, and with 1,779 um they leave a gap of 378 um
between the two rings of a column.
That is more than the 120 um that the west pins and the front end's data need,
so the gap is kept at mid-height and no net has to cross a ring.

The plan counted about 0.7 mm2 of standard cells.
The netlist is 2.8 times larger, mostly in ``maa_fit`` (49,600 cells),
``maa_detector`` (36,600) and ``maa_mac`` (20,800), so the core grew with it.
The cell count of every unit is recorded with the runs.

Macros
------

The script ``flow/floorplan.tcl`` finds each macro by its instance name and
places it from the core edges.
Every macro keeps 10 um from the core edge and from its neighbours, and
lower-left corners are moved outwards onto the site and row grid, so a spacing
is never below 10 um.
A turned macro is as wide as its master is high.
The corners below are those of the fixed outline (run ``clock-tree``).

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - pins face
     - lower-left corner (um)
     - rule
   * - ``u_ring_1``
     - R90
     - east
     - 20.16, 22.68
     - column 1, south edge
   * - ``u_ring_0``
     - R90
     - east
     - 20.16, 1,092.42
     - column 1, north edge
   * - ``u_ring_2``
     - R270
     - west
     - 605.76, 22.68
     - column 2, 200 um east of column 1, south edge
   * - ``u_ring_3``
     - R270
     - west
     - 605.76, 1,092.42
     - column 2, north edge
   * - ``u_burst_0``
     - MX
     - north
     - 1,001.28, 22.68
     - south strip, 10 um east of column 2
   * - ``u_burst_1``
     - MX
     - north
     - 1,796.16, 22.68
     - south strip
   * - ``u_reference``
     - R0
     - south
     - 1,001.28, 1,583.82
     - north strip, 10 um east of column 2
   * - ``u_survivor_0``
     - R0
     - south
     - 1,796.16, 1,655.64
     - north strip
   * - ``u_survivor_1``
     - R0
     - south
     - 2,402.88, 1,655.64
     - north strip
   * - ``u_trace``
     - R270
     - west
     - 3,420.48, 551.88
     - east edge, centred on the core height

The north strip needs 784.48 + 2 x 596.48 + 3 x 10 = 2,007 um east of
column 2, which starts at 1,001.28 um, so it ends at 2,999.36 um, 723 um
inside the core edge.
The macros of both strips stand 10 um (plus at most one row) from their core
edge, so the survivor macros, which are 72.56 um lower than the reference,
leave that height to the detector below them.
If a smaller netlist ever makes the core narrower than that, the script moves
``u_survivor_1`` to the east edge above ``u_trace`` (R270, pins west) and the
result pins to the south-east corner.

Each macro has a hard placement blockage over its outline and 10 um around it,
and a halo of the same size.
Rows are cut at the halos, so no cell can be placed in a 10 um gap.

Pins
----

``flow/pins.tcl`` places the pins by edge, each group in a span next to the
macros or channel that it serves.
Horizontal pins are on Metal3 and vertical ones on Metal2, at least 1 um apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
   * - west
     - ``core_clk``, ``core_rst_n``, ``dc_*``
     - 160 um centred on the gap of column 1 (861.9 to 1,021.9)
   * - north
     - ``hclk``, ``hresetn``, ``h*``
     - above the ring channel, 10 um in from each side (415.5 to 595.5)
   * - south
     - ``test_mode``, ``scan_*``, ``bist_*``
     - 150 um from 20 um east of ``u_burst_1`` (2,600.6 to 2,750.6)
   * - east
     - ``res_*``
     - 150 um from 20 um above ``u_trace`` (1,316.3 to 1,466.3)

Power grid
----------

The block grid uses Metal1, Metal5 and TopMetal1, and its pins are the
TopMetal1 stripes, which the chip's TopMetal2 grid feeds from above.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, spacing (um)
     - pitch (um)
     - offset from the core edge (um)
   * - Metal1
     - horizontal
     - 0.44
     - row pitch 3.78, followpins
     -
   * - Metal5
     - horizontal
     - 2.0, 2.0
     - 60.48 (16 rows)
     - 28.0
   * - TopMetal1
     - vertical
     - 2.2, 2.0
     - 75.6 (20 rows)
     - 13.6

Metal1 joins TopMetal1 by via stacks, and Metal5 joins TopMetal1 where they
cross.
Metal5 also carries the signals that cross the macros, so its stripes are kept
to 6.6% of the layer.

The macros need more than the core grid.
A macro's ``VDD!`` straps reach only a band at its pin edge, 38.83 um deep on
a single-port macro and 47.05 um on a two-port one, while ``VDDARRAY!`` and
``VSS!`` run over the array.
The straps are on Metal4, upright in an R0 or MX macro and lying in a turned
one.

* Strip macros (R0, MX) get a Metal5 grid of their own: pairs of 2 um stripes
  at a 40 um pitch, with the offset chosen so that one pair lies 6 um inside
  the band.
  The offset is 6.0 um for R0 and (191.34 - 38.83 + 6) mod 40 = 38.51 um for
  the burst buffers in MX.
  These stripes join the Metal4 straps below and the core's TopMetal1 above.
* Turned macros (R90, R270) are crossed by the core's TopMetal1 stripes.
  Where no core pair falls inside the band, one more TopMetal1 pair is added
  6 um inside it.
  Their own grids only add the via stacks from TopMetal1 down to Metal4.

.. list-table::
   :header-rows: 1

   * - band
     - x range (um)
     - TopMetal1 pair at (um)
   * - ring column 1 (R90, east side)
     - 358.49 to 405.53
     - 364.49, added
   * - ring column 2 (R270, west side)
     - 605.76 to 652.80
     - 628.48, from the core pitch
   * - ``u_trace`` (R270, west side)
     - 3,584.64 to 3,631.68
     - 3,590.64, added

The step after the grid runs ``check_power_grid`` on both nets and stops the
flow if any fixed pin or stripe is not connected.
Static IR drop has not been analysed yet.

Clocks
------

``core_clk`` enters at the west edge in the middle of column 1's gap.
The tree builder clocks the clock gates and memories on one tree and the
registers on another, and builds a small tree below every gate.
Both start from a root buffer in the middle of the die, with
``sg13g2_buf_16`` every 600 um on the trunk, leaves of eight (the kit's
fanout limit binds the tree too), and the gates and memories clustered by
eight within 100 um, so that each gate sits near its registers
(``flow/config_cts.mk``).
The stock settings took 4.46 ns on average to reach the registers at the slow
corner, these 3.0 ns (run ``clock-tree``, with the trials that led to them).
``hclk`` enters on the north edge above the ring channel, next to
``maa_ahb``.
In shift mode the tester drives both clock ports with ``scan_clk``.
Synthesis infers a ``sg13g2_slgcp_1`` clock gate on every bank of at least
four flops that share an enable (303 gates in this netlist), and the scan step
ties each gate's test enable to ``scan_en``.

Scan
----

Every flop is replaced by its scan flop (``sg13g2_sdfrbpq_1``) before the
floorplan, because the kit's replacement crashes once the grid exists.
After global placement, ``execute_dft_plan`` stitches eight chains on the
existing ``scan_in`` and ``scan_out`` ports and ties every scan enable to
``scan_en``.
That gives ``scan_en`` a load on every flop (14,915 in the run
``fit-timing-placement``), and the placement stage has no resize step after
the stitching, so the same hook then buffers ``scan_en`` and ``test_mode``
with the resizer's single-net repair.
After placement ``scan_en`` is a tree of 2,672 buffers with a worst slew of
1.00 ns at its loads, against the 1.2 ns limit.

The stitcher orders each chain by place and mixes clocks in it, so the
``hclk`` flops of the bus side end up spread through one chain, and it adds no
lockup latch.
The same hook therefore walks every chain from ``scan_in`` to ``scan_out``
(``flow/scan_lib.tcl``), finds the clock port behind each flop through the
clock gates, moves the ``hclk`` flops of a mixed chain to its start in their
order, stitches that chain again, and puts one ``sg13g2_dllrq_1`` latch
between the last ``hclk`` flop and the first ``core_clk`` flop.
The latch is open while ``hclk`` is low, so the data it passes on changes only
after the launching edge has reached the other tree, and its reset pin has a
tie cell of its own.
On the trial netlist the 101 ``hclk`` flops had been spread over chain 0 with
four changes of clock, and now lead it with one.
The last ``hclk`` flop must not be a synchronizer's first stage, because the
crossing check would then see the latch as a second reader of that stage (it
failed so when the latch followed ``u_regs.u_request_sync.meta``), and no
chain may end on such a stage either.
The hook moves such a flop to the front of its group and stops the flow on
the second case.

Constraints
-----------

Sign-off times two modes, each from its own file.
``constraints/func.sdc`` holds ``test_mode`` and ``scan_en`` at 0 by case
analysis, and ``constraints/shift.sdc`` holds both at 1 and runs both clock
ports as the 40 ns ``scan_clk``.
The flow reads neither file directly.
Its ``SDC_FILE`` is ``constraints/flow.sdc``, which sources ``func.sdc`` and
then releases the case analysis on ``scan_en``.
The resizer leaves a net alone while case analysis holds it constant, so with
``func.sdc`` alone ``scan_en`` kept all its loads on one driver (290 ns of
slew), and that slew reached five macro enables through their gates
(-74.8 ns).
With ``scan_en`` free, the resizer and the hold repair after the tree also
see the shift paths between neighbouring scan flops, at the functional clock
periods, which is stricter than shift needs.
``test_mode`` stays at 0 in the flow.
Released as well, it let the timing repair after the tree chase the reset
bypass from ``core_rst_n`` through the reset synchronizer's test multiplexer
to every flop's reset pin, a path that only shift mode uses and that its
40 ns period covers.
In a trial after the clock tree on the netlist of ``fit-timing-placement``,
the worst endpoint of that repair was such a reset pin, at -3.1 ns against the
9.6 ns bound of ``core_rst_n``.

The bus reset ``hresetn`` is timed as an ``hclk`` input with the 9.0 ns bus
budget, like the other north inputs.
AHB-Lite releases it just after an ``hclk`` edge, and every flop that it
reaches runs on ``hclk``, so the recovery and removal checks of those flops
bound it.
``core_rst_n`` has no clock and keeps a 9.6 ns ``set_max_delay`` from the pin
without a hold check.
Its input delay is 0 against the ideal clock, so the bound counts from the pin.
With the budget taken against the registers' mean clock arrival, as at first,
the arrival after the tree (4.6 ns in a trial) counted into the bound too.
That is how ``bist_start`` failed by 0.54 ns after the tree in the same trial,
and it is now timed as a plain ``core_clk`` input with its 4.8 ns budget; its
synchronizer is still there for a tester that drives it from another clock.
``hresetn`` was under that bound too at first, which left 0.6 ns after the
budget for a net of about 40 loads (-0.24 ns at placement).
Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks pass with this
form.

The block is one flat level with no hardened partitions, so its timing is
always flat and there is no timing across a hierarchy to compare with.
The registers at the ports matter to the chip instead, because the port
budgets count from the mean clock arrival at the registers.
``scripts/port_clocks.tcl`` reports their insertion delay and skew after the
tree, beside the utilization.

Routing
-------

Signals use Metal2 to Metal5.
The macros block Metal1 to Metal4, so a net that crosses a strip or a ring
column runs on Metal5.

The platform gives each layer one track pitch in both directions, which
misses the cells' grid on every other layer.
``flow/make_tracks.tcl`` sets 0.48 um across and 0.42 um up on Metal1 to
Metal5, the site width and the track height of the 3.78 um row.
``flow/fastroute.tcl`` reserves part of each layer for the detailed router:
65% of Metal2, which carries the pin access, 50% of Metal3 and 15% above.
Both are set at the floorplan and stay in the database for the later stages.

``make congestion`` runs the global router on the placed design with these
settings and writes its congestion report next to the timing report.
It is not part of ``flow-ci``, because it takes over 10 minutes.
It reads the globally placed design, which is not legal yet.
In the run ``test-control-trees`` it found 3,246 gcells without capacity over
ring column 2 and ``u_trace``, which we first put down to the via stacks of
the turned macros' grid.
The nets behind that overflow were tie cells of the macros' constant pins and
placement buffers that the global placer had left on top of the macros, which
the legalizer moves off them later.
The flow's own global route, after detailed placement and the clock tree, had
no overflow on any layer in the run ``merged-trial`` (33.5% of the derated
resources in use, 53% on Metal2), with the grid unchanged.

The memories' abstracts carry no antenna values, so ``check_antennas`` cannot
judge a wire that ends on a memory input (the gate inside is unknown to it),
nor one that a memory output drives into a cell (the memory's driver joins the
net only through upper metal).
Before global routing, ``flow/macro_antenna.tcl`` puts an ``sg13g2_antennanp``
beside every memory input pin and beside every cell input that a memory
output drives, and the placer legalizes them.
On the frozen netlist that is 3,308 diodes: 2,860 at memory inputs (the BIST
and test pins included) and 448 at cells driven by memories.
The flow's own antenna repair then runs at global and at detailed routing for
every other net.
Sign-off's ``antenna`` check reads ``check_antennas`` too, so it does not see
the memories' wires either.
``make antenna-strict`` runs the kit's antenna deck on the GDS in a stricter
copy, made at run time, that takes only a diode as protection, and fails on
any violation; ``make signoff`` runs it after sign-off.
The copy flags any long net into a small gate whose driver's drain is under
the 0.16 um2 it takes for a diode, not only the memories' wires: on the trim
database of run ``rebuild`` it failed on one such net, an ``sg13g2_inv_1``
into a clock gate's ``GATE`` pin 290 um away (200.05 against 200).
``make closure`` therefore runs it on the closure ECO's GDS beside sign-off's
extraction (and keeps its report while the GDS, the kit's deck and the check's
scripts are unchanged in content, as ``input.sha256`` beside it records), and the trim stage puts an ``sg13g2_antennanp`` beside each gate
that it flags (``antenna_count.py --points`` gives the markers' centres, and
``flow/eco_trim.tcl`` takes the nearest signal input of the cell under each).
In run ``reva-final`` the check flagged that same net on the closure ECO's
GDS (8 markers at two places), the trim stage put one diode beside
``_345315_/GATE``, and on the trim database the check found no violation in
its 31 rules.
``make check-antenna-bad`` (in ``flow-ci``) shows its count failing on a
report with one violation (``tests/cases/antenna/violation.lyrdb``).

Checks
------

``make flow-ci`` runs the flow to global placement and then checks the placed
design.
The flow itself stops on a supply pin or stripe that is off the grid
(``check_power_grid`` after the grid step).
``flow/checks.tcl`` reads each mode's SDC on the placed design and fails on a
query that matches nothing and on any finding of ``check_setup`` (unconstrained
endpoints, missing port delays, loops, unclocked registers).
``scripts/check_floorplan.py`` holds the placed design to this page: the
utilization at the floorplan (53% within one point), the die ratio (2 within
2%), the place, orientation, grid alignment and spacing of every macro, the
keep-outs, the edge of every pin, the top routing layer, the grid layers and
pins, scan flops everywhere and eight chains.
A utilization off target is reported as pending, and not failed, while
``signoff/pending`` lists it (row ``utilization_start``), and the row fails the
check once the utilization is back on target.
Both checks are shown to fail on bad inputs within the same target: a copy of
``func.sdc`` without the result budgets and with a query on a missing port,
and a copy of the placed design with ``u_ring_2`` turned to face east.
The timing report also lists the worst slew on the ``scan_en``,
``test_mode``, ``core_rst_n`` and ``hresetn`` trees and on the flops' reset
pins.

``make test`` is the project's test command, and CI runs it.
It runs sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and
``coverage`` checks and the model's accuracy check (``make accuracy``)
beside ``make flow-ci``, then ``signoff run --early`` on the placed design.
A sign-off step passes when its verdict is ``SIGNOFF PARTIAL`` and no check
printed ``FAIL``.
The target always runs all four steps, prints ``N passed, N failed`` and fails
if any step failed.

Scan chains and port clocks
---------------------------

Two scripts look at a database from the clock tree stage on: a shift
simulation through every scan chain, and a table of clock insertion delays at
the registers next to the ports.
Both end with status 1 and a line starting with ``FAIL`` whenever they can't
give a complete answer.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh <database> [build directory]`` simulates the shift on
the database's own netlist, by default in ``build/scan/<database name>``.
It runs in three steps, and a failure in any of them ends the script:

1. ``tb/scan/chains.tcl`` traces the chains in the database and writes the
   netlist with ``write_verilog``.
2. Icarus builds the netlist with the kit's cell and SRAM models and the bench
   ``tb/scan/maa_scan_tb.sv``.
3. The bench shifts a pattern through all eight chains and compares what comes
   out.

A chain is traced from its ``scan_in`` port from one flop's scan input
(``SCD``) to the next.
From a flop's ``Q`` the trace follows buffers, delay cells, inverters and the
data input of a latch, and it ignores the functional loads, until it finds
exactly one scan input or the chain's own ``scan_out`` port.
It fails on a net with no scan load or with two, on a flop reached twice, on a
chain that ends at another chain's port, and on a scan flop that is on no
chain.
The trace also finds the clock port behind every flop through the clock
gates, so its table shows where a chain changes clock and how many latches it
passes.
A step from one clock to the other without a latch fails as well, because the
two trees differ by about 3.5 ns in shift.
A placed design without lockup latches fails on both steps of chain 0, for
example with ``FAIL chain 0 steps from core_clk to hclk at
u_ahb.hrdata\[12\]$_DFFE_PN0P_ without a lockup latch``.

The bench holds the block in shift mode.

.. list-table::
   :header-rows: 1

   * - ports
     - value
   * - ``core_clk``, ``hclk``
     - one 40 ns clock
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``core_rst_n``, ``hresetn``, ``hready``
     - 1
   * - all other inputs
     - 0

With ``test_mode`` high the reset synchronizers pass the reset pins straight
on, so no flop is reset and every flop starts at X.
Each chain gets its own 16-bit LFSR sequence, as long as the longest chain plus
256 bits.
The bench changes ``scan_in`` and reads ``scan_out`` at the falling edge.
A chain must give X until exactly its traced length in cycles, and from then
on every bit it was given, inverted if the trace counted an odd number of
inverters.
The first known bit is reported per chain next to the traced length.

The kit's flop and latch models change ``Q`` in zero time, and so do the
buffers of the clock tree.
A flop on a deeper branch of the tree can then see its neighbour's new value
in the same time step, and the chain loses a bit.
With the kit's models as they are, every chain of ``4_cts.odb`` lost between
1 and 55 bits this way.
The script therefore builds against a copy of the cell models in its build
directory in which every flop and latch output has a delay of 100 ps, and the
kit's files stay as they are.

A lockup latch from the stitch step needs no special case.
It is open while its clock is low, so it closes at the rising edge 100 ps
before the new value of the flop ahead of it arrives, and it passes that value
on at the falling edge.
A chain has the same length in cycles with its latches as without them.

On the clock tree database of the run ``merged-trial`` (``4_cts.odb``) all 14,140 scan
flops are on the chains, and the shift of 2,024 cycles passes on every chain.
The trace and build take under a minute and the shift 6 to 10 minutes,
depending on the load of the machine.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks in shift order
     - lockup latches
     - first bit back after (cycles)
     - bits checked
   * - 0
     - 1,768
     - 1,667 ``core_clk``, then 101 ``hclk``
     - 1
     - 1,768
     - 256
   * - 1 to 6
     - 1,768 each
     - ``core_clk``
     - 0
     - 1,768
     - 256
   * - 7
     - 1,764
     - ``core_clk``
     - 0
     - 1,764
     - 260

The database after global routing (``5_1_grt.odb``) has the same chains and
passes in the same way.

``tb/scan/break_chain.tcl`` writes a copy of a database with one defect, and
``tb/scan/refuse.sh <database>`` makes both copies and fails unless the
script refuses each of them with the expected line.

.. list-table::
   :header-rows: 1

   * - ``MAA_SCAN_DEFECT``
     - defect
     - what fails
   * - ``swap``
     - the scan inputs of the middle flops of chains 2 and 5 are swapped
     - the trace, because both chains end at the other's port
   * - ``enable``
     - the middle flop of chain 3 has its scan enable tied low
     - the shift, because chain 3 then passes on the flop's functional
       value instead of the pattern

The trace can't see the second defect, which is why the shift is simulated at
all.

Port clocks
~~~~~~~~~~~

``MAA_DB=<database> openroad -exit scripts/port_clocks.tcl`` prints the core
utilization and, for each clock, the insertion delay at its port registers next
to that of all its registers and its macro clock pins.
It reads the kit's slow Liberty files and ``constraints/func.sdc`` (or the file
in ``MAA_SDC``) with ``::clock_tree_built`` set, so every clock is propagated,
and it estimates the parasitics from the placement with the platform's layer
RC.

The port registers are the first register behind each data input and the last
register ahead of each data output, found in the timing graph with
``get_fanout`` to the endpoints and ``get_fanin`` to the startpoints.
The test ports are left out, because ``func.sdc`` holds them constant or
false.
A register's insertion delay is the arrival of the rising clock edge at its
clock pin, midway between the early and the late arrival, which is also how
the port budgets of ``func.sdc`` pick their reference register.
The skew of a group is its largest insertion delay minus its smallest.
The utilization counts standard cells and macros over the core area and leaves
fillers and decaps out, so it can be compared from placement to the final
database.

The port budgets are set against the register nearest the mean arrival of all
registers.
If the port registers sit earlier in the tree than the mean, an input path to
them loses that difference and an output path from them gains it.

On the same ``4_cts.odb`` the core utilization is 59.2% (2.095 mm2 of
standard cells and 1.745 mm2 of macros in 6.483 mm2), with these insertion
delays.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``core_clk``
     - port registers
     - 74
     - 4.150
     - 4.270
     - 4.312
     - 0.162
   * - ``core_clk``
     - all registers
     - 14,040
     - 3.870
     - 4.355
     - 4.715
     - 0.846
   * - ``core_clk``
     - macro clock pins
     - 15
     - 4.241
     - 4.425
     - 4.556
     - 0.314
   * - ``hclk``
     - port registers
     - 81
     - 0.788
     - 0.828
     - 0.868
     - 0.079
   * - ``hclk``
     - all registers
     - 101
     - 0.788
     - 0.832
     - 0.868
     - 0.079

The ``core_clk`` port registers sit 85 ps ahead of the mean of all registers,
so the west and east port paths lose or gain about that much against their
budgets.
Among themselves they have a skew of only 0.162 ns.
After global routing (``5_1_grt.odb``) the utilization is 59.4% and no
insertion delay moves by more than 3 ps.

The script refuses a database it can't read, a clock that the SDC leaves
ideal, a clock without port registers, and a clock whose port net still
reaches registers, clock gates or macros directly.
The last is the case before the tree is built, where the SDC would propagate
the clock over one huge net.
On the placed design it stops with
``FAIL core_clk is ideal in 3_3_place_gp.odb: its port drives 2891 sinks
directly, so no tree is built``.
On ``4_cts.odb``, a copy of ``func.sdc`` that ends with
``unset_propagated_clock [all_clocks]`` stops it with
``FAIL core_clk is an ideal clock``, and a copy that holds every bus port except
``hclk`` at 0 by case analysis stops it with
``FAIL hclk has no registers at the ports``.

Clock corrections after the tree
--------------------------------

``flow/post_cts.tcl`` reads the SDC with the tree flagged as built, sets the
wire estimates in sign-off's terms (``flow/parasitics.tcl``, below), and runs
the procedures of ``flow/clock_fixes.tcl`` before the timing repair:

1. clock buffers that drive more than eight loads get their loads split,
   eight at a time in order along x, behind buffers of the same kind (the
   tree builder drives 16 or 32 branches from the first buffer of a small
   gated tree);
2. registers whose clock comes from an upper net of the tree, 200 um or more
   from its buffer, move to the nearest leaf buffer of the same tree that
   drives fewer than eight loads;
3. every leaf net of the ``hclk`` tree that is more than 0.05 ns earlier than
   its latest leaf gets copies of its own buffer in front of its registers,
   one a round, because the tree builder balances the small tree's own leaves
   badly against the three gates below it;
4. a chain of the ``core_clk`` tree's delay buffer goes between the ``hclk``
   port and its tree, as many (rounded to the nearest) as bring the ``hclk``
   registers' mean arrival to the ``core_clk`` registers' mean at the slow
   corner, so that in ``shift`` the one scan clock reaches both register sets
   at about the same time.

The SDC is then read again, so that the bus budgets follow the ``hclk`` tree's
new latency, and the flow's repair runs.
The ECO below calls the same procedures, which find nothing to do on a tree
that this step has corrected.
The chain is buffer delay while the ``core_clk`` tree is largely wire, so the
two match at the slow corner only: at typical the ``hclk`` registers come
0.18 ns early and at fast 0.26 ns (run ``clock-tree``).
Figures: runs ``clock-fixes`` and ``clock-tree``.

Wire estimates
--------------

The platform's wire values are correlated to the extraction rules at their
nominal values; sign-off extracts with the same rules at their maximum at the
slow corner and their minimum at the fast one, and with 20 ohm per cut on Via1
to Via4 against the platform's 2 ohm.
``flow/parasitics.tcl`` reads the platform's values from its ``setRC.tcl`` and
sets them again per corner, with capacitance x1.12 at slow and x0.88 at fast
and sign-off's via resistance at every corner; it fails when that file does
not give all five layers and both wire values (seen failing on a copy with
one layer renamed).
It runs in the step after the tree and before global routing (from
``flow/macro_antenna.tcl``).
In run ``first-pass`` the flow read -0.067 ns at global routing and sign-off
-1.300 ns; with these terms the repair at global routing of run
``clock-fixes`` starts from -1.503 ns.
Whether its result now agrees with sign-off is not yet measured.

The same hook sources ``flow/grt_repair.tcl``, which wraps the stock timing
repair of global routing.
On the RTL of commit 2db26f6 that repair stopped with DRT-9419 (a cell not
found in the router's pin access) in the parasitic update right after the
legalization that ``repair_timing`` runs by itself, and legalizing again inside
an incremental global route then stopped the same way on another cell, so the
pin access itself had lost track of cells.
The repair at global routing therefore leaves buffers in place
(``-skip_buffer_removal``; a removal that the repair takes back makes the cell
anew), and should the error still come, the wrapper builds the pin access
again, legalizes inside an incremental global route and runs the repair again,
at most three times; any other error stops the stage.

Timing ECO
----------

``make eco`` repairs the routed database of a variant (``ECO_FROM``, default
``base``) with the parasitics that a sign-off run extracted (``ECO_SPEF``, by
default the parasitics folder of ``build/signoff/closure``), and writes the
variant ``eco``, whose final report and GDS the flow's own steps then make.
``make closure`` runs it as a stage of ``make signoff``: sign-off first
extracts the flow's routed database (``signoff run -D variant=base --only
parasitics``), and the ECO then repairs with exactly those parasitics, so the
layout that sign-off judges (``[vars] variant = "eco"`` in
``signoff/maa.toml``) is the one after the repair.
``flow/eco.tcl`` runs inside the flow's environment:

1. It reads the routed database, the flow's SDC with the tree flagged as
   built, and sign-off's parasitics for the slow, fast and typical corners,
   and reports the worst setup and hold slack and the TNS before any change.
2. It removes the fill and starts an incremental global route.
3. Clock buffers that drive more than eight loads get their loads split,
   eight at a time in order along x, behind buffers of the same kind.
4. Registers whose clock comes from an upper net of the tree, 200 um or more
   from its buffer, move to the nearest leaf buffer of the same tree that
   drives fewer than eight loads.
5. A chain of the ``core_clk`` tree's own delay buffer goes between the
   ``hclk`` port and its tree, as many as bring the ``hclk`` registers' mean
   arrival up to the ``core_clk`` registers' mean at the slow corner.
   In functional mode the crossings between the two clocks are bounded
   without clock latency and the bus budgets count from the ``hclk``
   registers' mean arrival, so neither changes; in shift mode the one scan
   clock then reaches both register sets at about the same time.
6. The flow's own repair of slew, capacitance and fanout, then of setup and
   of hold, with the flow's margins (``SETUP_SLACK_MARGIN`` may add one).
7. Only new and resized cells move in legalization; every net on a new,
   resized or moved cell loses its wires and is routed again, with antenna
   repair rounds as in the flow; the fill goes back.

The script fails on missing parasitics, on a clock tree it cannot read, on
antenna violations left after the flow's number of rounds and on unrouted
nets.

The trim stage (``flow/eco_trim.tcl``) then repairs the ECO database with
sign-off's extraction of that database.
In revision A (``MAA_TRIM_CLOCK_SINKS=1`` from ``make closure``) it first
buffers the register clock pins over 0.15 ns at slow on that extraction, as
the ECO's own step does: in run ``deadline-repair`` the leaf net that the ECO
had routed again to its new buffer ``eco_far_clock_8``, 700 um from the leaf
buffer, left two registers beside that buffer at 152.7 and 151.6 ps at
typical, against the clock rules' 150 ps.
Revision B keeps A's clock tree, so its trim stage leaves clock pins alone.
It sizes cells up for setup, mends every net over the transition or
capacitance limit at slow, and repairs setup again, since the larger drivers
load their inputs.
The capacitance limit is read from the timer's list of every pin, not its
list of violators, which leaves out pins less than 1 fF over: in run
``deadline-repair`` it gave one memory output of ``u_frontend.u_burst_1``
(70.5 fF) and missed its neighbour at 64.53 fF, which sign-off failed.
A pin within 1 fF under its limit is mended too, since the stage's own routes
add coupling to their neighbours.
It swaps no pins, because a swapped net keeps an extracted network that
names its old pins, and the session would read it too fast.
A standard-cell driver over a limit takes the next size of its family, or a
buffer after it where there is none, and a memory output over its 64 fF load
gets a ``buf_4`` at the pin that takes all of its loads.
Hold is repaired with delay cells last, diodes go beside the gates that the
strict antenna check flags, and only the nets whose pins changed are routed
again.
In revision A's trim stage the nets named in ``flow/reroute_trim.txt`` lose
their wires and are routed again with them: the detailed router can leave
5 nm jogs in Metal2 at an off-track pin whose corners break M2.b (0.21 um)
in sign-off's DRC while its own check passes them, and each such net found
by sign-off is listed there with its marker.
