Release 1.3: second candidate run, of ec1796d
==============================================

The second release run of release 1.3 was made on ec1796d, the commit
that fixes the first candidate's Metal1 fill (``runs/release-1.3-candidate.rst``).
Its purpose was the release. It is not the release: ec1796d's own
clock-tree check fails on all three builds, since 49 to 50 of the 118
gated ``clk`` groups arrive more than 0.1 ns early at slow, which release
1.3 does not allow. The fix, 8141425, landed on main while this run was
going (``runs/release-1.3-development.rst``, section "Gated groups
re-balanced in the ECO rounds"), so the release run is to be made on
8141425 or later. What follows is what this run showed.

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
ec1796d beside the specification's limits, with an empty build folder and
nothing copied or pulled into it, started at 21:02 on 23 December 2026 on
a machine that had been replaced since the first candidate run. The base
chip's final database was written at 23:10 and its GDS at 23:19, the late
ECO's GDS at 23:51 and the metal revision's at 00:05. Detailed routing
of the base took 44 minutes and the clock-tree stage 21.

The late ECO's sign-off was killed by the kernel's out-of-memory killer
at about 00:25 (the ``signoff`` process, 11.2 GB resident). Beside the
release run a development build was running its own sign-off
(``--only parasitics, routing, slack, clocks, electrical``) and two
clock-tree checks on the same machine (47 GB), and together they ran out
of memory. The killed sign-off had passed every check that it had
finished; its log is not committed. The late ECO's own checks then ran
in the release run on the sign-off output that existed. At 00:28 the
late ECO's sign-off was started again in the same clone, as ``make
signoff-eco-run SIGNOFF_ARGS=--record THREADS=8`` (the same recipe that
``make signoff`` runs), with nothing rebuilt, and its own checks after
it. No development work ran beside the release run after that.

The base's sign-off held the slot lock until its DRC ended, so the metal
revision's sign-off waited on it (FL-5).

State at the end of the session
-------------------------------

The session had to land at 03:00, and the run's sign-offs had not all
ended by then; everything below is what had ended by 02:33. The
landing stops the runs still going.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Own checks of ``make signoff``
   * - base ``dda_chip``
     - SIGNOFF OPEN: 28 passed, ``routing:top_layer`` open (the tool row,
       the same 56 bond-pad ports); ``drc`` with the extra rules passed
       (3 of 3 items, 9,043 s)
     - scan, four-state, em, targets, floorplan and power-groups passed;
       clock-tree failed at slow (50 gated groups over 0.1 ns) and
       passed at fast
   * - late ECO ``dda_chip_eco``
     - first sign-off killed (out of memory). Second sign-off: 26 checks
       passed, ``routing`` open on the tool row, ``rtl`` failed (below; it
       passed when run again alone);
       ``drc`` still running at landing, so no verdict
     - run after the killed sign-off: scan (chains 1,961, 1,960, 1,960,
       1,968), four-state, targets, region (``ECO REGION PASS``, 186 new
       cells) and power-groups passed; clock-tree failed at slow (49
       groups over 0.1 ns); em failed, since the killed sign-off had not
       written its drop analysis. The second sign-off's own checks run
       after its ``drc`` and had not run at landing
   * - metal revision ``dda_chip_metal``
     - started at 01:56 when the base's sign-off released the slot. By
       02:33, 26 checks had passed (``frozen`` 12 of 12, ``equiv``,
       ``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``slack``, ``clocks``,
       ``power`` and ``ir`` among them) and ``routing`` was open on the
       tool row; ``drc``, ``lvs``, ``goals`` and the rest had not ended
       at landing
     - not run at landing

The base's figures equal the first candidate's: setup +0.277 ns
(0.27651), hold +0.081 ns (0.081274), 59.71 mW, 57,512 synthesized cells,
4.128 m of wire, hold cells added 463 at the tree stage, 136 at global
route and 9 in the ECO rounds (the flow's ``RSZ-0032`` lines), clock
buffers ``buf_16`` 13, ``buf_8`` 1,629, ``buf_4`` 578, ``buf_1`` 212, ``inv_1`` 16, and the scan
chains 1,961, 1,960, 1,960, 1,960. The flow is the first candidate's but
for the fill, which acts on the GDS alone, and every figure read agrees;
the two layouts were not compared file to file, since the first
candidate's build went with the old machine.

What the run settles
--------------------

- The fill of ed38cf0 passes sign-off's ``drc`` on the base in a full
  sign-off: the main deck, the density deck (``M1Fil.h`` among them) and
  the extra rules (3 of 3 items). The late ECO's GDS with the same fill had passed ``drc``
  alone before (``runs/release-1.3-candidate.rst``).
- ``make gating-proof`` and ``make freeze-equiv`` passed in the clone
  (both exit 0), run beside the sign-offs at 00:29.

What it leaves open
-------------------

- The gated groups: 50 of 118 (base) and 49 (late ECO) over 0.1 ns at
  slow on sign-off's extraction, as in the first candidate. 8141425 fixes
  this in the ECO rounds; its development run passed the check at both
  corners (``runs/release-1.3-development.rst``). No release run of it
  is made.
- The late ECO's ``rtl`` failed in this run: ``351 of 7829 registers'
  next states differ from the RTL`` and ``12 of 2288 macro inputs
  differ``. Its list of points (``rtl/points.txt``) holds one ``differs``
  item, lane 1's ``select_2`` read from the RTL as a single register
  where the final netlist has its 16 bits ``select_2[0]`` to
  ``select_2[15]`` (the ``(* keep *)`` copies of ``bank_1`` in
  ``stack_lane``), 43 netlist registers with no RTL partner, 362
  unmatched points (lane 1's bank addresses, lane 0's ``addr_1[9]`` and
  ``bank_1``, the ADC FIFO's Gray-count bits 3 and 4 among them) and
  112 undecided. ``equiv`` (final netlist against the patched synthesis)
  and ``gatesim`` (the bench on both netlists) passed on the same build,
  and the first candidate's late ECO passed ``rtl`` with the same RTL
  and the same late-ECO scripts; whether the two late-ECO netlists are
  equal was not checked, since the first candidate's build is gone with
  the old machine. The same check, run again alone on the same build in
  the same clone at 02:03 (``signoff run signoff/dda_chip_eco.toml --only
  rtl -j 4`` with its own output folder), passed: 7 of 7 items in 353 s,
  with 314 of 26,113 compare points on random cycles, as in the first
  candidate. The failing run listed 6 items, not 7, and took 4,995 s, on
  a machine short of memory with two other sign-offs' DRC beside it. Why
  the two runs of one check on one build differ is not traced; the
  failing verdict stands in this run's record, and the release run has to
  show ``rtl`` passing within its own sign-off.
- The late ECO's and the metal revision's ``drc`` on the new fill in a
  full sign-off, the metal revision's sign-off, both later builds' own
  checks after their sign-off, ``make handoff``, ``make
  handoff-parasitics``, the strict antenna deck and the late-ECO digest
  were not run or not finished.
- The setup aim (+0.45 ns) and the other weaknesses of the first
  candidate's record stand, since the layout is the same.
