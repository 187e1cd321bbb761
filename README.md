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

![Revision B of the repaired RTL, built in run measurement-repairs from the signed-off revision A (not signed off)](runs/layout_revb.png)

![Revision A of the repaired RTL, trim database of run measurement-repairs](runs/layout.png)

**Status: the RTL of commit 2db26f6 takes the fit solve unit's multiply eight multiplier bits a step, so that every record meets its deadline with the sync's other-candidate path, droop, origin offset and clipping included (least slack 116 cycles over the cycle sweep); revision A of that RTL is routed and through the closure ECO's first stage in run `deadline-repair` (record `runs/deadline-repair.rst`: sign-off's extraction read -0.547 ns setup and -0.006 ns hold on the routed database at commit 48b469c, and +0.053 ns and +0.055 ns on the `eco` database), its trim stage, stopped in its routing, and its sign-off are still to run, and revision B of it is still to be built, so the layout figures below are of the RTL of commit 557ae52. The measurement datapath is repaired in the RTL of commit 557ae52 (fit solve program with the droop and frequency step's shares taken from the joint gain-and-offset fit, detector metric input, seven main pulse taps, a sync that checks the best window of each 14-lag segment, faster solve unit, and an add-compare-select that takes its select from one carry chain); the RTL frozen at commit a556e99 is superseded. The repaired RTL passes the testbench, coverage, mutants and the accuracy check against the transmitter's settings. Revision A is built again from it in run `measurement-repairs` and is signed off (that RTL is now superseded by commit 2db26f6): `make signoff-a` at commit fe37392 reads `SIGNOFF PASS maa` on its trim database (pictured below), with the project's own scripts passing. Revision B is built from that A (`make revb` at commit e58af00) and is not signed off: `make signoff-revb-checks` at commit 121c3fb reads `SIGNOFF OPEN maa_revb` (29 checks passed, DRC and LVS among them; `frozen` open), since B's ECO buffers one gated clock net that A routes around a memory, which B's frozen clock tree forbids (`signoff/pending`). Release 1.0 is not made.**

The figures of the RTL of commit 2db26f6 come from the testbench, the cycle sweep and sign-off's function checks on the tests of commit 1741881 and from run `deadline-repair` (commits 2db26f6 to 48b469c). The repaired RTL's figures come from the testbench, the model and sign-off's function checks at commits 557ae52, 3817513 and 97cb043, and from run `measurement-repairs` (record `runs/measurement-repairs.rst`; revision A's sign-off at commit fe37392, sign-off 1.6d; the earlier runs `acs-carry-save` and `datapath-repairs` have records of their own). The frozen RTL's layout figures come from runs `reva-final` (commit 6729ab8), `revb-signoff` (commit 864d45c) and `revb-final` (commit 32f17fc).

