=====================================
SFN Echo Analyzer: Design Review
=====================================

.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and how each is covered
.. ---------------------------------------------------------------------------

1 Scope
=======

The plan was read against the requirements by independent readers, who worked
concrete cases through it and reported only faults they could show. A second
read added the cases D1 to D4. Every fault below was fixed in the
specification before the RTL was written, and no requirement was eased. The
testbench runs named in the last column are those of the test plan
(*SFN Echo Analyzer: Verification*).

2 Findings
==========

The table below lists each failing case with its fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 30 or 24 lanes the frame exceeds 73,400 cycles, and with 30 lanes
       the last pass reads past the window and wraps bank addresses onto lags
       0 to 21.
     - serious
     - ``LANES`` = 32, which divides 2,048, so no lane runs past lag 2,047.
     - workload (``frame_cycles``), edges (strongest lag 2,047)
   * - R2
     - A 33-tap template leaves raised-cosine tails above 1/128 out to offset
       35, which the next searches record as paths.
     - serious
     - 37 taps for offsets 0 to 36, subtracted over c - 36 to c + 36.
     - image (one strong path and an echo beyond offset 36 give exactly two
       paths)
   * - R3
     - A fixed 16-bit frame scale wastes the bank word on short periods and
       saturates long ones, and the 1/128 stop of revision B can never fire.
     - serious
     - Scale each frame to 25 - P bits for N = 2^P, magnitude on 24 bits,
       path list cleared at the start of cancellation.
     - workload (P = 4), long (P = 5), saturate
   * - R4
     - A registered ``res_ready`` drops or repeats words on the valid/ready
       stream.
     - serious
     - ``res_ready`` enables the output register directly.
     - backpressure (random ready, word by word)
   * - R5
     - The frame schedule was about 300 cycles short (a 17th search, the
       capture time and the result words).
     - moderate
     - The path count is tested before each search, and the schedule was
       recomputed (specification, section 5).
     - workload (``frame_cycles``)
   * - R6
     - A reset of one domain alone can change held handshake fields inside the
       other domain's setup window, or send done while the core is in reset.
     - serious
     - Held fields have no reset, each reset also clears the far half of the
       handshake, and done comes only from a performed acknowledge.
     - resets (each reset in every cycle of a ring transfer)
   * - R7
     - The flag's spare flip-flop of revision B may join a gated clock leaf or
       one that already has 8 sinks.
     - serious
     - Spare flip-flops near ``accum`` sit on ungated ``clk`` leaves of at most
       7 sinks, and the revision B script checks the leaf it joins.
     - floorplan check, revision B sign-off (not yet run)
   * - R8
     - The area estimate left no room for logic beside the flip-flops and made
       the spare share too large.
     - moderate
     - The outline is set from the synthesized area at 52% or from the macro
       rows, whichever is larger.
     - floorplan check (utilization, aspect, spare share and distance)
   * - R9
     - The 512x16 macro's clock-to-output and the input hold were understated.
     - moderate
     - Figures corrected, SRAM clock pins clocked early, output registered at
       the pins.
     - placed and signed-off timing of the SRAM paths
   * - D1
     - The cyclic preamble and postamble put an image of every path 1,022 lags
       away at 217/511 of its amplitude, which the search records as echoes.
     - serious
     - An image decoupling pass over the lag pairs L, L + 1,022 runs before
       the first search (specification, section 3.4).
     - image (the image stays below the threshold and is not recorded)
   * - D2
     - The scaled frame value could not reach saturation of the 24-bit sum,
       so the revision B flag would never set.
     - serious
     - The scaled value keeps 25 - P bits without clipping, and the
       saturation event comes from the 24-bit sum.
     - saturate
   * - D3
     - A core reset in the middle of a reference read can corrupt the loaded
       reference without any sign of it.
     - moderate
     - The reference is undefined after a core reset, ``REF_READY`` is
       cleared, and the result header carries it.
     - resets (``REF_READY`` reads 0 after every core reset)
   * - D4
     - Ring writes during a period could mix period lengths, and a reference
       write during MER could displace a read or be lost.
     - moderate
     - Settings are copied at the start of a period, and reference and
       template writes are refused while they are in use.
     - ring (settings during a period, refused writes)

