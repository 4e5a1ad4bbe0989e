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

The picture is the trial route after the ECO of 8527b04 (`runs/scan-route-eco.rst`, `runs/signoff-first-pass.rst`). It hides the supply nets and the top metals.

The flow now runs from the RTL to GDS: scan chains stitched by location,
clock trees, global and detailed routing, an ECO on the extracted routed
database, seal ring, metal fill and GDS, with `make signoff` to run every
check after it. The RTL is frozen at b550ac2 and the outline is fixed. The
routed chip has been read by sign-off without the decks, before and after
each of two versions of its ECO. The release run of `make signoff` from a
clean checkout (started at 7905a95, taken up at 8527b04) had reached its
ECO stage when these figures were written, so there is no whole sign-off
report yet, DRC and LVS have not been read on a routed GDS, and nothing
is signed off.

## Targets and results

Figures are from the trial route (the working tree between d53e381 and
8527b04, recorded in `runs/scan-route-eco.rst` and
`runs/signoff-first-pass.rst`) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | extracted setup -0.60 ns (7 endpoints) on the route and -0.52 ns (13 endpoints, TNS -3.48 ns) after the ECO of 8527b04, worst on a stack select net; +0.014 ns on the release run's global routes | `signoff --only slack` | open (`slack:setup`) |
| hold | met at slow and fast, 0.05 ns uncertainty, in every mode | -0.12 ns at fast on the route (228 endpoints); met in `func`, `shift` and `capture` at all three corners after the ECO | `signoff --only slack` | met on the trial after the ECO |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | every crossing listed with its scheme; crossings pass on the placed database | `signoff --only crossings` | met at placement |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | in the SDC as locked; `sdc`, `constrained`, `exceptions` and `clocks` pass on the route | sign-off | met; `spi_miso` pad load 10.35 pF against its 10 pF tables (`electrical:capacitance`) |
| modes | functional, scan shift and capture at 20 MHz, four chains, full scan, clock gating | chains of 1,945 and 1,946 registers with a lockup latch each, 0101 and random flushes pass; capture timed and hold-repaired | `tests/scan/run.sh`, sign-off | met on the stitched placement |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,699 cycles | bench `case=workload` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 53,244 logic cells, 7,783 registers | `signoff --only size` | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization, fixed at freeze | 2,419.20 um core at 51.9%, 3,175.20 um die; 54.6% after routing | `scripts/check_targets.py` | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear of cells, wires, vias and pins on the route | `scripts/check_targets.py` | met; the GDS fill is not checked against it by the script |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2, Metal5 straps over the SRAMs | routed wires on Metal2 to Metal5 only; sign-off counts the ports on the TopMetal2 bond pads | `scripts/check_targets.py`, sign-off `routing` | met; `routing:top_layer` pending as a tool item |
| power | static drop within 3% a rail, DC electromigration | 0.97% on VDD, 0.67% on VSS; worst segment at 0.63 of its current limit | `signoff --only ir` and `scripts/check_em.py` on a copy of the route with the tie nets renamed | met on that copy, not yet on a release database |
| seal ring, fill, GDS | included | seal ring and fill in the top cell, via counts held to the database | `make gds` | built; DRC and LVS not read |
| function | testbench, mutants | 11 runs pass; mutants 29 of 30 and 17 of 20 | `make ci` at 8527b04 | pass |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.8% | `signoff --only coverage` on the RTL before b550ac2, whose scan-output gates add no line or branch | met |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles | `make four-state` | pass |
| gate-level simulation | every run on the synthesized and final netlists | the synthesized netlist passes (earlier milestone); the final netlist of the trial could not be read (tie net names, since mended) | sign-off `gatesim` | open |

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
| `make ci` | the test command: model self-test, four-state simulation, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the chip from the sources to GDS, `signoff run signoff/dda_chip.toml` with every check, then the scan shift simulation, the four-state simulation, the electromigration check and the target check; the last line names what failed |
| `make bench` | the testbench on the RTL through `signoff` |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` ... `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage, into `build/dda_chip/` |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
