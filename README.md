# sfn_echo: SFN echo analyzer

`sfn_echo` is the SFN echo analyzer of a DTMB transmitter-monitoring receiver.
It correlates each PN945 frame header against the 511-chip m-sequence at 2,048
half-chip lags with 32 lanes, adds the phase-aligned profiles of 16 to 1,024
frames in eight profile banks, removes the images of the cyclic header,
extracts up to 16 echo paths by search and template subtraction, and rebuilds
the last header from the paths to give the MER sums. Results leave on a 64-bit
valid/ready stream, and a 20 MHz register ring sets the block up. It is a flat
hard block on IHP SG13G2 at 117.5 MHz with 16 SRAMs and spare-cell clusters for
a metal-only revision B.

<img src="runs/placement_units_run5.png" width="900" alt="Placed sfn_echo of run 5: standard cells coloured by unit, SRAM macros labelled">

## Targets and results

Revision A signs off: `signoff run signoff/sfn_echo.toml --record` gave
SIGNOFF PASS at commit 8e8d530 (run 6 of [runs/runs.rst](runs/runs.rst),
excerpt in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)), on the
layout of run 5 ([runs/005_reset_mend.rst](runs/005_reset_mend.rst)). The RTL
was frozen at commit 746a0fd with 32 lanes, and changed once since, for the
ring reset (W1 below). The figures below come from run 6 unless the row names
another source.

