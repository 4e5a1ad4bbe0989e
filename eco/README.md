# Late ECO: saturating stack accumulators

After sign-off the stack accumulators must saturate at 2^32 - 1 instead of wrapping. Two patches hold the functional change for the ECO build: `saturate_rtl.patch` the RTL, and `saturate_model.patch` the reference model, the bench cases and the detect_stack unit bench. The base design in the repository stays as it is.

## RTL

Only `stack_lane` changes. The 32-bit adds and `write_data` stay exactly as they are, because the path from `bank_2` through the read-data mux and the adds to `write_data` is the design's worst setup path. Instead, the carry out of each half is rebuilt one cycle after the add from bit 31 of both operands, registered beside `write_data`, and from the registered sum's bit 31:

    overflow = (stored_31 & addend_31) | ((stored_31 | addend_31) & ~sum_31)

A half that overflowed is forced to all ones by OR gates between `write_data` and the data input of both macros. The macros write `write_data` at the edge after it is registered, so the forced value goes into the same write, with over 7 ns of setup left at slow. The new registers load zero with `clear_valid`, so the clear after retire still writes zero.

| Signal | Kind | Per lane | Function |
|---|---|---|---|
| `stored_top[1:0]` | flip-flop | 2 | bit 31 of `stored` per half, zero on a clear |
| `addend_top[1:0]` | flip-flop | 2 | bit 31 of the addend per half, zero on a clear |
| `overflow[1:0]` | logic | 2 | carry out of each half, from the registers above and `write_data[63]`, `write_data[31]` |
| `write_word[63:0]` | logic | 64 OR2 | `write_data` with an overflowed half forced high, to `din` of both macros |

The chip has two lanes, so the ECO adds 8 flip-flops, 4 overflow gates and 128 OR gates. The only old connections that change are the `din` pins of `g_bank[0].u_sram` and `g_bank[1].u_sram`, which took `write_data` and now take `write_word`. Nothing in the carry chain gets a new load. The flops that load `stored[31]` and `write_data[31]` each add one pin to a net that arrives early (`stored[31]`) or has the whole cycle (`write_data[31]`). No old cell loses its function: the read-data mux still drives `read_data`, and the clear decode still drives the other write registers. A stand-alone synthesis of one lane (typical corner, no flow constraints) goes from 3,889 to 3,951 cells with 4 more `sg13g2_dfrbpq_1`. ABC restructures the whole lane in such a run, so the ECO should take its new cells from the added logic alone.

One more line changes without changing function. `write_bank` takes its bank from `select_2[14]` instead of `bank_2`. Both registers load `bank_1` at every edge and have no reset, and the base synthesis merged `bank_2` into that copy. Written this way, the patched synthesis uses the same register, and the equivalence check can match the two netlists from the same start state. Left to itself, it merged `bank_2` into `select_2[12]`, and `equiv` failed on `write_bank` in both lanes.

## ECO synthesis

The patched RTL goes through the base flow's own synthesis (`flow/synth.tcl`). Yosys numbers every cell and net that has no RTL name, and the patched netlist numbers them differently from the base, so a number such as `_89834_` names one cell in the base netlist and another in the ECO's. `scripts/eco_names.py` gives every numbered name of the ECO synthesis the prefix `eco_`, and gives each numbered register the base synthesis's name for the register of the same type, clock and data net. Four registers take base names this way, the read-bank selects of the burst memory's crossbar (`_89919_` to `_89922_` in the base synthesis of 8e715dc). The script fails when a numbered base register has no data net with a name, or none or two twins in the ECO netlist. It was seen to fail on a netlist in which two of those registers had the same data net.

Before these two steps, `equiv` failed on 99 registers that the patch does not touch (`runs/late-eco-trial.rst`). With them, `equiv` passes on the trial's ECO database against the patched synthesis.

## Retracker on saturated gates

The retracker RTL does not change. A look adds at most 2 x (2^15)^2 = 2^31, so a saturated gate stays saturated until its location is cleared. With a saturated peak P = 2^32 - 1 and the largest threshold of 255, the level is floor(255 P / 256) = 0xFEFFFFFF, which lies below the peak, so the search still ends at the first gate at or above the level. That gate is above the gate before it, so the slope term of the fraction is at least 1. The leading one of P is bit 31, so the loop sees a gain exponent of 31 and lowers the gain code by 8 x (31 - `TARGET_EXP`).

## Model, cases and bench

The reference model's `Chip` saturates by default, and `gen_cases.py --wrap` writes the base design's set, with `saturation` added. The bench (`tb/dda_chip_tb.sv`) does not change.

