=============================================
Run 11: Clock Gating for Power, Release 1.1
=============================================

.. ---------------------------------------------------------------------------
.. 011_clock_gating.rst
.. Gated RTL, new layout at the frozen outline and its recorded sign-off
.. ---------------------------------------------------------------------------

1 Cause
=======

The sign-off's power table of release 1.0 (run 6, typical corner, the
workload at 8.51 ns) gave 38.20 mW, summed by ``scripts/power_breakdown.py``
into ``power_release_1_0.txt``. The table below gives it by class.

==================  =======  ==========  ======
Class               Cells    Power (mW)  Share
==================  =======  ==========  ======
Flip-flops          8,795    22.76       59.6%
Clock tree buffers  1,575    11.99       31.4%
Logic               479,842  2.83        7.4%
SRAMs               16       0.61        1.6%
==================  =======  ==========  ======

Nine tenths of the power were the clock tree and the flip-flops' clock pins.
Three gates covered 5,816 of the ``clk`` flip-flops, and the other 2,888
(the memory wrappers, the register file, the sequencer, the accumulate unit,
frame control, the result stream, capture and the spare flip-flops) took
13.40 mW with 554 free-running tree buffers at 7.58 mW. An ungated flip-flop
costs about 4.6 uW whether it loads or not. This report was the reason for
changing the RTL after the freeze, with a sign-off goal of at most 28.0 mW.

2 Change
========

Twenty-two clock gates were added through the ``clock_gate`` wrapper, each
enabled by a load condition that its group already had and held open in
reset (*SFN Echo Analyzer: Block Specification*, section 9.2). The testbench
was not changed and passes all 15 items, with the frame time still 71,682
cycles. The flow places each gate at the centre of the registers it clocks
before the tree is built (``flow/clock.tcl``).

The slot between the west macro columns held the fullest global-route tile
of run 5 (165% of its free vertical tracks). ``scripts/slot_nets.py`` counted
the routed nets through it on run 5: 40 beside capture 2 and 3, 40 beside
capture 4 and 5, 35 beside profile 0 and 1, on 20 tracks per vertical
layer. At the router's reserve (about 1.2 nets a track position over Metal2
and Metal4) 40 nets need 16.3 um, so the slot was widened from 9.6 to
16.8 um. The frozen outline holds it: the spine goes from 630.4 to 623.2 um.

A first sign-off of the gated layout (slack only) read a hold slack of
+0.049 ns at the fast corner, below the +0.05 ns that release 1.1 keeps,
at the data inputs of profile bank 7:

::

    u_profile_mem.u_ram7.din_q[5]/CLK      0.7204  (gated wrapper register)
    u_profile_mem.u_ram7.u_macro/A_CLK     0.6065
    library hold time                      0.4020
    slack                                  0.0492

The wrapper registers now sit behind a gate, so the SRAM clock pins lead
their own registers by only 0.09 to 0.17 ns at the fast corner. The hold
margin of the routing repair went from 0.03 to 0.08 ns (77 SRAM input pins
had less than 0.08 ns), which gave +0.074 ns.

3 Trials
========

The same gated netlist was laid out four more ways before the final run, each
judged at the tree or after routing. The table below gives the fullest tile
of the global route at the tree stage, from ``flow/congestion_dump.tcl``.

==========================================  ===================  ==================================
Layout                                      Fullest tile         Note
==========================================  ===================  ==================================
Run 5 (release 1.0), slot 9.6 um            165% (666.0, 867.6)  338 edges over by 797 tracks
Gated, slot 9.6 um                          165% (666.0, 738.0)  456 edges over by 1,041 tracks;
                                                                 setup +0.735 ns (flow)
Gated, slot 16.8 um, hold margin 0.03 ns    163% (673.2, 738.0)  706 edges over by 1,623 tracks;
                                                                 hold +0.049 ns (sign-off)
Gated, slot closed below Metal5             171% (1270.8,        519 tiles over 100%
by routing obstructions                     1400.4), channel A
Gated, slot 26.4 um without rows            none                 placement stopped: no spare
                                                                 spot beside the reference SRAMs
Run 11: slot 16.8 um, hold margin 0.08 ns   163% (673.2, 738.0)  706 edges over by 1,623 tracks
==========================================  ===================  ==================================

