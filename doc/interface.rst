Foligno-MAA interface
=====================

This page specifies what is seen at the ports of ``maa`` and in its registers,
fully enough to verify the block from outside.
All ports are active high except the two resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     -
     - west
     - core clock, 104 MHz (9.615 ns)
   * - ``core_rst_n``
     - in
     -
     - west
     - core reset, asserted asynchronously, released through two ``core_clk`` flip-flops, so ``dc_valid`` and ``dc_slot`` are ignored on the first two ``core_clk`` edges after it rises and taken from the third
   * - ``dc_valid``
     - in
     - ``core_clk``
     - west
     - ``dc_data`` and ``dc_carrier`` hold a sample this cycle
   * - ``dc_carrier[1:0]``
     - in
     - ``core_clk``
     - west
     - carrier of the sample
   * - ``dc_data[31:0]``
     - in
     - ``core_clk``
     - west
     - sample, I in bits 31:16 and Q in bits 15:0, two's complement
   * - ``dc_slot``
     - in
     - ``core_clk``
     - west
     - one-cycle slot strobe
   * - ``res_valid``
     - out
     - ``core_clk``
     - east
     - ``res_data`` holds a record word this cycle; there is no backpressure
   * - ``res_data[31:0]``
     - out
     - ``core_clk``
     - east
     - record word
   * - ``hclk``
     - in
     -
     - north
     - AHB-Lite clock, 21 to 50 MHz, asynchronous to ``core_clk`` (the lower limit comes from the core reset, see :doc:`bus`)
   * - ``hresetn``
     - in
     -
     - north
     - AHB-Lite reset, asserted asynchronously, a transfer may start on the first ``hclk`` edge after it rises
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - north
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - north
     - AHB-Lite subordinate outputs
   * - ``test_mode``
     - in
     - static
     - south
     - 1 in scan modes; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``scan_clk``
     - south
     - scan shift enable; holds every memory enable off
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - south
     - eight scan chains
   * - ``bist_start``
     - in
     - asynchronous
     - south
     - a rising edge starts memory BIST if the block is idle
   * - ``bist_done``, ``bist_fail``
     - out
     - ``core_clk``
     - south
     - memory BIST finished, and whether any memory failed

Every timed input is registered next to its pin, and every timed output comes
straight from a register.

Samples and slot strobe
-----------------------

A sample is taken in every cycle with ``dc_valid`` high, whatever the carrier
tag, and written to that carrier's ring.
The four carriers are slot-aligned and nominally deliver one sample every
96 cycles each (4 samples per symbol).
``dc_slot`` marks the end of the slot being measured.
A sample that arrives in the same cycle as ``dc_slot`` belongs to the slot
before the strobe.

A strobe is *accepted* when ``CTRL.RUN`` is 1, memory BIST is not running, and
the four records of the previous accepted strobe have all left.
Otherwise it is *ignored* and counted in ``MISSED``.
Only an accepted strobe takes the ring pointer snapshot and loads the carrier
configuration (``CARRIER_CFG``) into the active set.

For carrier k the measurement window holds 688 samples: the 665 samples
written before the snapshot and the 23 samples written after it.
The window is checked at the accepted strobe: if fewer than 665 samples had
been written to that ring since the last core reset or memory BIST, the
carrier's record carries status ``NO_WINDOW``.
The front end reads the first 686 words of the window, so it needs 21 of the
samples written after the snapshot.
The block gives them 3,000 cycles from the accept, which comes two cycles
after ``dc_slot`` on the pins.
The 21st of them always counts if it is on the pins no later than 2,999
cycles after ``dc_slot`` (accept + 2,997), whether the carrier is still
waiting for its turn or its front end is already running.
If it comes later, a carrier whose front end has not started by the 3,000th
cycle after the accept gets status ``TIMEOUT`` at its turn, even if the sample
has come by then.
A carrier whose front end has started by then is still measured, unless the
front end has to wait for a sample in the 3,000th cycle after the accept or
later, in which case it is stopped and the carrier gets ``TIMEOUT``.
Either way the block then goes on to the next carrier.

Records
-------

After an accepted strobe the block sends one record per carrier, carrier 0
first, on ``res_valid`` and ``res_data``, one word per cycle with no gap
inside a record.
Carrier k's last word leaves at most (k + 1) x 7,500 cycles after the
cycle in which the strobe was accepted.

Bits 31:30 of every word give its type, so that a receiver can find the start
of any record without knowing the previous one.

