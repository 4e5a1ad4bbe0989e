Design review
=============

The plan was reviewed against the requirements before any design work, and
the cases below were worked through it step by step. The table keeps each
finding with its failing case, its severity, the fix that the design carries,
and the test or run that covers it. Findings DR-1 to DR-14 come from the first
review of the plan, RV-1 to RV-6 from a second reading of the plan, SP-n
from writing the specification, EC-1 to EC-4 from the reading of the
late ECO plan and of the MISO pad change, PW-1 to PW-3 from the reading
of the power recovery plan for release 1.1, and MR-1 to MR-4 from the
reading of the metal revision's plan for release 1.2.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An SPI reset released by ``spi_sclk`` edges loses the first two bits
       of the first frame, and clearing the word-done toggle at frame end
       writes the held word twice
     - blocker
     - ``spi_cs_n`` high resets the shift logic asynchronously; the toggle
       and held word reset on ``rst_n`` only; a latch holds the SPI logic
       after ``rst_n`` until ``spi_cs_n`` is seen high
     - bench runs ``test=spi`` and ``test=resets``
   * - DR-2
     - An ADC reset that clears only the FIFO write pointer lets the read
       side pop 27 stale words
     - serious
     - the ADC reset clears the whole FIFO, the read side waits for the write
       side's release, the partial burst aborts, offset and gain are resent
     - bench runs ``test=resets`` and ``test=loop``
   * - DR-3
     - A burst of 62 or 63 echoes never completes, so every later start is
       dropped
     - serious
     - a start during capture aborts the partial burst; a start during
       processing is dropped and later echoes are discarded; a gate during
       capture is ignored and counted
     - bench runs ``case=abort``, ``case=dropped_start``, ``test=starts`` and
       ``test=loop``
   * - DR-4
     - In shift, a scan flop drives the ADC reset, and chains cross
       unbalanced local trees
     - serious
     - the register-bit reset is gated off in ``test_mode``; a lockup latch
       where a chain changes tree; shift-mode hold repair
     - bench run ``test=spi``, whose test-mode step sets ``CTRL.ADC_RESET``
       and still sees the capture unit count gates; the scan shift
       simulation ``tests/scan/run.sh`` on the final netlist; sign-off
       slack in ``shift``
   * - DR-5
     - Capture writes collide with the engine's writes and overrun the echo
     - serious
     - reads alternate bank classes by cycle parity, and a capture write
       takes a skipped read slot of its class
     - model stall count; bench run ``case=min_spacing``
   * - DR-6
     - The first burst after reset adds into stack words that were never
       written
     - serious
     - all 4,096 stack words are cleared after reset, and starts are refused
       until the clear ends
     - the four-state simulation ``make four-state``, which finds every
       stack word known after the clear and no control output unknown; bench
       run ``case=workload`` (first burst after reset), and sign-off's
       gate-level runs from random starts
   * - DR-7
     - A 2,850 um die leaves too small an opening inside the pad ring
     - serious
     - die = core + 2 x (320 + 16.5 + 40) um, derived in the floorplan
     - floorplan run and ``scripts/check_floorplan.py``
   * - DR-8
     - A burst start during a geometry load copies a mixed set
     - moderate
     - a commit arms the set, only an accepted start copies an armed set,
       and a shadow write disarms it (RV-3)
     - bench run ``case=geometry_reload``
   * - DR-9
     - The last range stage cannot share one twiddle across the lanes
     - moderate
     - lane 1 takes word ``m + 32`` with ``-j`` times lane 0's twiddle
     - every bench case against the model; the engine unit bench in
       ``tests/unit/fft_engine``, which no make target runs
   * - DR-10
     - A steering ramp built from 10-bit phases is not linear
     - moderate
     - 16-bit phase, 256-entry table and first-order correction
     - model figure of the twiddle error; bit-exact bench cases, and
       ``case=steering``, whose seven steps reach every table entry
   * - DR-11
     - No room for the east units below the keep-out
     - moderate
     - both macro columns flush with the south edge
     - ``scripts/check_floorplan.py`` (macro columns, keep-out, pad sides)
   * - DR-12
     - A 10 pF board load breaks the output pads' Liberty limits
     - moderate
     - each output pad's outside pin is listed under
       ``[[timing.macro_pin]]`` with the reason
     - sign-off slack at the 10 pF board load; the electrical check
       exempts exactly these pins, so it cannot show this finding
   * - DR-13
     - The read word into ``spi_sclk`` cannot be qualified
     - moderate
     - snapshot on the command's toggle, ready toggle back, dummy byte, load
       only after the SPI side's synchronizer sees ready
     - bench run ``test=spi``; sign-off crossings check
   * - DR-14
     - MISO is always driven
     - moderate
     - revised: ``sg13g2_IOPadOut30mA``, driven low while ``spi_cs_n`` is
       high, and a MISO line of the chip's own or a board buffer enabled by
       its select (see the revised row below)
     - bench run ``test=spi``; sign-off electrical check

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The window moves 4 gates between two bursts, and a surface point
       seen at bin 40 and then at bin 36 lands in two gates of one location,
       so the waveform is smeared and the retracker mixes window positions
     - serious
     - each location keeps the window delay of its first burst, and the
       stack adds the difference to ``shift[b]``; the retracked position is
       moved back into the current window's frame
     - model test of a moving window; bench run ``case=workload``, whose
       window delay changes between bursts
   * - RV-2
     - A burst aborted after 63 echoes never stacks, so its retire never
       runs, and the next set reuses two unfinished locations
     - serious
     - the aborted set's retire count and slot are saved before the copy,
       and those locations are streamed and cleared during the next capture
     - bench runs ``case=abort`` and ``test=loop``
   * - RV-3
     - A start accepted during a shadow load copies 30 new shifts and 34 old
       ones while the set is still armed from the previous commit
     - serious
     - every shadow write disarms the set, and only a commit arms it
     - bench run ``case=geometry_reload``
   * - RV-4
     - The front end and the capture unit both apply the whole gain, so the
       loop's gain is squared and never settles
     - serious
     - the command carries the coarse gain ``G[7:4]`` for the front end,
       and the capture unit applies only the fine part ``G[3:0]``
     - every bench case checks byte 2 of the command frame and the
       captured data against the model
   * - RV-5
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is not a timed mode,
       so a hold miss between the small ADC tree and the later ``clk`` tree
       goes unseen
     - serious
     - a capture mode at 20 MHz without the functional crossing exceptions
       (``constraints/capture.sdc``), repaired for hold after the tree and
       on the global routes
     - sign-off slack in ``capture`` at every corner
   * - RV-6
     - After a normal power-up reset the SPI domain waits for a rising
       ``spi_cs_n``, so the host's first frame is lost
     - moderate
     - the SPI hold ends as soon as ``spi_cs_n`` is high after ``rst_n``
       rises
     - bench run ``test=resets`` (a frame right after reset with ``spi_cs_n``
       already high)

