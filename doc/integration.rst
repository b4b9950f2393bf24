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

Two revisions exist. Revision B is a metal-only change of revision A on its
spare cells, so both have the same outline, pins, cells and placement, and
either can be placed by the chip. Release 1.3, the 135 MHz grade, keeps the
outline, pins and pin order of release 1.2. Its revision A is a new
base-layer set, and its revision B is the same spare-cell change applied
again on it, so it is a metal-only change of release 1.3's revision A, not
of release 1.2's.

2 Hand-off views
================

``make handoff`` builds the views of each revision from its final database
and GDS, revision A into ``build/handoff/reva`` and revision B into
``build/handoff/revb``. The abstract and the slow and fast timing views are
also committed under ``views/reva`` and ``views/revb``. Each of these files
starts with a comment line that names its revision, and sign-off checks that
it equals a fresh build. The committed views of release 1.3 are built from
revision A's layout at 7.40 ns (run 25) and from its revision B.

2.1 Layout
----------

The GDS holds the whole layout of the block, with its cells and macros, and
no metal fill (section 7.6). Its files are listed below.

======  ===================================  ===================================
View    Revision A                           Revision B
======  ===================================  ===================================
GDS     ``build/handoff/reva/sfn_echo.gds``  ``build/handoff/revb/sfn_echo.gds``
======  ===================================  ===================================

2.2 Abstract
------------

The abstract has every signal pin on the layer and at the place that the pin
order gives, and the supply pins ``VDD`` (power) and ``VSS`` (ground) as the
TopMetal1 stripes of section 5. Metal1 to Metal5 are obstructed over the
whole block. TopMetal1 holds only the supply stripes and is not obstructed, so
the chip may route TopMetal1 in the gaps between them. The abstract of
revision B equals that of revision A except for its first line. The files are
listed below.

Each signal pin carries its antenna values: gate area on the 61 inputs,
diffusion area on the 91 outputs, and the partial metal and cut areas inside
the block, so the chip's router can judge the nets that it joins to the
pins. Inside the block, both GDS files of release 1.3 pass the kit's antenna
rules also when no diode and no driver that only a higher metal joins is
given credit (``make antenna_strict``, run 33).

=========  ===================================  ===================================
View       Revision A                           Revision B
=========  ===================================  ===================================
Built      ``build/handoff/reva/sfn_echo.lef``  ``build/handoff/revb/sfn_echo.lef``
Committed  ``views/reva/sfn_echo.lef``          ``views/revb/sfn_echo.lef``
=========  ===================================  ===================================

2.3 Timing views
----------------

Each Liberty view describes the block as one cell at one corner, with the
arcs below. The arcs count from the clock ports and include the block's own
clock tree, whose latency the clock pins give as their clock tree paths. The
port budgets of section 4 count from the mean of that latency.

================================  ==========================================
Pins                              Arcs
================================  ==========================================
``clk``, ``ring_clk``             minimum and maximum clock tree path,
                                  minimum pulse width, minimum period
Inputs with a budget              setup and hold against their clock
Outputs                           clock-to-output from their clock
``rst_n``, ``ring_rst_n``         setup of the rising edge against both
                                  clocks, no hold
``scan_en``, ``test_mode``        none, since both are held low in
                                  functional operation
================================  ==========================================

Every pin has its capacitance. The views are timed with the functional
constraints without their driving cells, so no driver delay is counted into
the arcs. Each corner is written by a session of its own, because with
several corners loaded a fast view can take the slow corner's clock-to-output.
The corners and files are listed below.

======  ===============  ===========================================  ===========================================
Corner  Cells            Revision A                                   Revision B
======  ===============  ===========================================  ===========================================
slow    1.08 V, 125 C    ``build/handoff/reva/sfn_echo_slow.lib``     ``build/handoff/revb/sfn_echo_slow.lib``
                         ``views/reva/sfn_echo_slow.lib``             ``views/revb/sfn_echo_slow.lib``
typ     1.20 V, 25 C     ``build/handoff/reva/sfn_echo_typ.lib``      ``build/handoff/revb/sfn_echo_typ.lib``
fast    1.32 V, -40 C    ``build/handoff/reva/sfn_echo_fast.lib``     ``build/handoff/revb/sfn_echo_fast.lib``
                         ``views/reva/sfn_echo_fast.lib``             ``views/revb/sfn_echo_fast.lib``
======  ===============  ===========================================  ===========================================

