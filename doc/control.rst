Capture, schedule, records and memory BIST
==========================================

Four small units run the block around the measurement datapath.
``maa_capture`` writes the samples into the four carrier rings and serves
each carrier's burst window to the front end.
``maa_sequencer`` accepts the slot strobe and walks the four carriers through
the stages.
``maa_result`` frames the records and sends them out of the east edge.
``maa_mbist`` tests the ten macros, each of which sits behind one of the
``maa_sram_*`` wrappers described at the end of this page.
Everything here runs on ``core_clk`` with the synchronized core reset.
The ports, registers and record formats are given in :doc:`interface`, and
the stage handshake in :doc:`units`.

Cycle numbers below count ``core_clk`` edges.
"Cycle t" is the clock period in which a registered signal holds its value,
so a signal set at the edge that ends cycle t is seen in cycle t + 1.

Capture
-------

Every timed ``dc_*`` pin has a register beside it.
A sample on the pins in cycle p is in those registers in cycle p + 1, and in
that cycle it is written to the ring of its carrier (``u_ring_0`` to
``u_ring_3``, port A) at the ring's write address.
A sample is taken in every cycle with ``dc_valid`` high, and the carrier tag
alone picks the ring.

Each ring keeps the counters below.

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - reset
     - meaning
   * - write address
     - 10
     - 0
     - address of the next sample, incremented by every write and wrapping at 1,024, held at 0 while ``mem_hold`` is high
   * - full flag
     - 1
     - 0
     - set by the 665th write since the last core reset or BIST, cleared while ``mem_hold`` is high
   * - snapshot
     - 10
     - 0
     - write address in the cycle of the last ``accept``
   * - words after
     - 5
     - 0
     - samples written since the snapshot, saturating at 23, output as ``after_snapshot[5c +: 5]``
   * - window flag
     - 1
     - 0
     - the ring held 665 samples or more at the last strobe, output as ``window_ok[c]``

Because the write address starts from 0 after a reset and after the BIST
hold, it also counts the samples written until the window is full.
The 665th write is the one made while the address is 664, and it sets the
full flag, so we need no separate fill counter.

The registered ``dc_slot`` is passed to the sequencer as ``slot_pulse``.
In that cycle every ring's window flag is set from its full flag, the sample
of the same cycle included.
The sequencer answers with ``accept`` one cycle later, and in the accept
cycle every ring's snapshot is taken from its write address.
The sample that was on the pins together with ``dc_slot`` is therefore the
last word before the snapshot, as :doc:`interface` requires.
A sample written in the accept cycle itself is the first word after it, so
"words after" restarts at 1 in that case and at 0 otherwise.

Take a strobe on the pins in cycle 1,000 together with a sample of carrier 2.
``slot_pulse`` is high in cycle 1,001, when that sample is written, and
``accept`` in cycle 1,002.
The snapshot of ring 2 then points just past the sample, so window word 664
of carrier 2 is the sample that came with the strobe.

Every strobe refreshes the window flags, but only the accepted one takes the
snapshot.
``maa_regs`` (``WINDOW``) and the sequencer both latch ``window_ok`` in the
accept cycle, so a strobe ignored later in the slot changes nothing that is
used.

Read port
~~~~~~~~~

The front end asks for word j (0 to 687) of carrier c's window with
``rd_en``, ``rd_carrier`` and ``rd_index`` in cycle t.
The ring address is (snapshot - 665 + j) mod 1,024.
It is computed in cycle t and goes to port B of that ring's wrapper, so the
word is in the wrapper's read register in cycle t + 3.
The capture unit delays the ring select by three registers and drives
``rd_data`` as an AND-OR of the four wrapper read registers, with
``rd_valid`` high in cycle t + 3.
``rd_data`` is 0 in every cycle without ``rd_valid``.
The front end may ask for one word in every cycle.

A word after the snapshot may be requested only once ``after_snapshot``
covers it.
The write of a sample in cycle t reaches the macro at the end of cycle t + 1,
and "words after" counts it from cycle t + 1 on, so the earliest read reaches
the macro at the end of cycle t + 2.
The two ports of a ring therefore never meet on one address in one edge.

