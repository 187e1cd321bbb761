Runs
====

Every run that decided something, with its record.
Setup figures are at the slow corner with ideal clocks and placement
parasitics, areas are standard-cell area without the macros, and "not run"
marks a figure that the stage reached does not give yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (mm2)
     - cells
   * - ``grid-turned-macros``
     - scratch netlist
     - power grid, failed, then passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.26
     - 17,678
   * - ``synthesis-size``
     - working tree
     - synthesis, failed, then passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.785
     - 113,518
   * - ``trial-placement``
     - working tree
     - global placement
     - -8.62
     - -3,851.5
     - not run
     - 17.5% of tiles (placer estimate)
     - not run
     - 2.088
     - 150,366
   * - ``base-placement``
     - 2a41c45
     - global placement
     - -8.34
     - -1,535.6
     - not run
     - not run
     - not run
     - 2.059
     - 146,148
   * - ``wrapper-registers``
     - 2a41c45
     - global placement
     - -74.77 (-6.09 without five macro enables)
     - -1,398.1
     - not run
     - not run
     - not run
     - 2.075
     - 147,234
   * - ``test-control-trees``
     - bb1cdf8
     - global placement
     - -8.27
     - -1,470.7
     - not run
     - 2.2% of gcells (router estimate), 59 outside the turned macros
     - not run
     - 2.098
     - 149,168
   * - ``fit-timing-placement``
     - d87a190
     - global placement
     - -1.92
     - -187.0
     - not run
     - 2.1% of gcells (router estimate), 73 outside the turned macros
     - not run
     - 2.089
     - 147,527
   * - ``synthesis-options``
     - c8a2817
     - global placement (ripple adders)
     - -5.89
     - -909.5
     - not run
     - not run
     - not run
     - not run
     - 107,514 with units kept (Booth, ripple)
   * - ``merged-trial``
     - 8c10d57
     - detailed routing
     - -0.22 after the repair at global routing
     - not run
     - 619 hold buffers after the tree
     - none at global routing
     - router markers 43,905 after the first pass, 0 after the tenth and again after antenna repair
     - not run
     - 98,033 synthesized
   * - ``size-restructure``
     - 8bf741c
     - clock tree
     - -1.78 at placement, -0.91 after the tree
     - -188.6 at placement
     - 1,102 hold buffers after the tree
     - not run
     - not run
     - 1.711 at placement
     - 107,922
   * - ``timing-round``
     - a556e99
     - clock tree
     - -0.33 at placement, +0.002 after the tree and its repair
     - -15.0 at placement
     - 2,288 hold buffers after the tree
     - not run
     - not run
     - 1.720
     - 107,475
   * - ``first-pass``
     - a556e99
     - GDS and ``make signoff``
     - -1.300 after routing, extracted (sign-off); -0.067 at global routing
     - -127.4 after routing
     - ``func`` -0.075 at the fast corner, ``shift`` -2.94; hold buffers 2,288 after the tree and 158 at global routing
     - none at global routing
     - router markers 0; sign-off DRC 0 (maximal and extra rule sets)
     - 1.995
     - 89,643 synthesized
   * - ``clock-fixes``
     - a556e99
     - global routing, repair running at this commit
     - -0.042 after the tree; -1.503 at the start of the repair at global routing (scaled estimates)
     - -94.5 after the tree
     - 2,407 hold buffers after the tree, hold 0 with 0.05 ns margin
     - none at global routing
     - not run
     - 1.970 after the tree
     - 89,643 synthesized
   * - ``register-names``
     - a556e99
     - placement, then ``signoff run --only rtl,equiv`` on it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 188,359 synthesized
   * - ``clock-tree``
     - a556e99
     - global routing, repair stopped short
     - +0.002 after the tree; -0.491 after the repair at global routing
     - -12.5 (endpoints) after global routing
     - 3,171 hold buffers after the tree, -0.112 ns against the 0.13 ns margin on one scan input at global routing
     - none at global routing
     - not run
     - not run
     - 188,359 synthesized
   * - ``closure-eco``
     - a556e99
     - detailed routing, fill, sign-off extraction, one ECO round (``closure-eco.rst``)
     - -1.127 on the routed database (sign-off, extracted); +0.034 in the ECO session, whose routing failed
     - -11.12 (sign-off) before the ECO
     - func -0.078 ns at fast, shift -0.376 ns at slow before the ECO (sign-off)
     - none at global routing
     - 0 router markers, 0 antenna violations (flow's database)
     - not run
     - 188,359 synthesized
   * - ``closure-eco-2``
     - a556e99
     - two closure ECO rounds on the routed database, ``make signoff`` on the second (``closure-eco-2.rst``)
     - +0.0458 (sign-off, ECO scripts of d0cdd86)
     - 0 (sign-off)
     - func and shift -0.042 ns at fast, 2 and 3 endpoints (sign-off)
     - none at global routing
     - ECO routing 0 markers; sign-off LVS and DRC pass
     - not run
     - 188,359 synthesized
   * - ``closure-eco-3``
     - a556e99
     - closure ECO with repeaters on detoured nets, ``make signoff``, then the trim ECO (``closure-eco-3.rst``)
     - -0.1179 (sign-off, variant ``eco``); +0.0528 after the trim (sign-off slack, variant ``trim``)
     - -0.118 (``eco``); 0 (``trim``)
     - shift -0.0004 ns at fast, 1 endpoint (``eco``); +0.0178 ns (``trim``)
     - none at global routing
     - ECO and trim routing 0 markers; sign-off DRC and LVS pass on ``eco``
     - 2.024 standard cells
     - 188,359 synthesized
   * - ``trim-signoff``
     - a556e99
     - full sign-off of the trim database (``make signoff-a``), 28 checks pass, rtl open
     - +0.0528 (sign-off)
     - 0
     - +0.0178 ns at fast
     - none at global routing
     - sign-off DRC 0 markers, LVS clean
     - 2.024 standard cells
     - 188,349 synthesized (sign-off's count)
   * - ``keep-register``
     - a556e99, synthesis keeps ``word_address[6]``
     - global placement; sign-off ``rtl`` on it passes its items
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 188,385 synthesized
   * - ``revb-from-trim``
     - a556e99, B's ECO at 1c862ce
     - revision B's ECO on the trim database (``make revb``), its sign-off and checks (``revb-from-trim.rst``)
     - -0.3315 (sign-off, B's limits)
     - not read
     - passes sign-off with B's 60 ps
     - not read
     - ECO routing 0 markers; sign-off DRC and LVS pass
     - not read
     - 188,359 synthesized (A's netlist)
   * - ``revb-trim``
     - a556e99, trim with ``MAA_TRIM_SLEW`` at 4b8de16
     - the trim ECO on B's routed database with sign-off's extraction of it (``revb-from-trim.rst``); not signed off
     - +0.050 (ECO session)
     - not read
     - not read
     - not read
     - ECO routing 0 markers
     - not read
     - 188,359 synthesized (A's netlist)
   * - ``rebuild``
     - a556e99, synthesis of 4adebcd
     - the flow again from synthesis, closure ECO and trim, ``make signoff``: ``SIGNOFF PASS maa``, strict antenna fails on one net (``rebuild.rst``)
     - -0.129 at global routing; +0.0339 (sign-off)
     - -89.4 at global routing; 0 (sign-off)
     - +0.0416 ns at fast (sign-off)
     - none at global routing
     - sign-off DRC 0 markers, LVS clean
     - 2.030 standard cells
     - 186,077 synthesized (Yosys); 188,375 (sign-off's count)
   * - ``reva-final``
     - a556e99, flow of 6729ab8
     - ``make signoff`` from an empty build: flow, closure ECO and trim with the strict antenna diode, ``SIGNOFF PASS maa`` with every project script passing; B's build cut short (``reva-final.rst``)
     - -0.129 at global routing; +0.0339 (sign-off)
     - -89.4 at global routing; 0 (sign-off)
     - +0.0416 ns at fast (sign-off)
     - none at global routing
     - sign-off DRC 0 markers, LVS clean
     - 2.030 standard cells
     - 186,077 synthesized (Yosys); 188,375 (sign-off's count)
   * - ``revb-signoff``
     - a556e99, flow of 864d45c
     - ``make signoff``: A kept by its stamps and signed off again (``SIGNOFF PASS maa``, same figures); revision B built from it and judged: ``SIGNOFF FAIL maa_revb``, 29 passed, electrical fails on one port pin at 0.8548 ns (``revb-signoff.rst``)
     - A +0.0339 (sign-off); B +0.0234 ns (sign-off, B's limits)
     - 0 (sign-off, A and B)
     - A +0.0416 ns, B +0.0713 ns register to register, +0.0288 ns for a reset removal at fast (sign-off)
     - not run (A's flow kept)
     - B's ECO routing 0 markers; sign-off DRC 0 markers and LVS clean on A and B
     - 2.030 standard cells (A)
     - 188,375 (sign-off's count, A)
   * - ``revb-final``
     - a556e99, flow of 32f17fc
     - ``make closure`` and ``make signoff``: A's closure built again with the transition list reading ports and signed off (``SIGNOFF PASS maa``, the same figures); B's first stage built with ``scan_out[0]``'s buffer sized up, its trim stage stopped on a diode name in use, so B was not judged; a probe of the mended trim stage passed ``electrical`` and ``slack`` (``revb-final.rst``)
     - A +0.0339 (sign-off); B probe +0.0545 ns (``--only``)
     - 0 (sign-off, A)
     - A +0.0416 ns; B probe +0.0457 ns (``--only``)
     - not run (A's flow kept)
     - B's ECO routing 0 markers; sign-off DRC 0 markers and LVS clean on A
     - 2.030 standard cells (A)
     - 188,375 (sign-off's count, A)
   * - ``datapath-repairs``
     - cf2e529
     - trial placements of the repaired RTL, then ``make signoff`` through the repair at global routing, stopped there: chains of up to 32 buffers from the clock tree stage's repair in the fit's running-sum adder (``datapath-repairs.rst``)
     - -0.28 at placement (trial); -0.006 after the clock tree; -0.806 after the repair at global routing
     - -7.42 at placement (trial)
     - 1,842 hold buffers after the tree
     - 0
     - not run
     - 1.760 (trial)
     - 110,055 (trial)
   * - ``acs-carry-save``
     - c65aad4, flow of 48ad62c
     - clock skew read on the tree of 5592711; add-compare-select of one carry chain; routability-driven placement; ``make final`` to a routed GDS, then ``make closure`` through both stages; not signed off (``acs-carry-save.rst``)
     - -0.664 after the repair at global routing; -0.165 on the routed database and +0.036 on the ``eco`` database (sign-off's extraction)
     - -40.5 after the repair at global routing; 0 on the ``eco`` database (sign-off's extraction)
     - 2,546 hold buffers after the tree; +0.056 ns on the ``eco`` database (sign-off's extraction)
     - none at global routing, after 11 extra iterations
     - detailed routing and both ECO routes 0 markers; strict antenna 0 on the ``eco`` GDS
     - not read
     - 93,316 synthesized
   * - ``measurement-repairs``
     - 557ae52
     - fit's joint droop shares and sync's segment candidates; ``make closure`` from synthesis through both stages, the trim stage again with one net routed again, revision A's sign-off (``SIGNOFF PASS`` at commit fe37392), revision B's build (``measurement-repairs.rst``)
     - -0.594 after the repair at global routing; -0.433 on the routed database and -0.134 on the ``eco`` database (sign-off's extraction); +0.052 in the trim session
     - -181.1 after the repair at global routing; -0.614 on the ``eco`` database (sign-off's extraction)
     - 3,641 hold buffers after the tree; +0.045 ns on the ``eco`` database (sign-off's extraction)
     - none at global routing, after 15 extra iterations
     - detailed routing and the ECO routes 0 markers; strict antenna 18 on the ``eco`` GDS, 3 diodes in the trim stage; sign-off's DRC 1 marker (M2.b) on the first trim database, 0 on the second
     - not read
     - 93,397 synthesized
   * - ``deadline-repair``
     - 2db26f6
     - solve unit's eight-bit multiply steps; ``make closure`` from synthesis, global routing three times (DRT-9419 in its timing repair, then ``flow/grt_repair.tcl``), the ``eco`` stage, the trim stage twice (capacitance and clock pin misses of the first), revision A's sign-off (``SIGNOFF PASS`` at commit b7d8e88; ``deadline-repair.rst``)
     - -0.436 after the repair at global routing; -0.547 on the routed database and +0.053 on the ``eco`` database (sign-off's extraction); +0.046 at sign-off
     - -30.1 after the repair at global routing; -3.163 on the routed database (sign-off's extraction); 0 at sign-off
     - 3,151 hold buffers after the tree; -0.006 ns on the routed database and +0.055 ns on the ``eco`` database (sign-off's extraction); +0.0405 ns at sign-off
     - none at global routing, after 22 extra iterations
     - detailed routing and the ECO routes 0 markers; sign-off's DRC 0 markers; strict antenna 52 on the ``eco`` GDS, 12 (two gates in a memory) on the trim GDS
     - 2.123
     - 94,552 synthesized
   * - ``reva-diodes``
     - 2db26f6
     - ``make closure`` from synthesis at commit 5d2d5e1, repeating run ``deadline-repair`` to the ``eco`` stage; the trim stage with diodes on memory inputs at their pins (``reva-diodes.rst``); not signed off
     - -0.436 after the repair at global routing; -0.547 on the routed database (sign-off's extraction), as in ``deadline-repair``
     - -30.1 after the repair at global routing, as in ``deadline-repair``
     - 3,151 hold buffers after the tree; -0.006 ns on the routed database (sign-off's extraction)
     - none at global routing
     - detailed routing and the ``eco`` routes 0 markers; strict antenna 52 on the ``eco`` GDS; trim GDS not read
     - not read
     - 94,552 synthesized

The cell count per unit of the frozen RTL is in ``cells.rst``.

.. image:: placement.png
   :width: 100%

The picture shows the last run at global placement: macros in grey,
standard-cell area in steps of 20% of each 40 um square (darker is denser),
and signal pins in red.
It is drawn by ``make picture``.
