Closure ECO: routing, sign-off's timing and the first ECO round
==============================================================

The frozen RTL of commit a556e99, built by the flow of commit e6a434b through
global routing (run ``clock-tree``, kept by its content stamps), then detailed
routing, fill and the final report (``make route``, ``make final``, 12 threads),
sign-off's extraction of that database (``signoff run -D variant=base --only
parasitics``) and the timing ECO with those parasitics (``make eco``, scripts of
commit 615807d).
Sign-off's timing classes were run on the flow's database
(``--only slack,clocks,electrical -D variant=base``) and on the ECO's
(variant ``eco``); the full ``make signoff`` has not run on either.

Useful skew: the trial that decided it
--------------------------------------

At global routing of run ``clock-tree`` the repair stopped at -0.491 ns.
The 208 registers with a setup miss (global-route estimates, slow corner) were
listed with the slack of the paths that they launch: the worst ones,
``u_fit.regen_word[*]``, capture at 3.17 ns on leaves behind a clock gate,
0.46 ns before the ungated register that launches into them, while the paths
that they launch keep 6 to 7 ns.
``flow/useful_skew.tcl`` delays such leaves with copies of their own leaf
buffer, by what the worst register needs plus 0.05 ns and never by more than
the launched paths' slack less 0.25 ns, and leaves alone any leaf with a
macro, a clock gate or a port register.
In a session on the global-routed database (no repair after it):

.. list-table::
   :header-rows: 1

   * - global-route estimates, slow corner
     - WNS (ns)
     - TNS (ns)
     - buffers
   * - before
     - -0.552
     - -25.9
     -
   * - after useful skew, estimates renewed
     - -0.401
     - -1.13
     - 289

The last misses (``u_fit.u_solve.x[62]`` and its neighbours) have no room: the
paths that they launch miss too.

Detailed routing of the flow's database
---------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - detailed route (12 threads)
     - 3 h 31 min in all; 43,398 markers after the first pass, 0 after 20
       passes; 40 antenna violations repaired in four rounds (65 diodes), each
       followed by a routing pass, ending with none
   * - wire
     - 8,157,241 um (Metal2 1.73 m, Metal3 2.48 m, Metal4 2.14 m, Metal5
       1.81 m), 897,010 vias
   * - sign-off extraction (``--only parasitics``)
     - 412 s; every one of 117,035 loaded nets annotated at each corner

Sign-off's timing classes on the flow's database
------------------------------------------------

