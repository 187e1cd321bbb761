Closure ECO, second and third rounds
====================================

The routed database of run ``closure-eco`` (variant ``base``, flow of commit
e6a434b) and sign-off's extraction of it, kept by their content stamps, with
the closure ECO run on it again (``make eco``, 12 and then 14 threads).
Two ECO databases were made: the first with the scripts of commit e7205c0,
judged by sign-off's timing classes and by part of ``make signoff``; the second
with the fixes that those results called for (scripts of commit d0cdd86),
judged by the whole ``make signoff``.

First ECO database (scripts of commit e7205c0)
----------------------------------------------

Names first: 518 clock-tree buffers and nets of the memories' gated clocks kept
an escaped divider in the database (``clkbuf_0_u_capture.u_ring_1\/_071_``)
where sign-off's parasitics write a plain slash, so the ECO session had read
them with partial parasitics (STA-1648 and STA-1650, 841 pin references).
Each now loses its escape before the parasitics are read; the session then
reports no name that it cannot find.

.. list-table:: ECO session (log ``6_0_eco``)
   :header-rows: 1

   * - step
     - result
   * - before, sign-off's parasitics
     - setup -1.127 ns, hold -0.078 ns
   * - hclk delay chain, far clock sinks
     - 5 buffers taken off (hclk mean 3.451 to 2.937 ns at slow, core_clk
       2.907 ns); 37 buffers before far registers
   * - useful skew
     - 120 buffers; setup -0.022 ns
   * - port buffers, transition repair
     - 15 ports buffered; 42 nets over the limit before, 128 cells resized
       and 116 buffers added, 3 nets left
   * - setup (sizing), hold (0.05 ns margin)
     - 5 cells sized up, 1 pin swap; 39 hold buffers
   * - routing
     - 857 nets touched, 538 lose their wires; detailed route 2,349 s,
       0 markers; one antenna round (9 nets, 13 diodes), 1,554 s; 8,161,214 um,
       899,230 vias
   * - after routing, in the session
     - setup +0.032 ns, hold -0.182 ns

Sign-off on it: ``signoff run signoff/maa.toml --only slack,clocks,electrical
-j 4`` (out ``build/signoff/eco1-timing``), and the first items of a
``make signoff`` that was stopped once ``structure`` had failed.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - cause
   * - setup, capacitance, clock-pin transition, port buffers
     - pass (setup +0.0496 ns at slow)
     - the useful skew, the far-sink buffers and the port buffers
   * - structure
     - 4 loops and 4 nets with fighting drivers at ``scan_out[0]``, ``[2]``,
       ``[4]``, ``[7]``; the scan shift simulation failed on the same four
       chains (x from the first bit)
     - the port buffer moved the port onto a new net and left the old net,
       named like the port, on the driver; the netlist takes a net and a
       port of one name as one signal
   * - hold, func
     - -0.136 ns at fast, -0.078 ns at typical (3 endpoints);
       ``u_fit.u_solve.remainder[2]`` to ``remainder[14]``
     - the capture clock runs through ``eco_far_clock_23``, 0.37 ns after
       the upper tree net once routed; the session had left 0.05 ns
   * - hold, shift
     - -0.1905 ns at fast, -0.098 ns at slow; ``u_ahb.bus_req`` to
       ``u_regs.u_request_sync.meta`` and ``u_ahb.bus_wdata[24]`` to
       ``u_regs.write_data[24]``
     - core_clk to hclk paths, whose hold the functional SDC takes off, are
       same-edge paths in the shift mode; the session times only the
       functional mode
   * - port skew, shift
     - 1.2174 ns against 1.2 at slow: ``u_regs.bus_error`` at 3.993 ns,
       mean 2.776 ns
     - the useful skew delayed its leaf by 1.83 ns; the ECO's search for port
       registers (functional case analysis) found 184, sign-off counts 3,099
   * - transition
     - 9 pins over 1.2 ns at slow (worst ``u_regs.bus_rdata[27]``, 1.531 ns),
       1 memory pin over its typical limit (``u_capture.u_ring_3`` ``A_DIN[27]``,
       0.499 against 0.476 ns)
     - drivers sized up by the repair keep their old route, which the
       session estimates from Steiner trees, lighter than routed; a
       ``nand2b_1`` and an ``a22oi_1`` that the footprint rule kept from
       sizing up; a delay cell driving a memory pin 185 um away
   * - scan shift, reset, port clocks, hold-buffer share
     - shift failed (above); the reset check passed; port clocks and the
       hold-buffer share ran (3,853 hold buffers, 3.114% of the standard-cell
       area)
     -