The SRAM macros are timed with their own views of the same corner, at -55 C
for the fast one.

2.4 Netlists
------------

Two routed netlists are written for each revision. The physical netlist holds
every instance with its supply connections, for LVS. The logical netlist
leaves out the filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``), which are
the only physical cells of the block, since it has no tap or decap cells. The
spare cells, their ties and the antenna diodes stay in it, because they are
connected to nets of the design. The files are listed below.

========  ============================================  ============================================
Netlist   Revision A                                    Revision B
========  ============================================  ============================================
Logical   ``build/handoff/reva/sfn_echo.v``             ``build/handoff/revb/sfn_echo.v``
Physical  ``build/handoff/reva/sfn_echo_physical.v``    ``build/handoff/revb/sfn_echo_physical.v``
========  ============================================  ============================================

2.5 Parasitics
--------------

The parasitics of each corner are extracted from the final layout with the
kit's nominal rules. The capacitance of each corner is set by the SPEF unit,
as 1.12 times the nominal value at the slow corner, 1.00 at the typical and
0.88 at the fast. Resistance is nominal at every corner. The files are listed
below.

======  ============================================  ============================================
Corner  Revision A                                    Revision B
======  ============================================  ============================================
slow    ``build/handoff/reva/sfn_echo_slow.spef``     ``build/handoff/revb/sfn_echo_slow.spef``
typ     ``build/handoff/reva/sfn_echo_typ.spef``      ``build/handoff/revb/sfn_echo_typ.spef``
fast    ``build/handoff/reva/sfn_echo_fast.spef``     ``build/handoff/revb/sfn_echo_fast.spef``
======  ============================================  ============================================

2.6 Constraints and pin order
-----------------------------

The chip reads the block's constraints of the functional and scan shift
modes. The pin list is written from the abstract and gives each signal pin's
edge, direction, layer and centre in block coordinates, in the order of
*SFN Echo Analyzer: Pin Order*. The files are listed below.

=========  ==========================================  ==========================================
View       Revision A                                  Revision B
=========  ==========================================  ==========================================
func SDC   ``build/handoff/reva/func.sdc``             ``build/handoff/revb/func.sdc``
shift SDC  ``build/handoff/reva/shift.sdc``            ``build/handoff/revb/shift.sdc``
Pin list   ``build/handoff/reva/sfn_echo_pins.txt``    ``build/handoff/revb/sfn_echo_pins.txt``
=========  ==========================================  ==========================================

2.7 Spare map
-------------

Revision B lists the spare cells that it consumed, with their cluster, the
change that uses them and their function, in the file below.

=========  ========================================
View       Revision B
=========  ========================================
Spare map  ``build/handoff/revb/spares_used.tsv``
=========  ========================================

3 Clocks and resets
===================

``clk`` (135.1 MHz, 7.40 ns) enters at the centre of the south edge and
``ring_clk`` (20 MHz, 50 ns) on the west edge. The two are asynchronous. The
chip must deliver ``clk`` with a period of at least 7.40 ns, and a block that
meets 7.40 ns also meets 117.5 MHz (8.51 ns). The block is timed with an
uncertainty of 250 ps for setup and 50 ps for hold and with derates of 5%,
as in release 1.2. Both resets are asynchronous and active low, and must be
held low for at least 8 ring cycles and 2 ``clk`` cycles with both clocks
running (*SFN Echo Analyzer: Block Specification*, section 7.3). Either
may be asserted at any time, also during a ring access: each half of the
ring handshake is cleared by a reset that a synchronizer brings into its own
clock domain for assertion and release, so an access in flight is performed
once or not at all, and is reported done only if it was performed.

4 Port timing
=============

The port budgets are counted from the mean clock arrival at the port
registers. They are the same in ns as in release 1.2 and now stand against
the 7.40 ns period of ``clk``. The table below gives them for functional
operation.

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
x = 18.4 um and VDD from x = 56.2 um (block coordinates), which gives 33
stripes of each net.

Sign-off feeds the block where a chip strap on TopMetal2 crosses a stripe of
its own net, and the static drop limit of 3% per rail applies from there. Each
net has 11 straps over the block, so it is fed at 33 x 11 = 363 points. The
straps run east to west as the table below gives.

=========  ===========  ==========  ===============================
Net        Strap width  Pitch       Strap centres (block y)
=========  ===========  ==========  ===============================
``VDD``    10 um        150 um      37.5 um + k x 150 um
``VSS``    10 um        150 um      112.5 um + k x 150 um
=========  ===========  ==========  ===============================

