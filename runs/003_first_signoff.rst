==================================
Run 3: First Whole Sign-off
==================================

.. ---------------------------------------------------------------------------
.. 003_first_signoff.rst
.. Final stage, GDS and the sign-off command on revision A
.. ---------------------------------------------------------------------------

1 Result
========

Revision A was rebuilt from the netlist of run 1 with the final stage and the
GDS stream of commit ff0b51d, and the sign-off command was run on it in both
modes at the slow, typical and fast corners. Every check passed but
``record``, which needs a first run with ``--record``. That run followed at
the same commit, and its excerpt is in ``signoff_excerpt.txt``.

The table below gives the main figures of build/signoff/sfn_echo/report.json.

==============================  ====================  ====================
Figure                          func                  shift
==============================  ====================  ====================
Setup WNS slow / typ / fast     +0.840 / +2.525 /     +2.399 / +4.601 /
(ns)                            +3.211                +5.851
Hold WNS slow / typ / fast      +0.200 / +0.140 /     +0.200 / +0.140 /
(ns)                            +0.053                +0.053
==============================  ====================  ====================

==============================  ========================================
Figure                          Value
==============================  ========================================
Synthesized cells               63,442 (60,520 logic cells)
Placed cells, area              76,886, 1,204,836 um2
Utilization                     55.2%
Die                             2,499.36 x 1,670.76 um
clk insertion, slow             1.746 ns, skew 0.321 ns
Port registers from the mean    0.235 ns (bound 0.5 ns with macros)
Clock-pin slew, typical         66 ps
Router and DRC markers          0 and 0
Power (workload)                38.5 mW, 12.3 mW of it clock
Static IR drop                  0.085% (1.02 mV) on VDD
Coverage                        99.7% of lines, 99.2% of branches
Mutants                         27 of 30, 19 of 20 in control logic
==============================  ========================================

2 Fixes that led here
=====================

A first trial of the layout checks on the routed database failed
``electrical`` with 24 pins over the slow-corner slew limit (worst 2.741 ns
against 2.507 ns) and 20 ports without a buffer. Sign-off extracts about 12%
more capacitance than the flow's estimate, so repair now keeps a 20% slew and
load margin at placement and 15% after routing, and the port buffers are kept
from removal. A trial of ``ir`` failed because 744 spare tie cells had the
names of their nets, which the netlist reader refuses. The tie nets were
renamed and the final stage now fails on such a clash.

3 Not checked
=============

The kit's extra DRC rules were left out, as a release of over 10,000 cells
does. In a separate run four of their six groups found nothing, and the
n-well and latch-up groups had not ended after 93 minutes. Metal density was
not checked, and the SRAMs are black boxes in DRC and LVS. The IR drop
assumes chip straps on TopMetal2 every 150 um for each rail and leaves out the
straps' own resistance (*SFN Echo Analyzer: Integration Notes*, section 5).