| File | Change |
|---|---|
| `model/dda_model.py` | `Chip(saturate=True)` by default |
| `model/gen_cases.py` | saturating cases by default, `--wrap` for the base design, several leads with their own phases in `Scene` and a lead that can be split over several beams, new case `saturation` |
| `model/test_model.py` | saturation and wrap of one gate, retracker on a saturated peak at thresholds 1, 128 and 255, the new case's saturated gates against a wrapping stack |
| `tests/cases/geometry_reload/` | expected frames and register reads with saturation (the echoes are the same) |
| `tests/cases/saturation/` | new case |
| `design.json` | run `+case=saturation`, the twelfth and last run that the bench may have |
| `tests/unit/detect_stack/reference.py` | a directed test at the end: two full looks take location 14 above 2^31 without an overflow, and a faint third look must add to it |
| `tests/unit/detect_stack/run.sh` | reference written with `--saturate` |

A burst can add at most about 2.0 x 10^9 to the whole stack. Both transforms halve at every stage, so the power summed over all beams and bins of a burst is at most the mean power of the captured samples, and a full-scale sample has 2 x (127 x 248)^2 = 1.98 x 10^9. A gate therefore takes more than two bursts of the chip's whole input to overflow, and the four halves of the two lanes take at least nine. `saturation` overflows all four in nine. A burst is 64 echoes at the minimum spacing of 512 cycles, and the next start must wait for the Doppler pass, so each full burst costs about 45,600 cycles of simulation and nine of them make up almost all of the case.

The case has two calm leads with no steering, at bins 32 and 96. Their phases are a quarter turn apart, so the clipped ADC input is a square wave with a period of four samples, and each lead gets half of the full-scale power. The set keeps base 31 throughout, so beam 0 stacks into location 31 (lane 0) and beam 32 into location 63 (lane 1). Both beams have a shift of 31, which puts the leads at gates 63 and 127, the two halves of word 63, and the other shifts are left at zero. The loop settings are those of the earlier single-gate case (threshold 255, `TRACK_GATE` 40, `TARGET_EXP` 24, rate 0), and the loop only updates at the last burst.

Two adjacent locations cannot share a burst evenly, because a sequence of quarter turns over the echoes puts at most a third of the power into each of two neighbouring beams. Beams 0 and 32 can share it: burst 5 alternates the echoes between no turn and a quarter turn, which gives each beam exactly half. That burst completes location 31 and starts location 63, and it saves the tenth burst.

| Bursts | Set | Stack and outputs |
|---|---|---|
| 1 to 4 | base 31, nothing retired, leads in beam 0 | location 31 gains about 0.986 x 10^9 a look at gates 63 and 127, 3,942,083,488 and 3,940,514,033 after four looks |
| 5 | leads split over beams 0 and 32 | both locations gain about 0.49 x 10^9 a gate, which overflows both halves of location 31 |
| 6 (1 echo) | retires location 31 | the start of burst 7 aborts it and the loop coasts, and location 31 streams during burst 7's capture with `ABORTED`, position 0 and 0xFFFFFFFF at gates 63 and 127, then is cleared |
| 7 to 9 | nothing retired, leads in beam 32 | location 63 gains about 0.986 x 10^9 a look, while location 31 stacks again from zero (beam 0 holds only the surface) |
| 10 (1 echo) | retires location 31 | the start of burst 11 aborts it, and location 31 streams with `ABORTED` and its new stack (0xBF and 0xAA5 at gates 63 and 127) |
| 11 | retires location 63 | the fifth look overflows both halves of location 63. Its saturated peak gives level 0xFEFFFFFF and position 16126 (gate 62 + 254/256). The loop takes this peak with exponent 31, so `GAIN` reads 0x47 (0x67 when the stack wraps), `WINDOW_DELAY` 2571 and `WINDOW_RATE` 735 |

The saturated gates are in word 63, the last word that a frame reads before the clear. If the overflow registers kept that word's top bits through the clear, the erase would write all ones into location 31, and its second frame would show them. `geometry_reload` also overflows gate 32 of location 10 (lane 0, lower half) in its third burst.

## Applying the patches

The ECO build copies `rtl/` into `build/eco/rtl` and applies `saturate_rtl.patch` there, then copies `model/`, `tests/`, `tb/` and `design.json` into `build/eco/src` and applies `saturate_model.patch` (`flow/late_eco.mk`). The RTL has its own copy, so a change to the model or cases does not resynthesize the ECO.

    cd build/eco && patch -p1 --forward --batch < ../../eco/saturate_rtl.patch
    cd build/eco/src && patch -p1 --forward --batch < ../../../eco/saturate_model.patch

The patches touch no file of the SPI or MISO path. When one of the patched files changes in the repository, its patch must be made again from the same files and checked with `patch -p1 --dry-run` on a fresh copy.

## Results