3 Known weaknesses
==================

The weaknesses below were found in the unit tests, the netlist checks and by
reasoning after the review. The table gives each with its status.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Weakness
     - Status
   * - W1
     - Both halves of the ring handshake are cleared by an asynchronous
       assertion. A ring reset asserted within the setup window of the core
       clock edge at which a register write is performed can leave that
       register metastable. A zero-delay simulation cannot show this.
     - fixed in run 5. Each reset now enters the other domain only through
       a synchronizer without an asynchronous clear, and each toggle is
       taken one stage later (*SFN Echo Analyzer: Specification*, section
       7.3). The reset reach query finds no ``clk`` flip-flop that
       ``ring_rst_n`` clears, where run 3's netlist had six, and the ring
       reset run of the testbench asserts the ring reset in every core cycle
       of a register write and a register read
   * - W2
     - The pulse lobes of a path within three lags of either end of the lag
       range fall outside it, and their images (lags 1,019 to 1,021 and 1,026
       to 1,028) have no partner in the image decoupling.
     - open, by design; the edges case shows the largest at -9.5 dB
   * - W3
     - More than 434 half-chips from a path the correlation is a partial one
       that is the same in every frame, so it does not average out. It peaks
       at -22.9 dB and sets the lowest useful threshold.
     - open, by design; stated in the model description
   * - W4
     - With ``THRESHOLD`` at 0 the stop term never fires, so an empty
       profile records ``MAX_PATHS`` paths of magnitude 0, and one lag can
       be recorded more than once.
     - open, as specified
   * - W5
     - Four mutants survive: the clip in the image decoupling (redundant
       behind the bank's own clip), the cancellation clock gate's test pin
       and the lane clock enable (power only), and the first stage of the
       core reset's own synchronizer stuck at 1. The last releases the core
       one cycle early, which no port can show, because a core reset clears
       ``CTRL.ENABLE`` and the ring half leaves reset later than the core.
       A lock-step simulation of 708 releases found no difference at any
       output.
     - Release 1.2: the core reset's release edge is checked in the resets
       run with ``clk`` held low across the release, the working copies
       across a frame start in the long run, the gating plan by assertions
       in the RTL, and the decoupling clip is proved equivalent at the
       ports (*SFN Echo Analyzer: Verification*, section 5). The sign-off's
       mutant run reads the RTL without assertions and still counts the
       two gating mutants and the clip as survivors.
   * - W6
     - Six scan chains ended on flops without reset, so ``scan_out[5:0]``
       was unknown after reset in functional mode.
     - fixed; the chains now end on flops that the reset clears, and the
       reset X check passes
   * - W7
     - The release 1.0 gates of the lanes, the cancellation engine and the
       MER unit take no clock while the core reset is asserted, so a
       two-state simulation from random register values with the reset low
       from time zero does not clear those units (review case G1).
     - open; silicon, the netlist checks and the testbench, which starts
       from zero, are not affected
   * - W8
     - The profile banks' test-port data pins take eight lines, bit i from
       line i mod 8, so the self-test never gives two bits of one profile
       word whose indexes are equal modulo 8 different values. Coupling
       between such bits (120 of 1,128 pairs, each at least 8 bits or about
       99 um apart) is not covered there (review case M4).
     - open; per-byte inversion would need about 9,300 um2, more than the
       utilization limit leaves

4 Review of the clock gating
============================

The clock gating of release 1.1 (*SFN Echo Analyzer: Specification*, section
9.2) changed the architecture, so it was read in the same way by a reader who
had no part in it, against the requirements, the specification, the RTL
change and the layout of run 11. The reader ran the testbench's 11 runs with
the gated RTL and release 1.0's RTL side by side, comparing the ports and
about 120 internal registers in every cycle, with and without extra core
resets during correlation, cancellation, MER and the result stream, in both
revisions. No difference was found outside the SRAM wrappers' address and
data registers in cycles in which the macro does not sample them, and the
comparison failed as it should on a copy with one term taken out of an SRAM
wrapper's enable. Every gate enable met setup and hold at both corners on
run 11's parasitics. The table below lists the faults found, all of low
severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gates of the lanes, the cancellation engine and the MER unit have
       no reset term in their enables. A two-state RTL simulation that starts
       from random register values with ``rst_n`` low from time zero never
       clears the cancellation and MER registers, and the image run then
       gave a spurious result stream for three of twelve random starts. The
       same starts fail on release 1.0's RTL. The clear is level-sensitive
       in the netlist and in silicon.
     - low
     - None in RTL for release 1.1, since the gates are those of release
       1.0. The specification states which gates have the term.
     - listed as W7
   * - G2
     - The specification gave an SRAM clock advance of about 0.2 ns at the
       fast corner. With the wrapper registers behind gates it is 0.09 to
       0.17 ns, so hold at the macro inputs rests more on hold buffers.
     - low
     - The advance is given as measured (section 6), and routing repair
       keeps a hold margin of 0.08 ns.
     - sign-off hold at the fast corner (run 11)
   * - G3
     - The specification called the capture read register unknown after
       reset and said that the wrapper address and data registers load only
       with a request. The first is cleared in reset, and the others load in
       every cycle in which their gate is open.
     - low
     - Wording corrected.
     - the side-by-side run above

5 Review of the memory self-test
================================

The memory self-test of release 1.2 (*SFN Echo Analyzer: Specification*,
section 6.1) adds a unit and changes the memory units, so it was read in the
same way, before layout, by a reader who had no part in it, against the
requirements, the specification, the interface and the RTL. The reader ran
the memory units with the controller in a bench of its own on the kit's SRAM
models, injected faults into the model arrays, exercised the register rules
in a unit bench, and ran the testbench's ring and workload runs. The cycle
count (138,489 to ``DONE``), the compare alignment on all three access paths
at element and pass ends, the refusal rules, the resets and the idle state
were found as specified. The table below lists the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The testbench still treated 0x0C as unused. The ring run writes
       ``0x8001`` or more to it, which starts the self-test, and then
       expects it to read 0, so the ring runs failed.
     - moderate
     - The ring run writes 0x0D and 0x0E instead and leaves 0x0C to the
       selftest run, which checks MBIST and MBIST_FAIL.
     - ring runs, selftest run
   * - M2
     - A profile bank's ``A_BIST_CLK`` is on ``clk`` but was built as an
       ordinary sink, up to 0.55 ns after ``A_CLK`` at the slow corner. The
       timer reads ``A_DOUT`` from ``A_CLK`` alone, so it would overstate
       the slack of a test read, and ``A_BIST_EN``, which has no timing arc,
       switches the macro between the two clocks.
     - moderate
     - The test clock pins get the same pin latency as ``A_CLK`` in the
       tree. The clock report fails when the two pins of a macro differ by
       more than 0.05 ns. ``A_BIST_EN`` changes just after a rising edge of
       both clocks, while both are high.
     - clock report at both corners
   * - M3
     - After a test the controller's write line stayed high, so
       ``A_BIST_WEN`` of the profile banks was 1. The kit charges 0.52 pJ
       for every clock edge on ``A_BIST_CLK`` in that state, about 0.48 mW
       for the eight banks until a core reset.
     - low
     - Write is registered low in empty cycles and when idle.
     - the workload power run, RTL review
   * - M4
     - Coupling between bits i and i + 8k of a profile word is never
       tested, since their data pins share a line.
     - low
     - None fits the area. Listed as W8.
     - selftest run (a coupling fault between covered bits)
   * - M5
     - The profile banks and reference SRAMs run all seven backgrounds, not
       the four and five that the specification named. The extra ones
       repeat B0.
     - low
     - Specification corrected.
     - selftest run (cycle count)
   * - M6
     - The supply current of the self-test is not stated. By the kit's
       energies at the typical corner, the eleven macros of the first pass
       draw about 25 mW on average and up to about 57 mW over a
       256-address stretch, against 0.28 mW of SRAM power in the workload.
     - low
     - The integration notes give the figures, and the drop and supply
       currents at the self-test's heaviest stretch (*SFN Echo Analyzer:
       Integration Notes*, section 7.5).
     - ``make selftest_ir_reva`` and ``selftest_ir_revb``
   * - M7
     - The interface did not list the self-test start among the events
       that clear ``REF_READY``.
     - low
     - Wording corrected.
     - selftest run

