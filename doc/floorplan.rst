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
layout runs below, and each table names the run and the stage log or report
that gives them. L3 is the current layout. L1 and L2 are given only where the
outline is derived or a figure is compared.

======  ============================================================  =========================
Run     Input and flow                                                Stage logs
======  ============================================================  =========================
L1      netlist ``build/synth/sfn_echo.v`` (sha256 06137714088c),     ``build/layout/*.log``,
        flow scripts of the commit that adds this document            ``check_floorplan.log``
        (parent dfb9276), ``make final``
L2      netlist ``build/synth/sfn_echo.v`` (sha256 f732fb373b13)      ``build/layout/*.log``,
        after the reset change, flow of commit 9fe0e20, ``make        ``check_floorplan.log``,
        final``; the layout of run 5                                  ``build/figures``
L3      netlist ``build/synth/sfn_echo.v`` (sha256 2b949de6d346)      ``build/layout/*.log``,
        with 25 clock gates, flow of commit 3b2e210, ``make           ``check_floorplan.log``,
        final``; the layout of run 11                                 ``build/figures``
======  ============================================================  =========================

The placed cells of L3 are drawn by unit in
``runs/placement_units_run11.png``. The layout of release 1.3 at 7.40 ns
(run 25) keeps the outline, macro rows, pins and pin order, spare-cell rules
and routing layers, and its own figures are given in sections 10 and 11.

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
replaces them at the floorplan, plus the macro area, over the core area, and
stops with an error if it exceeds 52.4% (``::floorplan(utilization_max)``,
section 10). Every run record must give this figure. ``make
floorplan_limit_case``, part of ``make ci``, adds 600 ``sg13g2_buf_16``
(27,216 um2) to the synthesized netlist, which starts at 52.9%, and fails
unless the floorplan stops on it.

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
596.48 um with a 16.8 um gap, a 420 um spine and the east slot across, and
4 x 118.78 + 191.34 um of macros, 140 + 7.56 + 170 + 7.56 um of gaps, a
640 um south band and one row pitch (3.78 um) of snapping for each row down the
block. The site is 0.48 x 3.78 um. At the freeze the gap was 9.6 um, which
gives the 2279.0 um of the table. The 16.8 um gap of L3 (section 4.1) makes
the rows 2286.2 um wide (``1_floorplan.log``), which the frozen core still
holds.

With the frozen outline, the floorplan and placement of the L1 netlist are
the same as in L1, and their DEF files are identical.

3 Macro Rows
============

The macros stand in five rows of three slots, as the table below gives them
from north to south (L3, ``6_final.def``). R0 puts the Metal2 pins on the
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

The slots form three columns, whose x positions are given below (L3,
``6_final.def``). The reference SRAMs share the east slot of row 5.

=====================  ==============  ==============
Column                 West edge (um)  East edge (um)
=====================  ==============  ==============
1 (west)               64.80           661.28
2 (west)               678.24          1274.72
3 (east)               1897.92         2494.40
Reference 0 (row 5)    2004.00         2240.80
Reference 1 (row 5)    2257.44         2494.24
=====================  ==============  ==============

Column 2 starts 16.96 um east of column 1, and the reference SRAMs stand
16.64 um apart (section 4).

4 Channels and Spine
====================

Every row is snapped down onto the row grid, so no channel comes out narrower
than planned. Column 2 is snapped east onto the site grid. Column 3 is set
against the core's east edge and snapped west, which leaves the reference
SRAMs 16.64 um apart, 0.16 um under plan. The table below compares the gaps
with the plan (L1 and L3, ``check_floorplan.log``, and the macro positions for
the gaps that it does not measure). The gap between columns 1 and 2 was
planned at 9.6 um up to L2.

=====================================  ========  ========  ========
Gap                                    Plan      L1        L3
=====================================  ========  ========  ========
West corridor                          60 um     60.0 um   60.0 um
Columns 1 and 2, side by side          16.8 um   9.76 um   16.96 um
Channel A (rows 1 and 2)               140 um    142.0 um  142.0 um
Rows 2 and 3, back to back             7.56 um   9.74 um   9.74 um
Channel B (rows 3 and 4)               170 um    172.3 um  172.3 um
Rows 4 and 5, back to back             7.56 um   9.00 um   9.00 um
South band (below the reference)       640 um    661.5 um  661.5 um
Spine (between columns 2 and 3)        420 um    630.4 um  623.2 um
=====================================  ========  ========  ========

The spine is wider than planned because the outline was sized by area at 52%,
which sets the core width. In L3 it gives 7.2 um to the gap between columns 1
and 2. It holds accum, the cancellation core and the path list.

4.1 Gap Between the West Columns
--------------------------------

Nets that cross the west macro rows pass through the corridor, the spine or
the gap between columns 1 and 2. The table below gives the signal nets that
run through the gap beside each pair of west macros, counted on the final DEF
by ``scripts/slot_nets.py``.

================  =============  =============
West pair         L2 (9.76 um)   L3 (16.96 um)
================  =============  =============
Profile 0, 1      35             10
Profile 3, 4      33             49
Capture 0, 1      12             14
Capture 2, 3      40             75
Capture 4, 5      40             74
================  =============  =============

In L2 the gap held 20 tracks per vertical layer at the 0.48 um pitch. The
layer adjustments leave the global router 35% of the Metal2 tracks and 85% of
the Metal4 tracks, which is 1.2 nets for each track position. The 40 nets
beside capture 2 to 5 therefore needed 34 tracks per layer (16.32 um), and
``::floorplan(slot_gap)`` was raised from 9.6 to 16.8 um, which is placed as
16.96 um (35 tracks). The same setting spaces the reference SRAMs.

The RTL of L3 nearly doubles the nets beside capture 2 to 5. Almost all of
them are synthesized logic of the capture memory's common write bus and
address, which runs between the south band and channel B. The wider gap is
therefore about as full as the narrow one was. The fullest global-route tile
is given below for L2, L3 and trials of the L3 RTL with other gaps
(7.2 um tiles, wires over free tracks in the fuller direction). The last
column gives the gcell edges over the adjusted capacity as the global router
reports them, with the tracks in excess in parentheses.

==============================  ========  ====================  ================  ============
Layout                          Gap set   Fullest tile          At (um)           Edges over
==============================  ========  ====================  ================  ============
L2 (run 5)                      9.6 um    165%, in the gap      (666.0, 867.6)    338 (797)
Trial, L3 RTL                   9.6 um    165%, in the gap      (666.0, 738.0)    456 (1,041)
L3 (run 11)                     16.8 um   163%, in the gap      (673.2, 738.0)    706 (1,623)
L4 (run 17), memory self-test   16.8 um   168%, in the gap      (673.2, 738.0)    471 (1,366)
Trial, closed below Metal5      closed    171%, channel A       (1270.8, 1400.4)
Trial, wider gap                26.4 um   stopped in placement
==============================  ========  ====================  ================  ============

In L3 the gap spans two tiles, and each carries 31 wires over 19 free tracks.
Of the 80,504 tiles, 374 are over 100% (``build/figures/congestion/tiles.tsv``,
drawn in ``runs/congestion_run11.png``). With the gap closed below Metal5 by
routing obstructions and the macros unchanged, its nets went through channel A
instead, and 519 tiles were over 100%. The 26.4 um gap stopped in placement,
because the same setting widens the gap between the reference SRAMs, and a
spare cluster found no spot beside them (2236.3, 701.2 um). Detailed routing
ended with 0 violations in L3 and in every trial that finished. Of the gaps
that could be placed, 16.8 um gives the lowest fullest tile, and it is kept.

L4 adds the memory self-test of release 1.2 (*SFN Echo Analyzer: Block
Specification*, section 6.1). Its capture and reference paths reuse the
existing write buses, so it adds no wire to the gap. The profile banks take
the address, three controls and eight data lines along channels A and B and
return one fail line each. The fullest tile stays in the gap at 168%, two
tiles of channel A's west end read 140% and 137% (near (666, 1544) and
(673, 1393) um), and 211 tiles are over 100% against 374 in L3
(``runs/congestion_run17.png``). Detailed routing ended with 0 violations.

5 Halos and Keep-outs
=====================

Rows are cut 4.8 um around every macro. The pin edge keeps a hard blockage of
12 um, so the router can reach the Metal2 pins, and a further 24 um band at a
maximum density of 50%, so the registers at the pins do not crowd them. L3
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
edge (L3, ``check_floorplan.log``). Metal1 to Metal5 carry tracks at 0.48 um
in x and 0.42 um in y, on the cells' pin grid.

8 Spare Cells
=============

Spare clusters stand on a hexagonal lattice over the core after the first
global placement, so that every cell has one within 75 um, the channels
included. A cluster holds one each of ``sg13g2_nand2_1``, ``nor2_1``,
``nor4_1``, ``inv_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``mux2_1``, and
every second cluster a ``sg13g2_sdfrbpq_1``. Inputs are tied low, and the gates
and ties are kept from optimization. The flops are not, because that would stop
the clock tree builder. The figures are given below (L3,
``2_1_global_place.log``, ``check_floorplan.log`` and ``6_final.log``).

=================================  ==================================================
Quantity                           L3
=================================  ==================================================
Clusters                           249 (193 on the lattice, 62 filled in, 6 pruned)
Cells                              2,864, of which 125 flops and 747 ties
Area                               33,690 um2 with ties
Share of the placed cell area      2.43% (gates and flops), ties 0.47% more
Farthest cell from a cluster       71.0 um
=================================  ==================================================

Spare flops within 75 um of an accum register must sit on ungated ``clk``
leaves of at most seven sinks, so a metal-only change can add a flop there
within the fanout limit of 8. The clock tree builds every leaf with at most
seven sinks, and the clock stage moves a spare flop that is still on a full
leaf to the nearest leaf with room. In L3 none had to move (``3_cts.log``).
The final stage fails if a spare cell has moved or changed since global
placement.

Until release 1.3 every spare flop hung on a free-running leaf, so the
free-running tree reached every second cluster of the die (2.85 mW of its
5.60 mW in run 25). From release 1.4 the clock stage joins each spare flop
that is not near accum to the gated ``clk`` net of the nearest register
before the tree is built, and the tree takes it as one more register of that
gate. In run 38, 118 flops joined gated nets, their nearest register 64.5 um
away on average and 528.6 um at most, and 7 stayed on free-running leaves. A
metal-only change uses a spare flop in one of two ways, both on metal alone:
in the domain of the gate that already clocks it, or, for a register that
must load in every cycle or belongs to another gate, by moving its clock pin
to the nearest leaf of the wanted domain that keeps the fanout limit. Every
leaf is built with at most seven sinks, so each has a free place. Revision B
takes its flag from the flops near accum, which are already on free-running
leaves, and moves the clock pin only when none is left. On run 38 it took
``spare_82_flop``, which stayed on its leaf of four sinks, 17.0 um from the
leaf's driver (run 39).

9 Scan
======

The 8,725 flip-flops are swapped to ``sg13g2_sdfrbpq_1`` at the floorplan and
stitched by location after the first global placement (L4,
``2_1_global_place.log`` and ``check_floorplan.log``). The chains are listed
below.

=========  ============  ===========  ==================================================
Chains     Clock         Flops        Last flop
=========  ============  ===========  ==================================================
0 to 6     ``clk``       1,233 or     a flop that the reset clears, never a
                         1,234        synchronizer's first stage
7          ``ring_clk``  91           ``u_ring_node.ring_out_data[9]``
=========  ============  ===========  ==================================================

Six synchronizer first stages were found and kept off the chain ends, among
them the first stages of both reset synchronizers without a clear.
``scan_en`` is driven through a buffer tree, and the port drives 3 pins
(``2_place.log``).

10 Utilization
==============

Repair, the clock tree and hold buffers add cells after the floorplan. The
utilization of cells and macros over the core at each stage is given below
(the design area in the stage logs over the core area of 4,140,969 um2).
The memory self-test of L4 adds 0.3 points at the floorplan, within the
52.4% that release 1.2 allows. Release 1.3 keeps that limit. At 7.40 ns the
default synthesis effort took the floorplan to 52.7% (run 23), so synthesis
runs at its highest effort, which gives 52.3% (2,163,979 um2 of cells and
macros, run 25).

==================  ============  ============  ==============
Stage               L3 (run 11)   L4 (run 17)   1.3 (run 25)
==================  ============  ============  ==============
Floorplan           51.9%         52.2%         52.3%
Placement           54.2%         54.5%         54.5%
Clock tree          55.4%         55.6%         55.8%
Routing and final   55.6%         55.7%         55.9%
==================  ============  ============  ==============

The repair on the routed wires mends setup as well as slew and hold. At
7.40 ns the flow's routed timing of run 24 read +0.063 ns where the sign-off
read -0.307 ns, and release 1.3's repair aimed at +0.4 ns to cover a
difference whose cause was not known (run 25: flow +0.425 ns, sign-off
+0.129 ns).

Run 35 compared the two timers on run 25's routed database, path by path,
over the sign-off's 100 worst setup endpoints at the slow corner
(``make timing_correlation``). With the sign-off's own parasitics, the flow's
timer reads the same slacks within 1 ps but for one SRAM read path (11 ps),
so the whole difference lies in the parasitics. The table below gives the
mean of each term's part in the slack, flow minus sign-off, for the flow as
it was and after each mend.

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
Worst slack, flow           +0.425      +0.390      +0.046      +0.096
Worst slack, difference     +0.296      +0.261      -0.083      -0.032
Largest endpoint            +0.326      +0.280      -0.147      -0.090
==========================  ==========  ==========  ==========  ==========

Three terms made the difference. The platform's wire settings give every cut
layer a tenth of the resistance of the kit's technology LEF (2 against
20 ohm), which the sign-off's extraction takes, so the flow read the clock
tree's wires, which climb to Metal3 to Metal5 through stacked cuts, 0.10 to
0.12 ns too fast on each side, and the part not common to launch and capture
passed into the slack. The sign-off reads the slow corner at 1.12 times the
nominal capacitance, the flow at nominal, so the flow's data cells were
fast. With both mended, the flow's own extraction engine still read 3.0%
more capacitance on short nets than the sign-off's, so its data cells were
0.078 ns slow on average. An older engine of the same tool reads within 0.3%
of the sign-off's capacitance, and with it every term is within 0.05 ns on
average: the worst slack reads 0.032 ns below the sign-off and no endpoint
more than 0.090 ns from it. Extraction options that the sign-off's tool
takes by default (50 ohm segments, 0.1 fF coupling threshold) changed
nothing. The routed stages now extract that way (``flow/settings.tcl``,
section Extraction), and the repair aims at +0.25 ns, the release's setup
margin, with no offset.

On run 38, the layout of release 1.4, the flow read +0.431 ns and the
sign-off +0.431 ns. Hold at the fast corner read +0.116 ns in the flow and
+0.079 ns at sign-off, since the flow reads both corners on the slow
corner's capacitance.

11 Clock Trees
==============

The ``clk`` tree starts at the port in the centre of the south edge and is
built with at most seven sinks on a leaf and a skew bound of 0.3 ns. The SRAM
clock pins are given a latency of -0.5 ns before the tree is built, so that
the tree clocks them ahead of the registers. Each of the 25 clock gates is
placed at the centre of the registers it clocks, and the tree below it is
built from there (*SFN Echo Analyzer: Block Specification*, section 9.2).
The ``ring_clk`` tree has no gate and no SRAM. The figures below were
measured by ``make clock_report`` on the final database of L3 (run 11) with
the sign-off's parasitics, one corner a session
(``build/figures/clock_slow.rpt`` and ``clock_fast.rpt``). Each arrival is
taken from the clock port to the rising edge at the pin, midway between early
and late, and times are in ns. The tree is drawn with its gates in
``runs/clock_tree_run11.png``.

=================================  ================  ================  ================
Figure                             clk, slow         clk, fast         ring_clk, slow
=================================  ================  ================  ================
Flip-flops (ungated)               8,706 (268)       8,706 (268)       91 (91)
Insertion, min / max / mean        1.625 / 1.797 /   0.706 / 0.799 /   0.859 / 0.866 /
                                   1.698             0.747             0.862
Skew of all flip-flops             0.172             0.093             0.007
Skew of the ungated flip-flops     0.167             0.077             0.007
Largest skew within a gate group   0.057 (u_regs)    0.031 (u_cg_mer)  none
SRAM insertion, min / max / mean   1.150 / 1.298 /   0.512 / 0.593 /   none
                                   1.222             0.556
SRAM advance, min / max / mean     0.401 / 0.548 /   0.155 / 0.235 /   none
                                   0.476             0.191
Clock gates, tree buffers          25, 1,689         25, 1,689         0, 21
Largest leaf fanout                7                 7                 7
Worst gate enable slack            setup +1.712      hold +0.379       none
=================================  ================  ================  ================

The ``clk`` count holds the design's 8,581 flip-flops of that domain and the
125 spare flip-flops, which hang on free-running leaves. The advance is taken
from the mean arrival of all flip-flops, and reaches its 0.5 ns only at the
slow corner, because it scales with the cell delays of the tree. Against the
registers of its own wrapper, which sit behind the wrapper's gate, an SRAM is
clocked only 0.09 to 0.17 ns early at the fast corner, which is why the SRAM
data inputs carry the worst hold slack of the block (+0.074 ns in run 11,
reference SRAM 0). The worst gate enable paths are the capture SRAM 2 gate's
request from ``u_capture.in_valid`` (setup) and reference SRAM 1's own
``rvalid`` (hold).

Release 1.3 keeps the -0.5 ns latency of the SRAM clock pins at 7.40 ns.
Its tree was measured the same way on the final database of run 26, which
equals run 25's, with run 26's sign-off parasitics. The table below gives
the figures, and ``runs/clock_tree_run25.png`` draws the tree.

===================================  =====================  =====================  =====================
Figure                               clk, slow              clk, fast              ring_clk, slow
===================================  =====================  =====================  =====================
Flip-flops (ungated)                 8,759 (268)            8,759 (268)            91 (91)
Insertion, min / max / mean          2.312 / 2.540 / 2.378  1.005 / 1.122 / 1.057  0.727 / 0.739 / 0.732
Skew of all flip-flops               0.228                  0.117                  0.012
Skew of the ungated flip-flops       0.153                  0.116                  0.012
Largest skew within a gate group     0.072 (u_cg_lanes)     0.036 (u_cg_mer)       none
SRAM insertion, min / max / mean     1.791 / 1.979 / 1.877  0.791 / 0.939 / 0.836  none
SRAM advance, min / max / mean       0.399 / 0.587 / 0.501  0.117 / 0.266 / 0.221  none
Test clock pins from A_CLK, largest  0.046                  0.016                  none
Clock gates, tree buffers            26, 2,036              26, 2,036              0, 19
Largest leaf fanout                  7                      7                      7
Worst gate enable slack              setup +1.133           hold +0.439            none
===================================  =====================  =====================  =====================

Against release 1.2 (run 17: mean insertion 2.124 ns, skew 0.176 ns and
1,853 tree buffers at the slow corner), the tree is 0.25 ns longer, with
183 more buffers. The advance stays at 0.50 ns at the slow corner and
0.22 ns at the fast corner. Both sides of it keep slack at 7.40 ns. The
SRAM read paths, which gain from it, have at least +0.348 ns (profile bank
0's ``A_DOUT[11]`` into its read register), and the SRAM data inputs, which
lose it, carry the block's worst hold slack (+0.086 ns, reference SRAM 0's
``A_DIN[12]``), 0.036 ns above the +0.05 ns that the release keeps. The
advance was therefore left as it was. The test clock pins of the profile
banks stay within 0.046 ns of ``A_CLK``, inside the clock report's bound of
0.05 ns.