The drop in the chip's grid above TopMetal1 adds to the block's, so the 3%
per rail is shared between them, as the table below gives it. The block's
share is measured from these feed points to the cells, on the workload, and
is a goal of the sign-off. The chip's share runs from its supply to the
block's TopMetal1 pins.

=================================  ===========  ===========================
Part of the drop                   Share        Measured
=================================  ===========  ===========================
Block, TopMetal1 pins to cells     0.5%         0.058% VDD, 0.051% VSS (run 11)
Chip grid, supply to TopMetal1     2.5%         the chip's to check
Total per rail                     3%
=================================  ===========  ===========================

The workload's power at 7.40 ns, at the typical corner, is given below for
the chip's supply budget. Release 1.4 draws less because the SRAM macros and
most spare flip-flops left the free-running clock tree (*SFN Echo Analyzer:
Block Specification*, section 9.2).

=====================  ====================  ====================
Part                   Release 1.3           Release 1.4 (run 38)
=====================  ====================  ====================
Flip-flops             13.97 mW              13.27 mW
Clock tree buffers     9.89 mW               6.17 mW
Clock gates            0.07 mW               0.07 mW
SRAMs                  0.32 mW               0.11 mW
Logic                  3.44 mW               3.21 mW
Total                  27.68 mW              22.83 mW
=====================  ====================  ====================

6 Ring
======

The block is node 5 of the register ring. It adds two ring cycles of latency
to every word that passes, and it holds at most one packet of its own.

7 Chip duties
=============

7.1 Supply straps
-----------------

The chip must place its TopMetal2 straps over the block where section 5 gives
them, since the block's drop analysis assumed them there. Each strap is joined
by a TopVia2 array to every TopMetal1 stripe of its own net that it crosses.
A chip grid with a wider strap pitch than 150 um, or with straps elsewhere,
must be checked again by moving the feed points in ``signoff/sfn_echo.toml``
with ``scripts/power_sources.py --pitch``.

7.2 Resets
----------

The chip drives ``rst_n`` and ``ring_rst_n`` as section 3 requires. Neither
reset has to wait for the ring to be idle, and the two need no order between
them.

7.3 Test pins and scan ports
----------------------------

The block has eight scan chains of sg13g2_sdfrbpq_1 flip-flops. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``ring_clk``. Each chain runs from
``scan_in[n]`` through a buffer to its first flip-flop, and from its last
flip-flop through a buffer to ``scan_out[n]``. Every chain ends on a flip-flop
that its reset clears, so ``scan_out`` is known after reset. The test pins
are used as the table below gives.

=================  =============================  ===========================
Port               Scan shift                     Functional operation
=================  =============================  ===========================
``test_mode``      1, resets follow their ports   0
``scan_en``        1, every clock gate open       0
``rst_n``,         held high                      as section 3
``ring_rst_n``
``clk``,           both 40 ns (25 MHz)            as section 3
``ring_clk``
``scan_in[7:0]``   chain data                     driven to a constant
``scan_out[7:0]``  chain data                     may be left open
=================  =============================  ===========================

The chain lengths differ between the revisions only in chain 4, which holds
the flag flip-flop of revision B. They are listed below, in flip-flops.

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Revision    0      1      2      3      4      5      6      7      Total
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
A           1233   1233   1234   1233   1234   1233   1234   91     8725
B           1233   1233   1234   1233   1235   1233   1234   91     8726
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The scan ports have the budgets below, counted as in section 4. Each input is
driven by a buf_4, and each output has a load of 10 fF. The shift budgets
follow the tester timing of section 7.4.

===================================  =======  ==========  ===========
Ports                                Mode     Input (ns)  Output (ns)
===================================  =======  ==========  ===========
``scan_in[6:0]``, ``scan_out[6:0]``  func     3.4         3.8
``scan_in[7]``, ``scan_out[7]``      func     25.0        25.0
all scan ports                       shift    20.0        10.0
===================================  =======  ==========  ===========

7.4 Production test
-------------------

