Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it.
A second reading of the plan added cases S1 to S6.
A reading of the repaired datapath added cases D1, D2 and D4, each worked through
the bit-exact model.
Each finding below gives the failing case, its severity, the fix taken (or
the reason for none) and the test or run that covers it.
A covering item marked *open* does not exist yet or does not pass yet, and is
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lags up to +8 symbols and the filter spans need 23 samples after the strobe; carrier 0 would read ring words one lap old.
     - high
     - Window from 665 samples before the snapshot to 23 after; the front end waits for each word to be written.
     - bench ``gmsk_perfect`` (burst at +8 symbols on carrier 0), workload ``deadline_slack_cycles``
   * - R2
     - A GMSK reference from the main Laurent pulse alone reads 1.7 degrees RMS on a perfect transmitter.
     - high
     - GMSK reference from both Laurent pulses, the main pulse over seven symbols from a 57-entry table.
     - model accuracy: 0.037 degrees RMS on a perfect GMSK transmitter, at most 0.043 over random bursts at every T/16 timing. Bench ``gmsk_perfect`` checks the records against the model
   * - R3
     - Timing resolved only to half a symbol leaves floors of 2.7 degrees RMS (GMSK) and 6% EVM.
     - high
     - Peak interpolation to 1/16 symbol and a 16-phase pulse table.
     - model timing sweep, bench ``gmsk_perfect`` (T/4, 3T/16) and ``linear_freq``
   * - R4
     - Without frequency correction a 199 Hz offset turns the tails by 19 degrees and 32QAM decisions fail.
     - high
     - Frequency from the two training halves; phase ramp removed before detection.
     - bench ``linear_freq``
   * - R5
     - Normalizing metrics inside the ACS loop needs 10.7 ns against 8.5 ns usable.
     - high
     - Modulo metrics compared by the sign of their difference; 20-bit metrics, largest compared difference 425,600 against 2^19.
     - placed ACS timing (runs records), model spread check (largest seen 5,258)
   * - R6
     - A core reset during an AHB transfer lets a write land after ERROR (30 ns reset) or twice (2 ns reset).
     - high
     - Core-ready flag cleared asynchronously, released through two ``hclk`` flops. Seeing the request low after a core reset was not enough, because the bus side can still raise a request up to three ``hclk`` edges after the reset: the core therefore comes out of reset with acknowledge and error high, answers any earlier request with ERROR, and drops the acknowledge only after the request has been low for 16 core cycles (valid for ``hclk`` above 21 MHz). See :doc:`bus`.
     - bench ``ahb_race`` (2 ns and 30 ns resets across writes and reads); unit bench sweep of 952 reset cases
   * - R7
     - A table write during a slot changes a filter tap under a running front end.
     - high
     - ``STATUS.BUSY``; table writes get ERROR unless ``RUN`` and ``BUSY`` are 0.
     - bench ``registers``
   * - R8
     - Macro supply straps parallel to Metal5 stripes are never crossed; a strip stripe may miss a macro's supply band.
     - high
     - TopMetal1 macro grid over the turned macros; Metal5 offsets per strip.
     - flow supply check in CI; ``signoff`` grid (7 of 7 items) and ir (2 of 2) pass on the routed design of run ``first-pass``
   * - R9
     - The cell budget missed multipliers, fanout buffers and clock leaves by about 8,000 cells.
     - medium
     - Estimates corrected; ``NUM_ACS`` set from the first synthesis.
     - count per unit (run ``cells``), before and after the units were restructured for size; the design is still 2.7 times the required size, see :doc:`specification`
   * - R10
     - A core reset in mid-record misframes every later record.
     - medium
     - Header word with a code that no other word type can carry.
     - bench ``core_reset``
   * - R11
     - ``bist_start`` while measuring corrupts records; the BIST clock pins make 30 macro clock pins.
     - medium
     - BIST accepted only while idle; functional enables held low around ``BIST_EN`` changes; all clock pins on the core tree.
     - bench ``bist``
   * - R12
     - An ignored strobe still moves the snapshot and loads the configuration.
     - medium
     - Only an accepted strobe takes the snapshot and loads the configuration.
     - bench ``strobes``
   * - R13
     - The first strobe after reset reads ring words never written.
     - medium
     - Each ring's write address counts the words written since reset or BIST; ``NO_WINDOW`` status.
     - bench ``window``, ``core_reset`` and ``bist`` (``NO_WINDOW`` at the first strobe after a reset or BIST); four-state reset check ``tb/reset/run.sh`` (Icarus: no unknown control output from power-up through a first strobe, BIST and each reset alone)
   * - R14
     - The next carrier's front end cannot overlap the current carrier; priority was unstated.
     - medium
     - The current carrier has priority; the budget assumes no overlap.
     - workload ``burst_cycles`` and ``deadline_slack_cycles``
   * - R15
     - With 8 ACS, writing states 0-7 in the first cycle corrupts metrics that states 8-15 still need.
     - medium
     - First cycle's results held, all sixteen committed with the second.
     - bench at ``NUM_ACS`` = 8 on every modulation, detector mutants
   * - R16
     - Two complex lanes waste multipliers on real-by-complex work.
     - low
     - Eight independent multipliers.
     - workload cycle figures
   * - R17
     - The 53% outline is lower than the ring columns with their gaps.
     - low
     - Height derived from the ring columns; gaps dropped where needed.
     - CI floorplan check, placement picture
   * - R18
     - The scan step from ``hclk`` to ``core_clk`` flops is hold-critical across two trees.
     - low
     - The ``hclk`` flops lead their chain, with one lockup latch at the change to ``core_clk`` flops, put in by the stitch step.
     - sign-off's crossing and structure checks on the routed design and scan shift simulation ``scripts/scan_shift.sh`` through all eight chains of the final database (run ``first-pass``); *open*: ``shift`` hold in ``signoff`` on the routed design of run ``first-pass`` misses by up to 2.94 ns on functional paths from the ``hclk`` registers into the core's synchronizers, and by 2.38 ns at the bus outputs, because the ``hclk`` tree is about 3.1 ns shorter than the ``core_clk`` tree (``signoff/pending``)
   * - S1
     - A carrier that stops sending after the strobe hangs the block until a core reset.
     - high
     - The wait for the last 23 samples ends 3,000 cycles after the strobe with a ``TIMEOUT`` record, and the other carriers go on.
     - bench ``stall``
   * - S2
     - Future-symbol ISI on the matched-filter output makes slicing pick wrong 16QAM and 32QAM points without noise.
     - high
     - The detector takes the measurement filter's output at the symbol centre, where the future ISI is 0.41 of the main term (0.59 + 0.10 on a matched filter) and symmetric at every timing fraction. 8PSK and 16QAM then have no wrong symbols without noise. 32QAM keeps 49 to 73 of 122 wrong, because 0.41 of its largest point still exceeds the half distance inside a subset. A linear equalizer's tentative symbols do not help, because the pulse has a near-null at half the symbol rate. A whitened (Forney) metric would remove the rest, but the requirements ask for the Ungerboeck metric, so the choice is open.
     - *open* for 32QAM: model accuracy figures (:doc:`measurement`); bench ``linear_freq`` compares records with the model only
   * - S3
     - EVM includes the origin offset.
     - high
     - The origin offset is estimated in pass 2 and removed before the error is accumulated.
     - bench ``leakage``
   * - S4
     - The midamble frequency estimate is too coarse for the outer 32QAM symbols.
     - high
     - Not fixed. Measured in the model: 8PSK bursts with a residual rotation at 74 symbols of 0, 5, 10, 15 and 19 degrees get 0, 2, 9, 34 and 62 wrong symbols; GMSK none up to 19 degrees. No second estimation pass yet.
     - *open*: model figures in :doc:`detector`
   * - S5
     - The asynchronous clear of the core-ready flag can change inside the AHB state machine's setup window.
     - medium
     - Two more ``hclk`` flops, reset only by ``hresetn``, before any logic uses the flag; the core's request synchronizer resets to 1.
     - bench ``ahb_race``, unit bench with the flag seen one edge late
   * - S6
     - The ring fill check can accept a window whose oldest words are stale, or reject a complete one.
     - medium
     - The window check is taken at the accepted strobe (at least 665 words). The words after the snapshot are covered by the front end's wait and the 3,000-cycle timeout.
     - bench ``window`` (a carrier with 665 to 687 words is accepted)
   * - D1
     - A perfect 16QAM burst whose timing lies between the sync's 1/16-symbol steps (TSC 4, seed 104, lag 2.09375, 0 Hz, amplitude 8192) gets timing 194, half a step off. The detector then decides one symbol wrong and the record reads 5.08% EVM, where the fit on the sent symbols reads 0.061% and the bar is 0.2% with no wrong symbol. Half a step off the grid, 43 of 60 random 16QAM bursts have wrong symbols (up to 11.1% EVM), and 5 of 60 at 0.3 of a step. On the grid none do, and 8PSK has none either way. The accuracy sweeps and checks place linear bursts on the grid only.
     - high
     - Not fixed.
     - *open*
   * - D2
     - A 16QAM burst with -35 dBc origin offset and no other impairment (TSC 7, seed 207, lag 1, phase 2.1 rad) gets one wrong symbol and reads 5.01% EVM, against 0.013% with the sent symbols and 0.015% without the offset. S3 keeps the offset out of the EVM, but only the fit estimates it, and the detector's sample still carries it. At -35 dBc 2 of 16 random 16QAM bursts fail, at -30 dBc 14 of 16 (up to 10.2%). 8PSK has none at -30 dBc.
     - high
     - Not fixed.
     - *open*: bench ``leakage`` (16QAM at -35 dBc) compares records with the model only
   * - D4
     - The requirements ask for the trellis on the matched-filter (Ungerboeck) metric. The detector feeds the metric the measurement filter's output interpolated to the symbol centre, and its ISI table holds the combined pulse at whole symbols (0.41 and 0.009), where a filter matched to that pulse gives 0.62 and 0.14. The metric's form is Ungerboeck's, but its input is not a matched-filter output, so a reader of the requirements would not find the metric they name. The specification's known limitations present the change as keeping that metric.
     - high
     - Not fixed. Either a matched-filter input that meets the accuracy bars, or the customer's written acceptance of the changed metric.
     - *open*
