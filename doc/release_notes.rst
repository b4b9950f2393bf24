=======================================
SFN Echo Analyzer: Release Notes
=======================================

.. ---------------------------------------------------------------------------
.. release_notes.rst
.. What each release of sfn_echo holds and how it was checked
.. ---------------------------------------------------------------------------

1 Release 1.4 (not yet released)
================================

Release 1.4 wins margin back at the 135 MHz grade with the same function,
outline, pins and production test. It is not released: the clean-checkout
release run is still to be made. Both revisions passed the whole sign-off
with ``--record`` under the current constraints (runs 42 and 43), and the
figures below come from runs 38, 40, 42 and 43 (*sfn_echo: Run Table*).

1.1 What changed and why
------------------------

* The flow's routed timing now reads the parasitics as the sign-off extracts
  them: the kit's cut resistances, which the platform's wire settings had
  lowered tenfold, the slow corner's capacitance factor of 1.12, and the
  extraction engine that reads the sign-off's capacitance within 0.3%. On
  release 1.3's database the flow read +0.425 ns where the sign-off read
  +0.129 ns; it now reads +0.096 ns, and on run 38 +0.431 ns against the
  sign-off's +0.431 ns. The routed repair aims at +0.25 ns with no offset.
* Each SRAM macro takes its clock from its wrapper's clock gate (an RTL
  change, *SFN Echo Analyzer: Block Specification*, section 12), with no
  latency change.
* Spare flip-flops away from ``accum`` are clocked from the gated tree of
  their nearest register. A metal-only change can move a spare flop's clock
  pin to a leaf of any domain (*SFN Echo Analyzer: Floorplan*, section 8).
  Revision B takes its flag flop from the spares on free-running leaves.
* The free-running ``clk`` tree fell from 415 buffers (5.60 mW) to 83
  (1.70 mW), and the workload power from 27.68 mW to 22.83 mW.
* The accumulate clock's two assertions are off while ``scan_en`` is high,
  since the gate then passes every edge and RTL simulations of scan shift
  failed on them. Synthesis gives the same netlist. The testbench's resets
  run shifts after a reset and after a period.
* Shift mode times the scan inputs with the tester's 20 ns (10 ns before),
  and its crossing bounds are functional mode's 7.0 ns (8.0 ns before).
* The floorplan stops when the starting utilization exceeds 52.4%.
* A bench of its own plays an all-zero profile at ``THRESHOLD`` 1 and
  requires a period with no path. The sign-off runs it beside the testbench
  in its coverage and mutant checks, and ``make silent_netlists`` on both
  routed netlists (run 45). The design is unchanged.

1.2 Figures so far
------------------

The table below gives runs 38 and 40 beside release 1.3.

=================================  ===============  ===============  ===============
Figure                             Target           Release 1.3      Run 38
=================================  ===============  ===============  ===============
Workload power                     at most 25.2 mW  27.68 mW         22.83 mW
Setup, slow corner                 at least +0.25   +0.129 ns        +0.431 ns
Hold, fast corner                  at least +0.05   +0.086 ns        +0.079 ns
Fullest global-route tile          at most 110%     168%             168%
Tiles over 100%                    at most 167      334              245
Flow's worst setup against the     within 0.05 ns   +0.296 ns        -0.032 ns (run
sign-off's on one database                                           25's database),
                                                                     0.000 ns (run 38)
=================================  ===============  ===============  ===============

Revision A's whole sign-off (run 40) gave SIGNOFF PASS with 31 checks,
a static drop of 0.049%, 71,682 frame cycles, coverage of 99.7% of lines
and 99.0% of branches, and 90% and 95% of mutants killed. Under the current
shift constraints, run 42 (revision A, 31 checks) and run 43 (revision B,
32 checks) gave SIGNOFF PASS with the same functional figures and shift
setup +1.322 ns and hold +0.079 ns on both revisions. The stuck-at patterns
reach 98.24% on revision A and 98.26% on revision B, and the transition
patterns 68.02% and 68.01%. The self-test's drop is 0.103% and the worst
supply via stack carries 0.785 of its current limit, on both revisions
(runs 40 and 44). The strict antenna run found no marker.

