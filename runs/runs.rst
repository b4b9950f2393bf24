=====================
sfn_echo: Run Table
=====================

.. ---------------------------------------------------------------------------
.. runs.rst
.. Every run that decided something, with its figures
.. ---------------------------------------------------------------------------

1 Runs
======

Each run is made from the commit named in its row, at the slow corner for
setup (1.08 V, 125 C) and the fast corner for hold, with 5% derates and the
locked uncertainty. Area is the standard-cell area without macros. Overflow
is that of global routing against the real track capacity; from run 5 on the
row also gives the tracks over the capacity that the layer adjustments leave,
which the router may still use. The table below lists the runs in order.

.. list-table::
   :header-rows: 1
   :widths: 5 9 12 9 9 9 9 8 12 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 746a0fd
     - synthesis
     - -1.206
     - -484.9
     - n/a
     - n/a
     - n/a
     - 940,099
     - `001_first_synthesis.rst`
   * - 2
     - 7fb25cd
     - detailed routing
     - +0.901
     - 0.000
     - +0.070
     - none
     - 0
     - see record
     - `002_first_layout.rst`
   * - 3
     - ff0b51d
     - sign-off (all checks)
     - +0.840
     - 0.000
     - +0.053
     - none
     - 0
     - 1,204,836
     - `003_first_signoff.rst`
   * - 4
     - 3b583ed
     - revision B sign-off
     - +0.840
     - 0.000
     - +0.053
     - none
     - 0
     - 1,204,836
     - `004_revision_b.rst`
   * - 5
     - 7891243
     - sign-off (all checks), W1 mended, frozen outline
     - +0.870
     - 0.000
     - +0.060
     - 797 tracks over the adjusted capacity, none over the real
     - 0
     - 1,204,596
     - `005_reset_mend.rst`
   * - 6
     - 8e8d530
     - sign-off (all checks), recorded
     - +0.870
     - 0.000
     - +0.060
     - as run 5
     - 0
     - 1,204,596
     - `006_signoff_recorded.rst`
   * - 7
     - 9d19218
     - revision B sign-off, recorded
     - +0.870
     - 0.000
     - +0.060
     - as run 5
     - 0
     - 1,204,596
     - `007_revision_b.rst`
   * - 8
     - 28272cf
     - DRC with the kit's extra rules, run 3's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `008_extra_drc.rst`
   * - 9
     - 28272cf
     - release, revision A (make signoff)
     - +0.870
     - 0.000
     - +0.060
     - as run 5
     - 0
     - 1,204,596
     - `009_release.rst`
   * - 10
     - 28272cf
     - release, revision B (make signoff)
     - +0.870
     - 0.000
     - +0.060
     - as run 5
     - 0
     - 1,204,596
     - `009_release.rst`
   * - 11
     - 22892e0
     - sign-off (all checks), release 1.1 revision A, recorded
     - +1.111
     - 0.000
     - +0.074
     - none; 706 edges over the adjusted capacity by 1,623 tracks
     - 0
     - 1,218,077
     - `011_clock_gating.rst`
   * - 13
     - 28272cf
     - extra DRC rules on release 1.0's GDS files, A and B
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `013_extra_drc_release_1_0.rst`
   * - 12
     - 90b4544
     - sign-off (all checks), release 1.1 revision B, recorded
     - +1.103
     - 0.000
     - +0.074
     - as run 11
     - 0
     - 1,218,077
     - `012_revision_b.rst`
   * - 14
     - d137cc5
     - extra DRC rules on release 1.1's GDS files, A and B
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `014_extra_drc_release_1_1.rst`
   * - 15
     - d137cc5
     - release 1.1, revision A (make signoff)
     - +1.111
     - 0.000
     - +0.074
     - as run 11
     - 0
     - 1,218,077
     - `release_notes.rst` (section 3.1)
   * - 16
     - d137cc5
     - release 1.1, revision B (make signoff)
     - +1.103
     - 0.000
     - +0.074
     - as run 11
     - 0
     - 1,218,077
     - `release_notes.rst` (section 3.1)
   * - 17
     - 2200c0c
     - sign-off (all checks, drc and lvs in their own run), release 1.2 revision A, recorded
     - +0.847
     - 0.000
     - +0.092
     - none; 471 edges over the adjusted capacity by 1,366 tracks
     - 0
     - 1,223,030
     - `017_memory_self_test.rst`
   * - 18
     - 2200c0c
     - revision B sign-off (all checks, drc and lvs in their own run), release 1.2, recorded
     - +0.847
     - 0.000
     - +0.092
     - as run 17
     - 0
     - 1,223,030
     - `018_revision_b.rst`
   * - 19
     - e0b1d3b
     - stuck-at patterns of runs 17 and 18, 96.20% test coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `019_scan_patterns.rst`
   * - 20
     - 2200c0c
     - extra DRC rules on release 1.2's GDS files, A and B
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `020_extra_drc_release_1_2.rst`
   * - 21
     - a1bff7f
     - release 1.2, revision A (make signoff), patterns at 98.15%
     - +0.847
     - 0.000
     - +0.092
     - as run 17
     - 0
     - 1,223,034
     - `021_release_1_2.rst`
   * - 22
     - a1bff7f
     - release 1.2, revision B (make signoff), patterns at 98.16%
     - +0.847
     - 0.000
     - +0.092
     - as run 17
     - 0
     - 1,223,034
     - `021_release_1_2.rst`
   * - 23
     - a351ab0
     - sign-off slack check, release 1.2 RTL at 7.40 ns, synthesis at default effort (starting utilization 52.7%)
     - +0.033
     - 0.000
     - +0.097
     - none; 1,806 tracks over the adjusted capacity
     - 0
     - 1,239,350
     - `023_grade_7_40.rst`
   * - 24
     - a351ab0 with synthesis at the highest effort
     - sign-off slack check at 7.40 ns, starting utilization 52.3%
     - -0.307
     - -0.508 (4 endpoints)
     - +0.087
     - none; 1,656 tracks over the adjusted capacity
     - 0
     - 1,233,007
     - `023_grade_7_40.rst`
   * - 25
     - f15682e
     - sign-off slack, electrical and power checks at 7.40 ns, routed repair with a 0.4 ns setup margin, 27.68 mW
     - +0.129
     - 0.000
     - +0.086
     - as run 24
     - 0
     - 1,233,086
     - `023_grade_7_40.rst`
   * - 26
     - f3ca6ea
     - release 1.3 run, revision A (make signoff): 30 checks passed, record failed on release 1.2's figures; patterns at 98.21%
     - +0.129
     - 0.000
     - +0.086
     - as run 25
     - 0
     - 1,233,086
     - `027_release_1_3.rst`
   * - 27
     - fa45aee
     - revision B at 7.40 ns on run 26's build: ECO, equivalence, patterns at 98.23%, and the slack, power, routing, sdc and exceptions checks with --record
     - +0.129
     - 0.000
     - +0.086
     - as run 25
     - 0
     - 1,233,086
     - `027_release_1_3.rst`
   * - 28
     - f63cd9a
     - release 1.3, revision A (make signoff): SIGNOFF PASS with --release, 31 checks
     - +0.129
     - 0.000
     - +0.086
     - as run 25
     - 0
     - 1,233,086
     - `027_release_1_3.rst`
   * - 29
     - f63cd9a
     - release 1.3, revision B (make signoff): SIGNOFF PASS with --release, 32 checks; atpg_target 98.21% and 98.23%
     - +0.129
     - 0.000
     - +0.086
     - as run 25
     - 0
     - 1,233,086
     - `027_release_1_3.rst`
   * - 30
     - f63cd9a
     - extra DRC rules on release 1.3's GDS files, A and B
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `027_release_1_3.rst`
   * - 31
     - f4e42c3
     - self-test drop and current density of release 1.3's revision B (make selftest_ir_revb): 0.107% and 0.110%, worst via stack 0.954 of its limit, as on revision A
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `031_after_release_1_3.rst`
   * - 32
     - f4e42c3
     - the kit's density rules on release 1.3's GDS of revision A, before fill: 14 minimum-density rules fail as expected, no maximum broken
     - n/a
     - n/a
     - n/a
     - n/a
     - 90 density markers, 0 other
     - n/a
     - `031_after_release_1_3.rst`
   * - 33
     - c7124a5
     - the kit's antenna rules without diode or driver credit on both GDS files of release 1.3 (make antenna_strict): no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 antenna markers
     - n/a
     - `031_after_release_1_3.rst`
   * - 34
     - 07204e6
     - launch-on-capture transition-delay patterns of both revisions of release 1.3: 67.93% and 67.94%, every pattern passing, 200 of 200 planted delay faults caught on each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `031_after_release_1_3.rst`
   * - 35
     - 1c90df8
     - timing correlation on run 25's routed database: the sign-off's 100 worst setup endpoints read by the flow's extraction and by the sign-off's parasitics; flow +0.425 ns against sign-off +0.129 ns before, +0.096 ns after the extraction was mended
     - +0.129
     - 0.000
     - +0.086
     - n/a
     - n/a
     - n/a
     - `035_margin_7_40.rst`
   * - 36
     - ed614db
     - routing trials on release 1.3's netlist, judged after the clock tree and global routing: west gap 26.4 um apart from the reference SRAMs' gap, channel A 180 um, and both with an aligned gap; fullest tile 180%, 188% and 180% against 168%
     - +0.299 to +0.402 (flow, clock tree)
     - n/a
     - +0.100 (flow)
     - fullest 180 to 188%, 221 to 401 tiles over 100%
     - n/a
     - n/a
     - `035_margin_7_40.rst`
   * - 37
     - 4324757
     - layout of release 1.3's netlist with the mended extraction and spare flops joined to gated leaves after the tree; stopped in the final stage on a clock-pin slew over 150 ps (spare flops up to 885 um from their leaf's driver)
     - +0.308 (flow)
     - 0.000
     - +0.097 (flow)
     - n/a
     - n/a
     - n/a
     - `035_margin_7_40.rst`
   * - 38
     - 1c90df8
     - layout of release 1.4's RTL (SRAM clocks behind the wrappers' gates) with spare flops on gated nets before the tree; sign-off slack, clocks, electrical and power checks pass, 22.83 mW
     - +0.431
     - 0.000
     - +0.079
     - fullest 168%, 245 tiles over 100%
     - 0
     - 1,225,691
     - `035_margin_7_40.rst`
   * - 39
     - 1c90df8
     - revision B's ECO on run 38: 17 spare cells, the flag flop taken from the spares on free-running leaves
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `035_margin_7_40.rst`
   * - 40
     - b9d189a
     - revision A of release 1.4 (run 38's database): the whole sign-off with --record, SIGNOFF PASS (31 checks), the project's own checks, stuck-at patterns 98.24%, transition patterns 68.02%, self-test drop 0.103% and 0.091%, no strict antenna marker
     - +0.431
     - 0.000
     - +0.079
     - fullest 168%, 245 tiles over 100%
     - 0
     - 1,225,691
     - `035_margin_7_40.rst`
   * - 41
     - b9d189a
     - revision B of release 1.4 on run 40's revision A: the ECO, proofs and stuck-at patterns (98.26%); its whole sign-off with --record had not ended when this table was written
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `035_margin_7_40.rst`
   * - 42
     - d90a525
     - revision A rebuilt from synthesis with the floorplan's utilization limit (DEF equal to run 38's) and the mended RTL (same netlist); the whole sign-off with --record under the shift constraints with scan inputs at 20 ns and crossing bounds of 7.0 ns, SIGNOFF PASS (31 checks), shift setup +1.322 ns
     - +0.431
     - 0.000
     - +0.079
     - fullest 168%, 245 tiles over 100%
     - 0
     - 1,225,691
     - `042_scan_shift_faults.rst`
   * - 43
     - d90a525
     - revision B on run 42's revision A: the ECO (spare map of run 41), stuck-at patterns 98.26%, the whole sign-off with --record, SIGNOFF PASS (32 checks), shift setup +1.322 ns
     - +0.431
     - 0.000
     - +0.079
     - n/a
     - 0
     - 1,225,691
     - `042_scan_shift_faults.rst`
   * - 44
     - aa79538
     - checks on the databases of runs 42 and 43: the kit's extra DRC rules on both GDS files (no marker, 2 h 2 min and 2 h 1 min), revision B's self-test drop (0.103% and 0.091%, current density 0.785) and transition patterns (68.01%, 4,143 patterns, all passing, 200 of 200 planted faults caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `042_scan_shift_faults.rst`
   * - 45
     - 17d97bd
     - the silent-period bench as an extra bench: the sign-off's lock, design, bench, coverage, mutant and gate-simulation checks on both revisions (databases of runs 42 and 43 rebuilt byte for byte), all passing; the bench also passes on both routed netlists and fails with the candidate-start mutant
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `045_silent_period.rst`
