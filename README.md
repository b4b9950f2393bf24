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

<img src="runs/placement_units_run11.png" width="900" alt="Placed sfn_echo of run 11: standard cells coloured by unit, SRAM macros labelled">

## Targets and results

Release 1.1 adds clock gating to cut the workload power (specification,
section 9.2). Revision A of release 1.1 signs off: `signoff run
signoff/sfn_echo.toml --record` gave SIGNOFF PASS at commit 22892e0 (run 11
of [runs/runs.rst](runs/runs.rst), record
[runs/011_clock_gating.rst](runs/011_clock_gating.rst), excerpt in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)). The figures below
come from run 11, and release 1.0's from run 6, unless the row names another
source.

| Target (specification) | Limit | Release 1.0 (run 6) | Release 1.1 (run 11) |
|---|---|---|---|
| Power, workload at 8.51 ns, typical corner | at most 28.0 mW (sign-off goal of release 1.1) | 38.2 mW | 23.5 mW |
| Setup, slow corner, func (8.51 ns) | slack >= 0 (release 1.1 keeps +0.70 ns) | +0.870 ns | +1.111 ns |
| Hold, fast corner, func | slack >= 0 (release 1.1 keeps +0.05 ns) | +0.060 ns | +0.074 ns |
| Setup and hold, shift (40 ns) | slack >= 0 | +2.127 ns, +0.060 ns | +2.177 ns, +0.074 ns |
| Uncertainty, derates | 250 ps setup, 50 ps hold, 5% OCV | in the SDC | in the SDC, sign-off sdc check passes |
| Port budgets (smp, res, ring) | 3.4, 3.8, 25 ns from the mean clock arrival | met | met (slack and sdc checks) |
| Port registers from the mean clock arrival | 0.5 ns (with macros) | 0.042 ns | 0.066 ns |
| Frame time, marker to last result word | 73,400 cycles | 71,682 cycles | 71,682 cycles (workload run) |
| Size | planned: the estimate of 31,000 cells, corrected at RTL freeze to the measured 63,458 because 32 lanes are the fewest that meet the frame budget (specification, section 12); size check: at most 1.5 times the limits' 62,000 cells | 63,436 cells | 63,602 cells synthesized, 60,788 of them logic cells |
| Outline | die frozen at RTL freeze, at most 4,176,000 um2 | 2,499.36 x 1,670.76 um | same, 4,175,831 um2 |
| Starting utilization | 52% | 51.9% | 51.9% at the floorplan, 55.6% final |
| Spare clusters | 2 to 3% of cell area, one within 75 um of every cell | 2.43%, 71.6 um | 2.43%, farthest cell 71.0 um (floorplan check) |
| Routing layers | signals Metal1 to Metal5, grid to TopMetal1 | Metal2 to Metal5 | Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 |
| Static IR drop | 3% per rail; the block's share 0.5% (sign-off goal) | 0.077% | 0.058% VDD, 0.051% VSS |
| DRC, LVS | clean | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | clean | 0 markers on both GDS files (run 13) | 0 markers on both GDS files (run 14) |
| Slew, capacitance, fanout | Liberty, fanout 8 | no violation | no violation |
| Coverage | 90% of lines and branches | 99.7%, 99.2% | 99.7%, 99.0% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 |

Power by class and by unit, summed from the sign-off's power table by
`scripts/power_breakdown.py`
([runs/power_release_1_0.txt](runs/power_release_1_0.txt),
[runs/power_release_1_1.txt](runs/power_release_1_1.txt)):

| Class | Release 1.0 | Release 1.1 |
|---|---|---|
| Flip-flops | 8,795 cells, 22.76 mW | 8,797 cells, 12.26 mW |
| Clock tree buffers | 1,575, 11.99 mW | 1,710, 8.12 mW |
| Clock gates | 3, 0.01 mW | 25, 0.06 mW |
| Logic | 2.83 mW | 2.79 mW |
| SRAMs | 16, 0.61 mW | 16, 0.28 mW |
| Free-running `clk` tree with its registers | 554 buffers, 2,888 flip-flops, 20.98 mW | 146 buffers, 268 flip-flops, 4.22 mW |
| Correlator lanes behind `u_cg_lanes` | 13.49 mW | 13.55 mW |
| Total | 38.20 mW | 23.51 mW |

The clock trees of run 11, measured by `make clock_report` with the
sign-off's parasitics, one corner a session:

| Figure | clk, slow | clk, fast | ring_clk, slow |
|---|---|---|---|
| Insertion to flip-flops, min / max / mean | 1.625 / 1.797 / 1.698 ns | 0.706 / 0.799 / 0.747 ns | 0.859 / 0.866 / 0.862 ns |
| Skew, all flip-flops / largest clock-gate group | 0.172 / 0.057 ns | 0.093 / 0.031 ns | 0.007 ns, no gate |
| SRAM clock pins, mean insertion / advance | 1.222 / 0.476 ns | 0.556 / 0.191 ns | none |
| Tree buffers, clock gates, largest leaf fanout | 1,689, 25, 7 | same | 21, 0, 7 |
| Worst clock gate enable slack | setup +1.712 ns | hold +0.379 ns | none |

## Reading the layout (run 11)

<img src="runs/congestion_run11.png" width="900" alt="Global-route congestion of run 11 with the fullest tiles marked">

