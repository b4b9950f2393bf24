==============================================
Runs 27 to 30: Release 1.3, Both Revisions
==============================================

.. ---------------------------------------------------------------------------
.. 027_release_1_3.rst
.. Revision B at 7.40 ns, the release runs and the extra DRC rules
.. ---------------------------------------------------------------------------

1 Revision B at 7.40 ns (run 27)
================================

Run 26's clean clone was brought to fa45aee, whose later commits change
only documents and records, and revision B was built there from run 26's
routed revision A with ``make revb_rtl revb_synth revb_layout revb_gds
revb_scan revb_xprop revb_eq spare_map bench_851_revb handoff_revb
patterns_revb THREADS=8``. The change of ``eco/`` applied without a new
patch context. Its figures are given below.

=================================  ==========================================
Figure                             Revision B, run 27
=================================  ==========================================
Spare cells rewired                14 for change a, 2 gates and 1 flip-flop
                                   for change b, in clusters 83, 99, 100,
                                   101 and 119; none added or moved
Nets rerouted                      36 changed, 16 new (58 in release 1.2)
Flag flip-flop                     ``clknet_leaf_93_clk`` (driver 110.5 um
                                   away), in chain 4 between two
                                   ``cand_mag`` flip-flops 16.7 um away
XOR below Metal1                   0 polygons differ
Equivalence, routed to RTL         29,575 points, none left to simulation
Scan shift, reset X                pass
Resets, ring and ring_reset at     pass on RTL and on the routed netlist
8.51 ns
Stuck-at test coverage             98.23% (uncollapsed 97.28%), scan alone
                                   98.03%
Patterns, test time                2,534, 125.4 ms at 40 ns
Pattern simulation                 21,463,234 bits, 0 mismatched
Planted faults                     260 of 260, and 40 of 40 settled by
                                   contradiction, caught
=================================  ==========================================

The rewired cells lie in other clusters than in release 1.2, because the
logic of each change is placed elsewhere in the new layout (change a is
anchored at 1,556.4 um, 636.9 um) and the change takes the clusters nearest
to it. The spare map
is ``runs/spare_map_revb.txt``.

A sign-off of the slack, power, routing, sdc and exceptions checks with
``--record`` (own output folder) then wrote revision B's rows of
``signoff.csv``: setup +0.129 ns at the slow corner, hold +0.086 ns at the
fast corner, 27.68 mW on the workload at 7.40 ns and a wire length of
5.320 m. The same clone's ``make exceptions`` found the 5,172 endpoints of
run 17 under the 7.0 ns bounds (``exceptions_run26.txt``).

2 Records of run 26's layout
============================

The clock report (``scripts/clock_report.tcl``, the step of ``make
clock_report``) was run at both corners on run 26's final database with its
sign-off parasitics, and the release run's ``make clock_report`` later gave
the same reports (*SFN Echo Analyzer: Floorplan*, section 11).
The SRAM advance is 0.501 ns at the slow corner and 0.221 ns at the fast
corner, the skew of all flip-flops 0.228 ns and 0.117 ns, with 2,036 tree
buffers and 26 clock gates. The clock tree picture ``clock_tree_run25.png``
draws the same tree. Its script had stopped on the tree's 18 levels, more
than its 15 colours, and now stretches the colours over the levels.

``scripts/power_breakdown.py`` summed run 26's power table
(``power_release_1_3.txt``) beside release 1.2's.

========================  ==============  ==============
Class                     Release 1.2     Release 1.3
========================  ==============  ==============
Flip-flops                12.18 mW        13.97 mW
Clock tree buffers        7.58 mW         9.89 mW
Clock gates               0.06 mW         0.07 mW
SRAMs                     0.28 mW         0.32 mW
Logic                     2.79 mW         3.44 mW
Total                     22.89 mW        27.68 mW
========================  ==============  ==============

The flip-flops and the SRAMs grow about as the frequency does (15%), the
clock tree buffers by 30% and the logic by 23%. The tree and the logic take
2.96 of the 4.79 mW added, and the tree has 183 more buffers than release
1.2's.

3 Release runs (runs 28 and 29)
===============================

A clean clone of f63cd9a, whose signoff.csv holds the rows of runs 26 and
27, was built with ``make signoff THREADS=8`` into an empty build folder
from 16:37 UTC, with the machine's HOME. Every stage ran at f63cd9a, from
synthesis to both revisions' patterns. Both layouts are deterministic: the
GDS files have the date-free sums of runs 25 and 27 (5c913ff5... and
f178d466...), on which run 30 ran the kit's extra DRC rules.

Revision A (run 28) gave SIGNOFF PASS with ``--release``, 31 checks passed
and lock, frozen and levels not applicable, and the record check found its
17 figures within 2% of the recorded rows. Setup +0.129 ns at the slow corner, hold
+0.086 ns at the fast corner, shift +2.244 ns and +0.086 ns, 27.68 mW on the
workload at 7.40 ns, a static drop of 0.069%, 71,682 frame cycles, line and
branch coverage 99.7% and 99.0%, and 27 of 30 and 19 of 20 mutants killed.

Revision B (run 29) gave SIGNOFF PASS with ``--release``, 32 checks passed
and lock and levels not applicable, the frozen check finding no change from
revision A's layout, and the record check found its 17 figures within 2% of
the recorded rows. Setup +0.129 ns, hold +0.086 ns, shift +2.243 ns and
+0.086 ns, 27.68 mW, a static drop of 0.069%, 71,682 frame cycles, and 27
of 30 and 19 of 20 mutants killed. Its spare map equals run 27's. ``make
atpg_target`` then read 98.21% and 98.23% against 98.0%. The views that
the hand-off rebuilt are byte-equal to those committed in ``views/``, and
the clock report and exception endpoints equal those of run 26's build. The
whole ``make signoff`` took 3 h 4 min with ``THREADS=8``, beside run 30 and
a CI run.

Run 26, the first release run, had been made from a clean checkout of
f3ca6ea, before any row was recorded at 7.40 ns. Revision A passed 30
checks and failed the record check against release 1.2's figures, so the
run stopped before revision B.

The excerpts of both sign-off runs are in
``signoff_excerpt_release_1_3.txt``.

4 Extra DRC rules (run 30)
==========================

The final GDS of run 25 (revision A) and its revision B were copied with
their DEF and synthesized netlist to folders of their own, and run through
``signoff/sfn_echo_drc.toml`` alone with ``-j 3``, each with its own output
folder, from 15:59 UTC, beside run 27 and the release runs.

===========  =====================================================================
Revision     Date-free sha256 of 6_final.gds
===========  =====================================================================
A (run 25)   5c913ff59854dd29221ea46097aa430c6a472863738db60451e24d9f748eb7ff
B (run 27)   f178d4666d017a50cc3c46eec77d0ec5ac840f907f53214c0b8bf68f4b873b5a
===========  =====================================================================

Both ended with the drc check passed: 862 rules, every group without a
marker, revision A after 10,046 s (2 h 47 min) and revision B after
10,068 s (2 h 48 min). The latch-up group was again the last to end. A
first attempt with one core each ran for over four hours and was stopped
before it ended. The density
rules were not run, since the block carries no metal fill, and the SRAM
macros are black boxes to the deck.
