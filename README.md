# Foligno-MAA

Foligno-MAA is the modulation accuracy analyzer of a transmitter tester's
measurement ASIC.
It captures four channelized GSM/EDGE/EGPRS2 carriers from the down-converter,
and after each slot strobe measures the four bursts in turn: measurement
filter and derotation, midamble search, symbol detection on a 16-state
trellis, regeneration of the ideal signal and a least-squares fit of timing,
phase, frequency, amplitude and droop.
Each carrier's result record, with RMS and peak phase error or EVM, origin
offset and a per-symbol error trace, leaves on the east edge within
(k + 1) x 7,500 cycles of the strobe.
The block is one flat level, `maa`, in IHP SG13G2 at 104 MHz, with ten SRAM
macros and an AHB-Lite register interface at 50 MHz.

![Revision A of the RTL of commit 2db26f6, trim database of run deadline-repair](runs/layout.png)

**Status: revision A of the RTL of commit 2db26f6 is built in run `deadline-repair` and signed off: `make signoff-a` at commit b7d8e88 reads `SIGNOFF PASS maa` on its trim database (every check, `rtl`, DRC and LVS included), and the target itself fails, because the project's strict antenna check finds two gates inside the memory `u_capture.u_ring_3` at a ratio of 204.89 against 200 (`signoff/pending`, row `antenna_strict_ring_3`). Revision A was built again from synthesis in run `reva-diodes` (`make closure` at commit 5d2d5e1, record `runs/reva-diodes.rst`): its stages up to the `eco` database repeat run `deadline-repair` figure for figure, and its trim stage adds the diodes on memory inputs of commit d74d83f against the strict antenna miss; that trim database is not yet signed off or read by the strict antenna check, and revision B is still to be built from it and signed off. The RTL of commit 2db26f6 holds the repaired measurement datapath (fit solve program with the slope, droop and frequency shares taken from the joint gain-and-offset fit, 8PSK decisions, seven main pulse taps, a sync that checks the best window of each 14-lag segment, the add-compare-select's select from one carry chain) and the fit solve unit's multiply at eight multiplier bits a step, so that every record meets its deadline with the sync's other-candidate path, droop, origin offset and clipping included. Layouts of earlier RTL (the frozen RTL of commit a556e99 and the RTL of commit 557ae52, whose revision A was signed off at commit fe37392) are superseded; their runs keep their records in `runs/`. Release 1.0 is not made.**

The figures of revision A below come from run `deadline-repair` (record `runs/deadline-repair.rst`): the flow from commit 2db26f6 to commit 48b469c, the closure ECO's trim stage at commit b7d8e88 and `make signoff-a` at commit b7d8e88 (sign-off 1.6d; `runs/signoff.csv`). The testbench, cycle sweep and function figures come from the tests of commit 1741881 on the RTL of commit 2db26f6, and the accuracy figures from the model at commit 557ae52, whose records that RTL keeps bit for bit.