| target | required | revision A, repaired RTL (run `measurement-repairs`, trim database; `make signoff-a` at commit fe37392, sign-off 1.6d: `SIGNOFF PASS`) | revision A, frozen RTL (`reva-final`, `revb-signoff`, `revb-final`) | revision B, repaired RTL (`make revb` at commit e58af00; `make signoff-revb-checks` at commit 121c3fb: not signed off, `frozen` open) |
|---|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better | +0.0053 ns; sign-off's extraction read -0.433 ns on the routed database before the closure ECO | +0.0339 ns (`u_fit.regen_gmsk` to `u_fit.regen_word[1]`) | +0.0880 ns |
| hold, every corner (A 40 ps, B 60 ps uncertainty) | 0 or better | +0.0461 ns | +0.0416 ns at fast in both modes | +0.0752 ns |
| hold buffers | B under 8% of standard-cell area | 4,424 buffers, 3.409% of standard-cell area (`make check-hold-share`) | 3,940 buffers, 3.178% (`make check-hold-share`) | 5,037 buffers, 3.838% (`make check-hold-share`) |
| maximum transition (A 1.2 ns, B 0.8 ns), capacitance, fanout, port buffers | Liberty's, 8, a buffer at each switching port | pass: worst 1.117 ns at slow (`clkbuf_0__178660_/A`), 62.76 fF (`u_frontend.u_burst_1/u_macro/A_DOUT[15]`), fanout 8; port buffers pass | pass (worst 1.168 ns at slow, 61.51 fF, fanout 8) | pass (19 of 19): worst 0.793 ns at slow (`_318345_/A`), 62.77 fF (`u_frontend.u_burst_1/u_macro/A_DOUT[15]`); only with the clock buffer that `frozen` rejects, since the gate `_358940_` reads 1.117 ns without it |
| clock tree | registers at ports within the skew bars; clock pin slew 150 ps at typical | pass (`clocks` 13 of 13, `corners` 12 of 12); port skew and clock pin slew figures in the run's report, not copied here | pass: port skew at slow 0.108 ns (hclk), 0.283 ns (core_clk), 0.725 ns (scan_clk, shift); clock pin slew 133.8 ps | `clocks` passes (13 of 13); `frozen` fails on the buffer `revb_clock_buffer_0` after the clock gate `_358940_` (row `maa_revb:frozen:clock_tree`) |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | same SDC | sign-off's sdc, constrained and exceptions pass | same SDC budgets; sdc, constrained and exceptions pass |
| routing | no overflow, no DRC, LVS clean | routing (6 of 6), DRC (0 markers; the memories are the kit's black boxes) and LVS (13 of 13) pass; the one Metal2 spacing marker of the run at commit f7442fe (M2.b at 2051.40, 841.26 um) is gone, its net routed again in the trim stage (`flow/reroute_trim.txt`) | routing, DRC (862 rules, 0 markers; the memories are the kit's black boxes) and LVS (13 of 13) pass | ECO routing 0 markers; routing (6 of 6), DRC (0 markers, 4,709 s) and LVS (13 of 13) pass |
| antennas at the memories' pins | no violation in a strict copy of the kit's deck | pass: 31 rules, 0 violations on the trim GDS (`make antenna-strict`); sign-off's antenna check passes | pass: 31 rules, 0 violations (`make antenna-strict`); sign-off's antenna check passes | pass: 31 rules, 0 violations on B's GDS; sign-off's antenna check passes |
| static IR drop | 3% per rail | VDD 0.18% (2.12 mV), VSS 0.17% (2.08 mV) | VDD 0.13% (1.54 mV), VSS 0.12% (1.43 mV) | VDD 0.18% (2.11 mV), VSS 0.17% (2.08 mV) |
| power | | 51.05 mW (sign-off's `power`, 4 of 4; `runs/signoff.csv`) | sign-off's `power` passes (4 of 4); figure in `runs/signoff.csv` | 51.12 mW |
| function | the bench passes; netlist equal to the RTL | the twelve bench runs pass on the RTL of commit 557ae52 (`bash tb/run.sh`), `window` then `sync_sidelobes` with records judged on the transmitter's settings; sign-off's bench (16 of 16), gatesim (24 of 24), equiv (6 of 6) and `rtl` (7 of 7) pass on the trim database; scan shift through all eight chains and the four-state reset check pass | gatesim (24 of 24), equiv and `rtl` (7 of 7) pass; scan shift through all eight chains and the four-state reset check pass | gatesim (24 of 24), equiv (6 of 6) and `rtl` (7 of 7) pass; scan shift passes; `frozen` 5 of 6 (the clock tree) |
| ECO counts of B | at most 3% of instances added or resized, 2% moved | not a target of A | | 2,488 added or resized of 128,001 counted cells (1.944%), 0 moved (`make check-eco-counts`); sign-off's own count 1.886% added or resized and 0.359% moved; macros unchanged (`make check-macros`) |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | RTL of commit 2db26f6: least slack 116 cycles, on a carrier 0 whose sync took another candidate window (16QAM, droop -9.3e-4 per symbol, origin offset -20 dBc), over 900 random slots at the nominal sample rate with carrier 0 at its latest sample phase, 300 of them with data that lift the sync's other candidates (`tb/cycles/run.sh`, seed 1; 178 without the other-candidate path); the stages' largest lengths together leave 100 cycles; the bench's `deadline_candidate` case ends 7,319 to 7,383 cycles after its strobes; late samples can pass the deadline, see `signoff/pending` | least slack 290 cycles in the bench's `workload` run | same RTL as A |
| longest burst | 7,500 cycles | RTL of commit 2db26f6: 7,381 cycles (`BURST_CYCLES[0]`), the worst of the same sweep | 7,207 cycles in the bench's `workload` run | same RTL as A |
| size | about 33,000 cells, 10 SRAMs | 93,397 cells synthesized at commit 557ae52 (run `measurement-repairs`), 10 SRAMs; sign-off's size bar met | 89,643 cells synthesized in run `timing-round` (92,028 logic cells as sign-off counts them in run `rebuild`), 10 SRAMs | same netlist as A |
| outline and utilization | 2:1 at 53% starting utilization; die at most 6,437,000 um2 | same outline, 54.0% starting utilization (floorplan of run `measurement-repairs`), since the die stays at the limit | 3,577.98 x 1,798.99 um (6,436,750 um2); 53.0% starting utilization; 59.7% after the ECO (standard cells 2.030 mm2, macros 1.745 mm2) | same outline |
| perfect GMSK transmitter | below 0.05 degrees RMS | on the sync's 1/16 grid 0.037 degrees at lag 0, 0.039 worst over the timing sweep and 0.040 worst over 242 random bursts at every sixteenth of a symbol; not met between the grid steps, where 67 of 2,048 random bursts at any timing read above 0.05, up to 0.0625 (least squares with the fit's seven-tap reference up to 0.062, `python3 -m maa_model.limits --gmsk`); model accuracy, bit-exact with the RTL | 0.052 degrees (0.062 worst over the timing sweep) | same RTL as A |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.083% worst over 960 random bursts at every sixteenth of a symbol, lags of -8 to +8 symbols and -199 to +199 Hz, with no wrong symbol (`python3 -m maa_model.accuracy --8psk`), 16QAM 0.019% worst over the timing sweep on the 1/16 grid at 0 Hz without droop, with no wrong symbol, but wrong symbols on the grid in 1 of 320 random bursts at 0 Hz, 2 of 320 at -199 to +199 Hz and 19 of 320 with a droop of up to +/-5e-4 per symbol (about 5% EVM with one wrong symbol, up to 8% with two or three; `python3 -m maa_model.limits --qam`), half a sync step off the grid (43 of 60 bursts) and with an origin offset of -30 dBc (14 of 16; design review D1, D2); 32QAM 18 to 20% (detection fails) | 8PSK 13.2% and 8.7% at T/4 and 5T/16 (0.10% elsewhere); 16QAM and 32QAM about 30% (detection fails) | same RTL as A |
| accuracy against the transmitter's settings and least squares | the fit is a least-squares fit; sync finds every burst | `make accuracy`: 22 of 22 lines pass at commit 557ae52 (slope term, fit started 155 Hz off, droop up to 2e-3, 8PSK decisions, GMSK floor on the grid, sync on random data and on QAM data that lifts both sync sidelobes); the droop lines of 1e-3 and 2e-3 are held to the requirement bar above least squares, since the fit leaves the droop's share of the timing term (`signoff/pending`) | 0 of 15 (run `datapath-repairs`) | same RTL as A |
| coverage | 90% of lines and branches | 99.0% of lines, 98.4% of branches (sign-off `coverage` at commit 3817513) | 99.1% of lines, 98.7% of branches | same RTL as A |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0% (sign-off `mutants` at commit 97cb043; the survivors are explained in `tb/README.rst`) | 96.7% and 80% | same RTL as A |

