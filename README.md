# Dutar-DDA

Dutar-DDA is the on-board delay-Doppler processor of an ocean and ice radar
altimeter, one chip in IHP SG13G2 with an 80-pad ring. It captures deramped
echoes from an 8-bit I/Q ADC, range-transforms each echo into burst memory,
Doppler-transforms every range bin into 64 steered beams after the burst,
squares and stacks the beams into 64 surface locations, streams out each
location's multilooked waveform when the burst geometry retires it, and
closes the range and gain loop to the front end within 24,000 core cycles.
The core runs at 100 MHz with eight 1024x64 SRAMs.

![Routed dda_chip](runs/layout.png)

The picture is the release database of f4afc98 (`runs/signoff-release.rst`). It hides the supply nets and the top metals.

The flow runs from the RTL to GDS: scan chains stitched by location,
clock trees, global and detailed routing, two ECO rounds on the extracted
routed database, seal ring, metal fill and GDS, and `make signoff` runs
every check of the `signoff` command and the project's own checks after
it.
The RTL is frozen at b550ac2 and the outline is fixed.

The release run, `make signoff` in a clean clone (started at 8de0568;
f4afc98, which changed only the ECO script and the unit-bench target, was
pulled in during detailed routing), took 3 hours 12 minutes at 8 threads
and reached a whole sign-off report: **SIGNOFF OPEN**, 25 checks
passed, DRC and LVS among them, and three open on `signoff/pending`:
setup 0.023 ns short on one stack path, two pins over their capacitance
limit (the `spi_miso` pad and one SRAM output) and the port pins on the
TopMetal2 bond pads (a tool item). Nothing is signed off.

The flow after it (1865224, 19532c8) writes an extraction for each
corner, scaled as sign-off scales the kit's nominal rules, runs a second
ECO round on the extraction of the first, and buffers an SRAM output that
is over its limit. That flow has had no release run from a clean
checkout. Its trial, taken up from the release run's routed database in
a scratch clone (`runs/eco-rounds.rst`), met setup (+0.19 ns at slow)
and hold in every mode and corner, and left only the `spi_miso` pad over
a limit. DRC and LVS passed there too. Its verdict was SIGNOFF FAIL
for two reasons. The scratch clone's pending list still held the setup
row, under which nothing failed. Its clone also had no `runs/signoff.csv`
yet. The setup row is now removed from `signoff/pending`.
`runs/signoff.csv` holds the release run's figures, so the next run of
the current flow fails `record` on the setup figure (-0.023 recorded,
+0.19 in the trial) until it is recorded again.

## Targets and results

Figures are from the release run of f4afc98 (`runs/signoff-release.rst`)
unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | release run: -0.023 ns on 1 endpoint, stack lane 0's select register to its write data; met at typical and fast. Trial of the current flow: +0.19 ns | release run and the trial of 19532c8, sign-off `slack` | open in the release run; met in the trial, not yet in a release run |
| hold | met at slow and fast, 0.05 ns uncertainty, in every mode | worst +0.032 ns; met in `func`, `shift` and `capture` at all three corners | release run, sign-off `slack` | met |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | every crossing listed with its scheme and its structure found | release run, sign-off `crossings` | met |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | as locked; `sdc`, `constrained`, `exceptions` and `clocks` pass | release run | met; the `spi_miso` pad carries 10.35 pF against its 10 pF tables (`electrical:capacitance`) |
| electrical | slew, capacitance and fanout limits | release run: two pins over, the `spi_miso` pad (10.35 pF) and burst bank 1's `A_DOUT[61]` (69.1 fF against 64, at slow). Trial of the current flow: the `spi_miso` pad alone | release run and the trial of 19532c8, sign-off `electrical` | open (`electrical:capacitance`) |
| modes | functional, scan shift and capture at 20 MHz, four chains, full scan, clock gating | chains of 1,945 and 1,946 registers with a lockup latch at each tree change; 0101 and random flushes pass on the final netlist; capture timed and hold-repaired | release run, `tests/scan/run.sh`, sign-off | met |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,699 cycles | release run, bench `case=workload`, sign-off `goals` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 53,991 logic cells with 288 spares, 7,782 scan flip-flops | release run, `scripts/check_targets.py`, sign-off `size` | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization, fixed at freeze | 2,419.20 um core at 51.9%, 3,175.20 um die | release run, `scripts/check_targets.py` | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear of cells, wires, vias and pins; the GDS fill stops at it (the stream fails otherwise) | release run, `scripts/check_targets.py`, `flow/fill.py` | met |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2, Metal5 straps over the SRAMs | routed signal wires on Metal2 to Metal5 only; sign-off counts the port pins on the TopMetal2 bond pads | release run, `scripts/check_targets.py` | met; `routing:top_layer` pending as a tool item |
| power | static drop within 3% a rail, DC electromigration | 74.7 mW at typical on the workload; drop 0.97% on VDD and 0.66% on VSS; worst segment or via at 0.635 of its DC current limit | release run, sign-off `ir` and `power`, `scripts/check_em.py` on its current files | met |
| seal ring, fill, GDS | included | seal ring and fill in the top cell, via counts held to the database; DRC (main rules and density, without the kit's extra rules) and LVS pass | release run, sign-off `drc` and `lvs` | met |
| function | testbench, mutants | the 11 bench runs pass; mutants pass with four listed survivors (`runs/function-checks.rst`) | release run, sign-off `bench` and `mutants`; `make ci` | pass |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.8% | sign-off `coverage` (passes in the release run) on the RTL before b550ac2, whose scan-output gates add no line or branch | met |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles | release run, `tests/four_state/run.sh` | pass |
| gate-level simulation | every run on the synthesized and final netlists | all runs pass on both; the final netlist is proved equal to the synthesized one, and to the RTL with 314 of 25,999 points on 20,000 random cycles | release run, sign-off `gatesim`, `equiv`, `rtl` | met |

Open items stand in `signoff/pending`. The run table is `runs/index.rst`;
`runs/signoff-release.rst` holds the release run's report excerpts, and
`runs/signoff.csv` its figures, written by `signoff run --record`
(`make signoff SIGNOFF_ARGS=--record`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dda_chip` is the top with its pads |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator, model figures |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/scan/` | scan shift simulation of the final netlist |
| `tests/four_state/` | four-state reset simulation |
| `tests/unit/` | unit and directed testbenches |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one a stage, and their settings |
| `scripts/` | the project's own checks: floorplan, targets, electromigration |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | table of runs, run records, report excerpts and the layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and
the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, the unit benches, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the chip from the sources to GDS, `signoff run signoff/dda_chip.toml` with every check, then the scan shift simulation, the four-state simulation, the electromigration check and the target check; the last line names what failed |
| `make bench` | the testbench on the RTL through `signoff` |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make unit` | the unit and directed benches of `tests/unit/` (ADC reset, detect-and-stack, FFT engine, I/O units), each also run once on a broken design, reference or stimulus that it must catch |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` ... `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage, into `build/dda_chip/` |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
