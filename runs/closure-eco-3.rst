Closure ECO, fourth round, and revision B
=========================================

The routed database of run ``closure-eco`` (variant ``base``) and
sign-off's extraction of it, with the closure ECO of commit 3c284c2 run on it
(``make closure NUM_CORES=12``), then ``make signoff SIGNOFF_JOBS=8
REVB_CORES=7 NUM_CORES=2 SIGNOFF_ARGS=--record`` at commit 22917dc, which kept
the ECO database by its content stamp, signed it off and built and signed off
revision B beside it.

Detoured nets
-------------

Three of the transition misses of run ``closure-eco-2`` were
``u_regs.bus_rdata[27]``, ``[21]`` and ``[18]``, registers west of the memory
``u_capture.u_ring_3`` whose read-data logic sits east of it.
The global router had taken their nets round the memory and through the
crowded columns beside its pin edge: ``bus_rdata[27]``'s net has 631 um of
half perimeter and was routed 2,937 um, 0.554 pF at slow, where the ECO
session estimated 0.127 pF from the pins.
The ECO had sized up its driver and routed the net again, and the router took
the same way (2,936 um before, 2,937 um after), so the net stayed at 1.525 ns.
Neither ``repair_design`` nor a larger driver can see or mend such a net, and
its wire's own RC sets the slew (1.26 ns with a ``buf_8`` in a trial with the
extraction's parasitics).
Of the database's routed nets over 400 um, 100 are more than twice their half
perimeter.

The ECO now walks the old wire of each net over the limit whose routed length
is more than 1.8 times its half perimeter (``flow/detour_repeaters.py``) and
puts ``buf_8`` repeaters on it, one every 600 um along the path to the
farthest load, or one at the driver where the path is shorter.
Loads within 400 um of the driver stay on it.

.. list-table:: ECO session (log ``6_0_eco``, 12 threads)
   :header-rows: 1

   * - step
     - result
   * - before, sign-off's parasitics
     - setup -1.127 ns, hold -0.078 ns, 42 nets over 1.2 ns at slow
   * - clock fixes, useful skew
     - as in ``closure-eco-2``; setup +0.001 ns
   * - detour repeaters
     - 26 of the 42 nets detoured, 39 repeaters
   * - port buffers, transition
     - 11 ports buffered; ``repair_design`` 118 buffers in 175 nets; one net
       left in the session, ``_306809_``'s, whose parasitics the session keeps
       from before its load moved to a new buffer
   * - setup, hold
     - +0.032 ns after sizing; 203 clock pins below useful-skew buffers with
       0.19 ns of hold uncertainty, 73 below far-sink buffers with 0.34 ns;
       134 hold buffers, hold +0.054 ns
   * - routing
     - 570 cells added, 124 resized or moved, 5 removed; 1,287 nets touched,
       729 lose their wires; detailed route 1,840 s, one antenna round
       (13 nets, 25 diodes) 1,391 s, none left; 8,165,207 um, 900,566 vias

On the routed database the repeater nets are at most 737 um long, and
``bus_rdata[27]``'s net is now 691 um.

Sign-off of revision A
----------------------

.. list-table:: ``build/signoff/maa``
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, crossings, equiv, coverage,
       placement, antenna, grid, parasitics, corners, exceptions,
       constrained, clocks, sdc, gatesim, power, routing, macros, ir,
       mutants, lvs
     - pass (LVS 13 of 13; IR drop VDD 0.13%, VSS 0.15%; 48.6 mW)
   * - electrical
     - pass, 19 of 19 items: no pin over its transition limit at any corner
       (8 pins at slow and one memory pin at typical in ``closure-eco-2``)
   * - slack
     - fails on two endpoints (verdict ``SIGNOFF FAIL maa (not signed off):
       27 passed; failed: slack; open: rtl``). Setup -0.1179 ns at slow,
       ``u_detector.setup_count[0]`` to ``u_detector.mac_a[1]``, whose
       capture clock runs through the useful-skew buffer ``eco_skew_66``
       (the session read +0.032 ns); hold -0.0004 ns at fast in ``shift``,
       ``scan_in[5]`` to ``u_fit.e_q[15]`` through the port buffer
   * - rtl
     - open, as before (``u_detector.u_survivor_0.addr_q[6]``)
   * - drc
     - pass, 3 of 3 items (9,424 s); the memories are the kit's black boxes,
       density not checked
   * - record
     - N/A: run with ``--record``, which wrote its 15 figures to
       ``runs/signoff.csv``
   * - own scripts
     - scan shift passes (all eight chains), reset passes, port clocks ran,
       strict antenna 0 violations in 31 rules, hold-buffer share 4,051
       buffers, 3.267% of standard-cell area

