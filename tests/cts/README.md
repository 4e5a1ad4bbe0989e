# Clock-tree stage checks

The clock-tree stage (`flow/cts.tcl`) stops on three faults of the tree it
builds, with the procedures of `flow/clock_checks.tcl`:

| Check | Fails when |
| --- | --- |
| clock cell without a load | a buffer, inverter or delay cell that the clock reaches drives no pin |
| cell joined to a register branch | a cell between a clock source and a flip-flop or latch clock pin was not there when the tree was built, and is not a balance cell in front of a clock gate |
| gated group offset | a clock gate's registers arrive, on average, more than `GATE_BALANCE_LIMIT` from the free `clk` registers at slow or at fast |

`run.sh` runs them on a saved clock-tree database, once as it stands and
once with each fault planted: a `buf_8` repeater ahead of a leaf of the
`clk` register tree, a `buf_4` without a load on a clock net, and a
`dlygate4sd3_1` ahead of one clock gate. The database must pass and each
planted fault must fail its check.

```
tests/cts/run.sh build/dda_chip/4_cts.odb build/cts_checks
```

The database as read stands for the tree as built, so the branch check
sees only the planted repeater. The last line is `CTS CHECKS PASS ...`
with exit status 0, or `CTS CHECKS FAIL` with a non-zero status. Each case
is one OpenROAD session through `tests/cts/check.mk`, which reads the
flow's settings beside the project's Makefile, and its log and gate report
go to the output folder.
