Integration notes
=================

``maa`` is one flat block in IHP SG13G2 with ten SRAM macros.
Its die is fixed at 3,577.98 x 1,798.99 um, with the core 10 um inside it.
Samples come in from the down-converter at the west edge, result records
leave at the east edge towards the capture block, the AHB-Lite fabric
connects at the north edge, and scan and memory BIST use the south edge.
Signals are routed on Metal1 to Metal5 and the block's power grid ends on
TopMetal1, which leaves TopMetal2 over the block to the chip.

Revision A of the RTL of commit 2db26f6 is built in run ``deadline-repair``
(variant ``trim``) and signed off (``make signoff-a`` at commit b7d8e88,
``SIGNOFF PASS``; record ``runs/deadline-repair.rst``); pins, outline,
clocks and grid are as described below.
The strict antenna check of the memories' wires still fails that database at
two gates inside ``u_capture.u_ring_3`` (ratio 204.89 against 200, row
``antenna_strict_ring_3`` in ``signoff/pending``).
Revision A was built again in run ``reva-diodes`` (record
``runs/reva-diodes.rst``), whose trim stage adds diodes on the memory inputs
next to those gates; that database is not yet signed off, and revision B is
still to be built from it (variant ``revb``) and signed off.
Figures below that name no run come from the layouts of the RTL frozen at
commit a556e99 (runs ``reva-final`` and ``revb-signoff``).
The open items and their figures are listed in ``signoff/pending`` and in the
README.
Figures taken from a run name it.

Pins
----

The pins of each group are placed in one span of their edge, next to the
macros or the channel that they serve.
Pins on the west and east edges are on Metal3 and pins on the north and south
edges on Metal2, at least 1 um apart and at least 20 um from a corner.
The pin placer chooses the order inside a span, and the positions must be
taken from the LEF abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - count
     - span
   * - west
     - ``core_clk``, ``core_rst_n``, ``dc_valid``, ``dc_carrier[1:0]``,
       ``dc_data[31:0]``, ``dc_slot``
     - Metal3
     - 38
     - 160 um, centred on the gap between the two rings of the west column
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - Metal2
     - 88
     - over the 200 um channel between the ring columns, 10 um in from each
       side
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``bist_start``, ``bist_done``, ``bist_fail``
     - Metal2
     - 21
     - 150 um, starting 20 um east of ``u_burst_1``
   * - east
     - ``res_valid``, ``res_data[31:0]``
     - Metal3
     - 33
     - 150 um, starting 20 um above ``u_trace``

That makes 180 pins in all.
If the north strip of macros were ever too short for the second survivor
macro, ``flow/pins.tcl`` would move the result pins to the south-east corner,
below ``u_trace``.
On the fixed outline the strip holds both survivor macros, and the result
pins stand above the trace FIFO.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - edge
     - period
     - mode
   * - ``core_clk``
     - ``core_clk``
     - west
     - 9.615 ns (104 MHz)
     - ``func``
   * - ``hclk``
     - ``hclk``
     - north
     - 20 ns (50 MHz)
     - ``func``
   * - ``scan_clk``
     - ``core_clk`` and ``hclk``
     -
     - 40 ns (25 MHz)
     - ``shift``

``core_clk`` and ``hclk`` are asynchronous inside the block, and no timing
relation between them is needed at the chip level.
In ``shift`` the tester drives both clock ports in phase from one source.
All clocks have 300 ps of setup uncertainty and 40 ps of hold uncertainty
(60 ps in revision B), with a 5% derate on cells and nets.

Both trees start at their port and have their own insertion delay, which the
chip must plan around.
The figures below are from run ``reva-final`` (``make port-clocks`` on
revision A's trim database inside ``make signoff-a``, one session per corner
and mode).
They are taken with placement parasitics and the platform's wire terms, not
with the extraction, so they are estimates; the Liberty and SPEF views carry
the extracted figures.
With sign-off's extraction at the slow corner, the closure ECO's session read
a mean arrival of 2.890 ns at the ``core_clk`` registers (run
``reva-final``, log ``6_0_eco``), and it brought the ``hclk`` registers to
about 2.882 ns.

.. list-table:: Clock insertion delay from the port, run ``reva-final``, placement parasitics (ns)
   :header-rows: 1

   * - corner
     - ``core_clk`` registers, min / mean / max
     - ``core_clk`` port registers, min / mean / max
     - ``hclk`` port registers, min / mean / max
     - ``shift`` port registers, min / mean / max
   * - slow
     - 2.647 / 3.229 / 4.437
     - 3.077 / 3.305 / 3.475
     - 2.725 / 2.783 / 2.835
     - 2.749 / 3.128 / 3.587
   * - typical
     - 1.963 / 2.300 / 3.088
     - 2.160 / 2.334 / 2.489
     - 1.777 / 1.810 / 1.885
     - 1.837 / 2.238 / 2.593
   * - fast
     - 1.488 / 1.762 / 2.327
     - 1.648 / 1.783 / 1.934
     - 1.244 / 1.285 / 1.367
     - 1.336 / 1.726 / 2.033