.. list-table:: word types
   :header-rows: 1

   * - bits 31:30
     - type
   * - ``11``
     - header
   * - ``10``
     - summary word
   * - ``01``
     - trace word
   * - ``00``
     - never sent

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - ``0xEA``, the header code
   * - 23:22
     - carrier
   * - 21:20
     - modulation (0 GMSK, 1 8PSK, 2 16QAM, 3 32QAM), the carrier's ``MOD`` in the active set, also in a ``DISABLED`` record
   * - 19:16
     - status
   * - 15:9
     - 0
   * - 8:0
     - record length in words, header included

.. list-table:: status
   :header-rows: 1

   * - code
     - name
     - record
   * - 0
     - ``OK``
     - header, 8 summary words, 148 trace words (157 words)
   * - 1
     - ``NO_WINDOW``
     - header and 8 summary words of zero data
   * - 2
     - ``TIMEOUT``
     - header and 8 summary words of zero data
   * - 3
     - ``NO_SYNC``
     - header and 8 summary words of zero data
   * - 4
     - ``DISABLED``
     - header only

When more than one status applies, the record carries the first of
``DISABLED``, ``NO_WINDOW``, ``TIMEOUT`` and ``NO_SYNC``.

The summary and trace words are specified in the measurement section of the
specification.

Register map
------------

The AHB-Lite subordinate decodes ``haddr[11:0]`` as a byte address.
Only word transfers (``hsize`` = 2) to the addresses below are accepted.
Every other transfer, a write to a read-only register, and any transfer to a
core register while the core is in reset complete with a two-cycle ERROR
response and change nothing.
IDLE and BUSY transfers get a zero-wait OKAY response.
A transfer may start on the first ``hclk`` edge after ``hresetn`` rises.
One that starts on the first four edges gets up to four more wait states than
usual, and is then performed, or answered with ERROR if the core is in reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D41_4101
     - block code and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: strobes are accepted while set; a clear takes effect at the next strobe
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (accepted strobe until the last record's last word), bit 1 ``BIST_RUNNING``, bit 2 ``BIST_DONE``, bit 3 ``BIST_FAIL``
   * - 0x00C
     - ``MISSED``
     - RW
     - 0
     - bits 15:0 count of ignored strobes, saturating; any write clears it
   * - 0x010
     - ``BIST_MAP``
     - RO
     - 0
     - bits 9:0 failing memories: ring 0 to 3, burst 0 and 1, reference, survivor 0 and 1, trace
   * - 0x014
     - ``WINDOW``
     - RO
     - 0
     - bits 3:0 window check of each carrier at the last accepted strobe
   * - 0x020 + 4k
     - ``CARRIER_CFG[k]``
     - RW
     - 0
     - bit 0 ``ENABLE``, bits 2:1 ``MOD``, bits 6:4 ``TSC``; loaded into the active set by an accepted strobe; reads return the written value
   * - 0x030 + 4k
     - ``BURST_CYCLES[k]``
     - RO
     - 0
     - bits 12:0 cycles from the start of carrier k's front end to its record's last word, at the last accepted strobe
   * - 0x040 + 4t
     - ``TSC[t]``
     - table
     - see below
     - bits 25:0 training sequence t, bit 25 sent first
   * - 0x080 + 4i
     - ``FILTER[i]``
     - table
     - see below
     - bits 15:0 measurement filter tap i and 15 - i, signed Q15, i = 0 to 7
   * - 0x100 + 32m + 4k
     - ``ISI[m][k]``
     - table
     - see below
     - bits 15:0 ISI term k (0 to 4) of modulation m, signed Q14
   * - 0x400 + 4q
     - ``PULSE0[q]``
     - table
     - see below
     - bits 15:0 main pulse at q/16 symbol, q = 0 to 56, signed Q14
   * - 0x500 + 4q
     - ``PULSE1[q]``
     - table
     - see below
     - bits 15:0 GMSK second pulse at q/16 symbol, q = 0 to 24, signed Q14

Table registers (``TSC``, ``FILTER``, ``ISI``, ``PULSE0``, ``PULSE1``) can be
written only while ``CTRL.RUN`` and ``STATUS.BUSY`` are both 0.
A table write at any other time gets ERROR and changes nothing.
Table reads are always allowed.
Their reset values are the defaults listed in the measurement section of the
specification, so the block measures standard bursts without any table
write.
Unused bits read as 0 and are ignored on write.