Widening the slot did not lower its fullest tile. The router sent 75 nets
through the wider slot beside capture 2 to 5 where run 5 had 40, almost all
of them the capture memory's shared write data and address between the
south band and channel B, which take the shortest way. Closing the slot sent
them into channel A, whose fullest tile then reached 171%. Detailed routing
of every finished trial ended with no violation. Run 11 keeps the 16.8 um
slot, which also gave the best setup slack.

4 Result
========

The layout was made from synthesis at commit 3b2e210 with ``make final gds``
at 4 threads, byte-equal to the trial layout that preceded it. The whole
sign-off with ``--record`` at commit 22892e0 gave SIGNOFF PASS with 30 checks
passed, the power and drop-share goals included. The table below compares it
with run 6.

==============================  ==============  ==============
Figure                          Run 6           Run 11
==============================  ==============  ==============
Synthesized cells               63,436          63,602
Flip-flops, clock gates         8,671, 3        8,672, 25
Setup WNS, slow, func (ns)      +0.870          +1.111
Hold WNS, fast (ns)             +0.060          +0.074
Setup WNS, slow, shift (ns)     +2.127          +2.177
clk insertion, slow (ns)        1.674           1.698
clk skew, slow (ns)             0.150           0.172
Port registers from the mean    0.042           0.066
Cell area (um2)                 1,204,596       1,218,077
Utilization, final              55.2%           55.6%
Wire length (um)                4,890,781       4,926,158
Power, workload (mW)            38.20           23.51
Clock tree power (mW)           12.00           8.17
Static IR drop, VDD             0.077%          0.058%
DRC markers, router violations  0, 0            0, 0
Excepted endpoints              4,798           4,848
Coverage, lines and branches    99.7%, 99.2%    99.7%, 99.0%
Mutants, all and control        27/30, 19/20    27/30, 18/20
==============================  ==============  ==============

The power by class is in ``power_release_1_1.txt``: flip-flops 12.26 mW,
clock tree buffers 8.12 mW, logic 2.79 mW, SRAMs 0.28 mW and the 25 gates
0.06 mW. The free-running part of the ``clk`` tree fell from 554 buffers and
20.98 mW with its registers to 146 buffers and 4.22 mW. The correlator lanes
behind ``u_cg_lanes`` are now 13.55 mW, 58% of the total.

The routed netlist was proved equal to the RTL in two links with 29,410
compare points and none left to simulation (``make eq-routed``). The scan
shift through all eight chains, the reset X check, the reset reach query on
the synthesized and routed netlists and the floorplan check pass. Every
gate's enable meets timing with at least +1.712 ns of setup at the slow
corner and +0.379 ns of hold at the fast corner (``make clock_report``).

5 Worst paths
=============

The worst setup path runs from ``u_frame_ctrl.work_log2n[3]`` through the
accumulate unit's scale and add into ``u_profile_mem.u_ram1.din_q[17]``
(+1.111 ns). The worst hold is the data input of reference SRAM 0,
``u_ref_mem.u_ram0.din_q[10]`` to ``A_DIN[10]`` (+0.074 ns), against the
macro's hold time with the small clock advance above.

6 Surviving mutants
===================

Three of 30 mutants and two of 20 in control logic survive. Two are those of
release 1.0 (the clip in the image decoupling, and ``u_core_reset.meta``
stuck at 1). Three are new and come from the gating:

- ``~core_rst_n`` inverted in the enable of ``u_cg_corr_ctrl`` and
  ``u_cg_accum``, which leaves both gates open after reset.
- ``window_done`` stuck at 1 in the set of ``corr_busy``, which keeps the
  lanes, the sequencer and the accumulate unit clocked.
- ``load_work`` stuck at 1 in frame control. With a free-running clock it
  reloaded the working copies in every cycle, which the ring run saw. Behind
  the frame-start gate it reloads them only at each frame start, and the
  testbench's writes of a period setting in the middle of a period are
  written back before the next frame starts, so no run sees it.

The first two change power only. The third needs a run that leaves a changed
setting in place across a frame start within a period. The testbench is
fixed for this release, so it is listed (*SFN Echo Analyzer: Design Review*,
W5) and not mended.

7 Not checked
=============

The kit's extra DRC rules are left out of this run; they are run 14.
Metal density is not checked.
