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

**Status: trial netlist placed; not signed off.**
The figures below come from the RTL of commit 37e7ad1, which the later commits leave unchanged, and from the runs named in the table (records in `runs/`).

| target | required | measured | run |
|---|---|---|---|
| setup slack, slow corner, 5% OCV, 300 ps uncertainty | 0 or better (-0.48 ns at global placement for the trial netlist) | -1.92 ns at global placement, TNS -187 ns; 337 of the failing endpoints in the fit's solve unit | `fit-timing-placement` |
| hold, slow and fast, 40 ps | closed | not run (no clock tree yet) | |
| maximum transition | 1.2 ns | not run in full; `scan_en` 1.00 ns, resets 0.72 ns at placement | `fit-timing-placement` |
| port budgets (`dc_*` 4.3 ns, `res_*` 3.8 ns, `h*` 9 and 8 ns, `bist_*` 4.8 ns) | in the SDC | `signoff --early`: sdc, constrained, exceptions pass | `fit-timing-placement` |
| static IR drop | 3% per rail | not run | |
| result deadline, carrier k by (k + 1) x 7,500 cycles | slack 0 or more | least slack 374 cycles | bench `workload` |
| longest burst | 7,500 cycles | 7,123 cycles | bench `workload` |
| size | about 33,000 cells, 10 SRAMs | 147,527 cells placed (129,412 synthesized, 12,901 of them tie cells); 10 SRAMs on the planned floorplan | `fit-timing-placement`, `cells` |
| outline | 2:1 at 53% starting utilization | 3,743.5 x 1,881.7 um, 53.07% | `wrapper-registers` |
| perfect GMSK transmitter | below 0.05 degrees RMS | 0.052 degrees (0.062 worst over the timing sweep) | model accuracy |
| perfect 8PSK, 16QAM, 32QAM transmitter | below 0.2% RMS EVM | 8PSK 0.10% except 13.2% and 8.7% at T/4 and 5T/16; 16QAM and 32QAM about 30% (detection fails) | model accuracy |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `make test` on a clean clone of 37e7ad1 |
| revision B (hold 60 ps, 0.8 ns transition, hold buffers under 8%) | by ECO | not started | |

## What is closed and what is open

Closed in this commit:

- the specification (`doc/`), with the interface, every unit, the physical design and the design review table;
- the bit-exact model and its seven test cases;
- the whole RTL at full size, `NUM_ACS` = 8, with all ten macros behind their wrappers;
- the self-checking top-level testbench: twelve runs, all passing on the RTL and on the RTL as Yosys reads it, mutants above both bars;
- constraints for `func` and `shift`, and the flow through global placement on the planned floorplan, with the power grid, pins, scan replacement and eight stitched chains, and CI (`make test`).

Open, each listed with its figure in `signoff/pending`:

- setup at placement is -1.92 ns against -0.48 ns, mostly the 64-bit CORDIC steps of the fit's solve unit;
- the design is 4.5 times the required size, mostly in the fit (45,100 cells), the detector (36,600) and the register tables; these units are to be restructured towards the plan before the planned size is corrected;
- 16QAM and 32QAM detection fails on future-symbol ISI (design review S2), and the residual frequency case (S4) is measured but not fixed; the metric form needs a decision, since the requirements ask for the matched-filter metric;
- the GMSK floor is 0.052 degrees against 0.05;
- no lockup latch on the scan chain's clock-domain step yet;
- clock tree, routing, GDS, the full sign-off and revision B are still to come.
CI (`make test`) took 40 minutes in a dry run with the flow at 4 threads, against an aim of 20.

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
| `make synth`, `make floorplan`, `make place` | the flow stages, built under `build/flow` |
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
