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
The subordinate samples the address phase, stores ``haddr`` and ``hwrite`` in
``bus_addr`` and ``bus_write``, and drives ``hreadyout`` low.
In the next cycle it raises ``bus_req``.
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

A write is one cycle longer, because ``hwdata`` is stored in ``bus_wdata`` in
the first data-phase cycle, before ``bus_req`` rises.
With ``hclk`` at 50 MHz and ``core_clk`` at 104 MHz a read has about 7 wait
states and a write about 8.
The next address phase may come in the last cycle of a transfer as usual.
If the core has not yet dropped its acknowledge, that transfer simply waits.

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
   * - any transfer while the core-ready flag is low
     - ``maa_ahb``
     - ERROR, nothing crosses
   * - core-ready flag falls while the transfer waits for ``bus_ack``
     - ``maa_ahb``
     - ERROR
   * - address not in the map (unaligned, a gap, ``ISI`` term 5 to 7, ``PULSE0`` above 40, ``PULSE1`` above 24)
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
   * - ``bus_addr``, ``bus_write``
     - ``maa_ahb``
     - none
     - loaded in the address phase, before ``bus_req`` rises, and held until the acknowledge is seen
   * - ``bus_wdata``
     - ``maa_ahb``
     - none
     - loaded in the first data-phase cycle, before ``bus_req`` rises, and held until the acknowledge is seen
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
``core_clk`` periods, that is for ``hclk`` above 21 MHz.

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
The next transfer is accepted once the flag is high and waits in wait states
until the core drops its acknowledge after 16 quiet cycles, about 190 ns
after ``core_rst_n`` rises.
It then completes normally and is performed exactly once.

Bus reset alone
---------------

A bus reset returns the subordinate to idle with ``hreadyout`` high,
``hresp`` low, ``hrdata`` at 0 and ``bus_req`` low.
The core and measurement go on.
A master is reset with the bus, so a transfer in flight gets no response.
If the core had already taken the request, it performs it once and then drops
its acknowledge when it sees ``bus_req`` low.
Otherwise the request is never performed.
Either way nothing is repeated.
The acknowledge synchronizer on ``hclk`` resets to 1, so the subordinate waits
for the real acknowledge to be low before its first request and cannot take
a leftover acknowledge for a new one.

The subordinate leaves reset on the second rising ``hclk`` edge at which
``hresetn`` is high, because the bus reset passes its own two-stage
synchronizer.
The master must keep ``htrans`` IDLE on those two edges.
AMBA allows a master to start on the first of them, so an integrator must
make sure it does not (a transfer there would complete with OKAY without
being performed).
A transfer on the third edge gets ERROR, since the flag is still low, and
transfers from the fifth edge on complete normally.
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

A plain yosys mapping of each unit alone to the slow library, without clock
gates, gives 220 cells (95 flip-flops) for ``maa_ahb`` and 8,258 cells
(1,839 flip-flops) for ``maa_regs``.
The tables hold 1,704 bits, of which 723 reset to 1, and the kit's reset-only
flip-flop needs an inverter pair for each of those.
Most of the remaining logic is the per-bit write enable, which becomes a clock
gate per bank in the real flow, and the read multiplexer over 102 table
words.

The decode is registered because the word index fans out to the whole read
multiplexer and to every table enable.
Placed alone with OpenROAD and repaired for the kit's fanout limit of 8, with
ideal clocks and 300 ps uncertainty, ``maa_regs`` closes at the slow corner
with 0.56 ns of setup slack.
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
``hreadyout`` high in reset, no unknown output, and no transfer stuck for 200
cycles.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - reset value of all 116 addresses, write and pipelined readback of each
     - pass
   * - table writes with ``RUN`` or ``BUSY`` set, read-only, unmapped, unaligned and narrow transfers
     - ERROR, nothing changed
   * - 60 batches of 40 random transfers with ``BUSY`` changed between batches
     - pass
   * - six transfers during a long core reset
     - all ERROR
   * - core reset of 2 ns and 30 ns, during a write and a read, 119 offsets 2.7 ns apart, with the flag seen on time and one edge late
     - 952 cases per run, about 460 OKAY and 490 ERROR, no write after the reset, no write twice
   * - bus reset of 2 ns and 30 ns, during a write and a read, 119 offsets
     - 476 cases, caught write performed at most once, first read after the reset correct
   * - back-to-back transfers from the first cycle after each reset
     - one ERROR, then OKAY
   * - ``MISSED`` write
     - one ``missed_clear`` pulse
   * - test-mode bypass, clock gate with ``enable`` and with ``test_enable``
     - pass

Metastability is not simulated, except that the bench can hold the flag's
third flip-flop at its old value for one edge.
Removing the settling count, the reset value of ``bus_ack`` or of
``bus_error``, the raw core reset on the flag, or the table write rule makes
the bench fail.
Removing the reset value 1 of either synchronizer does not, because the
settling count already covers those cases at the simulated clock ratio.
The same bench also passed once on the yosys netlists of the two units with
the kit's cell models (zero delay, one phase).
There the forced flip-flop is a net and snaps back on release, so the late
flag is not reproduced.
The flow's own netlist has not been simulated here.
