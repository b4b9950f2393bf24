=====================================================
Runs 35 to 39: Margin at 7.40 ns for Release 1.4
=====================================================

.. ---------------------------------------------------------------------------
.. 035_margin_7_40.rst
.. Timing correlation, clock power, routing trials and the new layout
.. ---------------------------------------------------------------------------

1 Flow against sign-off (run 35)
================================

Release 1.3's routed repair aimed at +0.4 ns because the flow read setup
0.30 to 0.37 ns above the sign-off for a reason nobody had found. Run 35
rebuilt run 25's database (the same DEF, by digest) and ran the sign-off's
slack check on it alone (``--only slack``, +0.129 ns, as recorded). The
sign-off's 100 worst setup endpoints at the slow corner were then read in
the flow's timer twice, once with the flow's own extraction and once with
the sign-off's SPEF, and compared term by term (``make timing_correlation``,
``scripts/timing_correlation.tcl`` and ``.py``). With the sign-off's SPEF
the flow's timer read +0.128 ns and every endpoint within 1 ps of the
sign-off's table, except one SRAM read path (profile bank 1's
``A_DOUT[14]``, 11 ps), so the timers agree and the whole difference lies in
the parasitics.

The sign-off's extraction script names what it does: the kit's cut
resistances (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2, Cont 22), the
kit's nominal rules, and a SPEF whose capacitance unit is 1.12 pF at the
slow corner and 0.88 pF at the fast one. The flow sourced the platform's
wire settings, which set every cut to a tenth of that (2 ohm), and read the
nominal capacitance at both corners. Three mends were tried in turn, and
their mean terms over the 100 paths (flow minus sign-off, in slack) are
given below.

==========================  ==========  ==========  ==========  ==========
Term (ns)                   Before      Cuts        Cuts, 1.12  Engine
==========================  ==========  ==========  ==========  ==========
Launch clock, cells         +0.030      +0.050      -0.008      +0.009
Launch clock, wires         +0.120      +0.017      0.000       +0.005
Data, cells                 +0.070      +0.113      -0.078      -0.041
Data, wires                 +0.047      +0.011      +0.001      +0.001
Capture clock, cells        -0.033      -0.046      +0.005      -0.010
Capture clock, wires        -0.100      -0.015      0.000       -0.005
Common-path credit          +0.013      -0.002      +0.001      0.000
Setup time                  +0.003      +0.003      0.000       0.000
Worst slack, flow           +0.425      +0.390      +0.046      +0.096
Worst slack, difference     +0.296      +0.261      -0.083      -0.032
Endpoints, mean difference  +0.148      +0.131      -0.079      -0.042
Largest endpoint            +0.326      +0.280      -0.147      -0.090
==========================  ==========  ==========  ==========  ==========

The cut resistance made the clock tree's wires 0.10 to 0.12 ns slower on
each side. The slow corner's capacitance made the data cells slower. With
both, the flow's extraction still read 3.0% more capacitance than the
sign-off's on nets over 5 fF (median 2.5%, 32,939 nets of the nominal
SPEF files compared), 0.4% on nets over 50 fF, and the same resistance
within 0.5%, so its data cells were 0.078 ns slow. The sign-off tool's
default options (50 ohm segments, 0.1 fF coupling threshold, 10 tracks of
coupling reach, 5 layers of context) changed no figure. The tool's older
extraction engine (commit e6c046fa) reads 0.3% more capacitance, and with it
the worst slack reads 0.032 ns below the sign-off and no endpoint 0.090 ns
or more from it, within the 0.05 ns and 0.10 ns asked. The comparison check
fails on the flow as it was and passes as mended::

    # worst setup slack: sign-off +0.1288 ns, flow +0.0964 ns difference -0.0324 ns
    # endpoint differences: mean -0.0415 ns, largest -0.0902 ns
    PASS

The routed stages now read parasitics this way, with one rules file scaled
by 1.12 for both corners, and the repair aims at +0.25 ns with no offset.
Hold at the fast corner read +0.0865 ns on run 25 against the sign-off's
+0.0862 ns.

2 The free-running clock tree (runs 35 and 38)
==============================================