6 Closure at 135 MHz
====================

The 135 MHz grade of release 1.3 (*SFN Echo Analyzer: Block Specification*,
section 12) was first timed on release 1.2's routed layout at 7.40 ns. The
items found from there to sign-off are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 1.2's layout, timed at 7.40 ns with its sign-off parasitics,
       fails 187 of 20,842 endpoints, worst -0.264 ns from profile bank 0's
       read register ``rdata[9]`` into the search's ``bank_mag[0][23]``. The
       failing paths run from the bank read registers into ``bank_mag``
       (logic depth 33 to 41), from the image decoupling's ``upper_word``
       into the subtraction's operand registers (34 to 35), from the
       cancellation engine's ``state`` and ``held`` and the bank read
       registers and ``rvalid`` into the profile banks' ``din_q``, and from
       ``corr_ctrl``'s ``corr_q`` into ``accum``'s ``x_reg`` and ``y_reg``.
     - serious
     - None in RTL. Laid out again from synthesis at 7.40 ns with release
       1.2's RTL (run 23), the clock tree stage had no path below +0.19 ns
       (worst +0.499 ns by the placement estimate) and the sign-off read
       +0.033 ns, so these paths close by synthesis and repair.
     - sign-off setup at the slow corner (run 25)
   * - T2
     - At 7.40 ns the default synthesis effort takes the starting
       utilization to 52.7% (run 23), over the 52.4% limit.
     - moderate
     - Synthesis at its highest effort, which gives 64,116 cells (64,620 in
       release 1.2) and 52.3%, 2,163,979 um2 of cells and macros over
       4,140,969 um2 of core.
     - floorplan check (run 25)
   * - T3
     - Run 24's netlist reads -0.307 ns at sign-off where the flow's routed
       timing reads +0.063 ns. The routed repair priced wires on a faster
       extraction than the sign-off's and saw less load on long nets with
       slow edges, the worst a NAND2 driving 163 fF into a profile bank's
       ``din_q`` with a 1.5 ns edge.
     - serious
     - The routed repair prices every net exactly and aims at +0.4 ns of
       setup slack.
     - sign-off of run 25: setup +0.129 ns, hold +0.086 ns at the fast
       corner
   * - T4
     - The raw-reset and ring-crossing bounds of 8.0 ns exceed the 7.40 ns
       core period, so they no longer hold a reset or a crossing within one
       core cycle.
     - moderate
     - Bounds of 7.0 ns, with the same reasons, proofs and endpoints
       (*SFN Echo Analyzer: Timing Exceptions*, section 6).
     - sign-off timing in functional mode, ``make exceptions``
   * - T5
     - The sign-off's bench takes at most twelve runs, all at 7.40 ns, so
       the crossings between ``clk`` and ``ring_clk`` are not simulated at
       the clock ratio of 8.51 ns.
     - moderate
     - ``make bench_851_reva`` and ``make bench_851_revb`` run the resets,
       ring and ring_reset tests at 8.51 ns on the RTL and the routed
       netlist of each revision, within ``make signoff``
       (*SFN Echo Analyzer: Verification*, section 8).
     - the eight runs on run 25 (all pass), and a copy with the core
       released one edge early, which fails the resets run