Findings from writing the specification
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The ADC reset also clears the staged window offset and fine gain in
       the ``adc_clk`` domain, so the first burst after ``CTRL.ADC_RESET``
       is captured with offset 0 and gain factor 1
     - serious
     - the offset and gain handshake and the staged values have their own
       reset synchronizer, released by ``rst_n`` only, and the core still
       resends them after the ADC reset
     - the directed test ``tests/unit/adc_reset/run.sh``: eight ADC
       resets, each followed by a burst gate 2 to 5 ``adc_clk`` edges after
       the release, with nonzero offsets and fine gains checked word by word
       at the FIFO. Its control run, with the settings reset tied to the ADC
       reset, must fail (4 of 8 rounds do). The bench runs ``test=resets``
       and ``case=abort`` cannot show this finding
   * - SP-2
     - The SRAM's Liberty gives ``A_DOUT`` a capacitance limit of
       ``6.4e-14`` in a picofarad library, so timing repair refuses the
       macro outputs and every read pin breaks the electrical limits
     - moderate
     - the flow reads a run-time copy with 0.064 pF, and the sign-off
       configuration lists the pins under ``[[timing.macro_pin]]``
     - placement run; sign-off slack with the macro outputs' real loads.
       The electrical check exempts these pins, so the 0.064 pF limit
       itself is not checked after repair
   * - SP-3
     - The plan gives the retracker reads, divider and loop filter about
       250 cycles, but two reads of 128 gates for each of three locations
       with the divider take about 900
     - minor
     - the latency budget is restated with the measured figures; the total
       of 13,699 cycles stays far below 24,000
     - bench run ``case=workload`` (``FIGURE latency_cycles``)