``scripts/clock_reach.py`` traces the ungated ``clk`` tree from the port and
gives each buffer's workload power to the kinds of sink below it: wholly to
one kind where its subtree holds only that kind, else split by sink count.
Its totals equal the clock-domain row of ``scripts/power_breakdown.py``, and
it fails on a netlist cut short, a DEF cut inside NETS, a missing file or an
empty power table. The table below gives run 25 (release 1.3) and run 38.

=============================  ==================  ==================
Kind of sink                   Run 25              Run 38
=============================  ==================  ==================
Functional flip-flops          143, 1.34 mW        143, 1.11 mW
Spare flip-flops near accum    5, 0.07 mW          7, 0.08 mW
Other spare flip-flops         120, 2.85 mW        none
SRAM clock pins                24, 0.67 mW         none
Clock gate inputs              26, 0.67 mW         26, 0.50 mW
Tree buffers, power            415, 5.60 mW        83, 1.70 mW
Buffer levels, port to sink    7 to 17             4 to 12
=============================  ==================  ==================

Three choices made the tree reach the whole die, and each was decided on
these figures.

a. The spare flip-flops away from accum took 2.85 mW of buffers, 1.63 mW of
   them serving nothing else. They now join the gated net of their nearest
   register before the tree is built (``flow/clock.tcl``), and a metal-only
   change moves a clock pin to a leaf of another domain where it needs one.
   A first try (run 37) joined them to gated leaves after the tree instead;
   the nearest leaf with room was up to 885 um away (223 um on average), and
   the final stage stopped on a clock-pin slew over 150 ps.
b. The SRAM clock pins took 0.67 mW of buffers, and the macros 0.32 mW,
   while the wrappers' gates were open 1.9% to 11.7% of the workload. The
   macros now take their clock from the wrappers' gates (an RTL change with
   a reviewer's reading, *SFN Echo Analyzer: Design Review*, section 7).
c. The gate inputs took 0.67 mW. Moving the gates toward the port would
   turn part of that into gated tree, at the cost of enable setup slack (now
   +0.698 ns at worst). With power at 22.83 mW, 2.4 mW under the target, the
   gates stay at the centre of their registers and SRAM clock pins.

3 Release 1.4's layout (run 38)
===============================

Synthesis of the changed RTL gave 64,374 cells, and the floorplan started
at 52.3% (2,164,767 um2). The flow read +0.387 ns after the tree, -1.303 ns
by the global route's estimate, and +0.431 ns after the routed repair, with
hold at +0.116 ns. The sign-off's slack, clocks, electrical and power checks
(``--only``, own output folder) passed with the figures below.

=====================================  ================  ================
Figure                                 Run 25 (1.3)      Run 38
=====================================  ================  ================
Setup, slow corner (sign-off)          +0.129 ns         +0.431 ns
Setup, slow corner (flow)              +0.425 ns         +0.431 ns
Hold, fast corner (sign-off)           +0.086 ns         +0.079 ns
Workload power                         27.68 mW          22.83 mW
Flip-flops                             13.97 mW          13.27 mW
Clock tree buffers                     2,055, 9.89 mW    1,836, 6.17 mW
SRAMs                                  0.32 mW           0.11 mW
Logic                                  3.44 mW           3.21 mW
clk insertion, mean (slow)             2.378 ns          2.059 ns
clk skew, all flip-flops (slow)        0.228 ns          0.273 ns
SRAM advance, mean (slow / fast)       0.501 / 0.221 ns  0.442 / 0.200 ns
Worst gate enable setup (slow)         +1.133 ns         +0.698 ns
Cell area after routing                1,233,086 um2     1,225,691 um2
Fullest tile, tiles over 100%          168%, 334         168%, 245
=====================================  ================  ================

The families below +0.25 ns in run 25 all rose, and the worst endpoint is
now a reference SRAM's read path, as shown below.

=============================================  ===========================  ===========================
Family (worst endpoint)                        Run 25                       Run 38
=============================================  ===========================  ===========================
Self-test compare into ``u_mbist.fail``        +0.129 (capture 5 rvalid)    +0.583 (capture 3 rvalid)
Into a profile bank's ``din_q``                +0.178 (profile 3 rvalid)    +0.617 (profile 0 rdata)
Bank read registers into ``bank_mag``          +0.274                       +0.531
Into the subtraction's operand registers       +0.268                       +0.545
Into ``accum``'s ``x_reg`` and ``y_reg``       +0.312                       +0.522
SRAM read paths (``A_DOUT`` to ``rdata``)      +0.348 (profile 0)           +0.431 (reference 1)
=============================================  ===========================  ===========================