## What is closed and what is open

The RTL of commit 557ae52 holds the repaired measurement datapath and replaces the RTL frozen at commit a556e99; revision A of it is built in run `measurement-repairs` and signed off, and revision B is built from that A.
The outline stays at the frozen RTL's 3,577.98 x 1,798.99 um (6,436,750 um2, 53% starting utilization and 2:1 for that netlist), because the die may not grow past 6,437,000 um2.

Closed:

- the specification (`doc/`), with the interface, every unit, the physical design, the design review table and the known accuracy limitations;
- the bit-exact model and its twelve test cases, and the accuracy check against the transmitter's settings and a floating-point least-squares fit (`make accuracy`, 22 of 22 lines);
- the whole RTL at full size, `NUM_ACS` = 8, with the repaired measurement datapath of commit 557ae52 and the solve unit's eight-bit multiply steps that bring every record within its deadline (commit 2db26f6; the add-compare-select's carry-save difference is proven equal to its plain form by `make check-acs`);
- the self-checking top-level testbench: twelve runs, passing on the RTL of commit 2db26f6 (and on the frozen RTL's synthesized and final netlists), coverage 99.2% of lines and 98.6% of branches and mutants 96.7% and 90.0% (sign-off's function checks on the tests of commit 1741881), the case `deadline_candidate` holding carrier 0's records and `BURST_CYCLES` to 7,500 cycles when the sync takes another candidate window, with bounds on the records of `perfect_bounds` and `sync_sidelobes` taken from the transmitter's settings;
- the flow from synthesis to a routed, filled GDS of the full design on the planned floorplan, with the power grid, pins, scan, shared tie cells, the lockup latch, antenna diodes at the memories' pins, and CI (`make test` with the coverage and accuracy checks, 946 s from a clean checkout of commit 49bae5b);
- the outline, fixed at 3,577.98 x 1,798.99 um;
- the closure ECO (`make closure`, kept by content stamps) with its trim stage, which also routes again the nets of `flow/reroute_trim.txt` whose routing sign-off's DRC flagged; every ECO script in the tree (`flow/eco*.tcl`, `flow/useful_skew.tcl`, `flow/clock_fixes.tcl`, `flow/detour_repeaters.py`, `eco/revb.tcl`, `eco/grown_nets.py`) serves the current layout's closure or revision B; the trim stage's net list of the layout of run `measurement-repairs` (`net32938`) is kept outside the build in `eco/retired/`, and ran at commit be109d1;
- revision A's sign-off of the repaired RTL: `SIGNOFF PASS maa` on the trim database of run `measurement-repairs` (`make signoff-a` at commit fe37392, every check, `rtl`, DRC and LVS included: setup +0.0053 ns, hold +0.0461 ns, IR 0.18%), with the scan shift, reset, port clock, strict antenna (0 of 31 rules) and hold-share (3.409%) scripts passing; `make views-a` wrote its eleven hand-off files;
- revision A's sign-off on the frozen RTL: `SIGNOFF PASS maa` on the trim database of run `reva-final` (every check, `rtl`, DRC and LVS included), built by `make signoff` from an empty build folder at commit 6729ab8, and again with the same figures in run `revb-signoff` at commit 864d45c and in run `revb-final` at commit 32f17fc (closure built again with the corrected transition list), with the scan shift, reset, port clock, strict antenna and hold-share scripts passing;
- `make signoff`: the flow to GDS, both closure stages, revision B's build (`make revb`), then revision A's sign-off with the project's scripts (`make signoff-a`) beside B's sign-off and checks (`make signoff-revb-checks`); in run `revb-signoff` it ran through to both verdicts (B then built beside A's sign-off), and in run `revb-final` B's build stopped and A's sign-off ran alone;
- revision B's build from the signed-off A of the frozen RTL in run `revb-signoff` (`make revb`), with its project scripts passing (ECO counts 2.038% added or resized and 0 moved, hold share 3.735%, macros unchanged, scan shift, port clocks, strict antenna); that B is superseded by the build with the corrected transition list, which is open;
- the hand-off views: `make views` wrote all eleven files of A and of B of the frozen RTL in run `revb-signoff`, and `make views-a` and `make views-b` those of the repaired RTL's A and B in run `measurement-repairs`.

Open (each listed with its figures in `signoff/pending` where sign-off judges it):

- revision A and B of the RTL of commit 2db26f6, whose multiply step changes the function's timing: A is routed (0 markers) and through the closure ECO's `eco` stage in run `deadline-repair`, whose trim stage, sign-off and revision B are still to run; A's closure ECO now buffers a clock gate output over B's transition limit (`flow/clock_fixes.tcl`; one of 350 gates in this layout, 1.247 ns at slow), so that B need not touch A's clock tree; global routing's timing repair runs through `flow/grt_repair.tcl`, since the stock repair stopped there with the tool error DRT-9419;
- revision B of the repaired RTL: built from the signed-off A (`make revb` at commit e58af00) and not signed off, since B's ECO puts a buffer into A's clock tree, which B's frozen clock tree forbids (row `maa_revb:frozen:clock_tree`): in A the clock gate `_358940_` of the 39 `u_regs.write_data` registers drives its tree's first buffer over 1,247 um around the memory `u_capture.u_ring_3`, 1.117 ns at slow against B's 0.8; the fix is still to be made, in A's clock tree or in that net's route;
- release 1.0, which waits for B's sign-off;
- the design is 2.9 times the required size (94,552 cells synthesized at commit 2db26f6 against about 33,000; 93,397 at commit 557ae52), and its starting utilization at the fixed outline is 54.2% (54.0% at commit 557ae52);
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
| `make closure` | sign-off's extraction of the routed database (`--only parasitics`), then `make eco` with those parasitics into the variant `eco`; then sign-off's extraction of that database, with the strict antenna check on its GDS beside it, and the trim ECO (`flow/eco_trim.tcl`, with its transition and capacitance step, a diode at each gate that the check flags and the nets of `flow/reroute_trim.txt` routed again) into the variant `trim`, the revision A layout that sign-off judges; each stage is kept when its inputs are unchanged in content (`scripts/closure_stamp.sh`) |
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
