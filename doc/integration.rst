=======================================
SFN Echo Analyzer: Integration Notes
=======================================

.. ---------------------------------------------------------------------------
.. integration.rst
.. What chip integration needs to place and connect sfn_echo
.. ---------------------------------------------------------------------------

1 Block
=======

``sfn_echo`` is a hard block with its own routing up to Metal5 and its own
supply grid up to TopMetal1. TopMetal2 is left free over the whole block for
the chip's straps. The block abuts the demodulator on its south edge. The
south-edge pin order follows the demodulator's output order and is given in
*SFN Echo Analyzer: Pin Order*.

2 Hand-off views
================

The table below lists the views that ``make handoff`` builds into
``build/handoff``.

==================  ========================================================
View                Content
==================  ========================================================
GDS                 revision A and revision B layouts
LEF                 abstract with pins, obstructions up to TopMetal1
Liberty             timing views at the slow, typical and fast corners
Verilog netlist     final netlist of each revision
SPEF                extracted parasitics at each corner
SDC                 constraints of the func and shift modes
Spare map           spare cells that revision B consumed
==================  ========================================================

3 Clocks and resets
===================

``clk`` (117.5 MHz) enters at the centre of the south edge and ``ring_clk``
(20 MHz) on the west edge. The two are asynchronous. Both resets are
asynchronous, active low, and must be held for at least 8 ring cycles (400 ns)
with both clocks running. In scan shift both clocks run at 25 MHz with
``scan_en`` high, and ``test_mode`` makes the resets follow their ports.
The ring reset must not be asserted while a ring access to this node is in
flight, because its asynchronous assertion can meet a core register write at
a clock edge.

4 Port timing
=============

The port budgets are counted from the mean clock arrival at the port
registers. The table below gives them.

==================================  ==========  ===========  ===============
Ports                               Input (ns)  Output (ns)  Driver, load
==================================  ==========  ===========  ===============
``smp_*``, ``res_ready``            3.4                      buf_4, 10 fF
``res_valid``, ``res_data``                     3.8          buf_4, 10 fF
``ring_in_*``                       25.0                     buf_4, 20 fF
``ring_out_*``                                  25.0         buf_4, 20 fF
==================================  ==========  ===========  ===============

5 Power
=======

The supply pins are TopMetal1 stripes, 2.2 um wide, that run north to south
over the whole block. Each net has a stripe every 75.6 um, VSS from
x = 18.4 um and VDD from x = 56.2 um (block coordinates).

The block assumes the chip grid below. The chip straps run east to west on
TopMetal2 and feed each stripe of their own net through a TopVia2 array where
they cross it. Sign-off feeds the block at these crossings, 363 points for each
net, and the static drop limit of 3% per rail applies from there.

=========  ===========  ==========  ===============================
Net        Strap width  Pitch       Strap centres (block y)
=========  ===========  ==========  ===============================
``VDD``    10 um        150 um      37.5 um + k x 150 um
``VSS``    10 um        150 um      112.5 um + k x 150 um
=========  ===========  ==========  ===============================

The drop in the chip grid above TopMetal1 adds to the block's, so the chip
budget must leave room for both. A chip grid with a wider strap pitch than
150 um must be checked again, by moving the feed points in
``signoff/sfn_echo.toml`` with ``scripts/power_sources.py --pitch``.

6 Ring
======

The block is node 5 of the register ring. It adds two ring cycles of latency
to every word that passes, and it holds at most one packet of its own.