The memories' clock pins are reached at 3.136 to 3.272 ns at slow.
The 20 worst setup paths share the start of the tree between launch and
capture for a mean reconvergence credit of 0.133 ns at slow, 0.082 ns at
typical and 0.081 ns at fast in ``func``.

The latest ``core_clk`` registers (4.44 ns at slow) sit on leaves that the
closure ECO delayed on purpose (useful skew) so that the paths into them meet
setup; no port register is among them, since the ECO keeps port registers on
an undelayed copy of their leaf buffer.
A chain of delay buffers ahead of the ``hclk`` tree brings the mean arrival
of the ``hclk`` registers to that of the ``core_clk`` registers; the closure
ECO took 5 of its buffers off, since with sign-off's extraction the
``core_clk`` tree is faster than the flow read it (``hclk`` mean 3.395 to
about 2.882 ns against 2.890 ns at slow, run ``reva-final``).
The chain is buffer delay while the ``core_clk`` tree is largely wire, so the
``hclk`` registers come earlier than the ``core_clk`` ones at typical and
fast.
The chain is there for ``shift``, where one scan clock feeds both trees; the
closure ECO repairs hold across the two trees as ``shift`` times it, and
sign-off's ``shift`` port skew passes at every corner (run ``reva-final``).

Port budgets
------------

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin.
The SDC does this with ``at_mean_arrival``, which takes the register whose
clock arrival is nearest the mean of that clock's registers at every corner
and sets the port delays against its clock pin.
An input delay of 4.3 ns on ``dc_*`` therefore means that the data must be at
the pin 4.3 ns after the clock edge reaches that register.
The budgets hold as stated when the chip clocks its own registers on these
paths at the block's mean insertion delay.
For example, with the estimates above, a down-converter register clocked
3.23 ns after the edge at the block's ``core_clk`` pin has 4.3 ns at the slow
corner from its clock edge to the ``dc_*`` pins.
If the chip clocks that register earlier, its path gains the difference, and
if later, it loses it.
The spread of the block's own port registers around the mean is covered by
the block's timing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``dc_*``
     - ``core_clk``
     - input delay 4.3 ns
   * - ``res_*``
     - ``core_clk``
     - output delay 3.8 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - input delay 9 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output delay 8 ns
   * - ``bist_start``
     - ``core_clk``
     - input delay 4.8 ns
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     - output delay 4.8 ns
   * - timed ports in ``shift``
     - ``scan_clk``
     - 10 ns in, 10 ns out

The minimum input and output delays are 0 in both modes.
Inputs are specified for an ``sg13g2_buf_4`` driver and outputs for a 20 fF
load.
The Liberty views are timed with the propagated tree, and a chip timed with
them needs no budgets of its own.
The budgets are meant for planning the paths before the views exist.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on both clock ports

``test_mode`` is static and must be 0 in normal operation.
In ``func`` the SDC assumes ``scan_in[7:0]`` held at 0, and nothing samples
``scan_out[7:0]``.
While ``scan_en`` is high the memory enables are held off, and a shift never
writes a macro.
The eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
The ``hclk`` flip-flops all sit on chain 0, separated from its ``core_clk``
flip-flops by one lockup latch.

``core_rst_n`` and ``hresetn`` can be asserted at any time, without a clock.
``core_rst_n`` is released inside the block through two ``core_clk``
flip-flops, so the chip may release it asynchronously.
Inside the block it is bounded to 9.6 ns from the pin and has no hold check.
``hresetn`` is released as AHB-Lite does it, just after an ``hclk`` edge, and
it is timed as an ``hclk`` input with the 9 ns bus budget.
It releases the AHB subordinate's state machine directly and the rest of the
``hclk`` logic through two flip-flops.
The AHB master must be reset by the same ``hresetn``, so that it drives IDLE
on the first edge after the release.
While the core alone is in reset, ``dc_valid`` is ignored, nothing is sent on
``res_valid``, and AHB transfers to core registers complete with an ERROR
response.
The reset pins must be held high during a shift, because ``test_mode``
bypasses both reset synchronizers and passes them straight to the
flip-flops.

