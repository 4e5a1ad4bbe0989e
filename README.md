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

The picture is the release database of 8e715dc (`runs/closure.rst`). It hides the supply nets and the top metals.

The flow runs from the RTL to GDS: scan chains stitched by location,
clock trees, global and detailed routing, two ECO rounds on per-corner
extractions of the routed database, seal ring, metal fill and GDS, and
`make signoff` runs every check of the `signoff` command and the
project's own checks after it. Every stage before routing times its nets
with a layer RC table fitted to the extraction of a routed release
database (`flow/layer_rc.tcl`, `runs/rc-correlation.rst`).

## Status

The release run of 8e715dc, `make signoff SIGNOFF_ARGS=--record` in a
clean clone with an empty build folder, took 3 hours 21 minutes at 8
threads and ended **SIGNOFF OPEN** with 28 checks passed and one open:
`routing:top_layer`, a tool item (see Tools). Setup is met by +0.452 ns
and hold by +0.061 ns in every mode and corner, every electrical limit is
met, and DRC and LVS pass. The project's own checks (scan shift, four-state
reset, electromigration, targets) pass. Because one item is open, the chip
is not signed off: only SIGNOFF PASS is. The causes and fixes that closed
setup, the SRAM output load and the `spi_miso` pad are in
`runs/closure.rst`.

Still open beside the tool item:

- The release run's mutant check passed with five survivors. Survivor 29
  (`fresh[61]` of `detect_stack` stuck at 1) changes an output, and the
  `workload` case changed after the release to catch it
  (`runs/function-checks.rst`). The four left change no output. The
  release run's power and latency figures come from the old `workload`.
- The kit's extra DRC rules are not run on this die (over 10,000 cells).
- The late ECO's trial on this run's database (`runs/late-eco-trial.rst`)
  passed `slack`, `electrical`, `structure`, `frozen` and `rtl`, and
  failed `equiv` on 99 registers that the patch does not touch, where the
  patched synthesis merged or named equal registers differently from the
  base synthesis. How the ECO's reference netlist is made is for the ECO's
  own issue.