``signoff run signoff/maa.toml -D variant=base --only slack,clocks,electrical``
(out folder ``build/signoff/base-timing``): ``SIGNOFF FAIL``; slack 37 of 43
items, clocks 11 of 14, electrical 8 of 20.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - cause
   * - setup, func, slow
     - -1.127 ns, 67 of 29,336 endpoints, 11.12 ns in all; worst
       ``u_regs.index[0]`` to ``u_regs.bus_rdata[12]``
     - registers behind clock gates clocked early (as at global routing), and
       weak drivers on long nets sized against the flow's estimates
   * - hold, func, fast
     - -0.078 ns, 1 endpoint (``u_ahb.bus_wdata[8]``, scan input)
     - its clock pin sits far out on its leaf (below)
   * - hold, shift
     - -0.376 ns slow (25 endpoints), -0.251 typical (30), -0.231 fast (49);
       ``u_regs.bus_rdata[4]`` to ``u_ahb.hrdata[4]``
     - with the extraction the core_clk tree is faster than the flow read it,
       so the hclk delay chain now makes the bus registers late (mean arrival
       at slow: core_clk 2.901 ns, hclk 3.451 ns in the ECO session)
   * - output hold and port skew, shift
     - pass (the rows of run ``first-pass`` are no longer needed)
     -
   * - clock-pin transition, typical
     - 998 ps against 150 ps at ``u_ahb.bus_wdata[8]``, 45 of 13,896 pins over
     - registers far out on their leaf net (the leaf buffer of the bus
       registers' gated tree drives 464 fF)
   * - transition, slow
     - 134 pins over 1.2 ns, worst 2.251 ns (``u_regs.bus_rdata[27]``)
     - weak drivers (``sg13g2_buf_1`` and ``_2`` from placement) on nets of
       300 to 800 um
   * - capacitance
     - 5 pins over 64 fF at slow, worst 85.99 fF at a memory output
       (``u_detector.u_survivor_0`` ``A_DOUT[5]``)
     - long wires from the memories' pins
   * - fanout
     - passes
     -
   * - port buffers
     - 11 ports without a buffer: ``scan_in[0]`` to ``[7]``, and
       ``scan_out[1]``, ``[5]``, ``[6]``
     - the flow buffers no input under case analysis, and those scan outputs
       share the net of their chain's last register

Flow against sign-off: the ECO session reads sign-off's own parasitics and
gives -1.127 ns worst setup on the same database, against sign-off's
-1.1266 ns (the 50 ps agreement that the closure asks for, on this database).
Its total, -12.675 ns, counts every violating path group where sign-off
counts 11.12 ns over the func endpoints.
841 pin references of sign-off's parasitics name cells with a slash in their
flat name (clock buffers and tie cells inside ``u_capture.u_ring_*`` and
similar) and are not found by the ECO session (STA-1648), so those nets
are read with partial parasitics there.

The ECO round (variant ``eco``)
-------------------------------

``flow/eco.tcl`` on the routed database with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - useful skew
     - 120 buffers; 40 leaf nets with a setup miss, 39 delayed in the
       first round, 18 again in the second and 1 in the third; setup -1.127 to
       -0.022 ns, total -12.675 to -0.022 ns
   * - transition repair (``repair_design``, 20% margins)
     - 42 nets over the limit before (213 slew, 15 fanout and 30 capacitance
       violations found); 128 cells resized and 109 buffers in 171 nets; 3
       nets over the limit after; no tie net over the limit
   * - setup repair (sizing and pin swaps)
     - 7 cells sized up, 2 pin swaps; +0.034 ns
   * - hold repair (0.05 ns margin)
     - 43 endpoints, 47 hold buffers; +0.051 ns
   * - placement and routing again
     - 288 cells added, 125 resized or moved, none removed; 793 nets touched,
       517 of them lost their wires; detailed routing ended with 0 markers,
       and one antenna round (9 nets, 18 diodes) with none left; then the
       check that every net is routed failed (``eco: FAIL nets are left
       unrouted``) and no database was written
   * - sign-off timing classes on ``eco``
     - not run: no database

Why the routing failed, and the fix
-----------------------------------

The script made its own cells and nets (useful skew, ties) before it opened the
incremental global route, because a trial session with estimated parasitics
had stopped the first repair after such edits (EST-0104).
The global router therefore never routed those new nets, and the detailed
router had no guides for them.
A session on a small routed design showed that with parasitics read from SPEF,
as in the ECO, edits made while the incremental route is open do not stop the
repair; so the route now opens right after the snapshot (commit of this
record), and the failing check lists the unrouted nets.
The round has to run again.

Next round, written and tried up to the repairs
-----------------------------------------------

Tried in sessions on the flow's routed database with sign-off's parasitics,
not yet routed or signed off (commits 0e4734c and 3a29e00, and the route
opened after the snapshot):

- ``maa_trim_hclk``: 5 buffers taken from the hclk delay chain; hclk mean
  arrival at slow 3.451 to 2.936 ns against core_clk's 2.901 ns, for the
  shift-mode hold misses;
- ``maa_buffer_far_clock_sinks``: a copy of the leaf buffer before each group
  of registers whose clock pin is over 0.15 ns at slow (37 buffers, after which
  the session reads no clock pin over 0.2 ns);
- ``maa_buffer_ports``: a buffer at the eight ``scan_in`` ports and at seven
  ``scan_out`` ports whose driver is not a buffer (a second pass finds
  nothing).

The whole script in that order, run on the same database and parasitics up to
the routing step, reads: 121 useful-skew buffers, 15 port buffers,
``repair_design`` 128 cells resized and 116 buffers in 176 nets, setup
+0.034 ns after sizing, 45 hold buffers and +0.051 ns hold, and no register
clock pin over 0.15 ns at slow. No repair stopped with the route open during
the edits.
