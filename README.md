# Dutar-DDA

Dutar-DDA is the on-board delay-Doppler processor of an ocean and ice radar
altimeter, one chip in IHP SG13G2 with an 80-pad ring. It captures deramped
echoes from an 8-bit I/Q ADC, range-transforms each echo into burst memory,
Doppler-transforms every range bin into 64 steered beams after the burst,
squares and stacks the beams into 64 surface locations, streams out each
location's multilooked waveform when the burst geometry retires it, and
closes the range and gain loop to the front end within 24,000 core cycles.
The core runs at 100 MHz with eight 1024x64 SRAMs.

The repository builds three layouts: the base chip, which reads `ID`
0xDDA1; the late-ECO chip, which adds saturating stack accumulators as an
ECO on the base chip's signed-off database (new cells in the stack
channels only, every base cell where it was); and the late ECO's metal
revision, which reads `ID` 0xDDA2 and changes metal only.

<img src="runs/layout.png" alt="Routed base dda_chip" width="360">

The picture is the routed base database of the run of 822a274
(`runs/release-1.3-candidate-4.rst`, `make picture-routed`), without the
supply nets and the top metals.

## Status

**Release 1.2 is 389922e.** Its release run, `make signoff
SIGNOFF_ARGS=--record THREADS=8` in a fresh clone with an empty build
folder, built and signed off the three layouts in 2 hours 14 minutes
(`runs/release-1.2.rst`) and ended:

    SIGNOFF RUN: base SIGNOFF OPEN, late_eco SIGNOFF OPEN, metal SIGNOFF OPEN, own checks passed

Each build has one item open, `routing:top_layer`, a tool item on
`signoff/pending` (see Tools). Only SIGNOFF PASS is signed off, so no
build is. Release 1.2's layouts are of the RTL before 48c30b0 and
d376a9c, which mend four faults that lost or garbled data on legal input
(see "RTL after the freeze"). Earlier releases and what each left open
are in `runs/index.rst`.

**Release 1.3 is under way on main and is not released.** It lays the base
chip out again with a corrected flow and the mended RTL, and applies the
late ECO and the metal revision to the new base:

- The specification's limits run the kit's extra DRC rules at every
  sign-off. On release 1.2's GDS they found metal fill squares closer
  than 0.42 um (`runs/release-1.2-extra-rules.rst`), and the fill now
  removes such pairs and meets the Metal1 density in every window.
- `ID` comes from a tie-high and tie-low cell pair per bit (`id_cells`),
  so the metal revision flips bits 0 and 1 by moving two pins a few um.
- Spare groups beside every unit, with two spare scan flip-flops each in
  the chains, and chains within one flip-flop of each other.
- The clock tree without wire-length repeaters on register branches,
  without unloaded buffers and with `buf_16` only on the macro trunk, and
  the gated groups balanced in the ECO rounds and checked at slow and fast.
- Hold repair with its margin in nanoseconds, and the late ECO's hold walk
  over every path under its margin; the late ECO's repairs hold every
  base cell and net.

The runs of b861c52 and ec1796d (`runs/release-1.3-candidate.rst`,
`runs/release-1.3-candidate-2.rst`) laid out the RTL before the mend and
found the fill's density miss and the gated groups' spread, both fixed
since. The run of 6c2e3ae (`runs/release-1.3-candidate-3.rst`) was the
first of the mended RTL and ended with the session.