7 Release 1.4
=============

The plan of release 1.4 (margin at 7.40 ns) was read before the work, and
its findings P1 to P5 are listed first. Each serious finding names the run or
check that shows it handled. The change that feeds the SRAM clock pins from
their wrappers' gates then had one reviewer's reading, who did not write it
and worked cycle-by-cycle cases through the wrappers, the memory self-test,
the testbench's SRAM models and the kit's; the findings S1 to S6 follow. The
reviewer also ran the old and the new wrappers side by side for 60,050 cycles
of random traffic with test-port windows and reset pulses, with both SRAM
models (no difference in ``rdata``, ``rvalid`` or ``test_fail``; both gates
closed in 21,834 of those cycles), and a copy without ``men_q`` in the gate
enable, which gave 29,709 differences.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the spare flops, the SRAM clock pins and the gate inputs taken
       off the free-running tree, no ungated leaf is left near ``accum``,
       and revision B's flag, which must load in every cycle, has no clock
       within the clock-pin slew limit.
     - serious
     - The spare flops near ``accum`` stay on free-running leaves of at
       most seven sinks; every other spare flop has a metal-only way to a
       leaf of any domain (*SFN Echo Analyzer: Floorplan*, section 8), and
       revision B takes its flag from the free-running ones.
     - the final stage's leaf check; revision B tried on run 38, the first routed
       layout with the new spare clocking (run 39: the flag flop on a
       free-running leaf of four sinks, 17.0 um from its driver)
   * - P2
     - A gate moved toward the port loses enable setup slack, and gated
       SRAM clock pins must still lead their registers.
     - serious
     - No gate was moved toward the port. Each gate is placed at the centre
       of its registers and SRAM clock pins, and the SRAM advance is built
       below the gate.
     - ``make clock_report`` at both corners on run 38: worst enable setup
       +0.698 ns, SRAM advance 0.442 ns slow and 0.200 ns fast, SRAM read
       paths +0.431 ns, SRAM input hold +0.079 ns
   * - P3
     - The routing target named only the tile beside capture 4 and 5,
       while the gap also holds 163% and 153% tiles beside profile banks
       0, 1, 3 and 4.
     - serious
     - Every tile at or over 110% is listed with the nets that cross it
       (``scripts/congestion_tiles.tcl``). The profile-side tiles are
       crossed mostly by the write data and address of profile banks 0
       and 3 (66 of 125 nets), not by self-test lines (2).
     - run 35's tile list (``runs/congestion_tiles_run25.txt``) and the
       trials of run 36
   * - P4
     - A clean-checkout release run made before 1.4's rows and views are
       committed fails the record and rebuilt checks.
     - moderate
     - The rows are recorded and the views committed first.
     - the release run of 1.4 (not yet made)
   * - P5
     - A timing correlation could close without a fix, by judging the
       sign-off's timer wrong.
     - moderate
     - The sign-off is the reference. The flow's parasitics were mended
       (cut resistances, slow-corner capacitance, extraction engine).
     - ``make timing_correlation`` on run 25 (run 35): worst slack within
       0.032 ns, every endpoint within 0.090 ns
   * - S1
     - Writes, reads and latency with the gated macro clock.
     - none
     - None needed. A request opens the gate for the cycle after it, in
       which ``men_q`` holds it open at the macro's edge, and ``read_q``
       holds it open when ``rdata`` loads, so the word comes in the same
       cycle as before.
     - bench (run 38), the side-by-side run
   * - S2
     - Output hold and the memory self-test with both clock pins of a
       profile bank on the gated clock.
     - none
     - None needed. The first pass holds the gate open, so the macro
       switches between its clock pins while both are high or both low.
     - selftest run with its fault runs (reviewer's run: 138,487 to
       138,494 cycles against 138,489)
   * - S3
     - Scan and reset: ``scan_en`` opens the gate in shift, ``~rst_n``
       in reset, and the ATPG model takes SRAM outputs as unknown.
     - none
     - None needed.
     - scan patterns of the next release run
   * - S4
     - The -0.5 ns advance must now be built below each wrapper gate. If
       the tree makes the wrapper's registers late instead, paths out of
       them lose time, and the read paths (+0.348 ns in run 25) and the
       input hold (+0.086 ns) have little room.
     - moderate
     - The advance is measured at both corners after the tree.
     - clock report of run 38: advance 0.386 to 0.513 ns slow, 0.157 to
       0.235 ns fast; read paths +0.431 ns, input hold +0.079 ns. The
       report prints the advance but does not fail on it (listed in
       section 3).
   * - S5
     - The Block Specification (sections 6, 6.1, 9.2, 9.3, 12) and the
       Floorplan (section 11) said the SRAM clock pins were on ``clk``.
     - moderate
     - Rewritten.
     - this release's documents
   * - S6
     - ``TEST_CLOCK`` defaults to 0, so a future bank that uses its test
       port and forgets the parameter has a dead test clock.
     - low
     - Left as it is. The memory self-test would fail on such a bank.
     - selftest run