The compare into ``u_mbist.fail`` and the profile ``din_q`` paths were
driven through long nets by single-drive cells (an A22OI driving 99 fF with
a 1.3 ns edge in run 25). The repair now sees their load as the sign-off
does and sizes them. The worst hold is a profile bank's ``A_DIN`` at
+0.079 ns, as before on the SRAM data inputs. The flow read hold 0.037 ns
higher there, because it reads the fast corner on the slow corner's
capacitance.

The clock report (``make clock_report`` with the run's sign-off
parasitics) gave 1,814 tree buffers, 26 gates, a largest leaf fanout of 7,
the SRAM test clock pins within 0.001 ns of ``A_CLK``, and every gate enable
at least +0.698 ns in setup (profile bank 1, from bank 4's ``rvalid``) and
+1.311 ns in hold at the slow corner. The committed flow rebuilt the same
DEF byte for byte (``make final`` from a clean ``build/layout``).

4 Routing (runs 36 and 38)
==========================

``scripts/congestion_tiles.tcl`` lists every tile at or over 110% after
global routing with the nets whose guides cross it, their drivers, loads and
units (``runs/congestion_tiles_run25.txt``). In run 25 all 190 such tiles
lie in three spots:

=======================================  =====  ===================  =====================================================
Spot                                     Tiles  Fullest              Nets that cross
=======================================  =====  ===================  =====================================================
West gap beside capture 2 to 5           72     168% (673, 738)      67 of 72 the capture memory's common write bus and
                                                                     address between the south band and channel B
West gap beside profile 0, 1, 3 and 4    25     163% (673, 1544)     66 of 125 the write data and address of profile
                                                                     banks 0 and 3 from the spine and channel B; 2
                                                                     self-test lines
Channel A near (1264, 1415)              93     135% (1264, 1415)    723: bank 1 and 4 logic (360), read data (150),
                                                                     write data and address (131), self-test lines (40)
=======================================  =====  ===================  =====================================================

Run 36 tried three plans on release 1.3's netlist, judged after the tree and
global routing, as follows.

==================================================  =========  =============  ===========  =================
Trial                                               Fullest    Over 100%      At or over   Setup after the
                                                                              110%         tree (flow)
==================================================  =========  =============  ===========  =================
Release 1.3 as built                                168%       334            190          +0.352 ns
West gap 26.4 um, parted from the reference gap,    180%       401            296          +0.402 ns
with a placement blockage over it
Channel A 180 um, south band 600 um                 188%       258            141          +0.299 ns
Both, with the gap ending on the tile grid          180%       221            145          +0.281 ns
(22.56 um)
==================================================  =========  =============  ===========  =================

The wider gap gained 13 free tracks but drew 24 more wires, and the wider
channel A relieved its mouth (124% to 103%) but moved the fullest tile to
the south end of the capture gap. A Metal2 region adjustment in the gap
changed nothing, since it cannot raise capacity above the layer's. Run 38
kept release 1.3's floorplan: 168% and 245 tiles over 100% (151 at or over
110%), against the targets of 110% and 167. The routing target is missed
after three attempts. Taking the capture bus's registers into channel B and
the profile banks' write data along channel A were not tried.

5 Revision B on run 38 (run 39)
===============================

Run 38 is the first layout whose spare flops are not all on free-running
leaves, so revision B's ECO was tried on it at once. The first try took the
spare flop nearest the change's anchor, which was on a gated leaf, and moved
its clock pin to the nearest free-running leaf with room, 148.9 um away. The
ECO now takes the flag flop from the spares already on free-running leaves
(seven in run 38), and took ``spare_82_flop``, which stays on its leaf of four
sinks, 17.0 um from the driver::

    revb: 7 free spare flops on ungated clk leaves
    revb: clock leaf clknet_leaf_36_clk, 4 sinks before the flop, driver 17.0 um away