The correlator lanes fill the west of the south band, the MER unit its east,
and the cancellation engine the spine between the west macro columns and the
east banks. The clk tree with its 25 gates is drawn in
[runs/clock_tree_run11.png](runs/clock_tree_run11.png); each gate stands at
the centre of the registers it clocks.

- The worst setup path (+1.111 ns) is the accumulation's scale and add, from
  `u_frame_ctrl.work_log2n[3]` into `u_profile_mem.u_ram1.din_q[17]`. It is
  limited by logic depth.
- The worst hold path (+0.074 ns) is the data input of reference SRAM 0,
  `u_ref_mem.u_ram0.din_q[10]` to `A_DIN[10]`. With the wrapper registers
  behind their gates, an SRAM is clocked only 0.09 to 0.17 ns ahead of them
  at the fast corner, so the routing repair keeps a hold margin of 0.08 ns.
- The fullest global-route tile (163%, at 673.2, 738.0 um) is still in the
  slot between the west macro columns. Run 5's 40 nets through it asked for
  16.8 um in place of 9.6, but the router then sent 75 nets through the
  wider slot, the capture memory's shared write data and address on their
  shortest way between the south band and channel B. Closing the slot
  instead pushed them into channel A (171%). Detailed routing ends with no
  violation (floorplan description, section 4.1).
- The correlator lanes (58% of the power) are clocked for the whole
  correlation; a finer gate there is the next thing to try.

## Status

Closed:
- Release 1.1 revision A: gated RTL, layout to GDS at the frozen outline,
  hand-off views, and SIGNOFF PASS in both modes at every corner with the
  power goal (23.5 of at most 28.0 mW), the drop-share goal, the die area
  and frame time goals (run 11).
- Release 1.1 revision B (spare-cell ECO, [eco/](eco/)) on run 11's layout:
  SIGNOFF PASS with the same limits and goals and the testbench's revision B
  mode (run 12, [runs/012_revision_b.rst](runs/012_revision_b.rst)). 14 and
  3 spare cells are rewired, none added or moved, 53 nets rerouted, the flag
  flip-flop on a free-running clk leaf, and the XOR of both GDS files below
  Metal1 is clean; the spare map is in
  [runs/spare_map_revb.txt](runs/spare_map_revb.txt). It is a new
  base-layer set, not a metal-only change of release 1.0.
- Equivalence of both routed netlists with their RTL is proved with no
  compare point left to simulation (`make eq-routed`, 29,410 points;
  `make revb_eq`, 29,413 points).
- The IR budget between levels: the block takes 0.5% of the 3% per rail from
  its TopMetal1 pins to the cells and leaves 2.5% to the chip's grid
  (specification, section 9.1; integration notes, section 5).
- The kit's extra DRC rules ended without a marker on both GDS files of
  release 1.0 (1 h 57 min each, run 13) and of release 1.1 (2 h 0 min and
  2 h 18 min, run 14), latch-up LU.c and LU.c1 included.
- Every timing exception in each mode is listed with the endpoints it
  covers and its reason in
  [doc/timing_exceptions.rst](doc/timing_exceptions.rst).
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan targets, scan shift through all chains and the reset X check of both
  revisions, reset reach, clock report, exception endpoints, spare map, the
  base-layer XOR, the GDS digest.
- CI (`make ci`) passes on a clean checkout with an empty HOME: in 14 minutes
  on 4 threads at commit 90b4544.

Open:
- Metal density is not checked: the block has no metal fill, and the chip
  checks density after its own fill.
- The sign-off's own rtl check still rests compare points on random cycles;
  the project's routed-netlist proof covers them.
- Known weaknesses W2 to W5 and W7 are listed in
  [doc/design_review.rst](doc/design_review.rst). W5 now holds three
  surviving mutants from the gating: two change only power, and one (the
  working copies reloaded at every frame start) needs a testbench run that
  leaves a changed setting across a frame start, which the fixed testbench
  of this release does not have.
- Nothing stands in signoff/pending or tb/pending.

## Releases

Release 1.1 is commit d137cc5. From a clean checkout of that commit,
`make signoff THREADS=8` rebuilt both revisions from the RTL to GDS and
views in 60 minutes, ran the project's own checks, and gave SIGNOFF PASS
with `--release` for revision A (31 checks) and revision B (32 checks), the
record check comparing runs/signoff.csv (runs 15 and 16). The rebuilt DEF
files were byte-equal to those of runs 11 and 12, and the views equal the
committed ones. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.0 is commit 28272cf (runs 6 to 10, 13). To rebuild it:
`git checkout 28272cf && make signoff THREADS=8`, with the tools listed
below.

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
revb_scan revb_eq` for revision B. Two scripts read a sign-off run's
output: `scripts/power_breakdown.py` sums its power table by class, unit and
clock gate, and `scripts/gds_digest.py` sums a GDS without its time stamps,
so that a rebuilt GDS can be compared with a released one.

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
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, the west slot,
  scan, clock trees and layout figures
- [doc/timing_exceptions.rst](doc/timing_exceptions.rst): each exception with
  its endpoints and reason
- [doc/integration.rst](doc/integration.rst): views and the chip's duties
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and in the clock gating, known weaknesses
- [doc/model.rst](doc/model.rst) and [tb/README.rst](tb/README.rst): reference
  model, test cases and test plan
- [doc/verification.rst](doc/verification.rst): netlist checks
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0