The window must be read before the ring laps it.
The 360th sample after the snapshot overwrites window word 0, because
1,024 - 665 = 359 words lie between the end of the window and its start.
At the nominal rate of one sample every 96 cycles that is 34,560 cycles
after the strobe, and carrier 3's front end has read its window well before
its record is due at 30,000 cycles.

Slot schedule
-------------

A strobe is accepted when ``slot_pulse`` and ``run`` are high and
``bist_running`` and ``busy`` are low in one cycle, and ``busy`` was also low
in the cycle before.
The last condition makes a strobe on the pins in the same cycle as the last
record word count as a strobe during the slot, so it is ignored, and a strobe
one cycle later is accepted.
``accept`` and ``busy`` are then set together, one cycle after
``slot_pulse`` and two cycles after ``dc_slot`` on the pins.
Every other strobe increments ``missed_slots``, which saturates at 65,535.
``missed_clear`` clears it, and when the clear and an ignored strobe meet in
one cycle the count becomes 1.

In the accept cycle the sequencer copies ``carrier_enable``,
``carrier_modulation``, ``carrier_tsc`` and ``window_ok`` into its active set,
which stays fixed until the next accepted strobe.
A ``CARRIER_CFG`` write that lands at the end of the accept cycle is not
taken.

Two threads then walk the carriers in order 0 to 3.
The front-end thread gives each carrier its front end, or decides at once
that it has none, and hands the carrier to the measurement thread through a
one-entry register together with its status so far.
The measurement thread takes the carriers from that register in order and
runs sync, detector, fit and record.
Every ``start`` pulse comes from a register, one cycle after the condition
that caused it, and every stage answers with its ``done`` pulse as described
in :doc:`units`.

.. list-table:: front-end thread
   :header-rows: 1

   * - state
     - condition
     - action
     - next state
   * - idle
     - ``accept``
     -
     - turn, carrier 0
   * - turn
     - carrier disabled, hand-over register empty
     - hands over ``DISABLED``
     - turn, next carrier (idle after carrier 3)
   * -
     - carrier without window, hand-over register empty
     - hands over ``NO_WINDOW``
     - turn, next carrier
   * -
     - hand-over register empty and datapath free
     - pulses ``frontend_start``
     - run
   * - run
     - ``frontend_done``
     - hands over the carrier for measurement
     - turn, next carrier
   * -
     - ``frontend_waiting`` 3,000 or more cycles after the accept
     - pulses ``frontend_abort``, hands over ``TIMEOUT``
     - turn, next carrier

The datapath counts as free while the measurement thread waits for a
carrier, while it sends a record, and while the fit runs after its
``mac_done``.
The front end of carrier k + 1 therefore starts two cycles after carrier k's
``fit_mac_done`` and runs beside carrier k's solve and record, in the other
burst buffer.

.. list-table:: measurement thread
   :header-rows: 1

   * - state
     - condition
     - action
     - next state
   * - idle
     - ``accept``
     -
     - wait, carrier 0
   * - wait
     - carrier handed over for measurement
     - ``sync_start``
     - sync
   * -
     - carrier handed over with another status
     - ``record_start`` with that status
     - record
   * - sync
     - ``sync_done`` with ``sync_ok``
     - ``detect_start``
     - detector
   * -
     - ``sync_done`` without ``sync_ok``
     - ``record_start`` with ``NO_SYNC``
     - record
   * - detector
     - ``detect_done``
     - ``fit_start``
     - fit
   * - fit
     - ``fit_done``
     - ``record_start`` with ``OK``
     - record
   * - record
     - ``record_done`` of carriers 0 to 2
     - next carrier
     - wait
   * -
     - ``record_done`` of carrier 3
     - clears ``busy``
     - idle

Sync of carrier k + 1 thus starts only after carrier k's record has left.
``busy`` is high from the accept cycle to the cycle of carrier 3's last
record word, and low from the next cycle.

Stage signals
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``mac_owner``
     - 0 while the front end runs, otherwise 1 in sync, 2 in the detector, 3 in the fit, 7 at any other time
   * - ``stage_carrier``, ``stage_modulation``, ``stage_tsc``
     - the carrier of the measurement thread and its active configuration, which move on to the next carrier in the cycle after ``record_done``
   * - ``measure_buffer``
     - bit 0 of ``stage_carrier``
   * - ``frontend_carrier``, ``frontend_modulation``
     - the carrier in the front-end thread
   * - ``frontend_buffer``
     - bit 0 of ``frontend_carrier``