Memory BIST is started by a rising ``bist_start`` while ``run`` and ``busy``
are both 0.
``bist_start`` passes a two-flop synchronizer on ``core_clk``, which lets a
tester drive it from another clock, and it is still timed as a ``core_clk``
input.
The March C- pass covers all ten macros and reports on ``bist_done`` and
``bist_fail``, and the ``BIST_MAP`` register names the failing macros.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, and the macros'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to it inside.
The block's supply pins are its TopMetal1 stripes.
Offsets count from the core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, spacing (um)
     - pitch (um)
     - offset (um)
   * - Metal1
     - horizontal
     - 0.44
     - row pitch, followpins
     -
   * - Metal5
     - horizontal
     - 2.0, 2.0
     - 60.48
     - 28.0
   * - TopMetal1
     - vertical
     - 2.2, 2.0
     - 75.6
     - 13.6

Metal1 and Metal5 join TopMetal1 through via stacks where they cross.
The macros in the north and south strips get extra Metal5 pairs at a 40 um
pitch over their supply straps.
The turned macros (rings and trace FIFO) are fed by the TopMetal1 stripes,
and where no regular pair falls inside a macro's supply band the flow adds
one more TopMetal1 pair there.
The TopMetal1 pitch is therefore not quite regular near the ring columns and
the trace FIFO, and the exact stripes are in the LEF abstract.

The block contains no TopMetal2.
The chip's TopMetal2 grid runs across the block and joins each TopMetal1 pin
with TopVia2 wherever it crosses it.

The block's static IR drop, from sign-off's ``ir`` check on revision A's
trim database in run ``reva-final`` (the frozen RTL); on revision A of the RTL
of commit 2db26f6 (run ``deadline-repair``, sign-off at commit b7d8e88) the same
check reads ``VDD`` 0.334% (4.01 mV, at the ``core_clk`` tree buffer
``clkbuf_5_0__f_core_clk``) and ``VSS`` 0.148% (1.77 mV) at 50.74 mW:

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - limit for block and chip together
   * - ``VDD``
     - 0.13% (1.54 mV)
     - 3%
   * - ``VSS``
     - 0.12% (1.43 mV)
     - 3%