| Target (specification) | Limit | Measured |
|---|---|---|
| Setup, slow corner, func (8.51 ns) | slack >= 0 | +0.870 ns |
| Hold, fast corner, func | slack >= 0 | +0.060 ns |
| Setup and hold, shift (40 ns) | slack >= 0 | +2.127 ns, +0.060 ns |
| Uncertainty, derates | 250 ps setup, 50 ps hold, 5% OCV | in the SDC, sign-off sdc check passes |
| Port budgets (smp, res, ring) | 3.4, 3.8, 25 ns from the mean clock arrival | met (slack and sdc checks) |
| Port registers from the mean clock arrival | 0.5 ns (with macros) | 0.042 ns |
| Frame time, marker to last result word | 73,400 cycles | 71,682 cycles (workload run) |
| Size | planned: the estimate of 31,000 cells, corrected at RTL freeze to the measured 63,458 because 32 lanes are the fewest that meet the frame budget (specification, section 12); size check: at most 1.5 times the limits' 62,000 cells (twice the estimate), 93,000 logic cells | 63,436 cells synthesized, 60,636 of them logic cells |
| Outline | die frozen at RTL freeze, at most 4,176,000 um2 | 2,499.36 x 1,670.76 um = 4,175,831 um2 |
| Starting utilization | 52% | 51.9% at the floorplan, 55.2% final |
| Spare clusters | 2 to 3% of cell area, one within 75 um of every cell | 2.43%, farthest cell 71.6 um (floorplan check) |
| Routing layers | signals Metal1 to Metal5, grid to TopMetal1 | Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 |
| Static IR drop | 3% per rail | 0.077% (VDD), feed points as the integration notes assume |
| DRC, LVS | clean | 0 markers, LVS passes (kit's extra rules left out, see Open) |
| Slew, capacitance, fanout | Liberty, fanout 8 | no violation |
| Coverage | 90% of lines and branches | 99.7%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 |
| Power (workload) | none | 38.2 mW |

The clock trees of run 5, measured by `make clock_report` with the sign-off's
parasitics, one corner a session:

| Figure | clk, slow | clk, fast | ring_clk, slow |
|---|---|---|---|
| Insertion to flip-flops, min / max / mean | 1.615 / 1.766 / 1.673 ns | 0.711 / 0.813 / 0.741 ns | 0.909 / 0.919 / 0.913 ns |
| Skew, all flip-flops / largest clock-gate group | 0.151 / 0.059 ns | 0.102 / 0.035 ns | 0.010 ns, no gate |
| SRAM clock pins, mean insertion / advance | 1.184 / 0.489 ns | 0.530 / 0.211 ns | none |
| Tree buffers, clock gates, largest leaf fanout | 1,553, 3, 7 | same | 22, 0, 7 |

The advance is set to 0.5 ns at the slow corner and scales with the cell
delays. The floorplan description gives the full report.

## Reading the layout (run 5)

<img src="runs/congestion_run5.png" width="900" alt="Global-route congestion of run 5 with the fullest tiles marked">

The correlator lanes fill the west of the south band, the MER unit its centre
and east, and the cancellation engine the spine between the west macro
columns and the east banks, with the accumulator in a strip on the spine's
west side. The clk tree ([runs/clock_tree_run5.png](runs/clock_tree_run5.png))
enters at the south edge centre and splits three ways at the lane band.

- The worst setup path (+0.870 ns in run 5) is the profile accumulation's
  adder, from `u_accum.step[2]` through 45 cells into `u_accum.y_reg[22]`. It
  is limited by logic depth; the next thing to try is a carry-select adder
  or splitting the scaled add over two cycles.
- The worst hold path (+0.060 ns) is a capture SRAM's address input,
  `u_capture_mem.u_ram1.addr_q[3]` to `A_ADDR[3]`: the macro's 0.27 ns hold
  time at the fast corner against an SRAM clock advance that is only 0.21 ns
  there. The next thing to try is a larger hold margin for the SRAM inputs
  in routing repair.
- The fullest tile (165% of its free vertical tracks, at 666.0, 867.6 um) is
  in the 9.6 um slot between the two west macro columns beside capture 2 to
  5, the only vertical way through that block besides the corridor; the
  capture memory's nets use it. Widening the slot or moving the capture
  wrappers' registers to the corridor side would relieve it. Detailed routing
  ends with no violation, so nothing was changed.

## Status

Closed:
- Revision A: RTL, testbench, reference model, constraints, layout to GDS at
  the frozen outline, hand-off views, and SIGNOFF PASS in both modes at every
  corner with the die area goal (run 6).
- W1, a ring reset that could cut a core register write at a clock edge, is
  fixed: each reset enters the other domain through a synchronizer for
  assertion and release. The reset reach query
  ([runs/reset_reach_before.txt](runs/reset_reach_before.txt),
  [runs/reset_reach_synth.txt](runs/reset_reach_synth.txt)) fails on run 3's
  netlist and passes on run 5's, and the testbench's ring_reset run asserts
  the ring reset in every core cycle of a register write and read.
- Equivalence of the routed netlist with the RTL is proved for both
  revisions (`make eq-routed`, `make revb_eq`), with no compare point left
  to simulation (29,341 points in revision A, 29,344 in revision B).
- Every timing exception in each mode is listed with the endpoints it
  covers and its reason in
  [doc/timing_exceptions.rst](doc/timing_exceptions.rst).
- Revision B (spare-cell ECO, [eco/](eco/)) on run 5's layout: SIGNOFF PASS
  with revision A's limits and the testbench's revision B mode (run 7,
  commit 9d19218, [runs/signoff_excerpt_revb.txt](runs/signoff_excerpt_revb.txt)).
  14 and 3 spare cells are rewired, none added or moved, 53 nets rerouted,
  and the XOR of both GDS files below Metal1 is clean; the spare map is in
  [runs/spare_map_revb.txt](runs/spare_map_revb.txt).
- Hand-off views of both revisions (`make handoff`); the abstract and the
  slow and fast Liberty are committed in [views/](views/) and held to fresh
  builds by sign-off.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan targets, scan shift through all chains and the reset X check of both
  revisions, reset reach, clock report, exception endpoints, spare map, the
  base-layer XOR.
- CI (`make ci`) passes on a clean checkout with an empty HOME: in 14.6
  minutes on 4 threads at commit 28272cf, and in 15.4 minutes at 1d12249.

Open:
- The kit's extra DRC rules are left out of the sign-off and release runs, as
  the command does over 10,000 cells. In a configuration of their own
  (`signoff/sfn_echo_drc.toml`, run 8) every group ended without a marker on
  run 3's GDS, after 2 h 37 min. The same run on run 5's GDS, the one
  released, started at 08:05 UTC; by 09:42 eight of its nine groups had ended
  without a marker, the n-well and maximal front-end set among them (89
  minutes), and the latch-up group LU.c and LU.c1, which took 153 minutes on
  run 3's GDS, was still running. That group stays open for the released GDS.
  Metal density is not checked: the block has no metal fill, and the chip
  checks density after its own fill.
- The sign-off's own rtl check still rests 472 compare points on random
  cycles; the project's routed-netlist proof covers them.
- Known weaknesses W2 to W5 are listed in
  [doc/design_review.rst](doc/design_review.rst): lobes at the ends of the
  lag range, the partial correlation floor, `THRESHOLD` = 0, and the
  surviving mutants.
- Nothing stands in signoff/pending or tb/pending.

## Release 1.0

Release 1.0 is commit 28272cf, tagged `v1.0`. It holds revision A (run 5's
layout, recorded sign-off run 6) and revision B (run 7), their hand-off views
and the release notes in [doc/release_notes.rst](doc/release_notes.rst).
From a clean checkout of that commit, `make signoff THREADS=8` rebuilt both
revisions from the RTL to GDS and views in 59 minutes, ran the project's own
checks, and gave SIGNOFF PASS with `--release` for revision A (31 checks)
and revision B (32 checks), the record check comparing runs/signoff.csv
(runs 9 and 10, [runs/009_release.rst](runs/009_release.rst), excerpts in
[runs/signoff_excerpt_release.txt](runs/signoff_excerpt_release.txt)). The
rebuilt DEF files, netlists and views were byte-equal to the committed and
recorded ones. To rebuild it: `git checkout v1.0 && make signoff THREADS=8`,
with the tools listed below.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the reference model's self-test, synthesis, the layout through
placement, the equivalence proof of the placed netlist, the early sign-off
checks on the placed design and the floorplan check.

`make signoff` rebuilds both revisions from a clean checkout to GDS and
hand-off views, runs the project's own checks, and runs
`signoff run ... --release` on each revision. Other targets: `make synth`,
`make route`, `make final`, `make gds`, `make handoff`, `make views`,
`make scan_sim`, `make xprop_sim`, `make reset_reach`, `make eq-routed`,
`make clock_report`, `make exceptions`, `make layout_figures RUN=N`,
`make spare_map`, and `make revb_rtl revb_synth revb_layout revb_gds
revb_scan revb_eq` for revision B.

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), OpenROAD with OpenSTA, KLayout,
Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numbers, schedule,
  memories, clocks, resets and floorplan
- [doc/interface.rst](doc/interface.rst): ports, ring packets, registers,
  result words, conflicts and resets
- [doc/pin_order.rst](doc/pin_order.rst): the south-edge pin order
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, scan, clock
  trees and layout figures
- [doc/timing_exceptions.rst](doc/timing_exceptions.rst): each exception with
  its endpoints and reason
- [doc/integration.rst](doc/integration.rst): views and the chip's duties
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan,
  known weaknesses
- [doc/model.rst](doc/model.rst) and [tb/README.rst](tb/README.rst): reference
  model, test cases and test plan
- [doc/verification.rst](doc/verification.rst): netlist checks
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0