Late ECO and MISO pad
---------------------

The late ECO (saturating stack accumulators) and the change of the MISO pad
after the RTL freeze were read against the requirements and the plan. The
MISO change held on its numbers. Into 10 pF, ``sg13g2_IOPadOut30mA`` rises
in about 4.1 ns at slow (4.3 ns with derate), its tables reach 30 pF, and
the falling-edge launch fits the 10 ns that the 40 ns output delay leaves
with about 4 ns to spare.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14, revised
     - The release sign-off found the ``spi_miso`` tri-state pad at
       10.35 pF, beyond its 10 pF tables. Every tri-state and bidirectional
       pad of the kit stops at 10 pF, and the pad's own 0.345 pF pin comes
       on top of the 10 pF board load, so no tri-state MISO can meet it
     - moderate
     - ``sg13g2_IOPadOut30mA``, with MISO gated low while ``spi_cs_n`` is
       high. The board gives the chip a MISO line of its own, or a buffer
       enabled by the chip's select where the host shares its bus
     - sign-off electrical check in every mode and corner; the bench check
       that MISO is driven low while deselected, in every SPI frame and in
       idle
   * - EC-1
     - Saturating inside the read-modify-write cycle adds a gate fed by the
       carry out of bit 31 to all 32 bits of ``write_data``. With the fanout
       limit of 8 that is two buffer levels and a gate, 0.43 ns with derate
       at the lightest loads and nearer 0.7 ns with the wire, against a
       worst path of -0.023 ns (release run) to +0.19 ns (best trial)
     - blocker
     - saturate after the write register. Each half's overflow is taken a
       cycle later from registers beside ``write_data`` that do not load the
       carry chain, cleared with ``clear_valid``, and ORed onto the macro's
       data input, which has over 7 ns of setup at slow. The new registers
       are scan flops on a clock leaf beside the lane
     - sign-off slack of the late ECO; scan shift simulation on the ECO
       netlist
   * - EC-2
     - One repair round without a new extraction times the ECO's own
       buffers and reroutes on estimates. In the base design that left a
       size-2 buffer on the select net at 386 fF once routed, and burst bank
       1's ``A_DOUT[61]`` at 69.1 fF
     - serious
     - the late ECO runs the base flow's two rounds, each on per-corner
       extractions of the routes before it, with the SRAM output repair
     - sign-off slack and electrical check of the late ECO
   * - EC-3
     - The cone of ``write_data`` contains the read-data mux, which also
       drives ``read_data``, and the clear decode, which drives the lane's
       other write registers. Replacing the cone leaves ``read_data``
       undriven, and keeping two copies adds 64 loads on ``bank_2``
     - moderate
     - no existing cell is removed. The patch adds the overflow registers
       and the gates at the data input, and reconnects only the nets it
       changes
     - sign-off structure, equiv and frozen checks on the ECO database
   * - EC-4
     - The plan changed how the retracker treats a saturated gate, but the
       retracker lies outside the ECO region, so the change would fail the
       equivalence check or place cells outside the region
     - moderate
     - no retracker change. With a saturated peak of 2^32 - 1 and a
       threshold of 255/256 the threshold stays below the peak, the slope
       term is at least 1 and the gain exponent is 31. The behaviour on
       saturated gates is specified and tested instead
     - the new overflow case of the bench against the patched reference
       model