The fixes (commits 8d4487f, d287a57, d0cdd86)
---------------------------------------------

- Port buffers: the port keeps its net, and the driver and the core's loads
  move to a new one; an output already driven by a buffer is left alone, as
  sign-off passes it. Both ECO sessions now fail if a net named like a port is
  not that port's net (seen failing on the first ECO database).
- Hold below the ECO's clock buffers: the register clock pins below the
  useful-skew and far-sink buffers take 0.19 ns of hold uncertainty instead of
  0.04 ns for the hold repair (271 pins).
- Hold across the clocks: the hold repair unsets the two hold exceptions
  between core_clk and hclk, so that it times those paths at zero offset as
  the shift mode does. On the first ECO database that reads -0.1905 ns and
  -0.0086 ns at the two worst endpoints, sign-off's own shift-mode figures.
- Port registers: searched with ``test_mode`` and ``scan_in`` free (3,126,
  ``u_regs.bus_error`` among them); on a leaf that the useful skew delays they
  move to an undelayed copy of the leaf buffer.
- Transition: the driver of each net still over the limit after
  ``repair_design`` takes the next size of its family (a ``nand2b_1`` to
  ``_2``; the ``a22oi_1`` has no larger size, and the delay cell is left).

Tried up to the routing on the same database and parasitics: 115
useful-skew buffers (one port register kept at ``clknet_2_0__leaf__171746_``
and two at ``clknet_leaf_352_core_clk_regs``), setup +0.032 ns, 174 hold
buffers for 158 endpoints, hold +0.052 ns, ``u_regs.u_request_sync.meta``
+0.192 ns across the clocks, 2 nets over the transition limit.

Second ECO database (scripts of commit d0cdd86)
-----------------------------------------------

``make eco`` at 14 threads (log ``6_0_eco``), then ``make signoff
SIGNOFF_JOBS=8 REVB_CORES=6 NUM_CORES=2``, which found the ECO database kept by
its content stamp and went straight to sign-off.

