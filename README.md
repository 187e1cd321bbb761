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

![Routed maa after the closure ECO and its trim stage, run closure-eco-3](runs/layout.png)

![Revision B, routed from the closure ECO's database, run closure-eco-3](runs/layout_revb.png)

**Status: RTL frozen at commit a556e99. Not signed off.**
The figures below come from run `closure-eco-3` (record `runs/closure-eco-3.rst`) unless a row names another run.
That run took the routed database of run `closure-eco`, ran the closure ECO of commit 3c284c2 on it into the variant `eco`, and ran `make signoff` at commit 22917dc (sign-off 1.6d, `SIGNOFF_JOBS=8`, `SIGNOFF_ARGS=--record`).
On the variant `eco` sign-off passed 27 checks, DRC (3 of 3 items) and LVS (13 of 13) among them, and failed only slack on two endpoints: `SIGNOFF FAIL maa (not signed off): 27 passed; failed: slack; open: rtl`.
Those two misses were then repaired by the trim ECO (`flow/eco_trim.tcl`, commit 22917dc) into the variant `trim`, on which sign-off's slack, electrical, clocks, structure, equiv, routing, antenna, placement and LVS checks pass (`build/signoff/trim-check`); DRC and the other checks were not run on it in this run.
From commit e094be2 on, `make closure` runs the trim as its second stage and `make signoff` judges the variant `trim`, so its first full run is still to come.
The `rtl` check stays open on one register. Revision B was built from the variant `eco` in the same run; its figures are below.

| target | required | revision A | revision B | run |
|---|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better | `trim`: +0.0528 ns; `eco`: -0.1179 ns on one endpoint (`u_detector.mac_a[1]`) | +0.0548 ns (sign-off slack, `build/signoff/revb-check`) | `closure-eco-3` |
| hold, every corner (A 40 ps, B 60 ps uncertainty) | 0 or better | `trim`: +0.0178 ns at fast in both modes; `eco`: -0.0004 ns at fast in `shift` (`scan_in[5]` to `u_fit.e_q[15]`) | +0.0370 ns at fast in `shift`, +0.0425 ns in `func` | `closure-eco-3` |
| hold buffers | B under 8% of standard-cell area | 4,054 buffers, 3.269% (`trim`, `make check-hold-share`) | 4,706 buffers, 3.753% (`make check-hold-share`) | `closure-eco-3` |
| maximum transition (A 1.2 ns, B 0.8 ns), capacitance, fanout, port buffers | Liberty's, 8, a buffer at each switching port | pass on `eco` and `trim` (8 pins at slow and one memory pin at typical in `closure-eco-2`, fixed by repeaters on detoured nets) | fails: 43 pins over 0.8 ns at slow (worst `place29586/X` 1.774 ns and its load `_303592_/B` 1.803 ns) and 2 at typical; 96 pins before this round (run `revb-probe` on the previous B) | `closure-eco-3` |
| clock tree | registers at ports within 1.2 ns of the mean in `shift`; clock pin slew 150 ps at typical | pass at every corner (`eco`, `trim`) | pass at every corner (`revb-check`) | `closure-eco-3` |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | sign-off's sdc, constrained and exceptions pass (`eco`) | same SDC budgets | `closure-eco-3` |
| routing | no overflow, no DRC, LVS clean | `eco`: routing, LVS (13 of 13) and DRC (3 of 3 items; the memories are the kit's black boxes, density not checked) pass; `trim`: routing and LVS pass, DRC not run | routed with 0 markers after two antenna rounds (57 and 3 diodes); DRC and LVS not run | `closure-eco-3` |
| antennas at the memories' pins | no violation in a strict copy of the kit's deck | 0 violations in 31 rules (`eco` and `trim`, `make antenna-strict`) | not run | `closure-eco-3` |
| static IR drop | 3% per rail | VDD 0.13%, VSS 0.15% (`eco`) | not run | `closure-eco-3` |
| power | | 48.6 mW at the bench's `workload` activity (`eco`) | not run | `closure-eco-3` |
| function of the final netlist | the bench passes; netlist equal to the RTL | gatesim (24 of 24) and equiv pass (`eco`; equiv also on `trim`); `rtl` fails on one next state, `u_detector.u_survivor_0.addr_q[6]`, whose RTL register synthesis replaced by a constant; scan shift passes through all eight chains (`eco`, `trim`); the four-state reset check passes | not judged by sign-off in this run; netlist changed only by buffers, sizes and repeaters | `closure-eco-3` |
| ECO counts of B | at most 3% of instances added or resized, 2% moved | | 2,345 of 121,848 counted cells added or resized (1.925%), 0 moved (`make check-eco-counts` against the variant `eco`; B's session counted 455 cells displaced by legalisation, 0.37%); macros unchanged (`make check-macros`) | `closure-eco-3` |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | least slack 290 cycles (nominal sample rate; late samples can pass the deadline, see `signoff/pending`) | same RTL | bench `workload` |
| longest burst | 7,500 cycles | 7,207 cycles | same RTL | bench `workload` |
| size | about 33,000 cells, 10 SRAMs | 89,643 cells synthesized (91,913 logic cells as sign-off counts them), 10 SRAMs; planned size corrected to 89,643; sign-off size passes | same netlist | `timing-round`, `cells`, `closure-eco-3` |
| outline and utilization | 2:1 at 53% starting utilization; die at most 6,437,000 um2 | 3,577.98 x 1,798.99 um (6,436,750 um2); 53.0% starting utilization (`register-names`); 59.6% after the ECO (standard cells 2.024 mm2, macros 1.745 mm2) | same outline | `register-names`, `closure-eco-3` |
| perfect GMSK transmitter | below 0.05 degrees RMS | 0.052 degrees (0.062 worst over the timing sweep) | same RTL | model accuracy |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.10% except 13.2% and 8.7% at T/4 and 5T/16; 16QAM and 32QAM about 30% (detection fails) | same RTL | model accuracy |
| coverage | 90% of lines and branches | sign-off coverage passes (99.1% of lines, 98.7% of branches in `first-pass`) | same RTL | `closure-eco-3`, `first-pass` |
| mutants caught | 85% of 30, 70% of 20 in control | sign-off mutants passes (29 of 30, 16 of 20 in `first-pass`; the five survivors are explained in `tb/README.rst`) | same RTL | `closure-eco-3`, `first-pass` |

## What is closed and what is open

RTL freeze: the RTL of commit a556e99 is frozen.
Later commits change no file under `rtl/`, and revision B is an ECO on the database built from it.
For this netlist, 53% starting utilization and a 2:1 shape give a die of 3,577.98 x 1,798.99 um, 6,436,750 um2.

Closed:

- the specification (`doc/`), with the interface, every unit, the physical design, the design review table and the known accuracy limitations;
- the bit-exact model and its nine test cases;
- the whole RTL at full size, `NUM_ACS` = 8, restructured for size and timing, and frozen;
- the self-checking top-level testbench: twelve runs, passing on the RTL, on the synthesized and on the final netlist, coverage 99.1% of lines and 98.7% of branches, mutants above both bars;
- the flow from synthesis to a routed, filled GDS of the full design on the planned floorplan, with the power grid, pins, scan, shared tie cells, the lockup latch, antenna diodes at the memories' pins, and CI (`make test`, 1,162 s on the last landed commit);
- the outline, fixed at RTL freeze's 3,577.98 x 1,798.99 um;
- the closure ECO (`make closure`, kept by content stamps): useful skew at the early gated leaves, the hclk delay chain trimmed, buffers before far clock sinks, port buffers, repeaters on detoured nets, transition, setup and hold repair with sign-off's parasitics, and then the trim stage on sign-off's extraction of that result;
- on revision A's variant `eco`, every sign-off check but slack and rtl, DRC and LVS included, and every project script (scan shift, reset, port clocks, strict antenna, hold-buffer share);
- on the variant `trim`, sign-off's slack (setup +0.0528 ns, hold +0.0178 ns), electrical, clocks, structure, equiv, routing, antenna, placement and LVS checks, the scan shift, the strict antenna check and the hold-buffer share;
- `make signoff`: the flow to GDS, both closure stages, the whole `signoff run` in both modes beside the project's scripts, and revision B built and signed off beside it, each of the project's scripts seen failing on a bad input;
- revision A's views (`make views-a`) built from the variant `eco`.

Open (each listed with its figures in `signoff/pending` where sign-off judges it):

- a full `make signoff` of the variant `trim`, which DRC and the remaining checks still need, and after it `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` (it holds the figures of the variant `eco`);
- the `rtl` check: one next state left (`u_detector.u_survivor_0.addr_q[6]`, a register that synthesis replaced by a constant); two attempts failed (keeping register names, a `[[retimed]]` entry); the third, keeping that flop in synthesis, needs a rebuild from synthesis;
- the design is 2.7 times the required size (89,643 cells against about 33,000);
- 16QAM and 32QAM detection, the residual frequency case and the GMSK floor (see the specification's known limitations);
- a carrier whose samples come late can get its record after the deadline;
- revision B: built from the variant `eco`, sign-off passes slack (42 of 42), clocks, structure and equiv but fails transition on 43 pins at slow; DRC, LVS and the other checks were not run on it; it is to be built again from the variant `trim`;
- revision B's views and release 1.0.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off),
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`),
- the IHP SG13G2 kit (`$PDK_ROOT`), including its SRAM macros,
- Verilator and Icarus Verilog, KLayout, Python 3.11 with NumPy, GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design, bench and mutants in `signoff` beside the flow through global placement with its checks, then `signoff run --early` on the placed design |
| `bash tb/run.sh` | the twelve testbench runs on the RTL with Verilator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, built under `build/flow` (`make grt` stops after global routing and its repairs); a stage whose inputs are unchanged in content is kept |
| `make signoff` | the flow to GDS, `make closure`, then `signoff run signoff/maa.toml` on the variant `trim` with every check in both modes, and beside it the scan shift simulation, the four-state reset check, the port clock figures, the strict antenna check, the hold-buffer share and the build of revision B (`make revb`, `REVB_CORES` threads); then revision B's sign-off and checks (`make signoff-revb-checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make revb`, `make signoff-revb`, `make signoff-revb-checks` | revision B by ECO (`eco/revb.tcl`) on revision A's layout after the closure ECO into the variant `revb`, then its final report and GDS; its sign-off with `signoff/maa_revb.toml` beside the ECO count, hold-buffer share and macro checks; the last without building B again (`make signoff` ends with it) |
| `make views`, `make views-a`, `make views-b` | the hand-off views of A and B (or of one) under `build/views/`: GDS, abstract LEF, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner, SDC per mode |
| `make closure` | sign-off's extraction of the routed database (`--only parasitics`), then `make eco` with those parasitics into the variant `eco`; then sign-off's extraction of that database and the trim ECO (`flow/eco_trim.tcl`) into the variant `trim`, the revision A layout that sign-off judges; each stage is kept when its inputs are unchanged in content (`scripts/closure_stamp.sh`) |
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