``mac_owner`` is a register and changes in the cycle of the ``start`` pulse
of the stage that takes over.
It leaves a stage in the cycle after its ``done``, and leaves an aborted
front end in the cycle of ``frontend_abort``.

Burst cycles
~~~~~~~~~~~~

``burst_cycles[13k +: 13]`` counts the cycles from carrier k's
``frontend_start`` to its last record word, both included.
A carrier without a front end is counted from the cycle in which its
``frontend_start`` would have been pulsed.
All four counters clear at ``accept``, count while their carrier is in
flight, saturate at 8,191 and then hold until the next accepted strobe.
They are read as ``BURST_CYCLES[k]``.

Sample timeout
~~~~~~~~~~~~~~

Carrier 0's front end normally waits for the 21 samples after the snapshot
that it reads, which arrive by 21 x 96 = 2,016 cycles after the strobe at the
nominal rate.
The sequencer counts cycles from the accept.
In the cycle before the 3,000th it marks every carrier whose
``after_snapshot`` count is still below 21 as late.
A late carrier gets ``TIMEOUT`` at its turn without starting its front end,
even if its samples come in meanwhile.
A front end that is running and reports ``frontend_waiting`` in any cycle
from the 3,000th on is stopped by ``frontend_abort`` in the next cycle, and
its carrier is handed over with ``TIMEOUT``.
The next front end may start at once, because the measurement thread then
sends only a short record.

Records
-------

``maa_result`` starts a record on ``record_start`` in cycle s and sends the
header in cycle s + 1, followed by the summary and trace words in the
following cycles without a gap.
It pulses ``done`` in the cycle of the last word, so the record of carrier k
with status ``OK`` occupies cycles s + 1 to s + 157.
``res_valid``, ``res_data`` and ``done`` come from registers that are reset
to 0.
``res_data`` keeps the last word between records.

.. list-table::
   :header-rows: 1

   * - status
     - words
     - ``done`` in cycle
   * - ``OK``
     - header, summary 0 to 7 from ``summary[30i +: 30]``, 148 trace words from the FIFO
     - s + 157
   * - ``NO_WINDOW``, ``TIMEOUT``, ``NO_SYNC``
     - header, 8 summary words of zero data
     - s + 9
   * - ``DISABLED``
     - header
     - s + 1

The fit writes exactly 148 trace words, in burst order, between its
``start`` and its ``done``, with ``trace_we`` and ``trace_data``.
They go into the trace FIFO (``u_trace``) with the trace type 01 already in
bits 31:30, so that the stored word is the record word.
The FIFO has a write and a read address of 8 bits, both reset to 0.
During an ``OK`` record the read of trace word i is issued in cycle
s + 6 + i, four cycles before it leaves, three for the wrapper and one for
the output register.
The 256-word FIFO holds one burst's trace, and since sync of the next
carrier waits for the record, the fit never writes while a record drains.

Memory BIST
-----------

``maa_mbist`` runs one March C- pass over all ten macros at once.
It takes a rising edge of the synchronized ``bist_start`` (high in this
cycle, low in the one before) when ``run``, ``busy`` and ``running`` are all
0, and ignores every other edge.
A ``bist_start`` already high when the core reset ends counts as a rising
edge.

.. list-table:: BIST phases
   :header-rows: 1

   * - phase
     - cycles
     - ``mem_hold``
     - ``bist_en``
     - action
   * - hold
     - 2
     - 1
     - 0
     - functional enables held off
   * - enable
     - 2
     - 1
     - 1
     - macros switch to their BIST ports
   * - march
     - 10,240
     - 1
     - 1
     - one operation per cycle
   * - drain
     - 5
     - 1
     - 1
     - the last compares come back
   * - disable
     - 3
     - 1
     - 0
     - macros switch back
   * - done
     -
     - 0
     - 0
     - ``done`` = 1, ``fail`` = OR of ``fail_map``

