Register names for the RTL comparison
=====================================

Sign-off's ``rtl`` check pairs the final netlist's flip-flops with the RTL's
registers by name.
In run ``first-pass`` it could not pair 480 flops and 572 registers, so the
cones of 2,526 next states, 2 outputs and 15 memory enables were left
unmatched and the check failed.
The RTL is unchanged (frozen at a556e99); only ``flow/synth.tcl`` changed.

Cause
-----

``points.txt`` of the check, run with ``signoff run --only rtl,equiv`` on a
placed database, showed two kinds of unpaired flops:

.. code-block:: text

   only in the final netlist: u_frontend.window[0][224]
   only in the RTL: u_frontend.window[7][0]
   only in the final netlist: _344739_

Yosys had widened the front end's 22-word sample window into a memory of
256-bit words, so its flops were named after the wide words
(``window[0][224]`` is word 7, bit 0) and some of them paired with the wrong
RTL bits.
The 41 flops without a name were registers that index a small array (such as
the detector's ``cancel_half``), which Yosys had merged into the array's read
port.

Fix
---

Synthesis now runs the coarse steps itself so that the memory pass gets
``-nowiden`` and ``-nordff``, splits multi-bit nets, and names each flop after
the register bit it drives (``rename -wire`` ahead of the flop mapping).
.. list-table::
   :header-rows: 1

   * - figure (``rtl`` check)
     - first-pass
     - placed database of this run
   * - netlist flops without an RTL partner
     - 480
     - 0
   * - RTL registers without a partner
     - 572
     - 84 (80 unread ``feedback`` entries, 3 ``u_sync.power`` bits, 1 ``word_address`` bit)
   * - items passed
     - 3 of 6
     - 5 of 6
   * - next states not matched
     - 2,526
     - 1 (``u_detector.u_survivor_0.addr_q[6]``)

The one difference left comes from the detector's ``word_address``, which
only loads 64 plus a five-bit symbol index and has no reset.
Synthesis ties its bit 6 to 1 and removes the flop, and the check takes the
unpaired RTL register as a free input, so ``addr_q[6]`` cannot be proved.
Listing ``word_address`` under ``[[retimed]]`` was tried and refused:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 2169 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_detector.u_survivor_0.addr_q[6])

so the entry was taken out again and the item stays in ``signoff/pending``.
A ``keep`` attribute on that flop did not stop Yosys from removing its
constant bits in a small trial; keeping such flops is the next attempt.

The synthesized netlist has 188,359 cells (188,144 before the change) and
13,896 flops, and the core's starting utilization in the fixed outline is
53.0% (``IFP-0104``).
