First synthesis of the unit RTL
===============================

Synthesis of the working tree's RTL with ``flow/synth.tcl`` (ABC area script,
clock gates on banks of four or more flops), slow corner Liberty.

The first attempt stopped in the memory check::

  - Largest single memory instance: 8192 bits (module maa)
  - SYNTH_MEMORY_MAX_BITS: 4096
  Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The arrays that yosys reports are register tables and constant tables of the
RTL, which are meant to become flops and logic, and the ten SRAMs are
instantiated as macros.
The guard was raised to 16,384 bits in ``flow/config.mk``.

The second attempt took 13 min 51 s and gave a netlist far above the plan::

  234262  4.2E+06 cells
  120744 8.76E+05   sg13g2_buf_1
   14026 6.87E+05   sg13g2_dfrbpq_1
     297 9.16E+03   sg13g2_slgcp_1
  Chip area for module '\maa': 4204186.745701

ABC's area script buffers every large fanout, and those 120,744 ``buf_1``
(0.876 mm2) are removed again before the core is sized
(``REMOVE_ABC_BUFFERS = 1``).
Without that, the core at 53% would have been a quarter larger, and the placer's
own repair inserts what the slews need anyway.
We kept ``ABC_AREA = 1``, whose script maps for delay, and did not measure the
stock speed script on this netlist, because a second synthesis of this size
did not fit the time of the trial netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesized
   * - cells without ABC buffers
     - about 36,000 at 8 ACS
     - 113,518
   * - flops
     - about 5,500 (8 chains of 690)
     - 14,026
   * - standard cell area
     - 0.65 to 0.70 mm2
     - 1.785 mm2 after scan replacement

Flops per unit, counted from the flat netlist's register names:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``maa_fit``
     - 4,085
   * - ``maa_detector``
     - 3,246
   * - ``maa_regs``
     - 1,835
   * - ``maa_frontend``
     - 1,563
   * - ``maa_sync``
     - 1,432
   * - ``maa_mac``
     - 864
   * - ``maa_capture``
     - 550
   * - ``maa_result``
     - 154
   * - ``maa_sequencer``
     - 153
   * - ``maa_ahb``
     - 84
   * - ``maa_mbist``
     - 54
   * - synchronizers
     - 6

The floorplan follows the netlist, so the core became 3,649 x 1,822 um instead
of about 3,000 x 1,500 um, and the north strip holds all three macros.
The cell count per unit with logic is in the record of the final run.