Power recovery (release 1.1)
----------------------------

The plan for release 1.1 brings both chips from 74.3 mW to at most 65 mW
on the workload by clock gating idle register groups, a clock tree built
for power as well as skew, and possibly a lower-drive pad on the forwarded
groups. It was read with the released RTL, constraints and clock-tree
script, and three faults were worked through. The plan carries the fix for
each. The run records "First runs of release 1.1" and "Release 1.1" say
where each check of the last column ran on the gated design: the PW-1
stage check stopped the first run and passed in the later ones (every
gated group within 0.088 ns of the free registers at slow in the release
run), the PW-2 proofs pass with their seeded failures, and the forwarded
ports met their budgets on the 16 mA pad in the release run's sign-off.
Release 1.1 is a17c0dd.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW-1
     - The tree builder does not balance gated branches against free ones.
       In release 1.0 the 2,334 gated ``clk`` registers arrive 0.54 ns ahead
       of the free ones at slow. If lane 0's ``write_data[31]`` goes behind a
       new gate while its launch register (``bank_2``, merged into
       ``select_2[14]``) stays free, the capture edge comes about 0.54 ns
       earlier and the worst path (+0.452 ns) falls to about -0.09 ns. The
       same early branch cuts the write registers' lead over the stack
       macros' early clock from about 0.96 to 0.42 ns, against 1.05 ns of
       data and mask hold, so hold buffers return on every ``A_DIN`` and
       ``A_BM``
     - serious
     - a scripted step after the tree puts delay ahead of each gate's clock
       pin until its registers' mean arrival at slow is within 50 ps of the
       free registers'. The stage fails when a gated group is more than
       0.1 ns off. The stack read-modify-write loop (read-bank selects, read
       registers, ``write_data``) stays on one kind of branch
     - the stage check, seen to fail once on a gate left unbalanced; sign-off
       ``slack`` in every mode and corner
   * - PW-2
     - The sequential equivalence used at the freeze (``equiv_simple -seq``,
       ``equiv_induct -seq``) treats every flip-flop as loading on each
       cycle and never reads its clock pin. A wrong enable passes it (the
       retracker's ``peak`` gated without the gate-0 term keeps the previous
       location's peak, and the next gain command is wrong), and a right
       gate with a now redundant ``if`` removed fails it. The script has no
       model of ``sg13g2_slgcp_1`` either
     - serious
     - both versions are compared in SymbiYosys with ``multiclock on`` (or
       after ``clk2fflogic``) with a behavioural gate: a latch transparent
       while ``clk`` is low, ANDed with ``clk``. Macro data and mask inputs
       are compared only while a write is enabled, the address only while
       the macro is enabled
     - the proof of each gated module against its release-1.0 version, each
       seen to fail on a seeded wrong enable; the locked bench
   * - PW-3
     - ``sg13g2_IOPadOut4mA`` passes a test of "inside the delay tables and
       the port budgets" at 10 pF, since its tables end there. Its rise into
       10 pF at slow is 14.2 ns (fall 13.3 ns) against the forwarded clocks'
       10 ns half period, so each edge turns back at about 55% of IOVDD. No
       sign-off check sees this, because board-facing pad pins are held only
       to their tables
     - serious
     - a third condition for a pad change: the transition into 10 pF at
       slow below 4 ns. It rules out the 4 mA pad and admits the 16 mA pad
       (rise 3.75 ns, fall 3.54 ns), about 1.7 mW less a clock pad at
       typical. The data pads' delay chain is sized again in single-corner
       sessions
     - the pads' table values at slow in the integration notes; sign-off
       ``slack`` on the forwarded ports

Metal revision (release 1.2)
----------------------------

Release 1.2 gives the late-ECO chip its own ``ID`` (0xDDA2) as a
metal-only change on its release-1.1 database. The plan was read against
the requirements with the section on the metal revision as the target, and
the four findings below were worked through. The plan carries the fix for
each, and the run record "Release 1.2" gives the figures of the checks in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - No cell may be added, so no antenna diode either. A new net's
       Metal4 leg beside the lane 1 macro column is about 400 um
       (80 um2), and a size-1 gate input of 0.18 to 0.24 um2 allows 180
       to 240 um of unprotected wire at the ratio of 200. Wherever the far
       gate is reached below the layer that joins its driver, the leg
       gives a ratio of 331 to 442. The first plan had no antenna step,
       and ``detailed_route`` does not check ratios
     - serious
     - each long net reaches its far gate from its top layer: nets into
       the spares are routed up to Metal5 with Metal4 kept out of a band
       around each far gate, and ``repair_antennas -jumper_only`` adds
       jumpers where the layer order still leaves a long low piece. The
       stage runs ``check_antennas`` after routing and fails on any
       violating net
     - the stage's antenna check, which failed the first routing attempt
       of the development runs; sign-off ``antenna``; the kit's strict
       antenna deck on the metal revision's GDS (``make
       metal-antenna-deck``)
   * - MR-2
     - ``[frozen]`` compares the metal revision with a rebuild of the
       late-ECO database from the same run. If a tool or script change
       moves one cell in the rebuild, ``frozen`` still passes while the
       new GDS no longer matches the base masks of release 1.1. ``frozen``
       reads databases, and the fill on the base layers exists only in the
       GDS, so "base-layer fill unchanged" was never checked
     - serious
     - a per-layer digest of release 1.1's late-ECO GDS, on every layer
       but Metal1 to Metal5, Via1 to Via4 and their fill, recorded from a
       rebuild of a17c0dd whose sign-off rows equal the release's and
       checked on the rebuilt late-ECO GDS before the change. After the
       change, the metal revision's GDS is compared with the rebuilt
       late-ECO GDS by XOR on the same layers
     - the digest and XOR checks in ``make signoff``, each seen to fail
       on bad inputs (``make base-layers-test``)
   * - MR-3
     - The router moves neighbouring nets and clock trunks when it routes
       an ECO on the whole database. The new nets end in the lane 1
       channel beside the stack's read-modify-write registers and the
       stack macros' early clock, which their 1.05 ns data hold needs. A
       30 um detour on one net of such a path costs about 34 ps at slow,
       and with no cell to add or resize nothing could mend it. The plan
       also named the read-modify-write loop as the base design's tightest
       setup path. The setup record of release 1.1 ranks it 22nd
       (+1.433 ns), behind the burst write registers, so the finding holds
       for the clock arrivals and the hold margins rather than for setup
     - serious
     - the changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       into the patched database. ``nets_rerouted`` is bound to the exact
       count of changed nets. The stage compares, before and after, the
       clock arrival at every clock pin and the worst setup and hold slack
       of every endpoint that neither the changed nets nor the nets coupled
       to their wires reach, and fails on any change over 5 ps. Endpoints
       behind a coupled net move with the coupling, which no metal change
       can avoid, so they are listed and must keep positive slack
     - the stage's comparison, seen to fail on moved figures (``make
       metal-compare-test``); sign-off ``frozen`` and ``goals``
   * - MR-4
     - "A gate input moved onto a tie net": every tie cell of the spares
       already drives eight inputs, the kit's fanout limit, so a ninth
       fails ``electrical``, and the tie net would run several hundred um
       to ``reg_file``
     - minor
     - a constant 0 comes from a spare ``and2`` whose inputs stay on their
       tie, a constant 1 from a spare ``inv`` on its tie, or either from a
       tie on which a used spare has freed pins. The stage fails if a
       changed net drives more than eight inputs
     - the stage's fanout check; sign-off ``electrical``

