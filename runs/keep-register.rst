Keep-register: the last register of the RTL comparison
=======================================================

Sign-off's ``rtl`` check left one next state unproved on every layout since
run ``register-names``: ``u_detector.u_survivor_0.addr_q[6]``, the survivor
memory's address register.
This run is the third attempt at it, after keeping the registers' names
(run ``register-names``) and a ``[[retimed]]`` entry (refused by the check).

Cause
-----

The memory wrapper's flop ``addr_q[6]`` is in the netlist.
What has no partner is the register that feeds it, the detector's
``word_address[6]``: ``word_address`` has no reset and only ever loads 64
plus a five-bit symbol index, so its bit 6 is 1 once loaded and X before.
Yosys' ``opt_dff`` takes the X as 1 and replaces the flop by a constant.
The check takes the unpaired RTL register as a free input, so the wrapper's
next state cannot be proved.
In a four-line trial module, ``opt -keepdc`` did not keep the flop (five of
eight bits kept, as without it); a start value of 0 on the register for
``opt_dff``'s comparison did (six of eight: bit 7 stays a constant 0 either
way, and the check does not miss it).

Fix
---

``flow/synth.tcl`` gives ``u_detector.word_address`` that start value right
after flattening and drops it again before the flops are mapped, so the
netlist has a plain flop without a start value, as the RTL has.
The RTL is unchanged.

Results
-------

Synthesis and placement ran from a separate checkout of the change with
``make place`` (8 threads); ``signoff run signoff/maa.toml --only rtl`` (sign-off
1.6d, 2 cores) judged the placed database (``3_3_place_gp.odb``).

.. list-table::
   :header-rows: 1

   * - figure
     - before (run ``closure-eco-3``'s synthesis)
     - this run
   * - cells synthesized
     - 188,359
     - 188,385
   * - flops named in the netlist
     - 13,895
     - 13,896
   * - starting utilization in the fixed outline
     - 53.0%
     - 53.0% (``IFP-0104``)
   * - ``rtl`` items
     - 5 of 6 (registers: 1 next state unmatched)
     - 7 of 8: ports, 69 of 69 outputs, 13,813 of 14,040 next states proved
       and the rest in 64 random runs of 20,000 cycles without a difference,
       clocks, resets, 2,860 of 2,860 macro inputs; the eighth item fails
       only because nothing fails under the pending row ``maa:rtl:*`` any
       more (1,913 s)

A trial on the floorplan database (before placement) failed 13,444 next
states, so the check is judged on a placed database, as before.

On the flow's synthesis
-----------------------

The fix then became the flow's synthesis (commit 4adebcd), and the flow was
built again from it at 12 threads.
``signoff run --only rtl`` (2 cores) on that build's placed database
(``3_place.odb``, after detailed placement) gave the same result, 7 of 8
items in 1,232 s, the eighth again only the pending row, which has no miss
under it any more:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1232 s
           fail pending/*: nothing fails under the pending row maa:rtl:*: remove the row
           note: not a full proof: 227 of 44817 compare points rest on 20000 random cycles

The rows ``maa:rtl:*`` and ``maa_revb:rtl:*`` are therefore removed from
``signoff/pending``.

What is still open
------------------

The change rebuilds every stage from synthesis.
The routed layout, the closure ECO, the trim stage, revision B and a full
``make signoff`` on them are still to come; until then the routed databases
are those of the earlier synthesis, which keep the miss; the check on the
routed layout comes with the next full sign-off.
