===================================
Run 4: Revision B on Revision A
===================================

.. ---------------------------------------------------------------------------
.. 004_revision_b.rst
.. Spare-cell ECO, XOR of the base layers and sign-off
.. ---------------------------------------------------------------------------

1 Result
========

eco/revb.tcl rewired spare cells of revision A's final database (run 3) for
the two changes of revision B, and at commit 3b583ed the
sign-off command gave SIGNOFF PASS on the result with revision A's limits.
The bench of that run had no revision B mode yet. It was added afterwards and
its runs are in section 3. The table below gives the main figures of
build/signoff/sfn_echo_revb/report.json and of the ECO logs.

==============================  ========================================
Figure                          Value
==============================  ========================================
Change a (1/128 stop)           14 spare gates of 30
Change b (saturation flag)      2 spare gates and 1 spare flip-flop
Cells added, moved, resized     0, 0, 0
Nets rerouted                   54, with 0 router violations
Setup, hold WNS                 +0.840 ns slow, +0.053 ns fast
XOR below Metal1                0 differences on every base layer
Equivalence with patched RTL    equiv and rtl pass
==============================  ========================================

The flag's flip-flop joined the ungated leaf ``clknet_leaf_264_clk``, which
had 3 sinks, and was inserted into scan chain 4, which is now 1,226 flops
long. The scan shift check passes on all eight chains of revision B. The map
of the spares used is written to build/revb/spares_used.tsv.

2 Findings
==========

A first ECO run took the flag's reset from a tied-high net, since flops
without reset sit on tie trees. The equivalence check caught it, and the
script now takes the reset from the tree of ``sat_event``'s own flop. The
router moved two untouched nets to clear its own shorts. The frozen check
still finds no cell moved and the base layers unchanged. The one removed
cell it counts is the disconnected tie of ``status_spare``.

3 Bench of revision B
=====================

The bench's revision B mode checks STATUS bit 2 after every frame of the
saturate case and compares every case with the model's revision B words. A
new ratio case stops by the 1/128 rule at 6 paths in revision B and by the
threshold at 10 in revision A. The mode fails on revision A's RTL, and revision
A's mode fails on revision B's RTL.
