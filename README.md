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

**Status: RTL_STATUS; routed in a trial, not signed off.**
FIGURES_SOURCE

| target | required | measured | run |
|---|---|---|---|
TABLE_ROWS

## What is closed and what is open

CLOSED_OPEN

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