That figure is the static drop at the power of the testbench's workload run
(48.61 mW in ``func``, sign-off's ``power`` on the same database), with the
supplies held ideal along each TopMetal1 pin.
It assumes that the chip feeds every TopMetal1 stripe.
The drops in the chip's grid, in the TopVia2 stacks and along each TopMetal1
stripe between two TopMetal2 crossings all belong to the chip's share.
Because the drops of the two levels add, the chip's share is what the
block's figure leaves of the 3% on each rail.
Revision B's drop, from the same check on B's database in run
``revb-signoff``: ``VDD`` 0.13% (1.55 mV), ``VSS`` 0.12% (1.43 mV), at 48.70 mW.

Antennas at the memories
------------------------

The memories' abstracts carry no antenna values, so the router's antenna
check cannot judge a wire that ends on a memory input or one that a memory
output drives into a cell.
Before global routing, ``flow/macro_antenna.tcl`` places an
``sg13g2_antennanp`` diode beside every memory input pin and beside every
cell input that a memory output drives, and the placer legalizes them.
In run ``first-pass`` that was 3,308 diodes, 2,860 at memory inputs (BIST
and test pins included) and 448 at cells driven by memories.
The flow's own antenna repair handles all other nets at global and detailed
routing.

Sign-off's antenna check is blind to the same wires, and ``make
antenna-strict`` therefore runs the kit's antenna deck on the GDS in a stricter copy
that accepts only a diode as protection.
In run ``first-pass`` one net failed it (``mac_acc[209]``, a cumulative
Metal4 ratio of 200.15 against 200).
On the routed database after the closure ECO of runs ``closure-eco-2`` and
``closure-eco-3`` it found no violation in its 31 rules.
The copy also flags a long net into one small gate whose driver's drain is
under the 0.16 um2 that it takes for a diode: on the closure ECO's database
it finds one such net, ``_023426_``, an ``sg13g2_inv_1`` that drives only a
clock gate's ``GATE`` pin some 290 um away, at a ratio of 200.05 against 200
(runs ``rebuild`` and ``reva-final``).
The closure's trim stage puts a diode beside each gate that the strict check
flags on the closure ECO's GDS, here one beside that clock gate, and on the
trim database that is handed off the check finds no violation in its 31 rules
(run ``reva-final``).
All of this is inside the block and needs nothing from the chip.

Views
-----

``make signoff`` builds revision A and revision B from a clean checkout.
It runs the flow to GDS, then ``make closure``, where sign-off extracts the
routed database and the timing ECO repairs it with those parasitics into the
variant ``eco``, and sign-off extracts that database and the trim ECO repairs
its last misses into the variant ``trim``, which is revision A.
It signs A off, and beside that runs ``make signoff-revb``, which applies
the revision B ECO (``eco/revb.tcl``) to A's routed database into the variant
``revb_eco``, lets sign-off extract that database and repairs its last setup
and transition misses with the trim ECO under B's constraints into the variant
``revb``, which is revision B, and signs B off as soon as it is built.
The run takes hours.

``make views`` then writes the hand-off views of both revisions, A from the
variant ``trim`` into ``build/views/A`` and B from the variant ``revb`` into
``build/views/B``.
It fails if either routed database or GDS is missing, and if any of the files
below is missing or empty.
Each part is written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``maa.gds``
     - the routed, filled layout
   * - ``maa.lef``
     - abstract with the pins, with the occupied layers blocked
   * - ``maa_slow.lib``, ``maa_typ.lib``, ``maa_fast.lib``
     - timing model of ``func`` per corner, with the propagated tree
   * - ``maa.v``
     - netlist without the physical-only cells
   * - ``maa_slow.spef``, ``maa_typ.spef``, ``maa_fast.spef``
     - parasitics per corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints per mode, with the port budgets resolved against the
       layout's registers

Each Liberty corner is written in a session of its own, because with several
corners loaded the timing model gives every view the slow corner's
clock-to-output times, which would hide hold misses at the chip level.
The parasitics come from one extraction done as sign-off does it, with the
capacitance scaled by 1.12 at slow, 1.00 at typical and 0.88 at fast.
The views live under ``build/`` and are never committed.
``make views-a`` wrote all eleven files of revision A from the variant
``trim`` of run ``reva-final`` in about 7 minutes (at 2 threads, beside
revision B's build).
``make views`` then wrote all eleven files of both revisions in run
``revb-signoff`` (at 2 threads, beside revision B's sign-off): A's from the
variant ``trim``, B's from the variant ``revb`` that that run built from it.

Revision A and revision B
-------------------------

Revision B is an ECO on the routed revision A database for the foundry's
revised hold and slew guidance.
Function, clock tree, macros, pins and outline are frozen.
The LEF abstract and the pins of B are therefore identical to A's, and the
chip floorplan does not change between them.
The GDS, netlist, Liberty and SPEF differ, and B must be timed with its own
views.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition, core nets
     - 1.2 ns
     - 0.8 ns
   * - hold buffers
     -
     - under 8% of standard-cell area
   * - cells added or resized by the ECO
     -
     - at most 3% of instances
   * - cells moved by the ECO
     -
     - at most 2% of instances
   * - SDC
     - ``constraints/``
     - ``constraints/revb/``
   * - sign-off configuration
     - ``signoff/maa.toml``
     - ``signoff/maa_revb.toml``
   * - variant
     - ``trim``
     - ``revb``

The SDC files of B read A's files and then tighten only the hold uncertainty
and the maximum transition.
Setup, periods and port budgets are the same in both.
B's sign-off holds logic, ports, clock tree, pins, pin order and outline to
A's database through its ``[frozen]`` table.
On revision A's database after the trim stage the hold buffers are 3.178%
of standard-cell area (3,940 buffers, ``make check-hold-share``, run
``reva-final``).
The figures below are of the B of the frozen RTL, built in run
``revb-signoff`` from the A database that sign-off passed (record
``runs/revb-signoff.rst``).
B's ECO added 1,487 cells and resized 1,002 of 122,127 counted cells
(``make check-eco-counts``: 2,489, 2.038%, 0 moved; the count takes cells
with a signal pin, so fill and tap cells are out, since the ECO removes the
fill and places it again) and brought the hold buffers to 4,690, 3.735% of
the standard-cell area (``make check-hold-share`` on B).
Its sign-off (``signoff/maa_revb.toml``) passes hold (+0.0713 ns register to register, +0.0288 ns for a reset removal) and setup
(+0.0234 ns) and misses the 0.8 ns transition limit on one pin: the output
port ``scan_out[0]``, 0.855 ns at slow in both modes, behind an output
buffer 2.5 mm from its pin.
The B of the repaired RTL (run ``measurement-repairs``) has 2,488 cells
added or resized (1.944%) and none moved of 128,001 (``make
check-eco-counts``), 5,037 hold buffers (3.838%); its ECO puts a
``sg13g2_buf_16`` after the clock gate ``_358940_``, whose net runs
1,247 um around the memory ``u_capture.u_ring_3`` in A, and sign-off's
frozen check fails on that change.
Until B is signed off, chip integration should treat B's views as not
signed off, and A's as the signed-off ones.
