AHB-Lite subordinate and register crossing
==========================================

The registers and tables live on ``core_clk`` in ``maa_regs``, and the
AHB-Lite subordinate ``maa_ahb`` runs on ``hclk``.
Every register access, a read of ``ID`` included, crosses between the two on
one four-phase request/acknowledge handshake, and the subordinate holds the
transfer in wait states until the acknowledge comes back.
The register map itself is given in :doc:`interface`.
Apart from ``bist_start``, which has its own two-flop synchronizer into
``core_clk``, nothing else crosses between the clocks.

A normal transfer
-----------------

Take a read of ``STATUS``.
The subordinate samples the address phase, keeps ``haddr`` and ``hwrite``, and
drives ``hreadyout`` low.
In the next cycle it copies them into ``bus_addr`` and ``bus_write`` and raises
``bus_req``.
On ``core_clk`` the request passes a two-flop synchronizer.
``maa_regs`` stores the word address in the following cycle, decodes it into
registered selects in the next, and one cycle later loads ``bus_rdata`` and
``bus_error`` and raises ``bus_ack``.
The acknowledge passes a two-flop synchronizer on ``hclk``.
When the subordinate sees it high, it drops ``bus_req``, loads ``hrdata`` and
samples ``bus_error`` into a flip-flop.
One cycle later it ends the transfer with OKAY, or starts the two-cycle ERROR
response.
The core drops ``bus_ack`` once it sees the request low, and the subordinate
raises its next request only after it has seen the acknowledge low.

A write takes the same cycles.
The master holds ``hwdata`` through the wait states, so the subordinate loads
it into ``bus_wdata`` in the same cycle as ``bus_addr``.
With ``hclk`` at 50 MHz and ``core_clk`` at 104 MHz a read or a write has 6
or 7 wait states, depending on the clocks' phase.
The next address phase may come in the last cycle of a transfer as usual.
That transfer has 7 or 8 wait states, because it waits for the core to drop
its acknowledge.

Responses
---------

.. list-table::
   :header-rows: 1

   * - transfer
     - decided in
     - response
   * - ``htrans`` IDLE or BUSY with ``hsel`` and ``hready``
     - ``maa_ahb``
     - OKAY, no wait state
   * - ``hsize`` other than 2 (word)
     - ``maa_ahb``
     - ERROR, nothing crosses
   * - any transfer while the core-ready flag is low (after a bus reset, once the flag has settled)
     - ``maa_ahb``
     - ERROR, nothing crosses
   * - core-ready flag falls while the transfer waits for ``bus_ack``
     - ``maa_ahb``
     - ERROR
   * - address not in the map (unaligned, a gap, ``ISI`` term 5 to 7, ``PULSE0`` above 56, ``PULSE1`` above 24)
     - ``maa_regs``
     - ERROR
   * - write to ``ID``, ``STATUS``, ``BIST_MAP``, ``WINDOW`` or ``BURST_CYCLES``
     - ``maa_regs``
     - ERROR
   * - table write while ``CTRL.RUN`` or ``STATUS.BUSY`` is 1
     - ``maa_regs``
     - ERROR
   * - everything else
     - ``maa_regs``
     - OKAY

A transfer that ends with ERROR changes nothing, and ``hrdata`` is not
defined with it.
``maa_regs`` checks ``RUN`` and ``BUSY`` in the cycle in which it decodes the
write, and the write lands at the end of the next cycle, together with the
rise of ``bus_ack``.
A write to ``MISSED`` pulses ``missed_clear`` for one cycle, whatever the data.

Handshake signals
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - driven by
     - reset
     - rule
   * - ``bus_req``
     - ``maa_ahb``
     - 0 (bus reset)
     - raised only while ``bus_ack`` is seen low, dropped when it is seen high or when the transfer is abandoned
   * - ``bus_addr``, ``bus_write``, ``bus_wdata``
     - ``maa_ahb``
     - none
     - loaded with the rise of ``bus_req`` and held until the acknowledge is seen
   * - ``bus_ack``
     - ``maa_regs``
     - 1 (core reset)
     - raised with the response, dropped once ``bus_req`` is seen low (after a core reset, low for 16 cycles)
   * - ``bus_error``
     - ``maa_regs``
     - 1 (core reset)
     - loaded with ``bus_ack`` rising
   * - ``bus_rdata``
     - ``maa_regs``
     - none
     - loaded with ``bus_ack`` rising and held until the next request is decoded

