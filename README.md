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

The picture is the placed chip of `make ci` at commit 776566e.

The design is at the trial-netlist milestone: the whole RTL at full size
passes its testbench and mutant checks, and the flow places it on the designed
floorplan. The clock-tree and global-route stages run outside CI. Detailed
routing, GDS and a whole sign-off run are not done yet, so nothing here is
signed off.

## Targets and results

Figures are from commit 776566e (`make ci` from a clean checkout, 12
minutes at 8 threads) unless a row says otherwise. Timing before the clock
tree uses ideal clocks.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | placed WNS 0.00 ns, TNS 0.00 ns (ideal clocks); at global route -0.03 ns (commit 377caee) | `make place`, `make grt` | open until routing |
| hold | met at slow and fast, 0.05 ns uncertainty | at global route -0.29 ns at both corners on one burst-macro data input; hold repair there inserts no buffer yet (commit 377caee) | `make grt` | open |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | constrained; every crossing bounded | early sign-off | constraints pass |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | in the SDC as locked | early sign-off `sdc` | constraints pass, slack not run |
| modes | functional and scan shift at 20 MHz, four chains, full scan, clock gating | both modes constrained, every flip-flop a scan flip-flop, 117 clock gates; chains not stitched | `make place`, `scripts/check_floorplan.py` | open (`scan_chains`) |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,699 cycles | bench `case=workload` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 54,092 logic cells, 7,783 registers | `signoff --only size` on commit cd53a58's synthesis | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization | 2,419.20 um core at 51.8%, 3,175.20 um die, 53% placed | floorplan | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear | `scripts/check_floorplan.py` | met at placement |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2, Metal5 straps over the SRAMs | as specified | `scripts/check_floorplan.py` | met at placement |
| power | static drop within 3% a rail, DC electromigration | not run | | open |
| seal ring and fill | included | not built | | open |
| function | testbench, mutants | 10 runs pass; mutants 29 of 30 and 17 of 20 | `signoff --only lock,design,bench,mutants` | pass |
| coverage | 90% of lines and branches, from RTL freeze on | lines 92.3%, branches 87.2% (128 of the 130 missed branches are twiddle-table entries that no case's steering step reaches) | `signoff --only coverage` on commit 5faa819 | open, not yet required |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles, every stack word known after the clear | `make four-state` | pass |
| gate-level simulation | every run on the synthesized and final netlists | all 10 runs pass on the synthesized netlist from three random starts and all ones; no final netlist yet | `signoff --only gatesim` on commit cd53a58 | open until routing |

Open items stand in `signoff/pending`. The run table is `runs/index.rst`.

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
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | the flow up to each stage, into `build/dda_chip/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
