# sfn_echo: SFN echo analyzer

`sfn_echo` is the SFN echo analyzer of a DTMB transmitter-monitoring receiver.
It correlates each PN945 frame header against the 511-chip m-sequence at 2,048
half-chip lags with 32 lanes, adds the phase-aligned profiles of 16 to 1,024
frames in eight profile banks, removes the images of the cyclic header,
extracts up to 16 echo paths by search and template subtraction, and rebuilds
the last header from the paths to give the MER sums. Results leave on a 64-bit
valid/ready stream, and a 20 MHz register ring sets the block up. It is a flat
hard block on IHP SG13G2 at 117.5 MHz with 16 SRAMs and spare-cell clusters for
a metal-only revision B. From release 1.3 it is timed at 135.1 MHz (7.40 ns),
which meets the 117.5 MHz requirement as well.

<img src="runs/placement_units_run38.png" width="900" alt="Placed sfn_echo of run 38: standard cells coloured by unit, SRAM macros labelled">

## Targets and results

Release 1.3, the 135 MHz grade (clk at 7.40 ns, no RTL change), is commit
f63cd9a (runs 28 and 29 of [runs/runs.rst](runs/runs.rst), record
[runs/027_release_1_3.rst](runs/027_release_1_3.rst)); `git checkout f63cd9a
&& make signoff THREADS=8` rebuilds it. Release 1.4 wins margin back at the
same grade and is not yet released: it has no release commit. Both its
revisions passed the whole sign-off with `--record` under the current
constraints (runs 42 and 43, SIGNOFF PASS with 31 and 32 checks), and its
figures below come from runs 38, 40 and 42 to 44 and the runs named in
the table ([runs/035_margin_7_40.rst](runs/035_margin_7_40.rst),
[runs/042_scan_shift_faults.rst](runs/042_scan_shift_faults.rst)).

| Target (specification) | Limit | Release 1.3 (f63cd9a) | Release 1.4 (run 38, not released) |
|---|---|---|---|
| Power, workload, typical corner, at 7.40 ns | at most 28.0 mW (sign-off goal); 1.4's target 25.2 mW | 27.7 mW | 22.8 mW |
| Setup, slow corner, func | slack >= 0; 1.4's target +0.25 ns | +0.129 ns | +0.431 ns |
| Hold, fast corner, func | slack >= 0 (kept: +0.05 ns) | +0.086 ns | +0.079 ns |
| Flow's routed setup against the sign-off's, same database | 1.4: within 0.05 ns, each of the 100 worst endpoints within 0.10 ns | +0.296 ns, endpoints up to +0.326 ns (run 35) | -0.032 ns and up to -0.090 ns on run 25's database (run 35); 0.000 ns on run 38 |
| Setup and hold, shift (40 ns) | slack >= 0 | A +2.244 ns, B +2.243 ns; +0.086 ns (scan inputs at 10 ns, crossing bounds 8.0 ns) | A and B +1.322 ns; +0.079 ns (runs 42 and 43; scan inputs at 20 ns, crossing bounds 7.0 ns) |
| Uncertainty, derates | 250 ps setup, 50 ps hold, 5% OCV | in the SDC, sign-off sdc check passes | same SDC |
| Port budgets (smp, res, ring) | 3.4, 3.8, 25 ns from the mean clock arrival | met (slack and sdc checks) | met (slack and sdc checks, run 40) |
| Static IR drop | 3% per rail; the block's share 0.5% | 0.069% VDD, 0.064% VSS; self-test 0.107% and 0.110% | 0.049% (run 40); self-test 0.103% VDD, 0.091% VSS on both revisions (runs 40 and 44) |
| Supply current density | the kit's DC limits | worst 0.954 of a via stack's limit (self-test) | worst 0.785 (self-test, A run 40, B run 44) |
| DRC, LVS, antennas | clean; no antenna marker also without diode credit | clean (run 28); strict antenna clean (run 33) | clean (run 40); strict antenna clean (run 40); the kit's extra DRC rules without a marker on both GDS files (run 44) |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.7%, 99.0%; 27 of 30, 19 of 20 | 99.7%, 99.3%; 90% and 95% (run 45, both revisions) |
| Stuck-at test coverage | at least 98.0% on each revision | A 98.21%, B 98.23% | A 98.24% (run 40), B 98.26% (run 41) |
| Transition-delay patterns | none | A 67.93%, B 67.94% | A 68.02%, 4,101 patterns (run 40); B 68.01%, 4,143 patterns (run 44); all passing, 200 of 200 planted delay faults caught on each |
| Frame time, marker to last result word | 73,400 cycles | 71,682 cycles (530.4 us at 7.40 ns) | 71,682 cycles (run 40) |
| Size | planned 31,000 cells, corrected at RTL freeze to the measured 63,458 (specification, section 12); size check: at most 1.5 times the limits' 62,000 cells | 64,100 cells synthesized | 64,374 cells synthesized |
| Outline | die frozen at RTL freeze, at most 4,176,000 um2 | 4,175,831 um2 | same |
| Starting utilization | at most 52.4%, the floorplan stops above it | 52.3% at the floorplan, 55.9% final | 52.3% at the floorplan, 55.7% final |
| Spare clusters | 2 to 3% of cell area, one within 75 um of every cell | floorplan check passes | floorplan check passes |
| Routing, global route | 1.4: fullest tile at most 110%, at most 167 tiles over 100% | 168%, 334 tiles | 168%, 245 tiles (missed after three trials, run 36) |
| Revision B | metal-only, at most 30 gates a change, spare cells only | 14 + 3 spare cells, 52 nets rerouted | 14 + 3 spare cells, 52 nets touched (runs 39, 41 and 43) |

