# Scan shift simulation

`run.sh` checks in Icarus Verilog that the four scan chains of a stitched
`dda_chip` netlist shift from `scan_in` to `scan_out` with exactly the length
that the chain file gives.

```
tests/scan/run.sh NETLIST CHAINS [OUTDIR]
tests/scan/run.sh --broken NETLIST CHAINS [OUTDIR]
tests/scan/run.sh --spare-reset NETLIST CHAINS [OUTDIR]
```

The last line is `SCAN PASS ...` with exit status 0 when every chain shifts,
and `SCAN FAIL <reason>` with a non-zero status otherwise. A missing tool or
file, an unreadable chain file, a build error, a simulator crash and a
time-out all fail the run. The output goes to `build/scan` unless OUTDIR is
given.

| Variable | Default | Meaning |
| --- | --- | --- |
| `SCAN_SEED` | 1 | seed of the random shift |
| `SCAN_TIMEOUT` | 600 | limit for each simulation, in seconds |
| `SCAN_FULL` | 0 | 1 simulates the whole netlist instead of the shift cone |
| `SCAN_BROKEN_CHAIN` | 1 | chain that `--broken` breaks |

Icarus Verilog 13 or later is needed. Icarus 12 leaves the delayed nets of
the kit's timing checks undriven, so every flip-flop stays unknown.

## Chain file

The chain file is tab-separated with a header line and the columns `chain`,
`position`, `instance`, `kind` (`flop` or `lockup`) and `clock`. Position 0
is next to `scan_in`. The shift length of a chain is its number of `flop`
rows, because a lockup latch adds no stage. Every instance must exist in the
netlist as an `sg13g2_sdfrbpq_1` or `_2` for a flop and an `sg13g2_dllrq_1`
for a lockup latch.

## Test

The testbench holds the chip in shift mode: `test_mode` and `scan_en` at 1,
`rst_n` high from the start, `clk` at 50 ns, `spi_cs_n` high and every other
input low. `scan_in` changes 5 ns after the falling edge of `clk` and
`scan_out` is sampled 5 ns before the rising edge. The bit that goes into a
chain of length L must come out L cycles later.

Two shifts run side by side from the same build:

| Shift | Data | Cycles |
| --- | --- | --- |
| `flush` | 0101 for the longest chain, then 0 | 2 x longest chain |
| `random` | `$random` from the seed, one bit per chain and cycle | 3 x longest chain |

In the random shift, every flip-flop is also read at eight cycles and
compared with the bit that its position in the chain file should hold, so a
chain file whose order differs from the netlist fails as well. For a failing
chain the log gives the number of wrong bits and whether the output is
unknown, stuck, or the input delayed by some other length.

A flip-flop whose clock pin sits behind an odd number of inverters takes its
bit at the falling edge of `clk`. When it follows a rising-edge flip-flop, it
takes the bit half a cycle after that flip-flop launched it, so the chain
shifts in one cycle fewer than it has flip-flops. A lockup latch on the
inverted clock after the falling-edge group gives the cycle back, and
falling-edge flip-flops at the scan_in end of a chain do not change its
length. `prepare.py` lists the falling-edge flip-flops that follow
rising-edge ones before the simulation starts.

The run takes about three minutes for the full chip, most of it in the
random shift.

## Simulation model

The pads, cells and SRAM come from the PDK's own Verilog models. The
netlist itself is simulated through a copy that `prepare.py` writes, which
differs from it as follows.

Every sequential cell is replaced by a wrapper (`delayed_<cell>`, written to
`delay_cells.v`) around the kit cell that holds its outputs back by 100 ps.
The kit models switch in zero time and the clock tree adds delta cycles, so
without the delay a flip-flop behind a deeper branch of the tree can take
its neighbour's new value in the same edge.

Cells without a model, such as the bond pads, are left out, so a net that
one of them should drive stays undriven.

Only the shift cone is simulated: the logic that reaches a scan pin, a clock
pin, a reset, a lockup latch or an output pad. The D pins of the scan
flip-flops and the functional enables (`GATE`) of the `sg13g2_slgcp_1` clock
gates are tied to 0 and the logic behind them is left out. In shift the scan
mux and the gate's test enable mask those pins, so they cannot change what
shifts, and a scan or test enable that is not 1 still makes the chain fail.
This leaves about a sixth of the instances, and the SRAM macros drop out
with the rest. `SCAN_FULL=1` keeps the whole netlist, which makes the run
several times slower, so it needs a larger `SCAN_TIMEOUT`.

Supply connections on standard cells are removed, because the kit models
have no supply pins.

## Negative controls

`--broken` builds a copy in which one flip-flop in the second half of a chain
is bypassed (its successor takes the scan data of the bypassed cell), so the
chain is one stage short. The run must see that chain fail the flush and
come out of the random shift exactly one cycle early, and then ends with
`SCAN CONTROL PASS` and status 0. The other chains keep whatever verdict the
netlist gives them and are listed on that line.

`--spare-reset` builds a copy in which the first spare flip-flop of the
chain file has its `RESET_B` tied low, which is what a spare on a tie-low
net would look like. A spare flip-flop in reset holds 0, so its chain must
fail the flush with `scan_out` stuck at 0. The run then ends with
`SCAN CONTROL PASS` and status 0.