Full-layer revision (release 1.3)
---------------------------------

Release 1.3 lays the base chip out again from the frozen RTL with the
``ID`` cells as its one RTL change, applies the late ECO to the new base
and makes the late-ECO chip's ``ID`` 0xDDA2 again as a metal revision of
the new late-ECO database. The plan was read against the requirements with
the section on the full-layer revision as the target, together with the
flow scripts, the Liberty models and the run records of releases 1.1 and
1.2. The five findings below were worked through, and the plan carries the
fix for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FL-1
     - The chains are stitched before the spares are made, and every
       spare is ``dont_touch``, which stops the tree builder on a
       flip-flop. A spare flip-flop outside every chain fails the check
       that each flip-flop is in exactly one chain. With its only enable
       (``SCE``) tied low it loads ``D`` on every shift clock, so the
       bits behind it in a chain of about 1,955 read the tie and the 0101
       flush fails, and an open ``Q`` cuts the chain. Joining the nearest
       chain after stitching puts the six flip-flops of the band below
       the keep-out on one chain, about six flip-flops apart from the
       others
     - serious
     - the spare flip-flops are made before the chains are stitched, with
       ``CLK`` on ``clk``, ``SCE`` on ``scan_en``, ``SCD`` and ``Q`` in the
       chain and only ``D`` and ``RESET_B`` on ties. They become
       ``dont_touch`` only after the clock tree is built
     - the scan shift simulation (0101 and random flushes) and the chain
       check on the new base, which holds the chains within one
       flip-flop of each other
   * - FL-2
     - A group's nine gates have 20 inputs, the ``buf_4`` one and the two
       flip-flops' ``D`` and ``RESET_B`` four: 25 tied pins against the 16
       that one tie-low and one tie-high cell carry at the fanout limit of
       eight. Sign-off ``electrical`` then fails or pins float, and no tie
       pin is left for a later constant
     - moderate
     - one tie cell for every eight tied inputs, each with at least one
       pin left free
     - sign-off ``electrical``; the floorplan check counts each group's
       tie cells and free tie pins
   * - FL-3
     - The first plan put a wire-length repeater in before the balance
       step, so that the balance would see it. The balance moves only the
       gated groups, and nothing balances one free branch against
       another, so the 0.21 ns repeater on lane 0's launching branch would
       stay and setup would stay near +0.152 ns, 0.30 ns short of the
       +0.45 ns aim. Trunk buffers sized after the tree builder are
       equally unseen
     - moderate
     - the repeaters and sizes of the register branches are chosen inside
       the tree builder's own run, and afterwards only the gate-balance
       cells change a register branch. The stage fails on a wire-length
       repeater on a register branch and reports the launch and capture
       arrivals of the five worst setup paths
     - the clock-tree stage's checks, each seen to fail once on a planted
       fault; sign-off ``slack``
   * - FL-4
     - Leaves sized to the smallest buffer that holds the slew: a
       ``buf_1`` leaf with seven sinks and 14 fF of wire reaches 0.149 ns
       at typical, and a late-ECO register with 20 um of wire takes it to
       0.176 ns, against the 0.15 ns clock-pin slew of sign-off
       ``clocks``, while the late ECO may resize nothing
     - moderate
     - the leaves stay ``buf_4``, and only the trunk and level buffers
       (the 1,214 ``buf_16``) are sized
     - sign-off ``clocks`` and ``electrical`` on the late-ECO chip
   * - FL-5
     - The locked limits set ``decks.extra_rules``, which clashes with the
       project's own ``[decks]`` setting, so every configuration stops
       with SIGNOFF ERROR. The main deck alone took 73 minutes on this die,
       so three builds' DRC one after the other with the extra rules would
       take about six hours
     - minor
     - the project's configurations drop their ``[decks]`` table, and at
       most two builds run their DRC at once: in ``make signoff`` the
       metal revision's sign-off waits on a lock that the base's holds
       (``flock``), and runs at the base's thread count once it has it.
       The release run is planned at four to five hours
     - ``signoff validate`` of each configuration; the release run's times
       in its record