``running`` and ``mem_hold`` are high for the 10,252 cycles from the cycle
after the accepted edge, which is 98.6 us.
``done``, ``fail`` and ``fail_map`` are cleared by the accepted edge, and
``done`` then stays high from the end of the pass until the next accepted
edge or core reset.
``bist_done`` and ``bist_fail`` leave the block straight from these
registers.
The datasheet forbids any access one cycle before and after ``BIST_EN``
changes.
Because ``bist_en`` reaches the macro through the wrapper's register one
cycle late, the macro pin rises in the second enable cycle and falls in the
second disable cycle, which leaves two quiet cycles on either side.

The march elements use an address counter from 0 to 1,023 and a solid
background.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - order
     - operations per address
     - cycles
   * - 0
     - up
     - write 0
     - 1,024
   * - 1
     - up
     - read 0, write 1
     - 2,048
   * - 2
     - up
     - read 1, write 0
     - 2,048
   * - 3
     - down
     - read 0, write 1
     - 2,048
   * - 4
     - down
     - read 1, write 0
     - 2,048
   * - 5
     - up
     - read 0
     - 1,024

All macros see the same operation stream, and a macro takes part only while
the address is below its depth (1,024 for the rings, 512 for the burst and
reference macros, 256 for the survivor and trace macros).
A read drives ``bist_pattern`` with the expected value and ``bist_compare``
high, and a write drives the value to write.
The wrapper reports a mismatch four cycles after the read, and every
mismatch in the march and drain phases sets the macro's bit in ``fail_map``.
``fail_map`` bit m follows the bundle order of :doc:`units`: rings 0 to 3,
burst 0 and 1, reference, survivor 0 and 1, trace.

While ``mem_hold`` is high, every functional request to a macro is dropped,
samples included, and capture holds every write address at 0 and clears the
full flags.
After a pass each carrier therefore needs 665 new samples before its window
is valid again, and the first strobe after BIST reports ``NO_WINDOW``.
A strobe during BIST is ignored and counted in ``MISSED``.

Memory wrappers
---------------

A wrapper registers the functional request, the BIST bundle and the read
data.
A request in cycle t is in the wrapper's registers in cycle t + 1, the macro
takes it at the end of cycle t + 1, and read data are in the wrapper's read
register from cycle t + 3 until the next read returns.
The address and write data registers load only with a request, and the read
register loads only when the macro has just read, so ``rdata`` holds its
value between reads.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - ports
   * - ``maa_sram_2p_1024x32``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - ``wreq``, ``waddr``, ``wdata`` on port A, ``rreq``, ``raddr``, ``rdata`` on port B
   * - ``maa_sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - as above
   * - ``maa_sram_1p_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``req``, ``we``, ``addr``, ``wdata``, ``rdata``
   * - ``maa_sram_1p_256x48``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - as above

The memory enables are gated after the wrapper's registers with ``scan_en``
and, for the functional ports, with ``mem_hold``.
Gating after the registers matters because those registers are on the scan
chains, so shift would otherwise write random words.
A request is dropped when ``scan_en`` or ``mem_hold`` is high in cycle
t + 1.
On a two-port macro a BIST write goes to port A and a BIST read to port B,
the same as the functional ports.
Every clock pin of the macro, functional and BIST, is on ``clk``.

The wrapper carries ``bist_compare`` and ``bist_pattern`` of a read along
with it.
The read given in cycle t is compared in cycle t + 3, when its data are in
the read register, and ``bist_mismatch`` is high in cycle t + 4 if any bit
differs from the pattern.
The engine can therefore read and write on alternate cycles with a
different pattern each.

Core reset
----------

A core reset clears every counter and register on this page except the
wrapper registers, which have no reset.
The rings count as empty, so the first strobe afterwards reports
``NO_WINDOW`` on every carrier.
A record being sent stops at once, and a receiver finds the next record by
its header.
A reset during BIST stops the pass at once, with ``done`` and ``fail`` at 0.
The last BIST operation can then reach a macro in the cycle right before its
``BIST_EN`` falls, which the datasheet does not allow.
We accept this, because after a reset every memory is written again before
it is read.

Size and timing
---------------