Trim ECO
--------

The two last misses are repaired on the routed ECO database itself by
``flow/eco_trim.tcl``, with sign-off's extraction of that database
(``make eco ECO_FROM=eco ECO_VARIANT=trim ECO_SCRIPT=flow/eco_trim.tcl``, 5
threads).
Its session read the same setup figure as sign-off (-0.118 ns at
``mac_a[1]``), so no margin for estimated nets is needed there.

.. list-table:: trim session (log ``trim/6_0_eco``)
   :header-rows: 1

   * - step
     - result
   * - before
     - setup -0.118 ns, hold +0.018 ns in ``func``
   * - setup, sizing and pin swaps (0.05 ns margin)
     - 1 cell resized, 1 pin swap; setup +0.059 ns
   * - hold, ``shift``'s ``scan_in`` delay, 0.03 ns margin
     - ``u_fit.e_q[15]`` at -0.001 ns, 1 hold buffer; +0.030 ns
   * - routing
     - 9 nets routed again; detailed route 3,351 s at 5 threads, 0 markers,
       no antenna violation

Sign-off on the trim database (``signoff run signoff/maa.toml -D
variant=trim --only slack,electrical,clocks,structure,equiv,routing,antenna,placement,lvs``,
``build/signoff/trim-check``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 42 of 42 items: setup +0.0528 ns at slow, hold +0.0178 ns at
       fast in both modes
   * - electrical, clocks, structure, equiv, routing, antenna, placement
     - pass
   * - lvs
     - pass, 13 of 13 items
   * - own scripts
     - scan shift passes (all eight chains), strict antenna 0 violations in
       31 rules, hold-buffer share 4,054 buffers, 3.269%

DRC, gatesim, rtl, ir and the rest were not run on the trim database in this
run.
``make closure`` now runs the trim as its second stage, and ``make signoff``
signs off the variant ``trim``.

Revision B
----------

``make signoff`` built B beside A's sign-off from the variant ``eco``, at 7
threads, with the scripts of commit 1372ce2: the detour repeaters, a
transition margin of 20% (10% before) and the nets still over the limit
after ``repair_design`` given a larger driver or a buffer.

.. list-table:: B's ECO session (log ``revb/6_0_revb``)
   :header-rows: 1

   * - step
     - result
   * - before (flow's extraction of A, 60 ps hold uncertainty)
     - 372 nets over 0.8 ns at slow
   * - detour repeaters, ``repair_design``
     - 47 of the 372 nets detoured; 520 buffers in 696 nets; 370 of 372
       nets fixed; the two left (``_029488_``, ``_028309_``) got a buffer
       after their driver
   * - setup, hold
     - 160 hold buffers; 4,706 hold buffers in all, 3.79% of the
       standard-cell area
   * - routing
     - of 121,848 counted cells 1,313 added, 1,032 resized (1.92%), 455
       moved (0.37%), none removed; detailed route 5,069 s, antenna rounds
       of 44 nets (57 diodes, 2,970 s) and 3 nets (3 diodes, 1,884 s), none
       left

The session then stopped on its last line: the script file was changed on
disk (the trim integration of commit e094be2) while the session was still
reading it, after the database had been written.
The final report and GDS were then made from that database by hand
(``do-6_report do-gds`` of the variant ``revb``), so the automatic B sign-off
of ``make signoff`` did not start.

On that database, against the variant ``eco``: ``make check-eco-counts``
passes (2,345 cells added or resized, 1.925%, 0 moved), ``make
check-hold-share`` passes (4,706 buffers, 3.753%), and ``make check-macros``
passes (10 macros).

Sign-off of B (``signoff run signoff/maa_revb.toml --only
lock,slack,electrical,clocks,structure,equiv``, ``build/signoff/revb-check``):
lock, structure and equiv pass; slack passes, 42 of 42 items (setup +0.0548
ns at slow, hold +0.0370 ns at fast in ``shift``); electrical fails on 43 pins
over 0.8 ns at slow, worst ``place29586/X`` at 1.774 ns and its load
``_303592_/B`` at 1.803 ns, and 2 pins at typical (96 pins on the previous B,
run ``revb-probe``). The clocks check passes (13 of 13); the verdict of that partial run is
``SIGNOFF FAIL maa_revb (not signed off): 5 passed; failed: electrical``.
DRC, LVS and the rest were not run on B.

The pictures ``layout.png`` (variant ``trim``) and ``layout_revb.png`` are
drawn by ``flow/layout_picture.py`` from each GDS (``make layout-picture
VARIANT=trim``; for B with ``MAA_GDS`` and ``MAA_PICTURE`` set by hand).
