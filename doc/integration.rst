Integration notes
=================

This page is for the chip team that places ``maa`` in the measurement ASIC.

Views
-----

``make views`` writes the hand-off views of the routed block under
``build/views/``: GDS, LEF abstract, Liberty at the slow, typical and fast
corners, the final Verilog netlist, SPEF at each corner, and the two SDC
files (``func`` and ``shift``).
The Liberty views are written one corner per session, so that the fast view
carries the fast clock-to-output times.

Clocks and resets
-----------------

``core_clk`` (104 MHz) enters on the west edge and ``hclk`` (50 MHz) on the north
edge.
The two are asynchronous inside the block, and no timing relation between
them is needed at the chip level.
In ``shift`` mode the tester drives both clock ports with ``scan_clk`` (25 MHz)
in phase.

``core_rst_n`` and ``hresetn`` can be asserted at any time, without a clock.
``core_rst_n`` is released inside the block through two ``core_clk``
flip-flops, so the chip may release it asynchronously.
``hresetn`` releases the AHB subordinate's state machine directly and the rest
of the ``hclk`` logic through two flip-flops; the AHB master must be reset by
the same ``hresetn``, so that it drives IDLE on the first edge after the
release.
``bist_start`` is asynchronous and synchronized inside.

Port timing
-----------

Port budgets in ``func`` mode count from the mean clock arrival at the
block's registers.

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
   * - ``h*`` inputs
     - ``hclk``
     - input delay 9 ns
   * - ``h*`` outputs
     - ``hclk``
     - output delay 8 ns
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     - output delay 4.8 ns
   * - every timed port in ``shift``
     - ``scan_clk``
     - 10 ns in, 10 ns out

Inputs are specified for a ``sg13g2_buf_4`` driver and outputs for a 20 fF
load.

Power
-----

The block's supply pins are on TopMetal1; the chip's TopMetal2 grid feeds
them from above.
TopMetal2 is not used inside the block.
The static IR drop figure of the block is measured with the supply taken at
its TopMetal1 pins, so the chip-level grid's own drop adds to it, and the
3% budget per rail is shared between the two levels.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south
edge, with ``test_mode`` and ``scan_en`` held at 1 during shift.
Memory BIST is started by a rising ``bist_start`` while the block is idle and
reports on ``bist_done`` and ``bist_fail``; ``BIST_MAP`` names the failing
memories.
