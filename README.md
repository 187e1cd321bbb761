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

![Routed maa, run closure-eco: the flow's database before the ECO](runs/layout.png)

**Status: RTL frozen at commit a556e99. Not signed off.** The last full sign-off is run `first-pass` (flow of commit 97f8049): `SIGNOFF FAIL maa (not signed off): 25 passed; failed: rtl, slack, clocks, electrical`.
Run `closure-eco` (this session's figures; flow of commit e6a434b to global routing, ECO scripts of commit 615807d) routed the new database in detail with no router marker and no antenna violation, had sign-off extract it, and ran sign-off's timing classes on it (`--only slack,clocks,electrical`): setup -1.127 ns, shift hold -0.376 ns, clock-pin transition 998 ps, 134 pins over the transition limit, 11 ports without a buffer.
The closure ECO then read sign-off's own parasitics (it reads the same -1.127 ns as sign-off), delayed the early clock leaves of the failing registers (useful skew, 120 buffers), repaired transition, setup and hold (+0.034 ns setup, +0.051 ns hold in its session), but its routing left its own new nets unrouted and it wrote no database; the script is fixed and the round has to run again.
`make signoff` as a whole has not run on this database; the next ECO round (hclk chain, far clock sinks, port buffers: commits 0e4734c and 3a29e00) is written and tried up to its repairs.
Revision B's ECO and the hand-off views have not run on a routed database yet.
The figures below name their runs (records in `runs/`).

| target | required | measured | run |
|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better | routed database before the ECO: -1.127 ns, 67 endpoints, 11.12 ns in all (sign-off, extracted; the ECO session reads -1.127 ns with the same parasitics); the ECO session reaches +0.034 ns, but its routing failed and it wrote no database (`runs/closure-eco.rst`) | `closure-eco` |
| hold, 40 ps, every corner | 0 or better | before the ECO: `func` -0.078 ns at fast (1 endpoint); `shift` -0.376 ns slow, -0.251 typical, -0.231 fast (25, 30 and 49 endpoints, core_clk registers into the bus registers); shift output hold passes. The ECO session reaches +0.051 ns in `func`; its routing failed. Hold buffers after the tree 3,171, 2.6% of standard-cell area (`clock-tree`) | `closure-eco`, `clock-tree` |
| maximum transition, capacitance, fanout, port buffers | 1.2 ns, Liberty's, 8; a buffer at each switching port | before the ECO: 134 pins over 1.2 ns at slow (worst 2.251 ns), 5 pins over capacitance (85.99 fF on a memory output, 64 fF), fanout passes; 11 ports without a buffer (`scan_in[0..7]`, `scan_out[1,5,6]`). The ECO session leaves 3 nets over the transition limit; its routing failed | `closure-eco` |
| clock tree | registers at ports within 1.2 ns of the mean in `shift`; clock pin slew 150 ps at typical | before the ECO: port skew passes in both modes; clock-pin transition 998 ps at typical on `u_ahb.bus_wdata[8]`, 45 of 13,896 pins over 150 ps. The next ECO round buffers the far registers (tried up to its repairs). At placement parasitics after the tree (`make port-clocks`): `core_clk` registers 2.75 to 3.87 ns at slow (mean 3.25, was 4.30 in `first-pass`) | `closure-eco`, `clock-tree` |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | sign-off's sdc, constrained and exceptions pass | `first-pass` |
| routing | no overflow, no DRC, LVS clean | `closure-eco`: no overflow at global routing (33.49% in use); detailed routing 0 markers after 20 passes, 40 antenna violations repaired in four rounds, 8.16 m of wire; sign-off DRC and LVS not run on it. `first-pass`: sign-off routing, antenna, DRC (0 errors, maximal and five extra rule sets) and LVS (13 of 13) pass | `closure-eco`, `first-pass` |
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
- detailed routing of the new database with no router marker and no antenna violation, and sign-off's extraction of it (`closure-eco`);
- `make signoff`: the flow to GDS, the closure ECO with sign-off's parasitics (`make closure`), the whole `signoff run` in both modes, and beside it the scan shift simulation through all eight chains, the four-state reset check, the port clock figures at every corner and mode, the strict antenna check and the hold-buffer share, each of the project's scripts seen failing on a bad input;
- in run `first-pass`, sign-off passed 25 checks on the routed design, among them placement, structure, antenna, crossings, equiv, grid, parasitics, corners, macros, gatesim, exceptions, constrained, sdc, power, routing, ir, drc and lvs.

Open (each listed with its figures in `signoff/pending`):

- sign-off of the routed database: the first closure ECO round repaired setup, hold and transition in its session but its routing failed and wrote no database, so the figures stand at those of the flow's routed database (run `closure-eco`); the next round (hclk delay chain trimmed for the shift hold misses, buffers before far clock sinks, port buffers) is written and tried up to its repairs, not routed;
- `make signoff` as a whole (every check in both modes, with the own scripts) has not run on this database;
- the `rtl` check: one next state left (`register-names`);
- one net over the strict antenna ratio by 0.08% (`first-pass`); not rerun on this database;
- the design is 2.7 times the required size (89,643 cells against about 33,000);
- 16QAM and 32QAM detection, the residual frequency case and the GMSK floor (see the specification's known limitations);
- a carrier whose samples come late can get its record after the deadline;
- revision B: the ECO and its sign-off need revision A's signed-off database; the hand-off views (`make views`) likewise.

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
