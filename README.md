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

![Routed maa, run first-pass](runs/layout.png)

**Status: RTL frozen at commit a556e99. Not signed off.** The last full sign-off is run `first-pass` (flow of commit 97f8049): `SIGNOFF FAIL maa (not signed off): 25 passed; failed: rtl, slack, clocks, electrical`.
Since then the flow keeps the RTL's register names through synthesis (run `register-names`), fixes the outline at RTL freeze's figure, and builds the clock tree from the middle of the die with strong buffers (run `clock-tree`); that database is routed globally with no overflow but its timing repair stops at -0.491 ns, so detailed routing, the closure ECO (`make signoff` now runs `make eco` with sign-off's parasitics before signing off) and the sign-off of the new database are still to come.
Revision B's constraints, sign-off configuration and checks are written; its ECO and the hand-off views have not been run on a routed database yet.
The figures below name their runs (records in `runs/`): the routed and sign-off figures are from `first-pass`, and runs `register-names` and `clock-tree` ran the flow of commit e6a434b on the frozen RTL.

| target | required | measured | run |
|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better | -1.300 ns, TNS -127.4 ns, 261 endpoints (sign-off, extracted); the flow read -0.067 ns at global routing on its own wire estimates (`first-pass`). With sign-off's wire terms and the new tree the flow reads +0.002 ns after the tree and -0.491 ns after the repair at global routing, 85 endpoints (`clock-tree`) | `first-pass`, `clock-tree` |
| hold, 40 ps, every corner | 0 or better | `func`: -0.075 ns at the fast corner (117 endpoints); `shift`: -2.94 ns at the slow corner (48 endpoints), and -2.38 ns output hold on 31 bus outputs (`first-pass`). The flow now repairs with a 0.13 ns margin: 3,171 hold buffers after the tree, 2.6% of standard-cell area (`clock-tree`, `make check-hold-share`) | `first-pass`, `clock-tree` |
| maximum transition, capacitance, fanout | 1.2 ns, Liberty's, 8 | 250 pins over 1.2 ns (worst 1.90 ns), 32 pins over capacitance (worst 94.7 fF on memory outputs, 64 fF), 17 clock buffers with 16 or 32 loads | `first-pass` |
| clock tree | registers at ports within 1.2 ns of the mean in `shift`; clock pin slew 150 ps at typical | `first-pass`: `func` within the window; `shift` 3.09 ns (the `hclk` registers); 351 ps on 3 clock pins. After the new tree (`make port-clocks`, placement parasitics): `core_clk` registers 2.75 to 3.87 ns at slow (mean 3.25, was 4.30), port registers 3.00 to 3.32; `hclk` port registers 3.23 to 3.38; `shift` port registers within 0.47 ns of the mean at slow, typical and fast | `first-pass`, `clock-tree` |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | sign-off's sdc, constrained and exceptions pass | `first-pass` |
| routing | no overflow, no DRC, LVS clean | no overflow at global routing (33.15% in use); 0 router markers; sign-off routing and antenna pass; sign-off DRC passes (0 errors in the maximal rule set and in the five extra rule sets); LVS passes (13 of 13) | `first-pass` |
| antennas at the memories' pins | no violation in a strict copy of the kit's deck | one net at a cumulative ratio of 200.15 against 200 (`make antenna-strict`) | `first-pass` |
| static IR drop | 3% per rail | VDD 0.19%, VSS 0.15% (sign-off ir, supplies ideal at the TopMetal1 pins) | `first-pass` |
| power | | 49.46 mW (sign-off power, bench `workload` activity; passes) | `first-pass` |
| function of the final netlist | the bench passes; netlist equal to the RTL | gatesim passes (24 of 24); equal to the synthesized netlist (equiv); the `rtl` check could not pair 1,052 registers by name (`first-pass`); with the names kept it pairs every netlist flop and fails on one next state, `u_detector.u_survivor_0.addr_q[6]`, whose RTL register synthesis replaced by a constant (`register-names`, placed database) | `first-pass`, `register-names` |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | least slack 290 cycles (nominal sample rate; late samples can pass the deadline, see `signoff/pending`) | bench `workload` |
| longest burst | 7,500 cycles | 7,207 cycles | bench `workload` |
| size | about 33,000 cells, 10 SRAMs | 89,643 cells synthesized (91,913 logic cells as sign-off counts them), 10 SRAMs; planned size corrected to 89,643 | `timing-round`, `cells`, `first-pass` |
| outline and utilization | 2:1 at 53% starting utilization; die at most 6,437,000 um2 | fixed in the flow at 3,577.98 x 1,798.99 um (6,436,750 um2); 53.0% starting utilization (`register-names`); 59.2% after routing (standard cells 1.995 mm2, macros 1.745 mm2, `first-pass`) | `register-names`, `first-pass` |
| perfect GMSK transmitter | below 0.05 degrees RMS | 0.052 degrees (0.062 worst over the timing sweep) | model accuracy |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.10% except 13.2% and 8.7% at T/4 and 5T/16; 16QAM and 32QAM about 30% (detection fails) | model accuracy |
| coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | `first-pass` (frozen RTL) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; the five survivors are explained in `tb/README.rst` | `first-pass` (frozen RTL) |
| revision B (hold 60 ps, 0.8 ns transition, hold buffers under 8%, at most 3% of instances added or resized and 2% moved) | by ECO | constraints (`constraints/revb/`), sign-off configuration (`signoff/maa_revb.toml`) and the ECO count, hold-buffer share and macro checks written, each seen failing on a bad input; the ECO has not run on a routed database | |

## What is closed and what is open

RTL freeze: the RTL of commit a556e99 is frozen.
Later commits change no file under `rtl/`, and revision B is to be an ECO on the database built from it.
For this netlist, 53% starting utilization and a 2:1 shape give a die of 3,577.98 x 1,798.99 um, 6,436,750 um2.

Closed:

- the specification (`doc/`), with the interface, every unit, the physical design, the design review table and the known accuracy limitations;
- the bit-exact model and its nine test cases;
- the whole RTL at full size, `NUM_ACS` = 8, restructured for size and timing, and frozen;
- the self-checking top-level testbench: twelve runs, passing on the RTL, on the synthesized and on the final netlist, coverage 99.1% of lines and 98.7% of branches, mutants above both bars;
- the flow from synthesis to a routed, filled GDS of the full design on the planned floorplan, with the power grid, pins, scan, shared tie cells, the lockup latch, antenna diodes at the memories' pins, and CI (`make test`);
- the outline, fixed at RTL freeze's 3,577.98 x 1,798.99 um;
- `make signoff`: the flow to GDS, the closure ECO with sign-off's parasitics (`make closure`), the whole `signoff run` in both modes, and beside it the scan shift simulation through all eight chains, the four-state reset check, the port clock figures at every corner and mode, the strict antenna check and the hold-buffer share, each of the project's scripts seen failing on a bad input;
- in run `first-pass`, sign-off passed 25 checks on the routed design, among them placement, structure, antenna, crossings, equiv, grid, parasitics, corners, macros, gatesim, exceptions, constrained, sdc, power, routing, ir, drc and lvs.

Open (each listed with its figures in `signoff/pending`):

- setup, hold, slew, capacitance and fanout on a routed database with the new tree: the repair at global routing stops at -0.491 ns because the registers behind clock gates are clocked up to 1 ns before the ungated registers that launch into them (`runs/clock-tree.rst`); detailed routing, the closure ECO and sign-off of this database are next;
- `shift` hold, output hold and port skew, and clock-pin slew: fixed in the flow after the tree (run `clock-tree`), not yet signed off;
- the `rtl` check: one next state left (`register-names`);
- one net over the strict antenna ratio by 0.08% (`first-pass`);
- the design is 2.7 times the required size (89,643 cells against about 33,000);
- 16QAM and 32QAM detection, the residual frequency case and the GMSK floor (see the specification's known limitations);
- a carrier whose samples come late can get its record after the deadline;
- revision B: the ECO and its sign-off need revision A's routed database; the hand-off views (`make views`) likewise.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off),
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`),
- the IHP SG13G2 kit (`$PDK_ROOT`), including its SRAM macros,
- Verilator and Icarus Verilog, KLayout, Python 3.11 with NumPy, GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design, bench and mutants in `signoff`, the flow through global placement with its checks, then `signoff run --early` on the placed design |
| `bash tb/run.sh` | the twelve testbench runs on the RTL with Verilator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, built under `build/flow` (`make grt` stops after global routing and its repairs); a stage whose inputs are unchanged in content is kept |
| `make signoff` | the flow to GDS, `make closure`, then `signoff run signoff/maa.toml` on the variant `eco` with every check in both modes, and beside it the scan shift simulation, the four-state reset check, the port clock figures, the strict antenna check and the hold-buffer share; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make revb`, `make signoff-revb` | revision B by ECO (`eco/revb.tcl`) on revision A's signed-off layout into the variant `revb`, then its final report and GDS; and its sign-off with `signoff/maa_revb.toml` beside the ECO count, hold-buffer share and macro checks (`make signoff` ends with it) |
| `make views` | the hand-off views of A and B under `build/views/`: GDS, abstract LEF, Liberty at slow, typical and fast (one session each), netlist, SPEF per corner, SDC per mode |
| `make closure` | sign-off's extraction of the routed database (`--only parasitics`), then `make eco` with those parasitics into the variant `eco`, the revision A layout that sign-off judges |
| `make eco` | timing ECO on the routed database with the parasitics of a sign-off run (`ECO_SPEF`, by default `make closure`'s), into the variant `eco`, then its final report and GDS |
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
