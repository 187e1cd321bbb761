Unit interfaces
===============

This page fixes the signals between the units of ``maa`` so that each unit
can be built and tested on its own.
The port lists in ``rtl/maa.sv`` are the reference for names and widths.
Everything here runs on ``core_clk`` with the synchronized core reset, except
``maa_ahb``.

Stage handshake
---------------

The sequencer starts a stage with a one-cycle ``start`` pulse and the stage
answers with a one-cycle ``done`` pulse.
The stage's inputs (carrier, modulation, training code, buffer, sync results)
are stable from ``start`` until ``done``.
A stage never sees a second ``start`` before its ``done``, except the front
end, which can be stopped by ``abort`` (it then gives no ``done``, writes
nothing more, and is idle in the next cycle).

Per carrier the stages run in this order: front end, sync, detector, fit,
record.
The front end of carrier k + 1 starts when the fit of carrier k pulses
``mac_done`` (its last multiplier operation has been issued), so that it runs
beside carrier k's solve and record.
Sync of carrier k + 1 starts only after carrier k's record is done.
Carrier k uses burst buffer k mod 2.

Multiplier datapath
-------------------

``maa_mac`` has eight lanes.
Lane i takes ``a`` and ``b`` from bits ``[16i +: 16]`` and its operation from
bits ``[2i +: 2]`` of the client that ``mac_owner`` selects (0 front end,
1 sync, 2 detector, 3 fit, 7 none).
The operation codes are 0 hold, 1 load (acc = a x b), 2 add (acc = acc + a x b)
and 3 subtract (acc = acc - a x b).
Operands are signed 16-bit, the product is exact (32 bits), and the
accumulator is 40 bits wide and wraps.
An operation presented in cycle t is visible on ``mac_acc[40i +: 40]`` from
cycle t + 3 on.
A client drives operations only while it owns the datapath; the sequencer
gives ownership to the running stage.

Burst buffers
-------------

Word a of a burst buffer holds front-end outputs 2a and 2a + 1:
bits 63:48 I and 47:32 Q of output 2a, bits 31:16 I and 15:0 Q of output 2a + 1.
The front end writes 168 words (outputs 0 to 335) of buffer ``buffer``.
Sync, detector and fit read buffer ``measure_buffer`` through one port.
The owner (the same code as ``mac_owner``) presents ``bb_rd_en`` and
``bb_rd_addr`` in cycle t and gets the word on ``bb_rd_data`` in cycle t + 3.

Capture read port
-----------------

The front end reads word j (0 to 687) of carrier c's window with ``rd_en``,
``rd_carrier`` and ``rd_index`` in cycle t, and gets it with ``rd_valid`` in
cycle t + 3.
Word j sits at ring address (snapshot - 665 + j) mod 1024, where the snapshot
is the carrier's write address at the accepted strobe.
Word j may be requested only if j < 665 or j - 665 < ``after_snapshot[5c +: 5]``,
the number of words written to that ring since the snapshot (saturating at 23).

Symbol port
-----------

The detector holds the 148 decided symbols of the current burst until its next
``start``.
The fit reads symbol n (0 to 147, burst order) with ``symbol_rd_en`` and
``symbol_rd_index`` in cycle t and gets ``symbol_rd_data`` in cycle t + 3.
Training symbols 61 to 86 read as the known training sequence.

Symbol alphabets
----------------

Every modulation has unit mean symbol power.
Points are given as integers in Q12 (4096 = 1.0).

.. list-table::
   :header-rows: 1

   * - modulation
     - index
     - point
   * - GMSK
     - bit b
     - (1 - 2b, 0), after derotation
   * - 8PSK
     - k, 0 to 7
     - (cos(k pi/4), sin(k pi/4))
   * - 16QAM
     - q[1:0] in bits 3:2, i[1:0] in bits 1:0
     - ((2i - 3) d, (2q - 3) d), d = 1/sqrt(10)
   * - 32QAM
     - 0 to 31
     - the 6 x 6 grid of odd levels -5 to 5 times d = 1/sqrt(20), corners removed, numbered from Q = -5 upwards and within a row from I = -5 upwards

Training symbols are real and antipodal on every modulation: training bit b
gives (1 - 2b, 0).

Sync results
------------

Sync leaves these registers valid from its ``done`` until its next ``start``.

.. list-table::
   :header-rows: 1

   * - signal
     - format
     - meaning
   * - ``ok``
     - 1 bit, with ``done``
     - a training sequence was found; when 0 the record carries ``NO_SYNC``
   * - ``timing``
     - unsigned, 1/16 symbol
     - burst symbol n is centred at front-end output (``timing`` + 16 n) / 8; nominal 160
   * - ``gain``
     - unsigned, sample LSB
     - amplitude of a unit symbol's main pulse at its peak, in burst-buffer units
   * - ``phase``
     - 2 pi / 65536
     - carrier phase at the middle of the training sequence (burst symbol 73.5)
   * - ``freq``
     - signed, 2 pi / 2^20 per symbol
     - carrier phase change per symbol

Memory wrappers
---------------

Each macro type has a wrapper, ``maa_sram_2p_1024x32``,
``maa_sram_1p_512x64``, ``maa_sram_1p_256x48`` and ``maa_sram_2p_256x32``.
A wrapper registers every functional input and the read data, so a request in
cycle t is seen by the macro at the end of cycle t + 1 and its read data is
available to the client in cycle t + 3.
A write in cycle t is done at the end of cycle t + 1.
Two-port wrappers write on port A and read on port B.
``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks to all ones.
Memory enables are forced off while ``scan_en`` or ``mem_hold`` is high.

The BIST bundle of one macro is 15 bits:
bit 14 ``bist_en`` (to ``A_BIST_EN`` and ``B_BIST_EN``),
bit 13 ``bist_req``, bit 12 ``bist_we``, bit 11 ``bist_pattern`` (written to
every data bit), bit 10 ``bist_compare``, bits 9:0 ``bist_addr`` (low bits used).
BIST writes use port A and reads port B on a two-port macro.
The wrapper compares its registered read data with ``bist_pattern`` in every
cycle with ``bist_compare`` high and returns ``bist_mismatch`` one cycle
later.