The held signals need no synchronizer because their owner never changes them
while the other side may sample them.
The core takes the handshake word two core cycles after its synchronizer first
sees ``bus_req`` high, so the word has settled by then although it is loaded
on the same ``hclk`` edge as the request.
``bus_error`` is the exception, since a core reset sets it at any moment.
The subordinate therefore samples it into a flip-flop and uses it one cycle
later, which gives a metastable sample a full ``hclk`` period to settle.
The flag and both synchronizers are listed here for the crossing checks.

.. list-table::
   :header-rows: 1

   * - crossing
     - into
     - instance
     - reset value
   * - ``bus_req``
     - ``core_clk``
     - ``u_regs.u_request_sync`` (``maa_sync_2ff``)
     - 1
   * - ``bus_ack``
     - ``hclk``
     - ``u_ahb.u_ack_sync`` (``maa_sync_2ff``)
     - 1
   * - raw ``core_rst_n`` and ``hresetn``
     - ``hclk``
     - ``u_ahb.u_ready_release`` (``maa_reset_sync``), then ``u_ahb.u_ready_sync`` (``maa_sync_2ff``)
     - 0
   * - ``bus_error``
     - ``hclk``
     - one flip-flop before use
     - 1
   * - ``bus_addr``, ``bus_write``, ``bus_wdata``, ``bus_rdata``
     - either
     - none, held stable
     -
   * - release of raw ``hresetn``
     - ``hclk``
     - none, ``u_ahb`` state machine, ``hreadyout``, ``hresp``, ``hrdata``, ``bus_req`` and the sampled ``bus_error``
     - IDLE, 1, 0, 0, 0, 1

Core-ready flag
---------------

The subordinate keeps a flag that says whether the core is out of reset.
Its first two flip-flops (``u_ready_release``) are cleared asynchronously by
the raw ``core_rst_n`` and by ``hresetn``, and are released through their two
``hclk`` stages, so even a 2 ns core reset clears the flag.
The asynchronous clear can come at any time, so the flag passes two more
flip-flops (``u_ready_sync``), reset only by the synchronized bus reset, before
the state machine uses it.
In test mode only ``hresetn`` clears the flag, so that each reset pin reaches
only its own clock domain.

Because a bus reset clears the flag too, a low flag says nothing about the
core until the flag has had time to rise again after a bus reset.
A chain of three flip-flops (``flag_settle``), reset by the synchronized bus
reset and shifting in ones, marks that point as ``flag_valid``.
It is one stage longer than the flag's own path from the bus reset, because
``u_ready_release`` and the bus reset synchronizer may each take an edge that
hits the release of ``hresetn`` either way.
Until ``flag_valid`` is high the state machine neither answers ERROR for a low
flag nor raises a request.

The state machine sees the flag fall within three ``hclk`` edges of the reset
being asserted, or four if the first of the two later stages goes metastable
and settles to its old value.
It sees the flag rise on the fifth edge after the reset is released.

Core reset alone
----------------

A core reset returns every core register and table to its reset value.
The bus side goes on and answers every transfer with ERROR while the flag is
low.
For a transfer in flight we need the master never to get OKAY for a write
that did not happen, and no write to land after the reset.

``maa_regs`` comes out of reset with ``bus_ack`` and ``bus_error`` both high,
and its request synchronizer reads 1.
A request that was pending when the reset came is therefore never performed.
The subordinate sees either the flag fall or this acknowledge with its error
flag, and ends the transfer with ERROR.
The core drops ``bus_ack`` only after it has seen ``bus_req`` low for 16
cycles in a row.
This is what keeps a late request out.
The state machine may still raise ``bus_req`` on the third edge after the
reset is asserted (60 ns at 50 MHz), before it has seen either the flag or
the acknowledge.
The core synchronizer shows that request at most two core cycles (19 ns)
later, well inside the 16 quiet cycles (154 ns), so the core holds the
acknowledge and the request gets ERROR like any other pending one.
The argument holds while three ``hclk`` periods are shorter than 15
``core_clk`` periods, that is for ``hclk`` at 21 MHz or faster.

