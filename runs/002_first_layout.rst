=================================
Run 2: First Layout to Routing
=================================

.. ---------------------------------------------------------------------------
.. 002_first_layout.rst
.. Floorplan, placement, clock tree and routing of run 1's netlist
.. ---------------------------------------------------------------------------

1 Result
========

Run 1's netlist went through floorplan, scan, grid, spares, placement, clock
tree and detailed routing at commit 7fb25cd in 93 s on 4 threads. The table
below gives the figures from the stage logs in build/layout.

=============================  ==========  ==========  ==========
Figure                         Placed      Clock tree  Routed
=============================  ==========  ==========  ==========
Setup WNS, slow (ns)           +0.117      +0.895      +0.901
Setup TNS (ns)                 0.000       0.000       0.000
Hold WNS, fast (ns)            -0.680      +0.099      +0.070
Utilization                    54%         55%         55%
Router violations                                      0
Antenna violations                                     0
=============================  ==========  ==========  ==========

The die is 2,512.8 x 1,678.3 um (core 2,503.7 x 1,670.8 um, aspect 1.50). The
52% rule sets it, since the cell area is larger than the plan assumed. Trial
routing found no overflow, and the fullest tile asked for 132% of its easy
capacity over 0% of the die.

2 Findings
==========

The paths that run 1 reported at -1.2 ns closed in placement by sizing and
buffering, so no RTL stage was added. Hold at the fast corner needed 504
buffers after the tree, most of them on SRAM inputs, which the tree clocks
early.

The ``clk`` tree has 1,457 buffers and a latency of 1.46 to 1.98 ns, a spread
of 520 ps. Whether the port registers meet the sign-off bound of their mean
arrival is judged in the first sign-off run.

3 Not checked here
==================

Extraction for sign-off, DRC and LVS of a GDS, and static IR drop were not run
in this run.