Power by class, summed from the sign-off's power table by
`scripts/power_breakdown.py`
([runs/power_release_1_3.txt](runs/power_release_1_3.txt),
[runs/power_run38.txt](runs/power_run38.txt)), and the free-running `clk`
tree by what it reaches (`scripts/clock_reach.py`,
[runs/clock_reach_run25.txt](runs/clock_reach_run25.txt),
[runs/clock_reach_run38.txt](runs/clock_reach_run38.txt)):

| Class | Release 1.3 | Release 1.4 (run 38) |
|---|---|---|
| Flip-flops | 8,850 cells, 13.97 mW | 8,850 cells, 13.27 mW |
| Clock tree buffers | 2,055, 9.89 mW | 1,836, 6.17 mW |
| Of them on the free-running tree | 415, 5.60 mW (2.85 mW for spare flip-flops, 0.67 mW for SRAM clock pins) | 83, 1.70 mW |
| Clock gates | 26, 0.07 mW | 26, 0.07 mW |
| Logic | 3.44 mW | 3.21 mW |
| SRAMs | 16, 0.32 mW | 16, 0.11 mW |
| Total | 27.68 mW | 22.83 mW |

The clk tree, measured by `make clock_report` with the sign-off's
parasitics, one corner a session (release 1.3: run 26's database; release
1.4: run 38's):

| Figure | 1.3, slow | 1.3, fast | 1.4, slow | 1.4, fast |
|---|---|---|---|---|
| Insertion to flip-flops, min / max / mean | 2.312 / 2.540 / 2.378 ns | 1.005 / 1.122 / 1.057 ns | 1.974 / 2.247 / 2.059 ns | 0.867 / 0.969 / 0.909 ns |
| Skew, all flip-flops / largest clock-gate group | 0.228 / 0.072 ns | 0.117 / 0.036 ns | 0.273 / 0.119 ns | 0.101 / 0.055 ns |
| SRAM clock advance, min / max / mean | 0.399 / 0.587 / 0.501 ns | 0.117 / 0.266 / 0.221 ns | 0.386 / 0.513 / 0.442 ns | 0.157 / 0.235 / 0.200 ns |
| Profile banks' test clock pins, largest difference from A_CLK | 0.046 ns | 0.016 ns | 0.001 ns | 0.000 ns |
| Tree buffers, clock gates, largest leaf fanout | 2,036, 26, 7 | same | 1,814, 26, 7 | same |
| Worst clock gate enable slack | setup +1.133 ns | hold +0.439 ns | setup +0.698 ns | hold +0.493 ns |

## Reading the layout (run 38)

<img src="runs/congestion_run38.png" width="900" alt="Global-route congestion of run 38 with the fullest tiles marked">

The floorplan and the units' places are those of release 1.3. The clk tree
with its 26 gates is drawn in
[runs/clock_tree_run38.png](runs/clock_tree_run38.png): the free-running
part now runs from the port to the gates and to the few free-running
registers, and no longer to every second spare cluster or to the SRAMs.

- The worst setup path (+0.431 ns) is reference SRAM 1's read path into its
  read register. Every family below +0.25 ns in run 25 now keeps at least
  +0.52 ns; the self-test compare into `u_mbist.fail` rose from +0.129 ns
  to +0.583 ns, because the routed repair now sees the load of its long
  nets as the sign-off does.
- The worst hold path (+0.079 ns) is a data input of profile bank 2
  (`A_DIN[16]`), on the SRAM inputs as before.
- The fullest global-route tile is still in the gap between the west macro
  columns (168%), crossed by the capture memory's common write bus and
  address, and 245 tiles are over 100% (334 in run 25). Detailed routing
  ends with no violation.

## Status

Release 1.3 is made. Release 1.4 is in progress: its RTL, flow and layout
are committed, its targets of power, setup and hold are met, and both its
revisions passed the whole sign-off with `--record` (runs 42 and 43), whose
rows and views are committed. The clean-checkout release run is not yet
made. Nothing stands in signoff/pending or tb/pending. The testbench under
tb/ is held fixed, so a new check stands in a bench of its own under
tests/bench/.
The figures of this README come from the runs it names, at commits a1bff7f
(release 1.2), f63cd9a (release 1.3), f4e42c3, c7124a5 and 07204e6 (runs 31
to 34 on release 1.3's databases), 1c90df8 and b9d189a (runs 35 to 41), and
d90a525 and aa79538 (runs 42 to 44, whose design, constraint and flow files
later commits leave unchanged), and 17d97bd (run 45).

Closed:
- An all-zero profile at `THRESHOLD` 1: a bench of its own
  (`tests/bench/silent_tb.sv`) sends a find-only frame and one period of
  zero windows and requires one period with no path, `first_mag` 0 and MER
  sums of 0. Both sign-off configurations run it as an extra bench, which
  counts in the coverage and mutant checks, and not in the bench check, the
  gate simulation or at a release. `make silent_netlists` runs it on both
  routed netlists (pass), and `make signoff` includes that. The candidate
  magnitude cleared to 1 before each search (`rtl/cancel.v`, line 148)
  fails this bench in both simulators and in `make mutant_tests` (seven
  patches caught). Run 45 passed the lock, design, bench, coverage, mutant
  and gate-simulation checks on both revisions with the bench in place
  ([runs/045_silent_period.rst](runs/045_silent_period.rst)).
- Scan shift in RTL simulation: the accumulate clock's two assertions are
  off while `scan_en` opens its gate, and the testbench's resets run shifts
  with assertions on after a reset and after a period. The testbench of
  this change fails on the RTL before it, and passes after it in the
  simulator and in the sign-off's bench; synthesis gives the same netlist
  and the routed netlist is proved equal to the mended RTL (29,572 points).
- Shift mode is timed with the tester's 20 ns on the scan inputs and with
  crossing bounds of 7.0 ns, as in functional mode: setup +1.322 ns and
  hold +0.079 ns on both revisions (runs 42 and 43).
- The floorplan stops above 52.4% starting utilization, and `make
  floorplan_limit_case` in CI shows it stopping at 52.9%.
- Release 1.4's checks beyond the sign-off, on the databases of runs 42 and
  43 (run 44): the kit's extra DRC rules found no marker on either GDS file,
  and revision B's self-test drop (0.103% and 0.091%), current density
  (worst 0.785) and transition patterns (68.01%, every pattern passing, 200
  of 200 planted delay faults caught) match revision A's.
- The flow's routed timing predicts the sign-off's (run 35, `make
  timing_correlation`). On release 1.3's routed database the flow read
  +0.425 ns and the sign-off +0.129 ns. Compared path by path over the
  sign-off's 100 worst endpoints, the difference came from the parasitics
  alone: the platform's wire settings gave the cuts a tenth of the kit's
  resistance, the flow read the slow corner at nominal capacitance, and its
  extraction engine read 3% more capacitance on short nets. Mended, the
  flow reads 0.032 ns below the sign-off and no endpoint 0.090 ns or more
  from it; on run 38 both read +0.431 ns. The routed repair aims at
  +0.25 ns with no offset (floorplan description, section 10).
- Release 1.4's power and timing targets on revision A (run 38): 22.83 mW
  against 25.2 mW, setup +0.431 ns against +0.25 ns, hold +0.079 ns
  against +0.05 ns. The SRAM macros take their clock from their wrappers'
  gates (RTL change with one reviewer's reading, design review section 7),
  and the spare flip-flops away from `accum` hang on gated nets, so the
  free-running tree fell from 415 buffers and 5.60 mW to 83 and 1.70 mW.
  The clock gates stay at the centre of their registers (worst enable setup
  +0.698 ns). The bench passes unchanged on the RTL, with 71,682 frame
  cycles.
- Release 1.4's revision A passed the whole sign-off with `--record` (run
  40, SIGNOFF PASS, 31 checks, and again as run 42 under the current
  constraints), with the project's own checks of `make signoff`: scan shift, reset X and reach, the routed netlist proved equal to
  the RTL, the runs at 8.51 ns, stuck-at patterns at 98.24% with every
  pattern passing its routed netlist, the self-test's drop (0.103%) and
  current density (worst 0.785 of a limit), and no strict antenna marker.
  `make mutant_tests` catches its six patches on the changed RTL.
- Revision B's ECO was tried on run 38, the first routed layout with the new
  spare clocking (run 39), and made again on run 40's database (run 41): 17
  spare cells, none added or moved, no violation, the XOR below Metal1 clean,
  29,575 points proved, the flag flop taken from the spares on free-running
  leaves (four sinks, 17.0 um from its driver), stuck-at coverage 98.26%.
  Made again on run 42's database with the same spare map, it passed the
  whole sign-off with `--record` (run 43, SIGNOFF PASS, 32 checks).
- CI (`.ci/run`) passed on a clean clone of 17d97bd, with the
  silent-period bench, with an empty HOME in 71 minutes, half of them beside
  run 45's two sign-off runs (31 minutes at d90a525). Later commits change
  documents, records, `make signoff` and the new `make silent_netlists`,
  which ran on its own.
- Every global-route tile at or over 110% is listed with the nets that cross
  it (`scripts/congestion_tiles.tcl`,
  [runs/congestion_tiles_run25.txt](runs/congestion_tiles_run25.txt)).

- Release 1.3, the 135 MHz grade, is made: from a clean checkout of
  f63cd9a, `make signoff THREADS=8` gave SIGNOFF PASS with `--release` on
  revision A (31 checks, run 28) and revision B (32 checks, run 29), the
  record check within 2% of the rows recorded at 7.40 ns, and the stuck-at
  target met on both revisions (98.21% and 98.23%, `make atpg_target`), in
  3 h 4 min. Setup +0.129 ns, hold +0.086 ns, 27.68 mW, the frame in
  71,682 cycles, at the frozen outline with release 1.2's RTL
  ([runs/027_release_1_3.rst](runs/027_release_1_3.rst)).
- The failing path families of release 1.2's layout at 7.40 ns closed by
  synthesis at its highest effort and a routed repair that aims at +0.4 ns,
  because the sign-off read 0.30 to 0.37 ns less than the flow (runs 23 to
  25, [runs/023_grade_7_40.rst](runs/023_grade_7_40.rst), with each
  family's worst path before and after).
- Release 1.3's revision B is the spare-cell ECO of [eco/](eco/) on 1.3's
  routed revision A: 14 and 3 spare cells, none added or moved, 52 nets
  rerouted, the flag flip-flop on a free-running clk leaf and in chain 4,
  the XOR of both GDS files below Metal1 clean, proved equal to the patched
  RTL with 29,575 points (run 27, spare map in
  [runs/spare_map_revb.txt](runs/spare_map_revb.txt)).
- The kit's extra DRC rules ended without a marker on both GDS files of
  release 1.3 (2 h 47 min and 2 h 48 min, run 30), as on those of releases
  1.0 to 1.2 (runs 13, 14 and 20).
- The clock trees of release 1.3 are measured at both corners (`make
  clock_report`), and the SRAM advance (0.50 ns slow, 0.22 ns fast) was kept
  from both sides' slack (floorplan description, section 11). The power
  breakdown at 7.40 ns stands beside release 1.2's.
- The self-test survivor `~test_write` in `A_BIST_REN` is caught by a test
  port check bound into the self-test run (`make mutant_tests`, 6 patches).
- The self-test's drop (0.107% and 0.110% of the rails) and the current of
  every supply wire and via against the kit's DC limits (worst 0.954 of a
  via stack's limit, in the self-test's heaviest stretch) are given in the
  integration notes, section 7.5, for both revisions of release 1.3 (runs 25
  and 31, `make selftest_ir_reva`, `make selftest_ir_revb`, `make
  current_density`).
- Launch-on-capture transition-delay patterns of the `clk` domain are made
  for both revisions of release 1.3 (`make transition_atpg`, run 34): 67.93%
  and 67.94% test coverage of transition faults, 4,220 and 4,154 patterns,
  every pattern passing the simulation of its routed netlist through the
  real chains, and 200 planted delay faults on each revision each failing
  their pattern (verification, section 6.2).
- Both GDS files of release 1.3 pass the kit's antenna rules also without
  credit for diodes or for drivers that only a higher metal joins (`make
  antenna_strict`, run 33).
- The kit's density rules were run on release 1.3's GDS of revision A, which
  has no fill (run 32, [runs/density_run32.txt](runs/density_run32.txt)).
  Only minimum densities fail (every layer but GatPoly over the die, Metal2
  to Metal5 in some 800 um windows), and no maximum is broken, so the chip's
  fill can bring the block within the rules (integration notes, section 7.6).
- The resets, ring and ring_reset runs pass at 8.51 ns on the RTL and the
  routed netlist of both revisions (`make bench_851_reva`, `make
  bench_851_revb`), beside the testbench's twelve runs at 7.40 ns.
- CI (`make ci`) passes on a clean checkout with an empty HOME: 38 minutes
  on 4 threads beside the release run at commit de4aa8a, and 35 minutes at
  07204e6 beside the transition pattern runs, whose later commits change
  only documents and records.
- Release 1.2 is made: from a clean checkout of a1bff7f, `make signoff
  THREADS=8` gave SIGNOFF PASS with `--release` on revision A (31 checks,
  run 21) and revision B (32 checks, run 22), the record check equal to runs 17 and 18,
  both GDS files equal to those of runs 17 and 18 by `scripts/gds_digest.py`,
  and the stuck-at target met on both revisions (`make atpg_target`).
- Release 1.2 revision A: the memory self-test in the RTL (reviewed before
  layout, findings M1 to M7 in [doc/design_review.rst](doc/design_review.rst)),
  layout again from synthesis at the frozen outline, hand-off views, and every
  sign-off check passed in both modes at every corner with release 1.1's
  margins and goals (run 17; drc and lvs in their own run).
- Release 1.2 revision B, the spare-cell ECO of [eco/](eco/) on run 17's
  routed database: every sign-off check passed with the same limits and
  goals and the testbench's revision B mode (run 18), the frozen check
  finding no change. 14 and 3 spare cells are rewired, none added or
  moved, 58 nets rerouted, the flag flip-flop on a free-running clk leaf,
  and the XOR of both GDS files below Metal1 is clean; the spare map is in
  [runs/spare_map_revb.txt](runs/spare_map_revb.txt). It is a metal-only
  change of release 1.2's revision A alone.
- The kit's extra DRC rules ended without a marker on both GDS files of
  release 1.2 (2 h 31 min and 2 h 27 min, run 20), as on those of releases
  1.0 and 1.1 (runs 13 and 14).
- The memory self-test: every address and bit of all 16 SRAMs, March C- with
  seven data backgrounds, in 138,489 cycles. The testbench's selftest run
  finds a stuck-at cell, a transition fault, a coupling fault and an address
  decoder fault in 256x48 and in 512x16 macros, each at its own macro alone,
  in RTL and in every gate-level run of the sign-off.
- Every surviving mutant of run 11 has a check that fails with it or a proof
  (verification, section 5, `make mutant_tests`).
- Both routed netlists of each release are proved equal to their RTL with
  no compare point left to simulation (`make eq-routed`, 29,572 points;
  `make revb_eq`, 29,575 points, in runs 21, 22, 28 and 29).
- Stuck-at test coverage of 98.21% (revision A) and 98.23% (revision B) of
  the collapsed faults in release 1.3 (runs 28 and 29), and 98.15% and
  98.16% in release 1.2 (run 21), against 98.0% (verification, section 6.1).
  It counts the chain test's proof by contradiction for shift faults,
  SRAM pins that the macro's model leaves unread as unused, and 712 tie
  faults on SRAM pins found by the memory self-test in simulation; the scan
  patterns alone reach 98.02% and 98.03% (release 1.2: 97.95% and 97.96%). Every pattern passes gate-level
  simulation of its routed netlist through the real chains, 260 planted
  faults each fail their pattern, and 40 faults settled by contradiction
  each fail the chain test from a random start with no unknown value.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan targets, scan shift and reset X of both revisions, reset reach, clock
  report (now also the test clock pins), exception endpoints, spare map, the
  base-layer XOR, the GDS digest, the SRAM model check, the mutant checks,
  the pattern simulation, the generator's small cases (one of them needing
  the proof by contradiction), and the memory self-test's results, refused
  with a fault left out and from models that ignore pin faults.

Open:
- Release 1.4 is not released: `make signoff` from a clean checkout is
  still to be made.
- Release 1.4's routing target is missed after three trials (run 36): the
  fullest tile stays at 168% in the gap between the west columns (target
  110%), and 245 tiles are over 100% (target 167). The capture memory's
  common write bus and address cross that gap between the south band and
  channel B; widening the gap drew more nets into it, and widening channel A
  moved the fullest tile to the gap's south end. Moving the bus's registers
  into channel B was not tried.
- Release 1.3 leaves little room for a later change: setup +0.129 ns at
  7.40 ns, and 27.68 mW against the 28.0 mW goal (0.32 mW). Release 1.4
  mends both.
- The stuck-at target is met on the collapsed fault list, which is the
  project's stated measure; the uncollapsed figures of release 1.3 (97.26%
  and 97.28%) stay below 98.0%. The SRAMs still block 6,031 of the 390,396
  collapsed faults of revision A (1.5%), among them the 384 functional bit
  masks of the profile banks, whose self-test runs through the test port.
