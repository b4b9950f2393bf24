=================================================
Runs 31 to 34: Checks on Release 1.3's Databases
=================================================

.. ---------------------------------------------------------------------------
.. 031_after_release_1_3.rst
.. Checks run on release 1.3's databases after the release
.. ---------------------------------------------------------------------------

1 Self-test drop of revision B (run 31)
=======================================

Release 1.3 gave the self-test's drop and current density of revision A
only (run 25). Run 31 repeats them on release 1.3's routed revision B, whose
DEF equals that of run 29 byte for byte, at commit f4e42c3 with ``make
selftest_ir_revb THREADS=4``. Its configuration,
``signoff/sfn_echo_revb_selftest.toml``, is revision B's sign-off
configuration with the self-test window of revision A's, and the workload
runs the testbench's selftest run in its revision B mode. The run printed
the same start of the first test (ring edge 173), so the window holds.

The figures below equal revision A's in every digit, because revision B
changes 52 signal nets and no supply wire, and the self-test does not reach
the changed logic in the window.

====================================  ====================  ====================
Figure                                Revision A (run 25)   Revision B (run 31)
====================================  ====================  ====================
Power, 8,800 to 10,670 ns             84.23 mW              84.23 mW
Of it in the SRAMs                    65.23 mW              65.23 mW
Static drop, ``VDD``                  0.107% (1.28 mV)      0.107% (1.28 mV)
Static drop, ``VSS``                  0.110% (1.32 mV)      0.110% (1.32 mV)
Worst via stack, ratio to its limit   0.954                 0.954
Segments checked                      880,673               880,673
====================================  ====================  ====================

The power check took 581 s and the drop analysis 971 s. These lines are
from ``build/selftest_ir_revb.log`` and its ``current_density.txt``::

    PASS  power        4 of 4 items passed, 581 s
    PASS  ir           2 of 2 items passed, 971 s
            pass drop/VDD: 0.10692 % (at most 3), 1.28 mV at _061501_ (1004.16, 1482.25)
            pass drop/VSS: 0.10983 % (at most 3), 1.32 mV at _110010_ (1104.22, 1485.28)
    PASS  Via1          10401  VSS  (1152.250, 1485.540)-(1152.400, 1485.540)  0.0689 mA   0.072 mA   0.9544  5 cuts
    CURRENT DENSITY PASS: 880673 segments, worst ratio 0.9544

2 Density rules on revision A (run 32)
======================================

The block carries no metal fill, and the chip fills the die before its own
density check (*SFN Echo Analyzer: Integration Notes*, section 7.6). Run 32
runs the kit's density rules on release 1.3's GDS of revision A (date-free
sum 5c913ff5...) to give the chip the block's densities, through
``signoff/sfn_echo_density.toml`` with ``--only drc -j 4`` in an output
folder of its own, at commit f4e42c3. The check took 1,363 s and failed, as
expected, on 14 rules with 90 markers, every one a minimum density. The
main rules ran beside them without a marker, and the SRAM layouts are in
the counted area. Excerpts are in ``runs/density_run32.txt``.

The table below gives each layer's density over the die as the deck printed
it, and the windows of 800 x 800 um (stepped by 400 um) under the 25%
minimum.

==========  ==========  ===============  ==============================
Layer       Density     Limits           Windows under 25%
==========  ==========  ===============  ==============================
Activ       29.65%      35% to 55%       none
GatPoly     17.75%      at least 15%     none
Metal1      27.11%      35% to 60%       none
Metal2      15.36%      35% to 60%       24
Metal3      19.69%      35% to 60%       18
Metal4      18.09%      35% to 60%       16
Metal5      11.22%      35% to 60%       24
TopMetal1   5.81%       25% to 70%       not a window rule
TopMetal2   0.00%       25% to 70%       not a window rule
==========  ==========  ===============  ==============================

No maximum is broken, either over the die or in a window (65% for Activ,
75% for the metals), so the chip's fill can bring every layer within its
limits. GatPoly needs none.

3 Antenna rules without credit (run 33)
=======================================

The kit's antenna deck counts a gate as protected when its net reaches a
diode or a driver at any layer, also one that only a higher metal joins.
``make antenna_strict`` makes a copy of the deck at run time that gives
neither credit, and runs it first on a case (an inverter with a 40 um
Metal1 plate on its input, which gave 14 markers, and the bare inverter,
which gave none) and then on a GDS. Both GDS files of release 1.3 ended
without a marker, revision A in 24 min and revision B in 23 min on two
threads, at commit c7124a5::

    antenna case: 14 markers with the plate, none without
    ANTENNA STRICT PASS: no marker on build/layout/6_final.gds
    ANTENNA STRICT PASS: no marker on build/revb/6_final.gds

4 Transition-delay patterns (run 34)
====================================

Launch-on-capture patterns of the ``clk`` domain were made for the first
time, from the routed netlists of both revisions, with ``make
transition_atpg`` at commit 07204e6 (revision A on 4 threads, revision B on
6), then simulated through the real chains and checked with 200 planted
faults each (*SFN Echo Analyzer: Verification*, section 6.2). The table
below gives the main figures.

==============================  ============  ============
Figure                          Revision A    Revision B
==============================  ============  ============
Test coverage, collapsed        67.93%        67.94%
Test coverage, uncollapsed      70.33%        70.35%
Without clock network and scan  76.07%        76.08%
Undecided at 2,000 conflicts    22,705        22,679
Patterns                        4,220         4,154
Test time                       208.6 ms      205.5 ms
Generation                      2,025 s       1,509 s
Simulation, mismatched bits     0 of 33.5 M   0 of 33.0 M
Planted faults failing          200 of 200    200 of 200
==============================  ============  ============

Each revision's output equals, file for file (``scripts/atpg/compare_runs.py``,
12 files), that of an earlier run of the same generator on 4 threads in a
checkout of its own, so revision B's gave the same bytes on 4 and 6
threads. A first run with the solver limited to 12,000 of the faults that
the random patterns left had read 62.20% on revision A with 48,484 faults
open, so every open fault is now given to the solver. With the planted
delays at 1 ns, inside the period, the check failed as it must (``make
transition_short``).

The stuck-at patterns of revision A, made again with the changed generator
on 8 threads and the release's memory self-test results, equal the
release's (run 28) in every file that ``compare_runs.py`` compares, the
report included, and the stuck-at simulation of the changed testbench
passed with the same 21,206,264 bits compared as in the release.

5 Not run
=========

The density rules were not run on revision B, whose base layers equal
revision A's and whose metal differs in 52 nets. No fill was drawn in the
block. The transition patterns are not in ``make signoff`` or the hand-off,
and no at-speed simulation with delays was run.