A part is tested in two steps: the stuck-at scan patterns, then the memory
self-test over the ring. The scan patterns of each revision are written in
STIL (IEEE 1450) by ``make handoff`` to ``build/handoff/<rev>/sfn_echo.stil``
from the generator's run on that revision's routed netlist
(*SFN Echo Analyzer: Verification*, section 6), and release 1.3's patterns
are made again from its own routed netlists. Each pattern is loaded through
the eight chains at 40 ns with ``test_mode``, ``scan_en``, ``rst_n`` and
``ring_rst_n`` high and the other inputs low, and then gets one capture cycle
with ``scan_en`` low, in which exactly one of ``clk`` and ``ring_clk`` pulses.
In 15 patterns the capture instead drives ``rst_n`` or ``ring_rst_n`` low for
the cycle with both clocks held, which ``test_mode`` passes to the clears, and
no output is compared in that cycle. Inputs change at 0 ns, outputs are
strobed at 10 ns and the clock rises at 20 ns of each 40 ns cycle. A chain
test (0011 repeated) comes first. Expected values that an SRAM makes unknown
are masked.

The memory self-test then runs in functional mode at the core clock. The
tester sets ``test_mode`` and ``scan_en`` low, runs ``clk`` at 7.40 ns and
``ring_clk`` at 50 ns, holds both resets low for at least 400 ns (the
minimum of section 3 at these clocks) and releases them, and then over the
ring:

1. writes ``MBIST`` (0x0C) with bit 0 set, which is accepted because a reset
   leaves the analyzer disabled and idle,
2. waits at least 138,489 core cycles (1.025 ms at 7.40 ns),
3. reads ``MBIST``, which must read 0x0002 (``DONE`` set, ``FAIL`` clear),
   and ``MBIST_FAIL`` (0x0D), which must read 0. A set bit names the failing
   SRAM (interface, section 4).

The reference must be loaded again after the self-test. The stuck-at test
coverage counts both steps, because the faults of tie cells on SRAM pins
are found only by the self-test, so a tester that skips the self-test has
the lower figure of the scan patterns alone. In release 1.2 this was 98.15%
(revision A) and 98.16% (revision B) with both steps and 97.95% and 97.96%
with the scan patterns alone (*SFN Echo Analyzer: Verification*, section
6.1). Release 1.3 reaches 98.21% (revision A, run 26) and 98.23% (revision B,
run 27) with both steps, and 98.02% and 98.03% with the scan patterns alone.
The table below gives the time of each step at the tester's clocks.

==========================  ===============================================
Step                        Time
==========================  ===============================================
Scan, revision A            2,504 patterns at 40 ns, 123.8 ms (release
                            1.2: 2,597 patterns, 128.4 ms)
Scan, revision B            2,534 patterns at 40 ns, 125.4 ms (release
                            1.2: 2,649 patterns, 131.1 ms)
Memory self-test            138,489 core cycles, 1.025 ms at 7.40 ns, plus
                            the reset and three ring accesses (about 10 us)
==========================  ===============================================

The SRAMs draw far more current during the self-test than in the workload.
By the kit's energies at the typical corner, the eleven macros of the first
pass draw about 25 mW on average and up to about 57 mW over a 256-address
stretch, against 0.28 mW of SRAM power in the workload. Section 7.5 gives
the drop and the grid currents at that load.

Transition-delay patterns of the ``clk`` domain can be added as a third
step. They are made for each revision by ``make transition_atpg`` in
``build/transition/<rev>/sfn_echo.stil`` and are not yet part of the
hand-off. Each pattern is loaded and unloaded as the stuck-at ones, and
between them gets one 40 ns cycle with ``scan_en`` low and then two ``clk``
pulses whose rising edges are 7.40 ns apart (waveform table ``_launch_``,
``clk`` rising at 3.70 ns of each 7.40 ns cycle), with ``test_mode``,
``rst_n`` and ``ring_rst_n`` high and ``ring_clk`` low. No output is strobed.
The block has no clock source of its own, so the chip must deliver the
pulse pair at the grade's period to ``clk``. Revision A has 4,220 patterns
(208.6 ms) and revision B 4,154 (205.5 ms), with a transition fault test
coverage of 67.93% and 67.94% (*SFN Echo Analyzer: Verification*, section
6.2).

7.5 Supply load of the memory self-test
---------------------------------------

The heaviest stretch of the self-test is the first element of its first
background, in which each of the eleven SRAMs of the first pass writes in
every cycle up to address 255. Its static drop was analyzed as the
workload's is (section 5), from the same 363 feed points of each rail, with
the activity of the testbench's selftest run (seed 12) at 7.40 ns between
8,800 and 10,670 ns. The block then draws 84.2 mW, of which 65.2 mW is in
the SRAMs. ``make selftest_ir_reva`` runs this analysis on
``build/layout`` and ``make selftest_ir_revb`` on ``build/revb``, with the
testbench in the revision's mode. Each stops if the run no longer starts the
test at 8,788 ns, since the window must then be set again.