**The mended RTL's release run is that of 822a274**
(`runs/release-1.3-candidate-4.rst`; the metal revision with 99b1d71, and
the late ECO's sign-off run again alone, both in the same build folder).
Its three sign-offs ended:

    SIGNOFF OPEN dda_chip (not signed off): 28 passed; open: routing; ...
    SIGNOFF OPEN dda_chip_eco (not signed off): 29 passed; open: routing; ...
    SIGNOFF OPEN dda_chip_metal (not signed off): 29 passed; open: routing; ...

Each has only the bond-pad tool row open, and the own checks of each
passed, the gated clock groups among them (within 0.072 ns of the free
registers at slow and 0.040 ns at fast). Setup is +0.504 ns, which meets
release 1.0.1's aim of +0.45 ns.

No single `make signoff` has given these three verdicts: in the release
run the late ECO failed `rtl` beside the base's DRC, and the OPEN line
above is its sign-off run again alone on the same build (the record gives
both; see Open weaknesses below).

The metal revision was rebuilt from its routing stage with 99b1d71,
which corrects the held wires' shapes in its routing session. Release 1.3
is not cut: its builds were signed off in three runs on one build folder,
not by one release run in a fresh clone.

### Open weaknesses

- The late ECO's `rtl` failed in the release runs of ec1796d and
  822a274, each time beside the base's DRC, and passed when run alone on
  the same build (`--only rtl` after each, and the whole late-ECO
  sign-off of 822a274's build); the cause of its second reading of the
  RTL under load is not traced.
- The locked bench cannot reach `fe_cmd`'s queued path, which only its
  unit bench and `make proof` reach, which keeps coverage at 99.19% of
  lines and 98.84% of branches.
- The proof that no command is overwritten in `fe_cmd` takes three rules
  of the ADC side as assumptions, and two cases outside them are not
  proved (verification plan, "Abort and command queues").
- A fourth abort into `detect_stack` while its queue is full is tested in
  the unit bench only; `make proof` shows that it cannot come.
- The clock tree has 11 cells over its own 0.2 ns slew target at its
  stage and one hold delay cell (`hold7420`) in the tree; sign-off's
  `electrical` passes on all three builds.
- The bond-pad tool row `routing:top_layer` (see Tools).

## Targets and results

Every figure is from the run of 822a274 (`runs/release-1.3-candidate-4.rst`,
`runs/signoff.csv`): the base chip's from its sign-off
(`signoff/dda_chip.toml`), the late-ECO chip's from its own
(`signoff/dda_chip_eco.toml`) and the metal revision's, built with
99b1d71 in the same build folder, from `signoff/dda_chip_metal.toml`;
the late ECO's from its sign-off run alone on that build folder.
Release 1.2's figures are in `runs/release-1.2.rst`.

| Target | Specification | Base chip | Late-ECO chip | Metal revision | Check | State |
|---|---|---|---|---|---|---|
| core clock | 100 MHz, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | +0.504 ns worst over `func`, `shift` and `capture` at all three corners | +0.504 ns | +0.504 ns | `slack` | met |
| hold | met at slow and fast, 0.05 ns uncertainty, in every mode | +0.075 ns worst | +0.075 ns | +0.075 ns | `slack` | met |
| ADC and SPI clocks | 50 MHz and 10 MHz, asynchronous | every crossing listed with its scheme and its structure found (14 of 14) | the same | the same | `crossings` | met |
| port budgets | ADC 1 to 9 ns, SPI 40 ns, front end 8 ns, waveform 10 ns, 10 pF loads | as locked; `sdc`, `constrained`, `exceptions` and `clocks` pass; forwarded groups on the 16 mA pad and `spi_miso` on a push-pull pad, each within its tables | the same | the same | sign-off | met |
| electrical | slew, capacitance and fanout limits | 28 of 28 items; no clock driver over eight loads | 28 of 28 items | 28 of 28 items | `electrical` | met |
| modes | functional, scan shift and capture at 20 MHz, four chains, full scan, clock gating | chains of 1,974 flip-flops each; 0101 and random flushes pass | chains of 1,974, 1,974, 1,974 and 1,982 (the 8 new registers in chain 3); flushes pass | the late ECO's chains; flushes pass | `tests/scan/run.sh`, sign-off | met |
| latency | at most 24,000 cycles, last sample to command at the pins | 13,697 cycles | 13,697 cycles | 13,697 cycles | bench `case=workload`, `goals` | met |
| size | about 32,000 cells (planned), 64,000 ceiling | 57,845 synthesized cells; 54,464 logic cells in the layout, 398 of them spares | 57,854 synthesized cells; 54,624 logic cells in the layout | 57,854 synthesized cells (the twice-patched RTL); the late ECO's layout cells | `size`, `scripts/check_targets.py` | planned size corrected (`planned_size`) |
| outline | square core at 52% starting utilization, fixed at freeze | 2,419.20 um core at 52.1%, 3,175.20 um die, 54.5% routed | the same outline, 54.6% routed | the same | `goals`, `scripts/check_targets.py` | met |
| keep-out | 250 um at the northeast core corner, no cells, no Metal1 to Metal5 | clear | clear | clear | `scripts/check_targets.py` | met |
| layers | signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 | routed signal wires on Metal2 to Metal5 only; sign-off counts the port pins on the TopMetal2 bond pads | the same | the same; the new wires on Metal2 and Metal3 | `scripts/check_targets.py`, `routing` | met by the own check; `routing:top_layer` open as a tool item |
| power | static drop within 3% a rail, DC electromigration | drop 0.80% on VDD; worst EM 0.679 of the limit | drop 0.80%; worst EM 0.680 | drop 0.80%; worst EM 0.680 | `ir`, `scripts/check_em.py` | met |
| power goal | at most 65 mW on the workload at typical | 60.36 mW | 60.41 mW | 60.41 mW | `power`, `goals` | met |
| seal ring, fill, GDS | included | DRC (main rules, density and the extra rules) and LVS pass | DRC and LVS pass | DRC and LVS pass; base layers equal the late ECO's GDS by XOR | `drc`, `lvs` | met |
| function | testbench, mutants | 11 bench runs pass (16 items), 30.6 s of simulation in all on a loaded machine; mutants 29 of 30, 17 of 20 in control logic | 12 runs pass, `saturation` among them, 39.5 s in all (at most 40 s); mutants 29 of 30, 17 of 20 in control logic (run of 822a274's sources); 9 of 9 saturation bugs caught | 12 runs pass on the twice-patched RTL, `ID` 0xDDA2; `gatesim` reads it on the netlist | `bench`, `mutants`, `make proof`, `make late-eco-mutants` | pass |
| coverage | 90% of lines and branches | lines 99.19%, branches 98.84% (`fe_cmd`'s queued path is reached only by its unit bench) | lines 99.19%, branches 98.84% | as the late ECO | `coverage` | met |
| four-state reset | no control output unknown after reset | none unknown over 3,997 cycles | the same on the patched RTL | the same on the twice-patched RTL | `tests/four_state/run.sh` | pass |
| equivalence | final netlist equal to the synthesized one and to the RTL; each gated module equal to its release-1.0 version | `equiv` and `rtl` pass (`rtl` with 315 of 26,353 points on random cycles); `make gating-proof` passes | `equiv` against the patched synthesis passes; `rtl` passes when the late ECO's sign-off runs alone (316 of 26,278 points on random cycles), and failed on register matching in the release run (see Status) | `equiv` and `rtl` pass (313 of 26,278 points on random cycles) | `equiv`, `rtl`, `gatesim`, `make gating-proof` | met; the late ECO's `rtl` failed once under load |
| late ECO | new cells beside the stack macros, base frozen | none | 186 cells added (at most 200), none removed, resized or moved, 434 nets rerouted (at most 450); all in the stack channels; ports, pins, pin order, outline, placement and clock tree as the base | none added, removed, resized or moved; 4 nets rerouted; `frozen` 12 of 12 against the late-ECO database with only Metal1 to Metal5 and their vias free | `frozen`, `goals`, `flow/late_eco_region.tcl` | met |

Open items stand in `signoff/pending`. The run table is `runs/index.rst`,
and `runs/signoff.csv` holds the release runs' main figures for the three
builds, written by `signoff run --record`.

## RTL after the freeze

The RTL is frozen at b550ac2 and the outline is fixed. Six changes to
`rtl/` came after the freeze, three up to release 1.0.1 and three for
release 1.3, each for a reason that a report gave, and the clock gates and
pads of release 1.1 follow them in the specification's section "RTL freeze
and outline":

| Commit | Change | Reason |
|---|---|---|
| 5fcb3ba | `spi_miso` on the push-pull pad `sg13g2_IOPadOut30mA`, driven low while `spi_cs_n` is high | the release sign-off read the tri-state pad at 10.35 pF, and every tri-state pad of the kit has delay tables only to 10 pF (DR-14, revised) |
| 5fcb3ba | `fft_engine`'s Doppler-bin stage line packed | Yosys warned of an undriven internal wire; the engine is proved sequentially equal to its frozen version (`make freeze-equiv`) |
| 62327f7 | sixteen copies of each stack lane's read-bank select | the single select reached the 64-bit read mux through a fanout chain in 3.5 ns, which left setup 0.023 ns short |
| 2fa56d2, 4e42257 (release 1.3) | `ID` read from `id_cells`, a tie-high and a tie-low cell per bit chosen by `CHIP_ID`, both kept by synthesis and placed beside the gate that reads the bit | release 1.2's record, "What the spares served": with the constant folded into the read-value logic, the metal revision's constant cost 1.1 mm of wire and a spare gate, and only one of 31 ways to add its term held the slew target; a bit now flips by moving one pin a few um |
| 48c30b0 (release 1.3) | `fft_engine` holds the partial burst after a dropped start until the next accepted start or an ADC reset, and drops a start while an aborted burst's retirements wait; `detect_stack` keeps aborted bursts in a queue of two entries, each with its own command's sequence number, and an abort that retires nothing takes none; `retracker` holds `THRESHOLD` while it forms a level | lost or wrong data on legal input: a dropped start's echoes completed another burst, a further abort lost its retirements, and a `THRESHOLD` write mixed two levels |
| d376a9c (release 1.3) | `fe_cmd` queues a command that comes while a frame waits or is sent, and sends it after that frame | two commands a few cycles apart (an ADC reset just after a start that aborted a burst) lost the first command or mixed both in one frame, so an aborted burst's waveform frames carried a sequence number that no command frame had carried |

The late ECO's change is in `eco/` as two patches, one for the RTL and
one for the model, cases and unit bench, which make applies to copies of
the sources (`eco/README.md`). Its flow is `flow/late_eco.mk`. Its RTL
patch changes only `stack_lane`, so 48c30b0 and d376a9c leave it as it was.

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
| `tests/eco_mutants/` | deliberate bugs of the late ECO's saturation logic, which its benches must catch |
| `tests/metal/`, `tests/base_layers/` | the metal stage's checks and the base-layer digest and XOR, each on bad inputs |
| `eco/` | the late ECO and the metal revision's ID as patches to the RTL and to the model, cases and benches |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one a stage, the late ECO's and the hand-off's, and their settings |
| `scripts/` | the project's own checks (floorplan, targets, electromigration, base layers) and the ECO synthesis's names |
| `signoff/` | sign-off configurations of the base, the ECO and the metal revision, locked limits, and open items |
| `doc/` | specification, interface, floorplan with the pad-to-lead table, integration notes, verification plan, design review |
| `runs/` | table of runs, run records, report excerpts and the layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, SymbiYosys and Yices
(for `make proof`), Python 3 with NumPy, `flock` from util-linux (for
`make signoff`), and the IHP SG13G2 kit under `$PDK_ROOT`.

Sign-off's `routing:top_layer` counts the 56 signal ports, whose pins lie
on the kit's TopMetal2 bond pads, as nets above Metal5. That item stays
open as a tool item in `signoff/pending`, for the base, the ECO and the
metal revision, and `scripts/check_targets.py` stands in for it in `make
signoff` by counting the routed signal wires on each layer (Metal2 to
Metal5 only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state simulation, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the late ECO's bench and its deliberate bugs, the metal revision's bench on its sources, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the base chip, the late ECO and its metal revision from the sources to GDS and through every check of the `signoff` command and the project's own checks; the late ECO is built beside the base's sign-off and the metal revision beside the ECO's, and the last line gives the three verdicts and names what failed |
| `make handoff` | the hand-off views into `build/handoff/base`, `build/handoff/eco` and `build/handoff/metal`: GDS, LEF abstract, netlist, SPEF and Liberty timing models at the slow, typical and fast corners, SDC of each mode, and the metal revision's database; it ends by checking that all 37 files are there and that Yosys reads every timing model cleanly (`make handoff-check` alone) |
| `make handoff-parasitics` | lists by kind the drivers that each hand-off SPEF leaves without parasitics, and fails on a loaded, routed net without a `*D_NET` |
| `make late-eco` | the late ECO on `build/dda_chip/final.odb` into `build/dda_chip/eco/`, from the patched synthesis to the GDS |
| `make late-eco-signoff`, `make late-eco-own-checks` | the ECO's sign-off, and the project's own checks on the ECO database |
| `make metal`, `make metal-signoff`, `make metal-own-checks` | the metal revision on `build/dda_chip/eco/final.odb` into `build/dda_chip/metal/` (the digest check when `signoff/late_eco_base_layers.tsv` names a release, the plan from the `id_cells` pairs, routing of the changed nets, timing before and after, GDS and XOR against the same run's late-ECO GDS), its sign-off, and the project's own checks on it |
| `make late-eco-digest DIGEST_SOURCE='...'` | writes the per-layer digest of the late-ECO GDS into `signoff/late_eco_base_layers.tsv` with a line naming the run that made it |
| `make metal-plan-test`, `make metal-compare-test`, `make base-layers-test` | the metal stage's plan, its timing comparison and the base-layer digest and XOR on bad inputs, each of which must fail; not in CI |
| `make metal-antenna-deck` | the kit's antenna deck made strict (a gate counts as protected only by a diode) on the metal revision's and the late ECO's GDS; over half an hour; not in CI |
| `make late-eco-mutants` | the ECO's bench on the deliberate bugs of `tests/eco_mutants/`, and its detect_stack unit bench on those that the bench lets pass |
| `make bench` | the testbench on the RTL through `signoff` |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make unit` | the unit and directed benches of `tests/unit/`, each also run once on a broken design, reference or stimulus that it must catch |
| `make cases` | regenerates `tests/cases/` from the model |
| `make proof` | SymbiYosys proofs that the mutant survivors change no output, that no abort or command is lost in the abort queue and in `fe_cmd`, and that the late ECO's overflow needs no `addend_top` (`runs/function-checks.rst`); not in CI |
| `make gating-proof` | each clock-gated module proved sequentially equal at its outputs to its release-1.0 version with the gate modelled, then each seeded wrong enable of `formal/gating/seeds.txt`, which must fail; not in CI |
| `make freeze-equiv` | `fft_engine` proved sequentially equal to its version at the RTL freeze, with its clock gate modelled |
| `make synth` ... `make grt`, `make route`, `make eco`, `make final`, `make gds` | the base flow up to each stage, into `build/dda_chip/` |
| `make check-floorplan`, `make cts-checks` | the floorplan, spare-group and chain check on the placed database (`--fault` seeds a fault that must fail it), and the clock-tree stage's checks on its database and on three planted faults |
| `make own-check-faults` | the floorplan check and the targets check on the routed base database as built, which must pass, and on six seeded faults (a spare group moved, a tie overloaded, a spare flip-flop's enable tied or taken out of its chain, a routed wire in the keep-out, two flip-flops moved from one chain to another), which must fail; not in CI |
| `make forwarded` | the forwarded ports of the clock-tree, global-route and both extracted databases, timed one corner a session into `build/dda_chip/reports/*_forwarded.txt`; part of `make signoff` |
| `make picture`, `make picture-routed`, `make late-eco-picture`, `make metal-picture` | the layout pictures in `runs/` |

CI runs `.ci/run`, which checks the tools and calls `make ci`.