- The transition-delay patterns reach 67.93% and 67.94% test coverage, with
  no target set. 22,705 faults of revision A are left undecided at the
  solver's budget, and faults on the clock network and the scan path are
  not targeted. The patterns are not yet in the hand-off or in `make
  signoff`, need two `clk` pulses at 7.40 ns from the chip, and were
  simulated without delays only.
- The sign-off's mutant run reads the RTL without assertions or bound
  checkers, so the two gating mutants, the decoupling clip and the
  self-test's `~test_write` stuck at 1 in a profile wrapper's `A_BIST_REN`
  (a read added to every test write) still count as survivors there.
  `make mutant_tests` catches each of them (verification, section 5).
- The block has no fill, so it fails the kit's minimum densities on its own
  (run 32). The chip fills the die and checks density after its fill.
- Known weaknesses W2 to W4, W7 and W8 are listed in
  [doc/design_review.rst](doc/design_review.rst).
- Two faults of the cancellation search are seen by no run: the stop term
  taken at equality (it needs a candidate exactly at `THRESHOLD`) and the
  candidate lag cleared to a value other than 0 (it needs an all-zero
  profile at `THRESHOLD` 0). The silent-period bench sees `REF_READY` only
  at 0. One seed of the testbench gives different random streams in
  Verilator and in the four-state simulator (verification, section 5).