The RTL is frozen at b550ac2 and the outline is fixed. Three changes to
`rtl/` came after the freeze, each for a reason that a report gave (the
specification's section "RTL freeze and outline"):

| Commit | Change | Reason |
|---|---|---|
| 5fcb3ba | `spi_miso` on the push-pull pad `sg13g2_IOPadOut30mA`, driven low while `spi_cs_n` is high | the release sign-off read the tri-state pad at 10.35 pF, and every tri-state pad of the kit has delay tables only to 10 pF (DR-14, revised) |
| 5fcb3ba | `fft_engine`'s Doppler-bin stage line packed | Yosys warned of an undriven internal wire; the engine is proved sequentially equal to its frozen version (`make freeze-equiv`) |
| 62327f7 | sixteen copies of each stack lane's read-bank select | the single select reached the 64-bit read mux through a fanout chain in 3.5 ns, which left setup 0.023 ns short |

The late ECO (saturating stack accumulators) has its patch in `eco/` and
its scripted flow in `flow/late_eco.mk`. It was run once as a trial on the
release database (`runs/late-eco-trial.rst`) and is not part of the base
chip.

## Targets and results

Figures are from the release run of 8e715dc (`runs/closure.rst`,
`runs/signoff.csv`) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | +0.452 ns worst over `func`, `shift` and `capture` at all three corners | sign-off `slack` | met |
| hold | met at slow and fast, 0.05 ns uncertainty, in every mode | +0.061 ns worst (scan shift and capture at fast) | sign-off `slack` | met |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | every crossing listed with its scheme and its structure found | sign-off `crossings` | met |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | as locked; `sdc`, `constrained`, `exceptions` and `clocks` pass; `spi_miso` on a push-pull pad within its tables | sign-off | met |
| electrical | slew, capacitance and fanout limits | 28 of 28 items; no SRAM output over 64 fF and none buffered | sign-off `electrical` | met |
| modes | functional, scan shift and capture at 20 MHz, four chains, full scan, clock gating | chains of 1,953, 1,953, 1,953 and 1,954 flip-flops with a lockup latch at each tree change; 0101 and random flushes pass on the final netlist | `tests/scan/run.sh`, sign-off | met |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,699 cycles; 13,697 with the `workload` case that catches mutant 29 (bench in a clone, `runs/function-checks.rst`) | bench `case=workload`, sign-off `goals` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 54,951 logic cells with 288 spares, 7,813 scan flip-flops | `scripts/check_targets.py`, sign-off `size` | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization, fixed at freeze | 2,419.20 um core at 52.0%, 3,175.20 um die, 54.9% routed | `scripts/check_targets.py`, sign-off `goals` | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear of cells, wires, vias and pins | `scripts/check_targets.py` | met |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2, Metal5 straps over the SRAMs | routed signal wires on Metal2 to Metal5 only; sign-off counts the port pins on the TopMetal2 bond pads | `scripts/check_targets.py`, sign-off `routing` | met by the own check; `routing:top_layer` open as a tool item |
| power | static drop within 3% a rail, DC electromigration | 74.6 mW at typical on the workload; static drop 0.96% on VDD and 0.67% on VSS; worst segment or via at 0.933 of its DC current limit | sign-off `ir` and `power`, `scripts/check_em.py` | met |
| seal ring, fill, GDS | included | DRC (main rules and density, without the kit's extra rules) and LVS pass | sign-off `drc` and `lvs` | met |
| function | testbench, mutants | the 11 bench runs pass; mutants pass with five survivors in the release run, four after the `workload` change, none of which changes an output | sign-off `bench` and `mutants`; `make ci` | pass |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.8% (`runs/function-checks.rst`) | sign-off `coverage`, in `make ci` | met |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles | `tests/four_state/run.sh` | pass |
| gate-level simulation | every run on the synthesized and final netlists | all runs pass on both; the final netlist is proved equal to the synthesized one, and to the RTL with 312 of 26,188 points on 20,000 random cycles | sign-off `gatesim`, `equiv`, `rtl` | met |

Open items stand in `signoff/pending`. The run table is `runs/index.rst`,
and `runs/signoff.csv` holds the release run's figures, written by
`signoff run --record` (`make signoff SIGNOFF_ARGS=--record`).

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
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, SymbiYosys (for
`make proof`), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`.

Sign-off's `routing:top_layer` counts the 56 signal ports, whose pins lie
on the kit's TopMetal2 bond pads, as nets above Metal5. That item stays
open as a tool item in `signoff/pending`, and `scripts/check_targets.py`
stands in for it in `make signoff` by counting the routed signal wires
on each layer (Metal2 to Metal5 only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the chip from the sources to GDS, `signoff run signoff/dda_chip.toml` with every check, then the scan shift simulation, the four-state simulation, the electromigration check and the target check; the last line names what failed |
| `make bench` | the testbench on the RTL through `signoff` |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make unit` | the unit and directed benches of `tests/unit/` (ADC reset, detect-and-stack, FFT engine, I/O units), each also run once on a broken design, reference or stimulus that it must catch |
| `make cases` | regenerates `tests/cases/` from the model |
| `make proof` | SymbiYosys proof that every FIFO write of `adc_capture` carries the burst tag of its even sample (a mutant survivor's reason); not in CI |
| `make freeze-equiv` | `fft_engine` proved sequentially equal to its version at the RTL freeze |
| `make late-eco`, `make late-eco-region`, `make late-eco-scan`, `make late-eco-signoff` | the late ECO on `build/dda_chip/final.odb` into `build/dda_chip/eco/`, its region check, its scan shift simulation and its sign-off |
| `make synth` ... `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow up to each stage, into `build/dda_chip/` |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