The cell counts below come from the flow's synthesis with every unit and
every memory wrapper kept as a module, ABC buffers left out.
The slacks were taken earlier with OpenSTA at 9.615 ns and 300 ps of
uncertainty, on each unit synthesized alone without clock gates, whose
load-enable multiplexers make it slightly slower.
They are estimates until the block's own placement.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - planned
     - worst setup slack
     - worst path
   * - ``maa_capture`` with its four ring wrappers
     - 1,476
     - 584
     - 1,300
     - 1.55 ns
     - ring read data into the wrapper's read register
   * - ``maa_sequencer``
     - 762
     - 158
     - 500
     - 6.0 ns
     - carrier configuration select into the stage registers
   * - ``maa_result`` with the trace wrapper
     - 791
     - 163
     - 500
     - 3.6 ns
     - FIFO read data into the wrapper's read register
   * - ``maa_mbist``
     - 293
     - 54
     - 1,000
     - 6.2 ns
     - address end and element decode
   * - ``maa_sram_2p_1024x32``
     - 188
     - 107
     -
     - 1.55 ns
     - read data, 7.41 ns from the macro clock
   * - ``maa_sram_1p_512x64``
     - 299
     - 159
     -
     - 2.5 ns
     - read data
   * - ``maa_sram_1p_256x48``
     - 231
     - 125
     -
     - 3.7 ns
     - read data
   * - ``maa_sram_2p_256x32``
     - 182
     - 101
     -
     - 3.7 ns
     - read data

Capture's own logic is 724 cells.
It needs no fill counter, because the write address already counts the
samples until the window is full, and it keeps the raw snapshot, so that one
subtraction in the read address serves all four rings.
With a fill counter and the window start subtracted at the snapshot it was
934 cells.
What remains is mostly the ring write addresses, snapshots and "words after"
counters (156 flip-flops) and the AND-OR of the four 32-bit ring outputs.
In the sequencer, the four saturating 13-bit burst cycle counters take 266
cells, and the rest of the unit is about 495.
Keeping one start time per carrier parity and subtracting at the record's
end came out 27 cells larger, so the counters stay.
The result unit selects its summary word through fixed slices and a decoded
select, which the flow maps to 609 cells against 699 for a variable
part-select, and that select over 240 summary bits is most of what is left.

The ten wrappers together come to 2,293 cells, most of them the
address, write data and read data registers that the macro timing asks for,
against 300 planned for all wrappers.
The read data registers must be placed beside their macro, because the
1,024 x 32 ring leaves only 1.55 ns for the wire from its pins.

Unit benches
------------

``tb/unit/run_control.sh`` builds three unit benches with Verilator and
Icarus and runs each of them on both.
Every bench also checks in every cycle after reset that no control output
of its units is unknown, which only the four-state Icarus run can see.
Each bench is run once more with a deliberately wrong expectation or a
broken hold, and must fail then, and the capture bench is run on Icarus
with an unknown forced onto ``window_ok`` for two cycles.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
     - broken run
   * - ``maa_mbist_tb``
     - a clean pass over the ten wrappers takes 10,252 cycles with no fail, a stuck-at-1 bit in survivor 0 and a stuck-at-0 bit in ring 2 give ``fail_map`` 0010000100, starts are refused while ``run`` or ``busy`` is 1, a reset mid-pass stops it, and no macro is accessed within two cycles of a ``BIST_EN`` change while the functional ports are kept busy
     - ``mem_hold`` cut off from the wrappers
   * - ``maa_capture_tb``
     - window flags before and after a ring lap, a strobe together with a sample, every word of the windows read back at three cycles while samples keep arriving, an ignored strobe, window flags after BIST hold and after reset
     - expected window shifted by one word
   * - ``maa_sequencer_tb``
     - with stand-in stages: four ``OK`` records, ``DISABLED``, ``NO_WINDOW`` and ``NO_SYNC``, a ``TIMEOUT`` abort, the datapath owner in every stage, stage inputs stable, no gap inside a record, ``busy`` and ``BURST_CYCLES``, strobes while busy, stopped or in BIST, a strobe with the last record word and one a cycle later, ``MISSED`` clear meeting a strobe, and a reset during a record
     - one trace word expected with a flipped bit

With stand-in stages of 860 (front end), 500 (sync), 836 (detector) and
2,600 (fit, ``mac_done`` at 2,000) cycles, the last words of carriers 0 to
3 leave 4,968, 9,178, 13,388 and 17,598 cycles after the accept.
These figures test the schedule only.
The real stage times and the deadline slack come from the top-level
testbench's workload run.