The drop of each rail is given below for release 1.3's routed revision A
(run 25), both workloads at 7.40 ns. The workload's figures are those of
the sign-off run of that layout (run 26). Release 1.3's revision B gives the
same self-test figures in every digit, the current density below included
(run 31), because its change moves no supply wire.

=======  ==================  ==================  ===========  =========
Rail     Self-test           Workload            Block share  Limit
=======  ==================  ==================  ===========  =========
``VDD``  0.107% (1.28 mV)    0.069% (0.83 mV)    0.5%         3%
``VSS``  0.110% (1.32 mV)    0.064% (0.77 mV)    0.5%         3%
=======  ==================  ==================  ===========  =========

Every supply wire and via of both rails is also held to the DC current
limit of the kit's technology LEF (``DCCURRENTDENSITY AVERAGE``), per um of
width on metal and per um2 of cut area on vias. ``scripts/current_density.py``
takes each segment's current from the sign-off's drop analysis, and its
width or cut area from the DEF and the cell and SRAM LEFs. The worst segment
of each layer is listed below with its current and the ratio of current to
limit. The worst Metal1 segments lie where a rail enters the 0.26 um supply
pin of a cell, and the worst vias are the five-cut stacks from the Metal1
rails to the Metal5 straps.

=========  ============  ==============================  ==============================
Layer      Limit         Workload                        Self-test
=========  ============  ==============================  ==============================
Metal1     1 mA/um       0.054 mA, 0.207 at              0.078 mA, 0.299 at
                         (1296.49, 1024.09) ``VSS``      (637.50, 1115.40) ``VSS``
Via1-Via4  0.4 mA/um2    0.045 mA, 0.618 at              0.069 mA, 0.954 at
                         (2172.57, 1443.96) ``VDD``      (1152.25, 1485.54) ``VSS``
Metal4     2 mA/um       0.005 mA, 0.001 at              0.139 mA, 0.025 at
                         (963.61, 921.62) ``VDD``        (1909.21, 1605.41) ``VSS``
Metal5     2 mA/um       0.002 mA, 0.0005 at             0.162 mA, 0.041 at
                         (963.40, 921.62) ``VDD``        (655.62, 1562.02) ``VDD``
TopVia1    1.4 mA/um2    0.045 mA, 0.090 at              0.187 mA, 0.378 at
                         (2173.00, 1443.96) ``VDD``      (2398.82, 1562.02) ``VDD``
TopMetal1  15 mA/um      0.165 mA, 0.005 at              0.696 mA, 0.021 at
                         (850.00, 109.62) ``VSS``        (207.40, 1534.68) ``VDD``
=========  ============  ==============================  ==============================

Metal4 carries the SRAMs' own supply pins. The self-test's worst via stack
reaches 0.954 of its limit in the heaviest stretch of the test, which is
judged here against an average limit. The self-test lasts 1.025 ms, so the
stretch is no lasting load, but the margin is small.

7.6 Metal fill
--------------

The block has filler cells in its rows but no metal fill on any layer. The
chip adds fill over the block together with the rest of the die, and the
density rules are checked after the chip's fill. The kit's density rules,
run on release 1.3's GDS of revision A with the SRAM layouts in (run 32,
``signoff/sfn_echo_density.toml``), give the block's own densities below.
Every layer but GatPoly is under its minimum over the die, and Metal2 to
Metal5 are also under 25% in some windows of 800 x 800 um. No maximum is
broken over the die or in a window, so fill alone brings the block within
the rules.

==========  ==========  ===============  ==============================
Layer       Density     Limits           Windows of 800 um under 25%
==========  ==========  ===============  ==============================
Activ       29.65%      35% to 55%       none
GatPoly     17.75%      at least 15%     none
Metal1      27.11%      35% to 60%       none
Metal2      15.36%      35% to 60%       24
Metal3      19.69%      35% to 60%       18
Metal4      18.09%      35% to 60%       16
Metal5      11.22%      35% to 60%       24
TopMetal1   5.81%       25% to 70%       no window rule
TopMetal2   0.00%       25% to 70%       no window rule
==========  ==========  ===============  ==============================
