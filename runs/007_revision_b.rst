=======================================
Run 7: Revision B on Run 5's Layout
=======================================

.. ---------------------------------------------------------------------------
.. 007_revision_b.rst
.. Spare-cell change on the final revision A, its proofs and sign-off
.. ---------------------------------------------------------------------------

1 Result
========

eco/revb.tcl rewired spare cells of run 5's final database for the two
changes of revision B (``make revb_rtl revb_synth revb_layout revb_gds``), and
at commit 9d19218 the whole sign-off of revision B, with the testbench's
revision B mode, gave SIGNOFF PASS with revision A's limits (31 checks passed,
excerpt in ``signoff_excerpt_revb.txt``, figures recorded in
runs/signoff.csv). The table below gives its figures and those of the change.

==============================  ========================================
Figure                          Value
==============================  ========================================
Change a (1/128 stop)           14 spare gates of 30
Change b (saturation flag)      2 spare gates and 1 spare flip-flop of 30
Cells added, moved, resized     0, 0, 0 (frozen check passes)
Nets rerouted                   53 (37 changed, 16 new), 0 router violations
Setup WNS, slow (func, shift)   +0.870 ns, +2.127 ns
Hold WNS, fast                  +0.060 ns
XOR below Metal1                0 differences on every base layer
Equivalence with patched RTL    29,344 points proved, none undecided
Coverage                        99.7% of lines, 99.2% of branches
Mutants                         27 of 30, 19 of 20 in control logic
Power, IR drop                  38.2 mW, 0.077%
==============================  ========================================

The flag's flip-flop ``spare_82_flop`` joined the ungated leaf
``clknet_leaf_281_clk``, which had 6 sinks, and scan chain 4 between
``u_mer.index_sum[10]`` and ``u_cancel.path_entry[0][17]``, 25.4 um from its
neighbour; chain 4 is now 1,227 flops long. The spare map is in
``spare_map_revb.txt``; the five clusters used keep 3 to 7 cells each, and
2,091 of the 2,108 spare cells are left.

2 Checks of the project
=======================

``make revb_eq`` proved the routed netlist equal to the patched RTL in two
links, 17.1 s and 2.3 s, with no compare point left to simulation. The scan
shift passes through all eight chains of revision B and the reset X check
passes on its netlist (``make revb_scan revb_xprop``). The base-layer XOR
failed, as it must, on a copy of revision B's GDS with one NAND2 moved by
0.48 um (Activ, GatPoly, Cont and pSD differ at the cell). The hand-off views
of revision B were built and committed under ``views/revb``.

3 Not checked
=============

The kit's extra DRC rules were left out and metal density was not checked,
as for revision A.