It used 17 spare cells, none added or moved, touched 52 nets and routed with
no violation. Its sign-off is part of the release's record.

6 Whole sign-off of revision A (run 40)
=======================================

The committed flow rebuilt run 38's layout byte for byte (DEF sum
``ceb3b76e...``) in ``build/layout``. ``make gds handoff_reva
check_floorplan scan_sim xprop_sim reset_reach eq-routed bench_851_reva``
and ``make patterns_reva`` then passed as in ``make signoff``, the
revision's views were copied under ``views/``, and ``signoff run
signoff/sfn_echo.toml --record -j 8`` gave SIGNOFF PASS with 31 checks (lock
passed; frozen, levels and record not applicable), writing 15 figures to
``runs/signoff.csv`` (``signoff_excerpt_run40.txt``). It took about 2 h,
beside a CI run and the pattern runs. Its figures are given below.

======================================  ==========================
Figure                                  Run 40
======================================  ==========================
Setup, slow / typical / fast (func)     +0.431 / +1.895 / +2.445 ns
Hold, fast corner (func)                +0.079 ns
Shift, setup at slow / hold at fast     +2.322 / +0.079 ns
Workload power                          22.83 mW
Static drop                             0.049%
Frame, correlation                      71,682 and 33,972 cycles
Coverage, lines / branches              99.7% / 99.0%
Mutants killed, all / control           90% / 95%
Synthesized cells (sign-off's count)    64,358
Wire length                             5,148,600 um
======================================  ==========================

The sign-off's mutant run names the same four survivors as release 1.3's
(the decoupling clip, the self-test's ``~test_write``, now at line 112 of the
256x48 wrapper, the gate reset term and ``window_done`` stuck at 1), and
``make mutant_tests`` catches each of its six patches on the changed RTL.
The pattern runs and side checks on the same database are below.

=====================================  ==========================================
Check                                  Run 40
=====================================  ==========================================
Scan shift, reset X, reset reach       pass; chains of 1,233 and 1,234 flops
Routed netlist against the RTL         equivalent (``make eq-routed``)
Runs at 8.51 ns                        resets, ring and ring_reset pass
Stuck-at patterns                      98.24% test coverage (97.61% uncollapsed),
                                       2,541 patterns, 125.6 ms, every pattern
                                       passing the routed netlist (21.5 M bits),
                                       planted faults caught
Transition-delay patterns              68.02% (70.89% uncollapsed), 4,101
                                       patterns, 202.7 ms, every pattern passing
                                       the routed netlist (32.5 M bits), 200 of
                                       200 planted delay faults caught
Self-test drop (``selftest_ir_reva``)  0.103% VDD, 0.091% VSS at 80.75 mW
Current density, worst                 0.785 of a via stack's limit (0.954 in
                                       release 1.3)
Strict antenna (``antenna_strict``)    no marker
=====================================  ==========================================

7 Revision B (run 41)
=====================

``make revb_rtl revb_synth revb_layout revb_gds revb_scan revb_xprop
revb_eq spare_map bench_851_revb handoff_revb patterns_revb`` on run 40's
database passed: 17 spare cells (14 and 3), none added or moved, 52 nets
touched, no router violation, the XOR of both GDS files below Metal1 clean,
29,575 points proved, the flag flop ``spare_82_flop`` on its free-running
leaf and linked into the chain between two ``u_frame_ctrl.frame_index``
flops, the spare map in ``spare_map_revb_run41.txt``, and stuck-at test
coverage of 98.26% (97.63% uncollapsed). Its whole sign-off with
``--record`` was started after run 40 and had not ended when this record was
written: after 4,500 s it had passed 25 checks (lock, rebuilt, design, size,
structure, placement, equiv, crossings, antenna, grid, lvs, frozen, bench,
routing, parasitics, electrical, macros, slack, corners, power, coverage,
clocks, exceptions, constrained and sdc) and failed none, with rtl, gatesim,
drc, ir, mutants, goals, faults and record still running. Its rows in
``runs/signoff.csv`` are still those of release 1.3.

8 Not run
=========

The kit's extra DRC rules were not run on release 1.4's GDS files, nor
revision B's transition patterns and their simulation, nor the self-test's
drop of revision B. The clean-checkout release run of 1.4 is not made.
