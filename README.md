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

The picture is the trial route after the ECO of 8527b04 (`runs/signoff-first-pass.rst`); the release database differs from it by the ECO of c2cfb60. It hides the supply nets and the top metals.

The flow now runs from the RTL to GDS: scan chains stitched by location,
clock trees, global and detailed routing, an ECO on the extracted routed
database, seal ring, metal fill and GDS, with `make signoff` to run every
check after it. The RTL is frozen at b550ac2 and the outline is fixed.
The release run of `make signoff` from a clean checkout (started at
7905a95, taken up at 8527b04 and c2cfb60) was still in its sign-off step
when these figures were written: the function, netlist, layout and timing
checks had reported, with setup 0.38 ns short on one stack path, the
`spi_miso` pad's load and the port pins on the TopMetal2 bond pads as
the only misses, while DRC, LVS and the RTL proof had not. There is no whole sign-off report
yet, and nothing is signed off.

## Targets and results

Figures are from the release run, `make signoff` in a clean clone taken
up at c2cfb60 (`runs/signoff-first-pass.rst`), or from the trial route of
the working tree between d53e381 and 8527b04
(`runs/scan-route-eco.rst`) where a row says so.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | -0.38 ns on 6 endpoints (TNS -1.16 ns); the five that the report shows start at stack lane 0's select register; met at typical and fast | release run, sign-off `slack` | open (`slack:setup`) |
| hold | met at slow and fast, 0.05 ns uncertainty, in every mode | met in `func`, `shift` and `capture` at all three corners | release run, sign-off `slack` | met |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | every crossing listed with its scheme and its structure found | release run, sign-off `crossings` | met |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | as locked; `sdc`, `constrained`, `exceptions` and `clocks` pass | release run | met; the `spi_miso` pad carries 10.35 pF against its 10 pF tables (`electrical:capacitance`) |
| modes | functional, scan shift and capture at 20 MHz, four chains, full scan, clock gating | chains of 1,945 and 1,946 registers with a lockup latch at each tree change; 0101 and random flushes pass on the final netlist; capture timed and hold-repaired | release run, `tests/scan/run.sh`, sign-off | met |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,699 cycles | bench `case=workload` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 53,991 logic cells with 288 spares, 7,783 registers | release run, `scripts/check_targets.py`, sign-off `size` | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization, fixed at freeze | 2,419.20 um core at 51.9%, 3,175.20 um die | release run, `scripts/check_targets.py` | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear of cells, wires, vias and pins | release run, `scripts/check_targets.py` | met in the database; the GDS fill is not checked against it by the script |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2, Metal5 straps over the SRAMs | routed signal wires on Metal2 to Metal5 only; sign-off counts the port pins on the TopMetal2 bond pads | release run, `scripts/check_targets.py` | met; `routing:top_layer` pending as a tool item |
| power | static drop within 3% a rail, DC electromigration | 0.97% on VDD, 0.66% on VSS; worst segment or via at 0.636 of its DC current limit | release run, sign-off `ir` and `power`, `scripts/check_em.py` on its current files | met |
| seal ring, fill, GDS | included | seal ring and fill in the top cell, via counts held to the database | release run, `make gds` | built; DRC and LVS still running, not read |
| function | testbench, mutants | 11 runs pass; mutants pass (29 of 30 and 17 of 20 in CI) | release run, `make ci` at 8527b04 | pass |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.8% | `signoff --only coverage` on the RTL before b550ac2, whose scan-output gates add no line or branch | met |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles | `make four-state` | pass |
| gate-level simulation | every run on the synthesized and final netlists | all runs pass on both, from three random starts and all ones; the final netlist is proved equal to the synthesized one | release run, sign-off `gatesim`, `equiv` | met |

Open items stand in `signoff/pending`. The run table is `runs/index.rst`,
and `runs/signoff-first-pass.rst` holds the release run's report excerpts.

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
| `make unit` | the unit and directed benches of `tests/unit/` (ADC reset, detect-and-stack, FFT engine, I/O units); all but the FFT engine bench also run once on a broken design or stimulus that they must catch (the FFT bench has a `--fault` option that `make unit` does not use) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` ... `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage, into `build/dda_chip/` |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