The runs below were made from the root of a clone after `make late-eco-source`, with a copy of `signoff/dda_chip_eco.toml` as `CONFIG` (its `design` is the patched copy's `build/eco/design.json`).

| Check | Command | Result |
|---|---|---|
| Model tests | `python3 model/test_model.py` | 15 tests pass |
| Cases rebuilt | `python3 model/gen_cases.py` | identical to the patched `tests/cases/`; with `--wrap`, the six base cases are identical to the repository's |
| Function sign-off | `signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4 --out DIR` | lock 2/2, design 14/14, bench 17/17 with `case=saturation` among the 12 runs, coverage of lines 99.194% and branches 98.844%, mutants 29 of 30 over all modules and 17 of 20 in control logic (run of 822a274) |
| Unit bench | `tests/unit/detect_stack/run.sh DIR` | normal, both broken references and four-state pass (27 commands, 45 frames, 879 cycles from `doppler_done` to `cmd_send`) |
| Four-state reset | `tests/four_state/run.sh build/eco/rtl DIR` | FOUR-STATE PASS (3,997 cycles) |

The mutant survivors are the four that the base design's draw also leaves (`level_product[10]` stuck at 1 in the retracker, `loop_coast`, `scaled_odd` and `capture_abort`), and none of them is in `stack_lane`. The ECO's `detect_stack` unit bench fails on the first (5 errors in the normal run, from frame 38), through the weak burst that the base unit bench also retires. No mutant of that draw falls in the saturation logic, so the checks were also seen to fail on copies of the patched `rtl/` with one change each, run with `--only design,bench`:

| RTL | Runs that fail |
|---|---|
| `write_word = write_data` (no OR) | `case=saturation` (17 checks, first gate 63 of the aborted frame, 0x08 for 0xFF) and `case=geometry_reload` (6 checks, command frame 2) |
| `overflow[0]` tied low | `case=saturation` (10 checks) and `case=geometry_reload` |
| `overflow[1]` tied low | `case=saturation` (8 checks, first gate 127 of the aborted frame) |
| `overflow[0]` tied low in lane 0 only | `case=saturation` (4 checks) and `case=geometry_reload` |
| `overflow[1]` tied low in lane 0 only | `case=saturation` (4 checks) |
| `overflow[0]` tied low in lane 1 only | `case=saturation` (6 checks, first the position of location 63, which moves to gate 127) |
| `overflow[1]` tied low in lane 1 only | `case=saturation` (4 checks, first gate 127 of the last frame) |
| overflow registers not cleared by `clear_valid` | `case=saturation` (511 checks, first gate 0 of location 31's second frame, 0xFF for 0x00) |
| overflow registers loaded as usual during `clear_valid` | `case=saturation` (511 checks) |
| base `stack_lane.sv` (wrapping) | `case=saturation` (17 checks) and `case=geometry_reload` (6 checks, command frame 2) |
| overflow from the operands' top bits alone (`!sum_top` stuck at 1) | no run of the chip bench; the detect_stack unit bench fails (454 errors in the normal run) |

`make late-eco-mutants` (in `make ci`) runs the first eight of these and the last through `tests/eco_mutants/run.sh`, which applies each bug from `tests/eco_mutants/` to a copy of the patched RTL and runs the chip bench on it. When the chip bench passes, the script runs the ECO's detect_stack unit bench on the same RTL, and it fails unless one of the two fails on every bug. It caught all nine with the nine-burst case (the last one in the unit bench), and it was seen to fail on a patch that changes a comment only.

The unit bench also fails on the wrapping `stack_lane.sv` (1594 errors in the normal run) and on overflow registers that are not cleared (4542 errors), both in the normal and the four-state run.

The saturation run simulates 4.23 ms, against 4.87 ms for the earlier case with ten full bursts and a partial one of 16 echoes. The two cases were run back to back with `signoff run CONFIG --only design,bench -j 4 --out DIR`, on a machine with a load average of 2 to 4 from other work:

| Case | Simulated | `case=saturation` | All twelve runs |
|---|---|---|---|
| ten bursts | 4.87 ms | 8.1 s | 36.2 s |
| nine bursts | 4.23 ms | 7.7 s | 37.4 s |

The same run varies by up to half its time from one sign-off to the next with the machine's load (the simulator ran at 605 and 553 us of simulated time a second in the two saturation runs), and this hides most of the gain. At equal speed the new case takes 13% less time, about 1 s. The other eleven runs take 28 to 31 s together, so the twelve stay close to the 40 s that the sign-off asks of all runs together, and the release run of fe9bb82 noted 45 s on a busy machine. Nine bursts are the fewest that can overflow the four halves, so a bench well under 40 s needs shorter runs elsewhere as well. The release run of 6115816 (release 1.0.1) read 18.5 s for the twelve runs, 4.2 s of it for `saturation`, on a faster machine on which the base's eleven runs took 17.8 s, and sign-off printed no note on the time.

An overflow taken from the operands' top bits alone (the term `!sum_top` stuck at 1) changes only a gate that holds between 2^31 and 2^32 before a look that does not overflow it. No chip case streams such a gate, because reaching one costs bursts that the bench time does not have, so the ECO's detect_stack unit bench has a directed test for it. Its samples go straight to the stack, so two full looks of 2 x 32767^2 = 2,147,352,578 take every gate of location 14 to 4,294,705,156 without an overflow, and a third look of 512 must leave 4,294,705,668, which the retire then streams. With the bug, all 128 gates read 0xFFFFFFFF. The unit bench's loud bursts already failed on this bug (70 errors), because their samples of exactly 2^31 set `addend_top` as well, but only the directed test checks the stored top bit alone.

`addend_top` stuck at 0 changes no output at all. A look adds at most 2^31, so a set `addend_top` means an addend of exactly 2^31, which flips bit 31 of the sum and leaves the lower bits as they are, and both forms of the overflow then reduce to `stored_top`. `make proof` proves this on the patched copy `build/eco/rtl` (`formal/stack_lane_overflow.sby`). The squares and the read data are cut, every addend is assumed to be at most 2^31, and after the first edge the data input of both macros with `addend_top` tied low must equal the full one. In the run under Proofs in the run record "Function checks at the trial netlist", the PDR engine proved it in 0.04 s. With the limit raised to 2^31 + 1 the proof fails at step 1, on a stored half of 0xFFFFFFFF and an addend of 0x80000001, whose carry only the `addend_top` term sees. A second proof, `power_square_limit`, shows the limit on `power_square` itself (PDR, proved in 0.82 s). It fails with a limit of 2^31 - 1, at step 2 with both parts of the sample at -32768.

## Layout

`make late-eco` builds the change into a copy of the base `final.odb` (`flow/late_eco.tcl`) and runs the base flow's two ECO rounds, final step and stream-out on it. The edit adds 178 cells to the two stack channels and connects them to the macros' `din` pins and to the clock, scan, clear and bit nets that they tap, and the two ECO rounds add one repeater and one hold buffer. No base cell moves or changes size. The run record "Late ECO on the release database" has the full sign-off of the ECO on the release build of 8e715dc:

| Check | Result |
|---|---|
| `signoff run signoff/dda_chip_eco.toml` | 29 checks pass, `routing:top_layer` is the base's bond-pad tool item; setup +0.452 ns, hold +0.058 ns, `equiv`, `rtl`, `frozen`, DRC and LVS pass |
| counts (`goals`) | 180 cells added, 0 resized, 0 moved, 412 nets rerouted |
| new paths | setup +4.354 ns into the overflow registers and +6.884 ns from them to `A_DIN`; hold +0.108 ns at fast |
| `make late-eco-own-checks` | scan shift (chain 3 of 1962 flip-flops with the 8 new registers), four-state reset, electromigration (0.929 of the limit), targets, and all 180 new cells in the stack channels |

## Metal revision: the late-ECO chip's own ID

Release 1.2 gives the late-ECO chip `ID` 0xDDA2 in metal only, on the late-ECO database. Two more patches hold the functional change, and make applies them to copies that already carry the late ECO's patches (`build/metal/rtl` and `build/metal/src`):

| File | Change |
|---|---|
| `chip_id_rtl.patch` | `CHIP_ID` in `reg_file` from 16'hDDA1 to 16'hDDA2 |
| `chip_id_model.patch` | the model's `CHIP_ID`, the bench copy's expected `ID` (six places), the four-state bench's `ID` check, and the workload case's expected `ID` read |

The locked bench and the base chip keep 0xDDA1. In CI the metal revision's bench runs on the twice-patched RTL (`signoff run signoff/dda_chip_metal.toml --only design,bench`), and in sign-off `gatesim` runs it on the metal revision's netlist.

From release 1.3 `CHIP_ID` is the parameter of `id_cells`, which holds a tie-high and a tie-low cell for each bit, so the patch only chooses the other cell for bits 0 and 1. In the layout, `flow/metal_eco.py` finds the pairs by name and moves the read gate's pin of each changed bit to the other cell of its pair, and `flow/metal.mk` routes the changed nets alone, with every other net held, and checks the result against the late-ECO database of the same run. In release 1.2 the constant was folded into the read-value logic, and the change took two spare gates of the stack channel and 3.6 mm of wire (run record "Release 1.2"); the scripts and patch of that change are those of release 1.2's commit, 389922e, and run there.
