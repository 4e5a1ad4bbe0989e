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

The reference model's `Chip` saturates by default, and `gen_cases.py --wrap` writes the base design's set. The bench (`tb/dda_chip_tb.sv`) does not change.

| File | Change |
|---|---|
| `model/dda_model.py` | `Chip(saturate=True)` by default |
| `model/gen_cases.py` | saturating cases by default, `--wrap` for the base design, new case `saturation` |
| `model/test_model.py` | saturation and wrap of one gate, retracker on a saturated peak at thresholds 1, 128 and 255, the new case overflows a gate |
| `tests/cases/geometry_reload/` | expected frames and register reads with saturation (the echoes are the same) |
| `tests/cases/saturation/` | new case |
| `design.json` | run `+case=saturation`, the twelfth and last run that the bench may have |
| `tests/unit/detect_stack/run.sh` | reference written with `--saturate` |

In `saturation`, a calm lead at full scale (a specular return in beam 0, with no steering) adds about 1.98 x 10^9 per burst to gate 96 of location 52, in lane 1 and the upper half of the word. The third burst overflows the gate, retires location 52 with threshold 255, and the frame carries 0xFFFFFFFF at gate 96 with position 24574 (gate 95 + 254/256). `GAIN` reads 0x47 afterwards, against 0x4F when the stack wraps. `geometry_reload` overflows gate 32 of location 10 (lane 0, lower half) in its third burst.

## Applying the patches

The ECO build copies `rtl/` into `build/eco/rtl` and applies `saturate_rtl.patch` there, then copies `model/`, `tests/`, `tb/` and `design.json` into `build/eco/src` and applies `saturate_model.patch` (`flow/late_eco.mk`). The RTL has its own copy, so a change to the model or cases does not resynthesize the ECO.

    cd build/eco && patch -p1 --forward --batch < ../../eco/saturate_rtl.patch
    cd build/eco/src && patch -p1 --forward --batch < ../../../eco/saturate_model.patch

The patches touch no file of the SPI or MISO path. When one of the patched files changes in the repository, its patch must be made again from the same files and checked with `patch -p1 --dry-run` on a fresh copy.

## Results

The runs below used a copy of the repository with the patch applied.

| Check | Command | Result |
|---|---|---|
| Model tests | `make model-test` | 12 tests pass |
| Cases rebuilt | `python3 model/gen_cases.py` | identical to the patched `tests/cases/` |
| Bench | `signoff run signoff/dda_chip.toml --only design,bench -j 4 --out DIR` | design 14/14, bench 17/17 passed, `case=saturation` among them |
| Unit bench | `tests/unit/detect_stack/run.sh DIR` | normal, both broken references and four-state pass |
| Four-state reset | `tests/four_state/run.sh rtl DIR` | FOUR-STATE PASS (3,997 cycles) |

The checks were also seen to fail on wrong RTL:

| RTL | Check | Result |
|---|---|---|
| base `stack_lane.sv` (wrapping) | bench | `case=saturation` fails (gate 96 reads 0x61 for 0xFF) and so does `case=geometry_reload` (command frame 2, gain) |
| base `stack_lane.sv` (wrapping) | unit bench | 1594 errors in the normal run |
| overflow registers not cleared | unit bench | normal and four-state runs fail |
| overflow applied one cycle late | unit bench | normal and four-state runs fail |

The twelve runs took 38.3 s of simulation CPU time together (41.8 s wall clock on a loaded machine), of which `case=saturation` took 3.1 s, and the signoff command gave no note of runs over its 40 s. Another run added to the bench would pass the limit of twelve runs.

The layout of the patch was tried on the release database of 8e715dc with the late ECO flow (`make late-eco`), as the run record "Late ECO trial on the release database" describes. The flow adds 178 cells to the stack channels and connects them to the macros' `din` pins and to the clock, scan, clear and bit nets that they tap, and the two ECO rounds add two more. No base cell moves or changes size.

| Check | Command | Result |
|---|---|---|
| Sign-off subset | `signoff run signoff/dda_chip_eco.toml --only slack,electrical,structure,equiv,frozen` | `slack`, `electrical`, `structure` and `frozen` pass (setup +0.452 ns, hold +0.058 ns, the chip's worst paths as before); `equiv` fails on 99 registers outside the patch, where the patched synthesis merged or named equal registers other than the base did |
| Netlist against the patched RTL | `signoff run signoff/dda_chip_eco.toml --only rtl` | passes; 313 of 26,212 points rest on random cycles, none of them a new register or macro input |
| New paths | OpenROAD session on the sign-off extraction | worst setup +4.35 ns into the new registers and +6.88 ns from them to `A_DIN`; worst hold +0.11 ns at fast |
| New cells in the stack channels | `make late-eco-region` | 180 new cells, all in the stack channels |
| Scan shift | `make late-eco-scan` | SCAN PASS, 4 chains of 1953, 1953, 1953 and 1962 flip-flops (chain 3 with the 8 new registers), flush and random shift |