| target | required | revision A, RTL of commit 2db26f6 (run `deadline-repair`, trim database; `make signoff-a` at commit b7d8e88, sign-off 1.6d: `SIGNOFF PASS`) | revision B, RTL of commit 2db26f6 (still to be built from revision A's trim database of run `reva-diodes` and signed off) |
|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better | +0.046 ns (func, slow); sign-off's extraction read -0.547 ns on the routed database before the closure ECO and +0.053 ns after its `eco` stage | not yet read |
| hold, every corner (A 40 ps, B 60 ps uncertainty) | 0 or better | +0.0405 ns (shift, fast); +0.0539 ns in func at fast | not yet read |
| hold buffers | B under 8% of standard-cell area | 3,795 buffers, 2.917% of standard-cell area (`make check-hold-share`) | not yet read (B's ECO session on the trim database of run `deadline-repair` put 4,382 hold buffers, 3.37% of standard-cell area; that build was not finished) |
| maximum transition (A 1.2 ns, B 0.8 ns), capacitance, fanout, port buffers | Liberty's, 8, a buffer at each switching port | pass (19 of 19): worst capacitance 62.48 fF at slow (`u_frontend.u_burst_1/u_macro/A_DOUT[11]`), worst slew 0.549 ns at a memory input whose own limit is 0.595 ns (`u_frontend.u_burst_0/u_macro/A_DIN[5]`), fanout 4 at most; port buffers pass | not yet read |
| clock tree | registers at ports within the skew bars; clock pin slew 150 ps at typical | pass (13 of 13): clock pin slew 129.0 ps at typical (`u_detector.feedback[0][48]`); port skew at slow 0.133 ns (`core_clk`), 0.083 ns (`hclk`), 0.584 ns (`scan_clk`, shift); one clock gate output buffered for B's limit (`eco_gate_buffer_0`) | not yet read (B's ECO holds every clock net; on the trim database of run `deadline-repair` it held 6,190 nets and cells and found none over B's limit) |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | sign-off's sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3) pass | same SDC budgets |
| routing | no overflow, no DRC, LVS clean | routing (6 of 6, 0 router violations), DRC (862 rules, 0 markers; the memories are the kit's black boxes) and LVS (13 of 13) pass | not yet read |
| antennas at the memories' pins | no violation in a strict copy of the kit's deck | **fails**: 12 violations of 31 rules on the trim GDS at two gates inside the memory `u_capture.u_ring_3`, ratio 204.89 against 200, Metal1 and Metal2 only (`make antenna-strict`; row `antenna_strict_ring_3`); sign-off's antenna check passes | not yet read |
| static IR drop | 3% per rail | VDD 0.334% (4.01 mV), VSS 0.148% (1.77 mV) | not yet read |
| power |  | 50.74 mW (sign-off's `power`, 4 of 4; `runs/signoff.csv`) | not yet read |
| function | the bench passes; netlist equal to the RTL | the twelve bench runs pass on the RTL (`bash tb/run.sh`); sign-off's bench (16 of 16), gatesim (24 of 24), equiv (6 of 6) and `rtl` (7 of 7) pass on the trim database; scan shift through all eight chains and the four-state reset check pass | not yet read |
| ECO counts of B | at most 3% of instances added or resized, 2% moved | not a target of A | not yet read |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | Least slack 116 cycles, on a carrier 0 whose sync took another candidate window (16QAM, droop -9.3e-4 per symbol, origin offset -20 dBc), over 900 random slots at the nominal sample rate with carrier 0 at its latest sample phase, 300 of them with data that lift the sync's other candidates (`tb/cycles/run.sh`, seed 1; 178 without the other-candidate path); the stages' largest lengths together leave 100 cycles; the bench's `deadline_candidate` case ends 7,319 to 7,383 cycles after its strobes; late samples can pass the deadline, see `signoff/pending` | same RTL as A |
| longest burst | 7,500 cycles | 7,381 cycles (`BURST_CYCLES[0]`), the worst of the same sweep | same RTL as A |
| size | about 33,000 cells, 10 SRAMs | 94,552 cells synthesized (run `deadline-repair`: 195,865 less the 101,313 ABC buffers that the floorplan removes), 10 SRAMs; sign-off counts 96,828 logic cells, buffers and ties aside, against its bar of 99,000 (1.5 times the locked 66,000); 2.9 times the required size (`signoff/pending`) | same netlist as A |
| outline and utilization | 2:1 at 53% starting utilization; die at most 6,437,000 um2 | 3,577.98 x 1,798.99 um (6,436,750 um2); 54.2% starting utilization (`signoff/pending`), 61.2% after the closure ECO (standard cells 2.123 mm2, macros 1.745 mm2) | same outline |
| perfect GMSK transmitter | below 0.05 degrees RMS | on the sync's 1/16 grid 0.037 degrees at lag 0, 0.039 worst over the timing sweep and 0.040 worst over 242 random bursts at every sixteenth of a symbol; not met between the grid steps, where 67 of 2,048 random bursts at any timing read above 0.05, up to 0.0625 (least squares with the fit's seven-tap reference up to 0.062, `python3 -m maa_model.limits --gmsk`); model accuracy, bit-exact with the RTL | same RTL as A |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.083% worst over 960 random bursts at every sixteenth of a symbol, lags of -8 to +8 symbols and -199 to +199 Hz, with no wrong symbol (`python3 -m maa_model.accuracy --8psk`), 16QAM 0.019% worst over the timing sweep on the 1/16 grid at 0 Hz without droop, with no wrong symbol, but wrong symbols on the grid in 1 of 320 random bursts at 0 Hz, 2 of 320 at -199 to +199 Hz and 19 of 320 with a droop of up to +/-5e-4 per symbol (about 5% EVM with one wrong symbol, up to 8% with two or three; `python3 -m maa_model.limits --qam`), half a sync step off the grid (43 of 60 bursts) and with an origin offset of -30 dBc (14 of 16; design review D1, D2); 32QAM 18 to 20% (detection fails) | same RTL as A |
| accuracy against the transmitter's settings and least squares | the fit is a least-squares fit; sync finds every burst | `make accuracy`: 22 of 22 lines pass at commit 557ae52, whose records the RTL of commit 2db26f6 keeps bit for bit (slope term, fit started 155 Hz off, droop up to 2e-3, 8PSK decisions, GMSK floor on the grid, sync on random data and on QAM data that lifts both sync sidelobes); the droop lines of 1e-3 and 2e-3 are held to the requirement bar above least squares, since the fit leaves the droop's share of the timing term (`signoff/pending`) | same RTL as A |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches (sign-off `coverage` on the tests of commit 1741881, and again in the sign-off at commit b7d8e88) | same RTL as A |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0% (sign-off `mutants` on the tests of commit 1741881 and at commit b7d8e88; the survivors are explained in `tb/README.rst`) | same RTL as A |

## What is closed and what is open

The outline stays at 3,577.98 x 1,798.99 um (6,436,750 um2), because the die may not grow past 6,437,000 um2; the RTL of commit 2db26f6 starts at 54.2% utilization in it.

Closed:

- the specification (`doc/`), with the interface, every unit, the physical design, the design review table and the known accuracy limitations;
- the bit-exact model and its twelve test cases, and the accuracy check against the transmitter's settings and a floating-point least-squares fit (`make accuracy`, 22 of 22 lines);
- the whole RTL at full size, `NUM_ACS` = 8, with the repaired measurement datapath of commit 557ae52 and the solve unit's eight-bit multiply steps that bring every record within its deadline (commit 2db26f6; the add-compare-select's carry-save difference is proven equal to its plain form by `make check-acs`);
- the self-checking top-level testbench: twelve runs, passing on the RTL of commit 2db26f6, coverage 99.2% of lines and 98.6% of branches and mutants 96.7% and 90.0% (sign-off's function checks on the tests of commit 1741881), the case `deadline_candidate` holding carrier 0's records and `BURST_CYCLES` to 7,500 cycles when the sync takes another candidate window, with bounds on the records of `perfect_bounds` and `sync_sidelobes` taken from the transmitter's settings;
- the flow from synthesis to a routed, filled GDS of the full design on the planned floorplan, with the power grid, pins, scan, shared tie cells, the lockup latch, antenna diodes at the memories' pins, global routing's timing repair through `flow/grt_repair.tcl` (the stock repair stopped there with the tool error DRT-9419), and CI (`make test` with the coverage and accuracy checks, 800 s from a clean checkout of commit 4d87c1b);
- the closure ECO (`make closure`, kept by content stamps) with its trim stage, which reads the capacitance limit from every pin, buffers revision A's register clock pins over the clock rules' transition, puts diodes at the gates that the strict antenna check flags and routes again the nets of `flow/reroute_trim.txt` (empty for this layout); every ECO script in the tree (`flow/eco*.tcl`, `flow/useful_skew.tcl`, `flow/clock_fixes.tcl`, `flow/detour_repeaters.py`, `eco/revb.tcl`, `eco/grown_nets.py`) serves the current layout's closure or revision B; the trim stage's net list of the layout of run `measurement-repairs` (`net32938`) is kept outside the build in `eco/retired/`, and ran at commit be109d1;
- revision A's sign-off of the RTL of commit 2db26f6: `SIGNOFF PASS maa` on the trim database of run `deadline-repair` (`make signoff-a` at commit b7d8e88: setup +0.046 ns, hold +0.0405 ns, DRC 0 markers, LVS 13 of 13, IR 0.334%), with the scan shift, reset, port clock and hold-share (2.917%) scripts passing; the strict antenna script fails (open, below).

Open (each listed with its figures in `signoff/pending` where sign-off judges it):

- revision B of the RTL of commit 2db26f6: still to be built with `make revb` from revision A's trim database of run `reva-diodes`, and signed off; A's closure ECO buffers the one clock gate output over B's transition limit (`eco_gate_buffer_0`), so that B's ECO holds every clock net; the row `maa_revb:frozen:clock_tree`, from B of the RTL of commit 557ae52, stays until B's `frozen` check passes;
- the strict antenna check on revision A: on the trim database signed off at commit b7d8e88 it found two gates inside the memory `u_capture.u_ring_3` at a ratio of 204.89 against 200, on a Metal1 and Metal2 piece without a diode, which a diode on the nearest pin's net at the memory's origin had left unchanged (row `antenna_strict_ring_3`); since commit d74d83f the trim stage puts a diode on every memory input within 1 um of the nearest to such a marker, at its pin;
- revision A's trim database of run `reva-diodes`: built at commit 5d2d5e1 (14 cells added: buffers on 2 memory outputs, 2 buffers before 3 far register clock pins, 7 diodes at gates that the strict check flags on the `eco` GDS and 2 at the new buffers; routing 0 violations, the flow's antenna check 0); it differs from the one signed off at commit b7d8e88 by those diodes, and is still to be signed off and read by the strict antenna check;
- the hand-off views (`make views`), to be written from the databases that are signed off; `make views-a` at commit b7d8e88 wrote all eleven files of revision A from the trim database signed off at commit b7d8e88;
- release 1.0, which waits for B's sign-off;
- the design is 2.9 times the required size (94,552 cells synthesized at commit 2db26f6 against about 33,000), and its starting utilization at the fixed outline is 54.2%;
- the GMSK floor between the sync's 1/16-symbol steps, up to 0.0625 degrees on a perfect transmitter against 0.05, which least squares with the fit's reference also misses (0.062);
- 32QAM detection, 16QAM detection off the sync's 1/16 grid, with an origin offset, with a carrier offset and with droop, and the residual frequency case (see the specification's known limitations and the design review's cases D1 and D2), the sync's choice when data far from the burst matches the training code, and the detector's metric input, which is the measurement filter's output at the symbol centre rather than a matched filter;
- a carrier whose samples come late can get its record after the deadline (at the nominal rate the least slack is 116 cycles, cycle sweep seed 1, RTL of commit 2db26f6).

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off),
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`),
- the IHP SG13G2 kit (`$PDK_ROOT`), including its SRAM macros,
- Verilator and Icarus Verilog, KLayout, Python 3.11 with NumPy, GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design, bench, mutants and coverage in `signoff` and the accuracy check (`make accuracy`) beside the flow through global placement with its checks, then `signoff run --early` on the placed design |
| `make accuracy` | the model's accuracy check against the transmitter's settings and a floating-point least-squares fit, 22 lines |
| `cd model && python3 -m maa_model.limits` | the figures of the known limits: perfect GMSK at any timing (`--gmsk`), 16QAM on the grid with carrier offset and droop (`--qam`), and the fit against least squares (`--fit`) |
| `bash tb/cycles/run.sh` | the cycle sweep: 600 random slots at the nominal sample rate, 300 whose carrier 0 data lift the sync's other candidates and 150 with late samples through the testbench, with the worst burst and deadline slack |
| `bash tb/run.sh` | the twelve testbench runs on the RTL with Verilator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, built under `build/flow` at a fixed 12 threads (`NUM_CORES`, so that a run repeats exactly; `make grt` stops after global routing and its repairs); a stage whose inputs are unchanged in content is kept |
| `make signoff` | the flow to GDS and `make closure`, then `make revb` (on `REVB_CORES` threads, 14), then `make signoff-a` and `make signoff-revb-checks` side by side (`SIDE_JOBS` jobs each, 7); each part's result lines are printed and either failing fails the target; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-a` | `signoff run signoff/maa.toml` on the variant `trim` with every check in both modes, and beside it the scan shift simulation, the four-state reset check, the port clock figures, the strict antenna check and the hold-buffer share |
| `make revb`, `make signoff-revb`, `make signoff-revb-checks` | revision B: sign-off's extraction of A's trim database (`--only parasitics`, or `REVB_SPEF`), the ECO (`eco/revb.tcl`) on that database into the variant `revb_eco` with its final report and GDS, then sign-off's extraction of `revb_eco` with the strict antenna check on its GDS, and the trim ECO (`flow/eco_trim.tcl` with B's SDC, its transition and capacitance step and a diode at each gate that the check flags) into the variant `revb`, B's layout; its sign-off with `signoff/maa_revb.toml` beside the ECO count, hold-buffer share, macro, scan shift, port clock and strict antenna checks on B; the last without building B again |
| `make views`, `make views-a`, `make views-b` | the hand-off views of A and B (or of one) under `build/views/`: GDS, abstract LEF, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner, SDC per mode |
| `make closure` | sign-off's extraction of the routed database (`--only parasitics`), then `make eco` with those parasitics into the variant `eco`; then sign-off's extraction of that database, with the strict antenna check on its GDS beside it (its report kept while that GDS is unchanged in content), and the trim ECO (`flow/eco_trim.tcl`, with its transition and capacitance step, a diode at each gate that the check flags and the nets of `flow/reroute_trim.txt` routed again) into the variant `trim`, the revision A layout that sign-off judges; each stage is kept when its inputs are unchanged in content (`scripts/closure_stamp.sh`) |
| `make eco` | a timing ECO on a routed database (`ECO_FROM`) with the parasitics of a sign-off run (`ECO_SPEF`) by the script `ECO_SCRIPT` (`flow/eco.tcl` by default), into the variant `ECO_VARIANT`, then its final report and GDS |
| `make check-eco-counts`, `make check-hold-share`, `make check-macros` | revision B's ECO counts against 3% and 2%, the hold buffers' share of standard-cell area against 8%, and the macros unchanged, on `REVA_DB` and `REVB_DB` |
| `make antenna-strict` | the final GDS against a stricter copy of the kit's antenna deck |
| `make scan-shift`, `make port-clocks` | the scan shift simulation through all eight chains, and the clock figures of the registers at the ports with the clock latencies and reconvergence credit of the 20 worst setup paths, at each corner and mode, on `CHECK_DB` (default `6_final.odb`) |
| `bash tb/reset/run.sh` | the four-state reset check in Icarus |
| `make cells` | cell count per unit, with the units kept |
| `cd model && python3 -m maa_model.cases --out tests/cases` | regenerates the test cases from the bit-exact model |
| `cd model && python3 -m maa_model.accuracy` | the model's accuracy figures |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `maa` |
| `tb/` | top-level testbench (`tb/README.rst`) and unit benches (`tb/unit/`) |
| `model/` | bit-exact Python model, case writer and accuracy figures |
| `tests/cases/` | test inputs and expected records written by the model |
| `constraints/` | SDC for the `func` and `shift` modes, and revision B's in `constraints/revb/` |
| `flow/`, `scripts/` | ORFS configuration and hooks, floorplan, pins, power grid, scan, checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification (`doc/specification.rst`), interface, unit pages, physical design, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