.. list-table:: ECO session
   :header-rows: 1

   * - step
     - result
   * - useful skew
     - 3,126 port registers; 115 buffers, three port registers kept on
       undelayed copies of their leaf buffer; setup +0.001 ns
   * - port buffers, transition
     - 11 ports buffered (``scan_in[0..7]``, ``scan_out[1]``, ``[5]``,
       ``[6]``); ``repair_design`` as before; one driver sized up
       (``nand2b_1`` to ``_2``); 2 nets left over the limit
   * - setup, hold
     - +0.032 ns after sizing; 271 clock pins with 0.19 ns of hold
       uncertainty; hold +0.052 ns, ``u_regs.u_request_sync.meta`` +0.192 ns
       across the clocks
   * - routing
     - 466 cells added, 125 resized or moved, 5 removed; 1,125 nets touched,
       671 lose their wires; detailed route 1,908 s, 0 markers; one antenna
       round (9 nets, 13 diodes), 1,175 s, none left; 8,163,607 um, 899,847
       vias
   * - after routing, in the session
     - setup +0.032 ns; hold -0.182 ns (the session's own reading after
       routing, with estimates on the new nets; sign-off's figures below)

Sign-off (``build/signoff/maa``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, placement, antenna, grid,
       crossings, coverage, equiv, parasitics, corners, exceptions,
       constrained, sdc, gatesim, macros, power, routing, ir, mutants, lvs
     - pass (structure 7 of 7, equiv 6 of 6, gatesim 24 of 24, LVS 13 of 13;
       IR drop VDD 0.13%, VSS 0.15%)
   * - slack
     - fails: setup passes (+0.0458 ns, ``u_regs.bus_rdata[15]``), hold
       -0.0424 ns at fast in both modes: ``u_fit.u_solve.shift_amount[4]``
       to ``remainder[33]`` and ``divisor_1[14]`` to ``remainder[14]``
       (scan inputs, capture clock through ``eco_far_clock_25`` and ``_23``,
       0.389 ns after an upper tree net of 539 fF), and ``scan_in[5]`` to
       ``u_fit.e_q[15]`` by 1 ps in ``shift``; the crossings pass
   * - clocks
     - port skew and clock-pin transition pass at every corner; fails only
       on the stale pending row
   * - electrical
     - capacitance, fanout and port buffers pass; transition: 8 pins over
       1.2 ns at slow (``u_regs.bus_rdata[27]`` 1.525 ns, ``[21]`` 1.229,
       ``[18]`` 1.203, ``_306809_`` 1.344) and ``u_capture.u_ring_3``
       ``A_DIN[27]`` 0.498 against 0.476 ns at typical
   * - rtl
     - open, as before: one next state (``u_detector.u_survivor_0.addr_q[6]``)
   * - drc
     - pass, 3 of 3 items (9,333 s); the memories are the kit's black boxes
   * - record
     - fails: ``runs/signoff.csv`` holds run ``first-pass``'s figures
       (setup -1.3004, hold -2.9442 ns), renewed only from a passing run
   * - own scripts
     - scan shift passes (all eight chains), reset passes, port clocks ran,
       hold-buffer share 3,988 buffers, 3.219% of standard-cell area,
       strict antenna 0 violations in 31 rules

The causes of the last misses:

- the registers behind the far-sink buffers: the buffers hang on the upper
  tree net at the far registers' centre, and its routed wire clocks them up to
  0.242 ns later than the session read, more than the 0.15 ns of extra hold
  uncertainty allowed;
- ``u_regs.bus_rdata[27]``, ``[21]``, ``[18]``: their drivers
  (``place33811`` and its neighbours) were sized up by ``repair_design`` and
  keep their old routes, which the session re-estimates from Steiner trees;
  ``bus_rdata[27]`` went from 2.251 to 1.525 ns, where the session read it
  under the limit;
- ``_306809_`` (``a22oi_1``) has no larger size and a slow input;
- the memory pin: a delay cell drives it from 185 um away.

Next round (commit 7437dfe), tried up to the routing on the flow's database
with sign-off's parasitics, not routed: the far-sink registers take 0.34 ns
of hold uncertainty in the repair (73 pins; 203 below useful-skew buffers
keep 0.19 ns), ``scan_in`` gets the shift mode's input delay for the hold
repair, and a net still over the transition limit after sizing gets a buffer
after its driver (the delay cell into the memory pin; the ``a22oi_1`` net
stays at 1.315 ns in the session, its input being slow). Session figures:
134 hold buffers, setup +0.032 ns, hold +0.054 ns, 1 net over the limit.

Revision B in the same run
--------------------------

``make revb`` started beside A's sign-off at 6 threads, with the flow's own
extraction of the ECO database. Its session: setup +0.046 ns and hold
-0.062 ns before (60 ps hold uncertainty); 386 nets over 0.8 ns at slow,
``repair_design`` resized 530 cells and added 280 buffers, 19 nets left;
155 hold buffers; 4,657 hold buffers in all, 3.77% of the standard-cell
area; of 121,732 counted cells 949 added, 523 resized (1.21%), 236 moved
(0.19%), none removed. Its detailed routing took 4,908 s at 6 threads (13,723
markers after the first pass) and one antenna round 2,534 s; with the diodes
990 cells were added (1.24% added or resized). After routing the session read
setup +0.057 ns, hold -0.152 ns and 20 nets over 0.8 ns. B's sign-off started
once A's had ended and was stopped at its first items for lack of time, so B
is not signed off.
