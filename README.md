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

<img src="runs/layout.png" width="480" alt="Routed sfn_echo: five SRAM rows, logic spine and south band">

## Targets and results

Revision A signs off: `signoff run signoff/sfn_echo.toml` gave SIGNOFF PASS at
commit ff0b51d (run 3 of [runs/runs.rst](runs/runs.rst), excerpt in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)). The RTL is frozen at
commit 746a0fd with 32 lanes. The figures below come from that run unless the
row names another source.

| Target (specification) | Limit | Measured |
|---|---|---|
| Setup, slow corner, func (8.51 ns) | slack >= 0 | +0.840 ns |
| Hold, fast corner, func | slack >= 0 | +0.053 ns |
| Setup and hold, shift (40 ns) | slack >= 0 | +2.399 ns, +0.053 ns |
| Uncertainty, derates | 250 ps setup, 50 ps hold, 5% OCV | in the SDC, sign-off sdc check passes |
| Port budgets (smp, res, ring) | 3.4, 3.8, 25 ns from the mean clock arrival | met (slack and sdc checks) |
| Port registers from the mean clock arrival | 0.5 ns (with macros) | 0.235 ns |
| Frame time, marker to last result word | 73,400 cycles | 71,682 cycles (workload run) |
| Size | 62,000 planned, 93,000 logic cells synthesized | 63,442 cells (60,520 logic) |
| Starting utilization | 52% | 52% at the floorplan, 55.2% final |
| Outline | near 1.5:1, long edge south | 2,499.36 x 1,670.76 um, core aspect 1.497 |
| Spare clusters | 2 to 3% of cell area, one within 75 um of every cell | 2.43%, farthest cell 71.6 um (floorplan check) |
| Routing layers | signals Metal1 to Metal5, grid to TopMetal1 | Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 |
| Static IR drop | 3% per rail | 0.085% (VDD), feed points as the integration notes assume |
| DRC, LVS | clean | 0 markers, LVS passes (kit's extra rules left out) |
| Slew, capacitance, fanout | Liberty, fanout 8 | no violation |
| Coverage | 90% of lines and branches | 99.7%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 |
| Power (workload) | none | 38.5 mW |

## Status

Closed:
- Revision A: RTL, testbench, reference model, constraints, layout to GDS,
  hand-off views (`make handoff`) and SIGNOFF PASS in both modes (run 3).
- Revision B (spare-cell ECO, [eco/](eco/), run 4): SIGNOFF PASS with
  revision A's limits
  ([runs/signoff_excerpt_revb.txt](runs/signoff_excerpt_revb.txt)). 16 spare
  gates and one spare flop are rewired, 54 nets rerouted, no cell added or
  moved, the frozen check is clean and the XOR of the two GDS files below
  Metal1 is clean. That run's bench had no revision B mode yet. The mode was
  added at commit 2a50f5d, and the design, bench, gate simulation, coverage and
  mutant checks then passed again for both revisions (`--only` runs of
  build/signoff/func_a and func_b).
- The project's own checks: floorplan and scan targets
  (`scripts/check_floorplan.tcl`), scan shift through all eight chains of
  both revisions and the reset X check of the final netlist
  (`make scan_sim xprop_sim`), each seen to fail on a bad input. Flat timing
  across a hierarchy does not apply, since the block is flat.
- CI (`make ci`) passes on a clean checkout with an empty HOME in 12.5
  minutes on 4 threads.

Open:
- DRC ran without the kit's extra rules, as a release over 10,000 cells does.
  In a separate run two of their six groups (n-well and latch-up) had not
  ended after 93 minutes. Metal density was not checked.
- The rtl check rests 472 of 29,323 compare points (multiplier logic) on
  random simulation, as its note says.
- Revision B's views are not yet in `make handoff`. Its GDS, netlist and
  spare map are built by `make revb_layout revb_gds`.
- Known weaknesses W1 to W6 are listed in
  [doc/design_review.rst](doc/design_review.rst). W1 (ring reset asserted
  during a ring access) is open.
- Nothing stands in signoff/pending.

## Next steps

- Run revision B's whole sign-off again with the bench's revision B mode,
  and add its views and the map of the spares it used to `make handoff`.
- Run the kit's n-well and latch-up extra rules to their end on a machine
  slot of their own, and check metal density after fill.
- Mend W1 by clearing the far half of the ring handshake with a reset whose
  assertion is synchronized too, and prove that no access is replayed.
- The worst setup path (+0.840 ns) runs from a chip-sign copy of
  ``u_corr_ctrl`` through its lane group into a lane accumulator, and the
  fullest routing tile (132% of its easy capacity in the trial routing of
  run 2) lies near (662, 950) um, in channel B where the gap between the two
  west macro columns meets it. Both leave
  margin, so nothing is planned for them.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout. It runs the sign-off command's lock, design and bench checks, the
reference model's self-test, synthesis, the layout through placement, the
equivalence proof of the placed netlist, the early sign-off checks on the
placed design and the floorplan check.

Other targets: `make synth`, `make route`, `make final`, `make gds`,
`make scan_sim`, `make xprop_sim`, `make signoff` (every level from a clean
checkout to GDS, then the whole sign-off run).

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numbers, schedule,
  memories, clocks and floorplan
- [doc/interface.rst](doc/interface.rst): ports, ring packets, registers,
  result words, conflicts and resets
- [doc/pin_order.rst](doc/pin_order.rst): the south-edge pin order
- [doc/floorplan.rst](doc/floorplan.rst): outline derivation and layout figures
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
- [doc/model.rst](doc/model.rst) and [tb/README.rst](tb/README.rst): reference
  model, test cases and test plan
- [doc/verification.rst](doc/verification.rst): netlist checks