- The testbench's twelve runs take 56 s to 76 s together (run 45 and the
  bench-only run before it), over the 40 s that the sign-off asks for. The
  sign-off notes it and does not fail.

## Releases

Release 1.4 has no release commit yet (runs 35 to 44). Release 1.3 is
commit f63cd9a (runs 25 to 30): `git checkout f63cd9a && make signoff
THREADS=8`. Release 1.2 is commit a1bff7f (runs 17 to 22): `git
checkout a1bff7f && make signoff THREADS=8`. Release 1.1 is commit d137cc5
(runs 11 to 16): `git checkout d137cc5 && make signoff THREADS=8`. Release
1.0 is commit 28272cf (runs 6 to 10, 13): `git checkout 28272cf && make
signoff THREADS=8`. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the reference model's self-test, synthesis, the layout through
placement, the equivalence proof of the placed netlist, the early sign-off
checks on the placed design, the floorplan check, the SRAM model check and
the pattern generator's small cases, stuck-at and transition.

`make signoff` rebuilds both revisions from a clean checkout to GDS and
hand-off views, runs the project's own checks, and runs
`signoff run ... --release` on each revision. Other targets: `make synth`,
`make route`, `make final`, `make gds`, `make handoff`, `make views`,
`make scan_sim`, `make xprop_sim`, `make reset_reach`, `make eq-routed`,
`make clock_report`, `make exceptions`, `make layout_figures RUN=N`,
`make spare_map`, `make mem_model_check`, `make mutant_tests`,
`make silent_netlists` (the silent-period bench on both routed netlists),
`make patterns_reva` and `make patterns_revb` (stuck-at patterns with the
memory self-test's simulation of the tie faults on SRAM pins, the pattern
simulation and the planted-fault checks), `make atpg_target`,
`make transition_atpg`, `make transition_sim`, `make transition_check` and
`make transition_short` (transition-delay patterns of a netlist given by
`NETLIST` and `OUT`), `make selftest_ir_reva` and `make selftest_ir_revb`
(drop and current density under the memory self-test), `make
antenna_strict`, `make timing_correlation` (the flow's routed timing
against a sign-off run's on the same database, path by path, naming the run
by `CORRELATION_SIGNOFF`), and `make revb_rtl revb_synth revb_layout
revb_gds revb_scan revb_eq` for revision B. Scripts that read a sign-off
run's output: `scripts/power_breakdown.py` sums its power table by class,
unit and clock gate, `scripts/clock_reach.py` gives the free-running clock
tree's power by the kind of sink it reaches, and `scripts/gds_digest.py`
sums a GDS without its time stamps, so that a rebuilt GDS can be compared
with a released one. `scripts/congestion_tiles.tcl` lists the fullest
global-route tiles with the nets that cross them.

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), OpenROAD with OpenSTA, KLayout,
Verilator, Python 3 with NumPy, g++ and z3 for the pattern generator, sby
with yices for the mutant proofs, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numbers, schedule,
  memories, clocks, resets and floorplan
- [doc/interface.rst](doc/interface.rst): ports, ring packets, registers,
  result words, conflicts and resets
- [doc/pin_order.rst](doc/pin_order.rst): the south-edge pin order
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, the west slot,
  spare clocking, scan, the flow's timing against the sign-off's, clock
  trees and layout figures
- [doc/timing_exceptions.rst](doc/timing_exceptions.rst): each exception with
  its endpoints and reason
- [doc/integration.rst](doc/integration.rst): views and the chip's duties
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  in the clock gating and in the memory self-test, known weaknesses
- [doc/model.rst](doc/model.rst) and [tb/README.rst](tb/README.rst): reference
  model, test cases and test plan
- [doc/verification.rst](doc/verification.rst): netlist checks, mutants,
  stuck-at and transition-delay patterns and the memory self-test
- [doc/release_notes.rst](doc/release_notes.rst): release 1.4 (in progress)
  and releases 1.3, 1.2, 1.1 and 1.0
