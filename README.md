# Dutar-DDA

Dutar-DDA is the on-board delay-Doppler processor of an ocean and ice radar
altimeter, one chip in IHP SG13G2 with an 80-pad ring. It captures deramped
echoes from an 8-bit I/Q ADC, range-transforms each echo into burst memory,
Doppler-transforms every range bin into 64 steered beams after the burst,
squares and stacks the beams into 64 surface locations, streams out each
location's multilooked waveform when the burst geometry retires it, and
closes the range and gain loop to the front end within 24,000 core cycles.
The core runs at 100 MHz with eight 1024x64 SRAMs.

![Placed dda_chip](runs/placement.png)

The design is at the trial-netlist milestone: the whole RTL at full size
passes its testbench and mutant checks, and the flow places it on the designed
floorplan. Clock trees, routing, GDS and a whole sign-off run are not done
yet, so nothing here is signed off.

## Targets and results

FIGURES_TABLE

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dda_chip` is the top with its pads |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator, model figures |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the engine, the stack and the I/O units |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | the project's own floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, verification plan, design review |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator 5, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, into `build/dda_chip/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