A write that the core performed before the reset is wiped by the reset.
Since a core reset returns every core register and table to its reset value,
a write caught by a core reset has no lasting effect whichever side of the
reset it landed on, and the master may see OKAY or ERROR for it.
The cases below hold for a 2 ns and for a 30 ns reset alike.

.. list-table::
   :header-rows: 1

   * - core reset comes
     - write
     - read
   * - before the core has taken the request
     - ERROR, never performed
     - ERROR
   * - after the core has answered, before the subordinate has seen ``bus_ack``
     - OKAY or ERROR, register at its reset value afterwards
     - OKAY with the value from before the reset, or ERROR
   * - after the response
     - OKAY, register at its reset value afterwards
     - OKAY

A transfer whose address phase falls in the first ``hclk`` cycle after
``core_rst_n`` rises gets ERROR, because the flag is low by the time the
request would be raised.
A transfer right behind it can meet the low flag as well, and the bench sees
one or two ERROR responses in a row.
The first transfer that finds the flag high waits in wait states until the
core drops its acknowledge after 16 quiet cycles, about 190 ns after
``core_rst_n`` rises.
It then completes normally and is performed exactly once.

Bus reset alone
---------------

A bus reset returns the subordinate to idle with ``hreadyout`` high,
``hresp`` low, ``hrdata`` at 0 and ``bus_req`` low, and clears the core-ready
flag.
The core and measurement go on.
A master is reset with the bus, so a transfer in flight gets no response.
If the core had already taken the request, it performs it once and then drops
its acknowledge when it sees ``bus_req`` low.
Otherwise the request is never performed.
Either way nothing is repeated.
The acknowledge synchronizer on ``hclk`` resets to 1, so the subordinate waits
for the real acknowledge to be low before its first request and cannot take
a leftover acknowledge for a new one.

A master may start a transfer on the first ``hclk`` edge after ``hresetn``
rises, and the subordinate takes it there.
The state machine and its outputs (``state``, ``hreadyout``, ``hresp``,
``hrdata``, ``bus_req`` and the sampled ``bus_error``) are therefore released
by ``hresetn`` itself and not through ``u_bus_reset_sync``.
The transfer then waits until ``flag_valid`` is high, and is performed with
OKAY if the flag shows the core up, or ends with ERROR if the core is in
reset.
For a read on the first edge after the release, with the core up, the edges
count as follows.

.. list-table::
   :header-rows: 1

   * - edge after the release
     - what happens
   * - 1
     - address phase taken, ``hreadyout`` low, first flops of ``u_bus_reset_sync`` and ``u_ready_release`` load 1
   * - 2
     - ``hrst_n`` and the first flag pair released
   * - 3
     - ``flag_settle[0]`` and the first flop of ``u_ready_sync`` load 1, ``u_ack_sync`` starts to follow ``bus_ack``
   * - 4
     - ``core_ready`` high
   * - 5
     - ``flag_valid`` high
   * - 6
     - ``bus_req`` raised with ``bus_addr``, ``bus_write`` and ``bus_wdata``

From edge 6 on the transfer runs as in the normal case, so the first transfer
after a bus reset has four more wait states than usual.
Transfers whose address phase comes later wait less, and from edge 5 on none
waits for the flag.

The flip-flops released by ``hresetn`` itself cannot go metastable at the
release.
If ``hresetn`` rises inside the recovery or removal window of an edge, that
edge still finds the master in reset, because AHB-Lite resets the master with
the same ``hresetn`` and requires ``htrans`` to be IDLE during reset.
With ``htrans`` IDLE and the state machine in IDLE, each of these flops is
loaded with its own reset value, so it holds the same value whether the edge
counts as inside the reset or not.
The master can start a transfer on the following edge at the earliest, one
full ``hclk`` period after the release.
Note that this needs the master and the block to share ``hresetn``, as the
protocol intends.
The flag, ``flag_settle`` and the acknowledge synchronizer are still released
through two-flop synchronizers, because their inputs can differ from their
reset values at the release.

