=======================================
SFN Echo Analyzer: Floorplan
=======================================

.. ---------------------------------------------------------------------------
.. floorplan.rst
.. Outline, macro rows, grid, spares and scan of sfn_echo
.. ---------------------------------------------------------------------------

1 Block
=======

``sfn_echo`` is laid out flat in IHP SG13G2 with 16 SRAM macros in five rows
above a band of standard cells along the south edge. The long edge faces
south, where the demodulator abuts. The figures in this document come from the
layout run below, and each table names the stage log or report that gives
them.

======  ============================================================  =========================
Run     Input and flow                                                Stage logs
======  ============================================================  =========================
L1      netlist ``build/synth/sfn_echo.v`` (sha256 06137714088c),     ``build/layout/*.log``,
        flow scripts of the commit that adds this document            ``check_floorplan.log``
        (parent dfb9276), ``make final``
L2      netlist ``build/synth/sfn_echo.v`` (sha256 f732fb373b13)      ``build/layout/*.log``,
        after the reset change, flow of commit 9fe0e20, ``make        ``check_floorplan.log``,
        final``; the layout of run 5                                  ``build/figures``
======  ============================================================  =========================

2 Outline
=========

The outline was frozen at RTL freeze. The die is 2499.36 x 1670.76 um
(4.176 mm2), and it is set once, as ``::floorplan(die)`` in
``flow/settings.tcl``. The core lies inside the die by the core margins of
4.80 um east and west and 3.78 um north and south, which gives
2489.76 x 1663.20 um (5,187 sites x 440 rows). The sign-off goal for the die
area is at most 4,176,000 um2.

The floorplan stops with an error if the die less its margins is not a whole
number of sites and rows, or if the macro rows and channels do not fit the
core. It logs the starting utilization, which is the standard cell area, with
flip-flops counted at the size of the scan cell (``sg13g2_sdfrbpq_1``) that
replaces them at the floorplan, plus the macro area, over the core area. Every
run record must give this figure.

The numbers of the outline come from the derivation below, which the
floorplan made before the freeze (L1, ``1_floorplan.log``). The core was the
larger of the area that 52% utilization needs and the area that the macro rows
need, snapped up onto the site grid.

=================================  ==============================================
Quantity                           Value
=================================  ==============================================
Standard cell area                 1,066,072 um2 (8,669 flip-flops as scan cells)
Macro area                         1,082,517 um2 (14 x 256x48, 2 x 512x16)
Core area at 52%                   (1,066,072 + 1,082,517) / 0.52 = 4,131,902 um2
Core by area at aspect 1.5         2489.5 x 1659.7 um
Core needed by the macro rows      2279.0 x 1650.5 um
Core, on the site grid             2489.76 x 1663.20 um (5,187 sites x 440 rows)
Core margin                        4.80 um east and west, 3.78 um north and south
Die                                2499.36 x 1670.76 um, 4.176 mm2
Aspect ratio (core)                1.497
Starting utilization               (1,066,072 + 1,082,517) / 4,140,969 = 51.9%
=================================  ==============================================

The area sets the outline. The rows need 60 um of corridor, two west slots of
596.48 um with a 9.6 um gap, a 420 um spine and the east slot across, and
4 x 118.78 + 191.34 um of macros, 140 + 7.56 + 170 + 7.56 um of gaps, a
640 um south band and one row pitch (3.78 um) of snapping for each row down the
block. The site is 0.48 x 3.78 um.

With the frozen outline, the floorplan and placement of the L1 netlist are
the same as in L1, and their DEF files are identical.

3 Macro Rows
============

The macros stand in five rows of three slots, as the table below gives them
from north to south (L1, ``1_floorplan.log``). R0 puts the Metal2 pins on the
south edge and MX on the north edge, so that the pins of rows 1 and 2 face
channel A and those of rows 3 and 4 face channel B. Only R0 and MX are used,
because the supply pins on Metal4 must be crossed by horizontal Metal5 straps.

=====  ======  ====================  =============  ==================  =================
Row    Orient  West slots            East slot      Bottom edge (um)    Top edge (um)
=====  ======  ====================  =============  ==================  =================
1      R0      profile banks 0, 1    bank 2         1546.02             1664.80
2      MX      profile banks 3, 4    bank 5         1285.20             1403.98
3      R0      capture 0, 1          bank 6         1156.68             1275.46
4      MX      capture 2, 3          bank 7         865.62              984.40
5      R0      capture 4, 5          reference 0,1  665.28 (reference)  856.62
=====  ======  ====================  =============  ==================  =================

The west slots start at x = 64.80 um and 671.04 um, and the east slot ends at
the core's east edge (x = 2494.40 um).

4 Channels and Spine
====================

Every gap is snapped down onto the row grid, so none comes out narrower than
planned. The table below compares them with the plan (L1,
``check_floorplan.log``).

=====================================  ========  ========
Gap                                    Plan      L1
=====================================  ========  ========
West corridor                          60 um     60.0 um
Channel A (rows 1 and 2)               140 um    142.0 um
Rows 2 and 3, back to back             7.56 um   9.74 um
Channel B (rows 3 and 4)               170 um    172.3 um
Rows 4 and 5, back to back             7.56 um   9.00 um
South band (below the reference)       640 um    661.5 um
Spine (between columns 2 and 3)        420 um    630.4 um
=====================================  ========  ========

The spine is wider than planned because the outline was sized by area at 52%,
which sets the core width.
It holds accum, the cancellation core and the path list.

5 Halos and Keep-outs
=====================

Rows are cut 4.8 um around every macro. The pin edge keeps a hard blockage of
12 um, so the router can reach the Metal2 pins, and a further 24 um band at a
maximum density of 50%, so the registers at the pins do not crowd them. L1
has no cell inside a halo (``check_floorplan.log``).

6 Power Grid
============

The grid runs up to TopMetal1 and leaves TopMetal2 to the chip. The block has
no ring, and its supply pins are the TopMetal1 stripes. The layers are listed
below (``flow/pdn.tcl``).

=========  ===============  ======  ========  ==========================================
Layer      Use              Width   Pitch     Placement
=========  ===============  ======  ========  ==========================================
Metal1     followpins       0.44    3.78      every row
Metal5     macro straps     2.0     20.0      over each macro, at an offset of 6.0 um    
TopMetal1  stripes, pins    2.2     75.6      VSS from x = 18.4 um, VDD from x = 56.2 um
=========  ===============  ======  ========  ==========================================

Widths and pitches are in um. The Metal5 straps cross the macros' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and rise to the TopMetal1 stripes.
Each net has 33 stripes. The chip straps assumed above them are given in
*SFN Echo Analyzer: Integration Notes*, section 5.

7 Pins and Tracks
=================

The 152 signal pins stand on the edges in the order of *sfn_echo Pin Order*,
on Metal2 at a 4.8 um pitch along the south edge and on Metal3 at a 4.2 um pitch
on the west and east edges. ``clk`` lies 1.7 um from the middle of the south
edge (L1, ``check_floorplan.log``). Metal1 to Metal5 carry tracks at 0.48 um
in x and 0.42 um in y, on the cells' pin grid.

8 Spare Cells
=============

Spare clusters stand on a hexagonal lattice over the core after the first
global placement, so that every cell has one within 75 um, the channels
included. A cluster holds one each of ``sg13g2_nand2_1``, ``nor2_1``,
``nor4_1``, ``inv_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``mux2_1``, and
every second cluster a ``sg13g2_sdfrbpq_1``. Inputs are tied low, and the gates
and ties are kept from optimization. The flops are not, because that would stop
the clock tree builder. The figures are given below (L1,
``2_1_global_place.log`` and ``check_floorplan.log``).

=================================  ==================================================
Quantity                           L1
=================================  ==================================================
Clusters                           248 (193 on the lattice, 61 filled in, 6 pruned)
Cells                              2,852, of which 124 flops
Area                               33,523 um2 with ties
Share of the placed cell area      2.43% (gates and flops), ties 0.47% more
Farthest cell from a cluster       71.6 um
=================================  ==================================================

Spare flops within 75 um of an accum register must sit on ungated ``clk``
leaves of at most seven sinks, so a metal-only change can add a flop there
within the fanout limit of 8. The clock tree builds every leaf with at most
seven sinks, and the clock stage moves a spare flop that is still on a full
leaf to the nearest leaf with room. In L1 none had to move (``3_cts.log``).
The final stage fails if a spare cell has moved or changed since global
placement.

9 Scan
======

The 8,671 flip-flops are swapped to ``sg13g2_sdfrbpq_1`` at the floorplan and
stitched by location after the first global placement (L2,
``2_1_global_place.log``). The chains are listed below.

=========  ============  ===========  ==================================================
Chains     Clock         Flops        Last flop
=========  ============  ===========  ==================================================
0 to 6     ``clk``       1,225 or     a flop that the reset clears, never a
                         1,226        synchronizer's first stage
7          ``ring_clk``  91           ``u_ring_node.ring_out_sop``
=========  ============  ===========  ==================================================

Six synchronizer first stages were found and kept off the chain ends, among
them the first stages of both reset synchronizers without a clear.
``scan_en`` is driven through a buffer tree, and the port drives 2 pins
(``2_place.log``).

10 Utilization
==============

Repair, the clock tree and hold buffers add cells after the floorplan. The
utilization of cells and macros over the core at each stage is given below
(L2, the stage logs).

==================  ============
Stage               Utilization
==================  ============
Floorplan           51.9%
Placement           54.1%
Clock tree          55.2%
Routing and final   55.2%
==================  ============

11 Clock Trees
==============

The ``clk`` tree starts at the port in the centre of the south edge and is
built with at most seven sinks on a leaf and a skew bound of 0.3 ns. The SRAM
clock pins are given a latency of -0.5 ns before the tree is built, so that
the tree clocks them ahead of the registers. Three clock gates drive the
correlator lanes, the cancellation engine and the MER unit. The ``ring_clk``
tree has no gate and no SRAM. The figures below were measured by ``make
clock_report`` on the final database of L2 (run 5) with the sign-off's
parasitics, one corner a session (``build/figures/clock_slow.rpt`` and
``clock_fast.rpt``). Each arrival is taken from the clock port to the rising
edge at the pin, midway between early and late, and times are in ns.

=================================  ================  ================  ================
Figure                             clk, slow         clk, fast         ring_clk, slow
=================================  ================  ================  ================
Flip-flops (ungated)               8,704 (2,888)     8,704 (2,888)     91 (91)
Insertion, min / max / mean        1.615 / 1.766 /   0.711 / 0.813 /   0.909 / 0.919 /
                                   1.673             0.741             0.913
Skew of all flip-flops             0.151             0.102             0.010
Skew of the ungated flip-flops     0.151             0.094             0.010
Largest skew within a gate group   0.059             0.035             none
SRAM insertion, min / max / mean   1.126 / 1.229 /   0.499 / 0.555 /   none
                                   1.184             0.530
SRAM advance, min / max / mean     0.444 / 0.548 /   0.187 / 0.242 /   none
                                   0.489             0.211
Clock gates, tree buffers          3, 1,553          3, 1,553          0, 22
Largest leaf fanout                7                 7                 7
=================================  ================  ================  ================

The ``clk`` count holds the design's 8,580 flip-flops of that domain and the
124 spare flip-flops, which hang on the tree. The advance reaches its 0.5 ns only at the slow
corner, because it scales with the cell delays of the tree. At the fast
corner it is 0.21 ns, which is why the capture SRAMs' address inputs carry
the worst hold slack of the block (+0.060 ns in run 5).