1.3 Open items
--------------

* The routing target is missed after three attempts (run 36): the fullest
  tile stays at 168% in the gap between the west columns, crossed by the
  capture memory's common write bus and address.
* The clean-checkout release run.

2 Release 1.3
=============

Release 1.3 is commit f63cd9a. To rebuild it: ``git checkout f63cd9a && make
signoff THREADS=8``. It is the 135 MHz grade of release 1.2: ``clk`` runs at
7.40 ns (135.1 MHz) with release 1.2's RTL, limits, outline, pins and pin
order, spare-cell rules and routing layers. A part that meets 7.40 ns meets
the 117.5 MHz requirement as well. It holds:

- Revision A: release 1.2's RTL laid out again from synthesis at 7.40 ns
  (run 25). No RTL was changed, so every latency and cycle count stays as in
  release 1.2.
- Revision B: the metal-only change of eco/ applied again on release 1.3's
  routed revision A (run 27). Release 1.3's revision A is a new base-layer
  set, so its revision B is a metal-only change of release 1.3's revision A
  only.
- Stuck-at scan patterns of both revisions, made again from their routed
  netlists, with 98.21% and 98.23% stuck-at test coverage of the collapsed
  faults.

Release 1.2's layout, timed at 7.40 ns, failed 187 of 20,842 endpoints
(worst -0.264 ns), all by logic depth. Laid out again from synthesis at the
new period, the failing families closed without an RTL change (runs 23 to
25 of *sfn_echo: Run Table*). Two flow settings changed for it. Synthesis
runs at its highest effort, so that the floorplan starts at 52.3% and not
52.7%, and the routed repair prices every net exactly and aims at +0.4 ns of
setup slack, because the sign-off read 0.30 to 0.37 ns less than the flow.
The raw-reset and ring-crossing bounds moved from 8.0 to 7.0 ns, to stay
within a core period. The testbench runs at 7.40 ns, and ``make
bench_851_reva`` and ``bench_851_revb`` run its resets, ring and ring_reset
tests at 8.51 ns too, since the sign-off takes at most twelve runs.