The handshake word is loaded only when ``bus_req`` rises, never in the address
phase.
This is because a request cut off by a bus reset may already have been seen by
the core's synchronizer, and the core then takes the word up to two core
cycles (19.2 ns) after ``bus_req`` fell.
A transfer taken on the first edge after a 2 ns bus reset would otherwise
change the word inside that window, and the cut-off request could be performed
at the new address.
Waiting for ``flag_valid`` also puts the first request at least 80 ns after
the release.
By then the core has answered any cut-off request (its acknowledge rises at
most four core cycles, 38.5 ns, after ``bus_req`` fell) and the acknowledge
synchronizer has seen that answer.

The cases below were checked for a 2 ns and a 30 ns bus reset.

.. list-table::
   :header-rows: 1

   * - bus reset comes
     - write
     - read
   * - before ``bus_req`` rises
     - not performed, no response
     - not performed, no response
   * - while ``bus_req`` is high
     - performed once or not at all, no response
     - no response, no effect
   * - after the response
     - performed once
     - no effect
   * - before a transfer on the first edge after the release, core up
     - performed once, OKAY
     - OKAY with the current value
   * - before a transfer on the first edge after the release, core in reset
     - ERROR, not performed
     - ERROR

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - ``MISSED`` write and an ignored strobe in the same cycle
     - the count restarts at 1 (the sequencer applies the clear, then counts the strobe)
   * - ``CARRIER_CFG`` write landing in the cycle of an accepted strobe
     - the strobe loads the value from before the write, and the new value applies from the next accepted strobe
   * - ``CTRL`` write landing in the cycle of a strobe
     - the strobe sees ``RUN`` from before the write
   * - ``CTRL.RUN`` cleared during a slot
     - the slot completes and the next strobe is ignored
   * - table write and an accepted strobe
     - cannot meet, because a strobe is accepted only while ``RUN`` is 1 and a table write needs ``RUN`` at 0, and both go through this one handshake in order
   * - ``STATUS``, ``MISSED``, ``WINDOW`` or ``BURST_CYCLES`` read while the value changes
     - the value of the cycle in which ``maa_regs`` decodes the read
   * - table write after clearing ``RUN``
     - ERROR until ``STATUS.BUSY`` is 0, so software polls ``BUSY`` first

``WINDOW`` is loaded from ``window_ok`` in the cycle of ``accept`` and holds
until the next accepted strobe.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``maa_sync_2ff``
     - two flip-flops with asynchronous reset to ``RESET_VALUE`` (default 0)
   * - ``maa_reset_sync``
     - two flip-flops, asserted asynchronously and released on the second edge, bypassed in test mode
   * - ``maa_clock_gate``
     - ``sg13g2_slgcp_1``, with ``enable`` on ``GATE`` and ``test_enable`` on ``SCE``

Size and timing
---------------

In the flow's synthesis with every unit kept, ``maa_ahb`` takes 177 cells
(110 flip-flops) and ``maa_regs`` 5,960 cells (1,839 flip-flops), ABC buffers
left out.
The address phase register (13 flip-flops) and the flag settling chain (3)
are what a transfer on the first edge after a bus reset costs.

Most of ``maa_regs`` is its tables, and we cannot bring it near the 1,900
cells of the plan while the tables stay as specified.
They hold 1,968 bits (``TSC`` 208, ``FILTER`` 128, ``ISI`` 320, ``PULSE0``
912 and ``PULSE1`` 400), and these must be flip-flops, because the front end,
sync, detector and fit read their tables in parallel and the ten macros are
all in use.
Each table word has its own clock gate, so a write costs no multiplexer in
front of the flip-flops.
The read multiplexer over the 123 table words is the largest block of logic.
Each word is gated by the product of two one-of-eight decodes of the index,
and the gated words are ORed, which the flow's ABC script maps at about 1.7
cells per table bit (about 2,900 cells).
The kit's reset-only flip-flop also needs an inverter behind most of the 920
table bits that reset to 1.

.. list-table:: ``maa_regs`` in the flow's synthesis
   :header-rows: 1

   * - version
     - cells
     - flip-flops
   * - index multiplexer per table, ISI index computed as 5m + k
     - 6,564
     - 1,839
   * - decoded AND-OR read, ISI addressed as m and k
     - 5,960
     - 1,839

