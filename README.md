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

![Placed maa](runs/placement.png)

**Status: RTL frozen at commit a556e99, placed and clock tree built; a trial on an earlier merge was routed; not signed off.**
The figures below come from the frozen RTL (commit a556e99, unchanged in every later commit) and from the runs named in the table (records in `runs/`); the routed figures come from the trial `merged-trial` on an earlier merge of the units (commit 8c10d57).

| target | required | measured | run |
|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better (-0.48 ns or better at global placement before the tree) | -0.33 ns at global placement, TNS -15.0 ns, all 104 failing endpoints in the fit; +0.002 ns after the clock tree and its repair; not yet timed after routing (the trial on an earlier merge: -0.22 ns after the repair at global routing) | `timing-round`, `merged-trial` |
| hold, slow and fast, 40 ps | closed | repaired by the flow after the tree (2,288 hold buffers, 1.0% of the area); not yet judged by sign-off | `timing-round` |
| maximum transition | 1.2 ns | `scan_en` 0.99 ns, resets 0.48 ns at placement; not yet judged by sign-off | `timing-round` |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | `signoff --early`: sdc, constrained, exceptions pass | CI |
| clock tree | registers at ports near the mean arrival | `core_clk` port registers 4.09 to 4.43 ns against a mean of 4.30 ns over all registers (placement parasitics, `make port-clocks`); `hclk` 0.79 to 0.90 ns | `timing-round` |
| routing | no overflow, no DRC | trial: no overflow at global routing, 0 router markers after detailed routing and antenna repair | `merged-trial` |
| static IR drop | 3% per rail | not run | |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | least slack 290 cycles (nominal sample rate; late samples can pass the deadline, see `signoff/pending`) | bench `workload` |
| longest burst | 7,500 cycles | 7,207 cycles | bench `workload` |
| size | about 33,000 cells, 10 SRAMs | 89,643 cells synthesized, 107,475 placed; planned size corrected to 89,643; 10 SRAMs on the planned floorplan | `timing-round`, `cells` |
| outline | 2:1 at 53% starting utilization | 3,577.98 x 1,798.99 um (6,436,750 um2), ratio 1.989 | `timing-round` |
| perfect GMSK transmitter | below 0.05 degrees RMS | 0.052 degrees (0.062 worst over the timing sweep) | model accuracy |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.10% except 13.2% and 8.7% at T/4 and 5T/16; 16QAM and 32QAM about 30% (detection fails) | model accuracy |
| coverage | 90% of lines and branches | 99.0% of lines, 98.7% of branches | `signoff --only coverage` on 8bf741c's RTL with the present bench |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20; the six survivors are explained in `tb/README.rst` | `signoff --only mutants` on the RTL of 8bf741c |
| revision B (hold 60 ps, 0.8 ns transition, hold buffers under 8%) | by ECO | not started | |

## What is closed and what is open

RTL freeze: the RTL of commit a556e99 is frozen.
Later commits change no file under `rtl/`, and revision B is to be an ECO on the database built from it.
For this netlist, 53% starting utilization and a 2:1 shape give a die of 3,577.98 x 1,798.99 um, 6,436,750 um2.

Closed in this commit:

- the specification (`doc/`), with the interface, every unit, the physical design and the design review table;
- the bit-exact model and its nine test cases;
- the whole RTL at full size, `NUM_ACS` = 8, restructured for size (135,315 to 95,915 cells with the units kept) and for timing at placement, and frozen;
- the self-checking top-level testbench: twelve runs, passing on the RTL and on the RTL as Yosys reads it, coverage 99.0% of lines and 98.7% of branches, mutants above both bars;
- the four-state reset check (`tb/reset/run.sh`), the scan shift simulation through all eight chains (`make scan-shift`) and the port clock figures (`make port-clocks`), each seen failing on a bad input;
- constraints for `func` and `shift`, and the flow through global placement on the planned floorplan, with the power grid, pins, scan, shared tie cells, one lockup latch at the chain's clock change, and CI (`make test`);
- the clock tree, global routing and detailed routing with antenna repair, tried on an earlier merge of the RTL; the fill without decap and the GDS are set up but not yet run; `make signoff` runs the flow to GDS, the whole sign-off and the project's own scripts, and has not been run yet.

Open (the first four are listed with their figures in `signoff/pending`):

- the design is 2.7 times the required size (89,643 cells against about 33,000);
- 16QAM and 32QAM detection fails on future-symbol ISI (design review S2), and the residual frequency case (S4) is measured but not fixed; the metric form needs a decision, since the requirements ask for the matched-filter metric;
- the GMSK floor is 0.052 degrees against 0.05;
- a carrier whose samples come late can get its record after the deadline;
- the frozen RTL has not yet been routed, filled and written to GDS, and `make signoff` has not been run; revision B is still to come.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, built under `build/flow`; a stage whose inputs are unchanged in content is kept |
| `make signoff` | the flow to GDS, then `signoff run signoff/maa.toml` with every check in both modes, then the scan shift simulation, the four-state reset check and the port clock figures |
| `make scan-shift`, `make port-clocks` | the scan shift simulation through all eight chains and the clock figures of the registers at the ports, on `CHECK_DB` (default `6_final.odb`) |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration and hooks, floorplan, pins, power grid, scan, checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification (`doc/specification.rst`), interface, unit pages, physical design, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