Beside the grade, release 1.3 adds a check of the memory self-test's test
ports (a test port reads only in the test's read cycles) to ``make
mutant_tests``, which catches the self-test mutant that survived in release
1.2, and gives the supply drop and the current density of the grid on the
self-test's activity (*SFN Echo Analyzer: Integration Notes*, section 7.5).

2.1 Release runs
----------------

The release runs were made from a clean checkout of f63cd9a through ``make
signoff THREADS=8``, without ``--record``, so that the record check compared
their figures with the rows recorded on runs 26 and 27. The table below
gives their main figures (*sfn_echo: Run Table*, runs 28 and 29).

=================================  ====================  ====================
Figure                             Revision A (run 28)   Revision B (run 29)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS          SIGNOFF PASS
Checks passed                      31                    32
Setup WNS, slow, func              +0.129 ns             +0.129 ns
Hold WNS, fast                     +0.086 ns             +0.086 ns
Shift setup and hold               +2.244 ns, +0.086 ns  +2.243 ns, +0.086 ns
Power, workload at 7.40 ns         27.68 mW              27.68 mW
Static drop                        0.069%                0.069%
Synthesized cells                  64,100                65,393
Record check against               run 26                run 27
Stuck-at test coverage             98.21%                98.23%
Scan alone, uncollapsed            98.02%, 97.26%        98.03%, 97.28%
Scan patterns, test time           2,504, 123.8 ms       2,534, 125.4 ms
=================================  ====================  ====================

Both rebuilt GDS files have the date-free sums of runs 25 and 27
(``scripts/gds_digest.py``), on which run 30 ran the kit's extra DRC rules,
and the rebuilt abstract and Liberty views equal the committed ones (the
sign-off's rebuilt check). ``make atpg_target`` read 98.21% and 98.23%. The
whole ``make signoff`` took 3 h 4 min at f63cd9a with ``THREADS=8``.

2.2 What was run and what was not
---------------------------------

The release runs include every check of the sign-off command in both modes
at the slow, typical and fast corners, the faults check included, and the
project's own checks: scan shift, reset X, reset reach, the resets, ring and
ring_reset tests at 8.51 ns on the RTL and the routed netlist of each
revision, the clock report, exception endpoints, equivalence of both routed
netlists with their RTL, the spare map and the base-layer XOR. For each
revision the patterns were made again with the memory self-test's
simulation of the 1,096 tie faults on SRAM pins, simulated through the real
chains, and checked with 260 planted faults and 40 faults settled by
contradiction. The kit's extra DRC rules were run on both GDS files in run
30 (section 5). The self-test's drop and the grid's current density were
run on run 25's revision A, not on revision B, whose ECO changes 52 signal
nets and no supply wire. Not run: transition-delay patterns, which need the
chip's at-speed clocking, and metal density.

2.3 Open items
--------------

Setup slack at 7.40 ns is +0.129 ns and the power 27.68 mW, 0.32 mW under
the 28.0 mW goal, so the grade leaves little room for a later change. The
self-test's worst via stack carries 0.954 of its DC limit in the test's
heaviest stretch. The stuck-at target is met on the collapsed fault list;
the uncollapsed coverage (97.26% and 97.28%) stays below 98.0%. The sign-off's
mutant run reads the RTL without assertions or bound checkers, so it still
counts four survivors that ``make mutant_tests`` catches. The known
weaknesses W2 to W4, W7 and W8 stay open (*SFN Echo Analyzer: Design
Review*, section 3). Nothing stands in signoff/pending or tb/pending.

2.4 Checks after the release
----------------------------

Four checks were run later on release 1.3's databases, which they leave
unchanged. The self-test's drop and current density on revision B (run 31,
``make selftest_ir_revb``) equal revision A's in every figure: 0.107% on
``VDD``, 0.110% on ``VSS`` and a worst via stack at 0.954 of its limit. The
kit's density rules on revision A's GDS (run 32) fail only on minimum
densities, since the block has no fill, and break no maximum
(*SFN Echo Analyzer: Integration Notes*, section 7.6). Both GDS files pass
the kit's antenna rules also without credit for diodes or for drivers that
only a higher metal joins (run 33, ``make antenna_strict``). Launch-on-capture
transition-delay patterns of the ``clk`` domain were made for both
revisions (run 34): 67.93% and 67.94% test coverage, 4,220 and 4,154
patterns, with no target set. They are not part of release 1.3's hand-off
(*SFN Echo Analyzer: Verification*, section 6.2).

3 Release 1.2
=============

Release 1.2 is commit a1bff7f. To rebuild it: ``git checkout a1bff7f && make
signoff THREADS=8``. It makes the block testable in production and holds:

- Revision A: release 1.1's RTL with the memory self-test of *SFN Echo
  Analyzer: Block Specification*, section 6.1 (``u_mbist``, registers
  ``MBIST`` and ``MBIST_FAIL`` at 0x0C and 0x0D), laid out again from
  synthesis at the frozen outline, with the same pins and pin order,
  spare-cell rules and routing layers (run 17). The profile banks' test
  clock pins get the SRAM clock advance in the tree.
- Revision B: the metal-only change of eco/ applied again on release 1.2's
  routed revision A (run 18). It is a new base-layer set, so release 1.2's
  revision B is a metal-only change of release 1.2's revision A only.
- Stuck-at scan patterns of both revisions in STIL, written beside the
  hand-off views by ``make signoff``, with a stuck-at test coverage of 98.15%
  and 98.16% of the collapsed faults (run 21).

The RTL was changed after the freeze for one reason: none of the 16 SRAMs
could be tested, since every macro's test port was tied off and no path
wrote and read a bank from outside except through the function, so a defect
in one of the 188,416 SRAM bits would ship (*sfn_echo: Run Table*, run 17).
The self-test was read before layout by a reader who had no part in it
(*SFN Echo Analyzer: Design Review*, section 5). The testbench gained a
selftest run with faulty SRAM models, a release-edge check in the resets run
and a settings check in the long run, and the RTL gained assertions of the
gating plan, so that every surviving mutant of run 11 has a check or a
proof (*SFN Echo Analyzer: Verification*, section 5). For the patterns, the
testbench's SRAM models also take a stuck pin, and a memory_pins run
simulates the self-test with each tie fault on an SRAM pin.

3.1 Release runs
----------------

The release runs were made from a clean checkout of a1bff7f through ``make
signoff THREADS=8``, without ``--record``, so that the record check compared
their figures with the recorded runs 17 and 18. The table below gives their
main figures (*sfn_echo: Run Table*, runs 21 and 22).

=================================  ====================  ====================
Figure                             Revision A (run 21)   Revision B (run 22)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS          SIGNOFF PASS
Checks passed                      31                    32
Setup WNS, slow, func              +0.847 ns             +0.847 ns
Hold WNS, fast                     +0.092 ns             +0.092 ns
Shift setup and hold               +1.766 ns, +0.092 ns  +1.765 ns, +0.092 ns
Power, workload                    22.89 mW              22.89 mW
Static drop                        0.052%                0.052%
Synthesized cells                  64,620                64,954
Record check against               run 17                run 18
Stuck-at test coverage             98.15%                98.16%
Scan alone, uncollapsed            97.95%, 97.38%        97.96%, 97.39%
Scan patterns, test time           2,597, 128.4 ms       2,649, 131.1 ms
=================================  ====================  ====================

Both rebuilt GDS files were equal to those of runs 17 and 18 by their
date-free sums (``scripts/gds_digest.py``), so the extra DRC runs of run 20
hold for them, and the rebuilt abstract and Liberty views equal the
committed ones (the sign-off's rebuilt check). The whole ``make signoff``
took 2 h 49 min at a1bff7f (after 13 minutes of stages at 44790a8) with ``THREADS=8``, beside a CI run.

3.2 What was run and what was not
---------------------------------

The release runs include every check of the sign-off command in both modes
at the slow, typical and fast corners, among them the faults check with the
stuck net of the pattern simulation on both revisions, and the project's
own checks: scan shift, reset X, reset reach, the clock report, exception
endpoints, equivalence of both routed netlists with their RTL, the spare
map and the base-layer XOR. For each revision, the memory self-test was
simulated with each of the 1,096 tie faults on SRAM pins, the stuck-at
patterns were simulated on the routed netlist through the real chains, 260
planted faults each failed their pattern, and 40 faults settled by the
chain test's proof by contradiction each failed from a random start. The
kit's extra DRC rules were run on both GDS files in run 20 (section 5).
``make mutant_tests`` passed on the final RTL and testbench. Not run: a drop
analysis on the self-test's activity, and transition-delay patterns, which
need the chip's at-speed clocking.

3.3 Open items
--------------

The stuck-at target is met on the collapsed fault list, the project's stated
measure. The uncollapsed test coverage (97.38% and 97.39%) and the scan
patterns alone (97.95% and 97.96%) stay below 98.0%, and the SRAMs still
block 1.6% of the collapsed faults (*SFN Echo Analyzer: Verification*,
section 6.1). A tester that skips the memory self-test has the scan-alone
figure. The known weaknesses W2 to W4, W7 and W8 stay open, each for the
reason given in *SFN Echo Analyzer: Design Review*, section 3. Metal
density is not checked. Nothing stands in signoff/pending or tb/pending.

4 Release 1.1
=============

Release 1.1 is commit d137cc5. It holds both revisions of ``sfn_echo``
with the workload power cut from 38.2 mW to 23.5 mW by clock gating, at the
same outline, pins and pin order, spare-cell rules, routing layers and
function:

- Revision A: the RTL of release 1.0 with 22 more clock gates (25 in all),
  each enabled by a load condition that its register group already had
  (*SFN Echo Analyzer: Block Specification*, section 9.2), laid out again
  from synthesis at the frozen outline (run 11). The slot between the west
  macro columns is 16.8 um wide in place of 9.6 um, each clock gate stands
  at the centre of its registers, and the routing repair keeps a hold
  margin of 0.08 ns.
- Revision B: the same metal-only change as in release 1.0, applied by the
  script in eco/ on release 1.1's routed revision A (run 12). It is a new
  base-layer set, so release 1.1's revision B is not a metal-only change of
  release 1.0's revision A.

The change was made after the RTL freeze for one reason, the sign-off's
power table of release 1.0, in which nine tenths of the 38.2 mW were the
clock tree and the flip-flops' clock pins (*sfn_echo: Run Table*, run 11).
The testbench is that of release 1.0, unchanged. Both sign-off
configurations gained two goals: a workload power of at most 28.0 mW, and a
static drop of at most 0.5%, the block's share of the 3% per rail
(*SFN Echo Analyzer: Integration Notes*, section 5).

4.1 Release runs
----------------

The release runs were made from a clean checkout of d137cc5 through
``make signoff THREADS=8``, without ``--record``, so that the
record check compared their figures with the recorded runs 11 and 12. The
table below gives their main figures (*sfn_echo: Run Table*, runs 15 and
16).

=================================  ====================  ====================
Figure                             Revision A (run 15)   Revision B (run 16)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS          SIGNOFF PASS
Checks passed                      31                    32
Setup WNS, slow, func              +1.111 ns             +1.103 ns
Hold WNS, fast                     +0.074 ns             +0.074 ns
Synthesized cells                  63,602                63,564
Cell area                          1,218,077 um2         1,218,077 um2
Die                                4,175,831 um2         4,175,831 um2
Power, workload                    23.5 mW               23.5 mW
Record check against               run 11                run 12
=================================  ====================  ====================

The rebuilt DEF files of both revisions were byte-equal to those of runs 11
and 12, and the rebuilt abstract and Liberty views equal the committed ones.
The whole ``make signoff`` took 60 minutes with ``THREADS=8``.

4.2 What was run and what was not
---------------------------------

The release runs include every check of the sign-off command in both modes
at the slow, typical and fast corners and the project's own checks, as for
release 1.0 (section 4.2). Beyond them, the gated RTL was run side by side
with release 1.0's RTL through all testbench runs, comparing the ports and
about 120 internal registers in every cycle, with no difference (*SFN Echo
Analyzer: Design Review*, section 4). The kit's extra DRC rules are left out
of the release runs; their own runs on the GDS files of both releases are
given in section 5.

4.3 Open items
--------------

The known weaknesses W2 to W5 and W7 stay open, each for the reason given in
*SFN Echo Analyzer: Design Review*, section 3. W5 gained three surviving
mutants from the gating: two that change only power, and the working copies
reloaded at every frame start, which needs a testbench run that leaves a
changed setting in place across a frame start. The testbench is fixed for
this release, so no run was added. The fullest global-route tile is still in
the slot between the west macro columns (163%, run 11), with no routing
violation. Metal density is not checked. Nothing stands in signoff/pending
or tb/pending.

5 Release 1.0
=============

Release 1.0 is commit 28272cf. To rebuild it, check out that commit and run
``make signoff`` (``git checkout 28272cf && make signoff THREADS=8``). It
holds both revisions of ``sfn_echo``:

- Revision A, the full layout at the frozen outline (2,499.36 x 1,670.76 um)
  with the ring reset change of run 5.
- Revision B, a metal-only change on revision A's routed database that adds
  the 1/128 stop of the cancellation and the sticky saturation flag in
  ``STATUS`` bit 2 (*SFN Echo Analyzer: Block Specification*, section 11),
  made from spare cells only.

Both are rebuilt from the committed files by ``make signoff``, which ends with
``signoff run signoff/sfn_echo.toml --release`` and ``signoff run
signoff/sfn_echo_revb.toml --release``. The views that a chip team takes are
built by ``make handoff`` and listed in *SFN Echo Analyzer: Integration
Notes*, section 2.

5.1 Release runs
----------------

The release runs were made from a clean checkout of 28272cf through
``make signoff``, without ``--record``, so that the record check compared
their figures with runs/signoff.csv. The table below gives their main
figures (*sfn_echo: Run Table*, runs 9 and 10).

=================================  ====================  ====================
Figure                             Revision A (run 9)    Revision B (run 10)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS          SIGNOFF PASS
Checks passed                      31                    32
Setup WNS, slow, func              +0.870 ns             +0.870 ns
Hold WNS, fast                     +0.060 ns             +0.060 ns
Synthesized cells                  63,436                63,701
Cell area                          1,204,596 um2         1,204,596 um2
Die                                4,175,831 um2         4,175,831 um2
Power, workload                    38.2 mW               38.2 mW
Record check against               run 6                 run 7
=================================  ====================  ====================

The rebuilt DEF files of both revisions, the synthesized netlist and the
spare map were byte-equal to those of runs 5 and 7, and the rebuilt abstract
and Liberty views equal the committed ones. The whole ``make signoff`` took
59 minutes with ``THREADS=8``.

5.2 What was run
----------------

The release runs include every check of the sign-off command in both modes
at the slow, typical and fast corners, and the project's own checks: the
floorplan and scan target check, the scan shift through all eight chains and
the reset X check of both revisions, the reset reach query, the equivalence
proof of both routed netlists with no point left to simulation, the clock
report, the exception endpoints, the spare map and the XOR of both
revisions' GDS below Metal1.

5.3 What was not run
--------------------

- The kit's extra DRC rules are left out of the release runs, as the sign-off
  command does for a release of over 10,000 cells. In a run of their own on
  run 3's GDS every group ended without a marker, after 2 h 37 min
  (*sfn_echo: Run Table*, run 8). On the release's GDS (run 5's layout)
  eight of the nine groups ended without a marker, and the latch-up group
  LU.c and LU.c1 had not ended when release 1.0 was made. All nine groups
  later ended without a marker on both GDS files of release 1.0 (section 5,
  run 13).
- Metal density is not checked, since the block has no metal fill and the
  chip checks density after its own fill.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the
  kit's Liberty.
- The static IR drop assumes the chip's TopMetal2 straps where the
  integration notes place them.

5.4 Open items
--------------

The known weaknesses below stay open, each for the reason given in *SFN Echo
Analyzer: Design Review*, section 3.

======  ===================================================================
Id      Weakness and reason
======  ===================================================================
W2      Pulse lobes of a path within three lags of either end of the lag
        range have no partner in the image decoupling, by design.
W3      The partial correlation more than 434 half-chips from a path does
        not average out and sets the lowest useful threshold, by design.
W4      With ``THRESHOLD`` at 0 an empty profile records ``MAX_PATHS``
        paths of magnitude 0, as specified.
W5      Surviving mutants, listed in the test plan.
======  ===================================================================

W1, a ring reset that could cut a register write, is fixed in release 1.0.

6 Extra DRC rules
=================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells, so they are run on each released GDS file in a configuration
of their own (``signoff/sfn_echo_drc.toml``). The table below gives the
result for each release.

=========  ========  =====================  ==========  =======
Release    Revision  Run                    Time        Markers
=========  ========  =====================  ==========  =======
1.0        A         13 (rebuilt GDS)       1 h 57 min  0
1.0        B         13 (rebuilt GDS)       1 h 57 min  0
1.1        A         14                     2 h 0 min   0
1.1        B         14                     2 h 18 min  0
1.2        A         20                     2 h 31 min  0
1.2        B         20                     2 h 27 min  0
1.3        A         30                     2 h 47 min  0
1.3        B         30                     2 h 48 min  0
1.4        A         44 (GDS of run 42)     2 h 2 min   0
1.4        B         44 (GDS of run 43)     2 h 1 min   0
=========  ========  =====================  ==========  =======

Every group ended on all ten GDS files, the latch-up group LU.c and LU.c1
included, and none found a marker.

7 Tool versions
===============

The sign-off command is ``signoff 1.6d``. The flow's tools and their
versions are listed in tools/README.rst, section 1.