The decode is registered because the word index fans out to the whole read
multiplexer and to every table enable.
Placed alone with OpenROAD and repaired for the kit's fanout limit of 8, with
ideal clocks and 300 ps uncertainty, ``maa_regs`` closed at the slow corner
with 0.56 ns of setup slack, measured before its table writes were rewritten
as fixed slices and before the read multiplexer took its present form.
The worst path runs from the registered index through the table write enable.
These figures are estimates until the flow's own synthesis and placement.

Verification
------------

``tb/unit/run_bus.sh`` runs ``tb/unit/maa_bus_tb.sv`` under Icarus with
``maa_ahb``, ``maa_regs``, both reset synchronizers and the clock gate.
It runs the bench four times, with ``core_clk`` started 0.7, 3.3, 6.1 and
8.9 ns after ``hclk``, and every run must pass.
The bench drives a pipelined AHB-Lite master, keeps its own model of the
register map, and checks every response, every read value and every table
output.
A protocol monitor checks the two-cycle ERROR, zero-wait IDLE and BUSY,
``hreadyout`` high while ``hresetn`` is low, no unknown output, and no
transfer stuck for 200 cycles.
The figures below are those of each of the four runs.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - reset value of all 132 addresses, write and pipelined readback of each
     - pass
   * - table writes with ``RUN`` or ``BUSY`` set, read-only, unmapped, unaligned and narrow transfers
     - ERROR, nothing changed
   * - 60 batches of 40 random transfers with ``BUSY`` changed between batches
     - pass
   * - six transfers during a long core reset
     - all ERROR
   * - core reset of 2 ns and 30 ns, during a write and a read, 119 offsets 2.7 ns apart, with the flag seen on time and one edge late
     - 952 cases, about 490 OKAY and 460 ERROR, no write after the reset, no write twice
   * - back-to-back writes from the first cycle after a core reset
     - one ERROR (2 ns) or two (30 ns), then OKAY, each OKAY stored once
   * - bus reset of 2 ns and 30 ns, during a write and a read, 119 offsets, then from the first edge after the release a write to another register or a read, and reads of both
     - 952 cases, every transfer after the reset OKAY, caught write performed at most once, no store to a third address
   * - three back-to-back reads or writes from the first, second or third edge after a bus reset of 2 ns and 30 ns, released 0.5, 9.7 and 19.5 ns after an edge
     - 36 cases, all OKAY and performed
   * - the same from the first edge with the core held in reset
     - 12 cases, all ERROR, nothing stored
   * - ``MISSED`` write
     - one ``missed_clear`` pulse
   * - test-mode bypass, clock gate with ``enable`` and with ``test_enable``
     - pass

Metastability is not simulated, except that the bench can hold the flag's
third flip-flop at its old value for one edge.
An edge that hits the release of ``hresetn`` is seen at two offsets of the bus
reset sweep, where ``hresetn`` rises exactly on an ``hclk`` edge.
There the simulator releases ``u_bus_reset_sync`` one delta cycle before
``u_ready_release``, which sits behind the gate that adds the core reset.
The bench fails on each of these faults:

* the state machine released through ``u_bus_reset_sync`` (the transfers of
  the first two edges are lost with OKAY),
* the handshake word loaded in the address phase (11 failures, at 62 to 65 ns
  offsets of a 2 ns bus reset, where the cut-off write lands at the new
  address),
* ERROR for a low flag without waiting for ``flag_valid``,
* a ``flag_settle`` of one stage, or of two (24 failures at the two offsets
  above),
* the settling count, the reset value of ``bus_ack`` or of ``bus_error``, the
  raw core reset on the flag, or the table write rule removed.

It does not fail with requests raised before ``flag_valid``, because
``core_ready`` alone already keeps the first request clear of the core's
38.5 ns bound at this clock ratio.
Removing the reset value 1 of either synchronizer is not caught either,
because the settling count already covers those cases at this ratio.
The bench also passed on yosys netlists of the two units with the kit's
cell models (zero delay, ``core_clk`` phases 3.3 and 8.9 ns).
There the forced flip-flop is a net and snaps back on release, so the late
flag is not reproduced.
The flow's own netlist has not been simulated here.
