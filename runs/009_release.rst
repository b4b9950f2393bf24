=====================================
Runs 9 and 10: Release 1.0
=====================================

.. ---------------------------------------------------------------------------
.. 009_release.rst
.. make signoff from a clean checkout, both revisions with --release
.. ---------------------------------------------------------------------------

1 Result
========

A clean checkout of commit 28272cf, with an empty build folder, ran
``make signoff THREADS=8`` from 07:50 to 08:49 UTC. It rebuilt revision A
from the RTL to GDS and views, ran the project's checks, and gave SIGNOFF
PASS with ``--release`` (run 9, 31 checks passed). It then rebuilt revision
B from the patch and the spare-cell script, ran its checks, and gave SIGNOFF
PASS with ``--release`` (run 10, 32 checks passed). Neither run recorded
figures; the record check compared each with runs/signoff.csv (runs 6 and 7)
and passed 17 of 17 items. Excerpts are in ``signoff_excerpt_release.txt``.

=================================  ====================  ====================
Figure                             Run 9 (revision A)    Run 10 (revision B)
=================================  ====================  ====================
Setup WNS, slow, func              +0.870 ns             +0.870 ns
Hold WNS, fast                     +0.060 ns             +0.060 ns
Synthesized cells                  63,436                63,701
Timed, excepted endpoints          39,140, 4,798         39,146, 4,800
Wire length                        4,890,781 um          4,895,000 um
Power, workload                    38.2 mW               38.2 mW
=================================  ====================  ====================

2 Repeatability
===============

The rebuilt synthesized netlist, both revisions' final DEF files and the spare
map were byte-equal to those of runs 5 and 7, and the abstract and the slow
and fast Liberty of both revisions equal the committed views. The project's
checks in the same run all passed: floorplan and scan targets, scan shift and
reset X of both revisions, the reset reach query on the synthesized and the
routed netlist, both routed-netlist proofs, the clock report, the exception
endpoints, the spare map and the base-layer XOR.

3 Not checked
=============

A release run leaves the kit's extra DRC rules out; they ran on their own
(run 8). Metal density was not checked.
