=================================================
Run 17: Memory Self-Test, Release 1.2 Revision A
=================================================

.. ---------------------------------------------------------------------------
.. 017_memory_self_test.rst
.. Self-test RTL, new layout at the frozen outline and its recorded sign-off
.. ---------------------------------------------------------------------------

1 Cause
=======

No SRAM of release 1.1 could be tested in production: every macro's test
port was tied off and no path wrote and read a bank from outside except
through the function, so a defect in one of the 188,416 SRAM bits would ship.
This was the reason for changing the RTL after the freeze. The memory
self-test of *SFN Echo Analyzer: Block Specification*, section 6.1, was added
and reviewed before layout (*SFN Echo Analyzer: Design Review*, section 5).

2 Change
========

``u_mbist`` (53 flip-flops behind its own clock gate) runs March C- with seven
data backgrounds. The capture banks are tested one at a time through the
shared write bus and read register, the profile banks together through their
test ports with eight data lines, and the reference SRAMs through their shared
write data. Synthesis gave 953,622 um2 of cells against 941,728 um2 (+11,894
um2) and 64,620 cells, and the floorplan starts at 52.2% (at most 52.4%).

A trial layout of an earlier self-test netlist (one more write line) read
+0.627 ns after routing, with a path from ``u_cancel.held[3]`` into profile
bank 3's data register and the accumulate unit's adder close behind. A second
trial with a setup margin of 0.4 ns in the tree stage's repair read +0.453
ns, worse, and the margin was dropped. The difference came from synthesis,
not from the self-test: the accumulate paths start 0.8 ns worse before repair
in those netlists. The final netlist read +0.925 ns after routing.

The profile banks' ``A_BIST_CLK`` pins are on ``clk`` and get the same
-0.5 ns pin latency as ``A_CLK`` in the tree (``flow/clock.tcl``). The clock
report measures both pins of each bank and fails above 0.05 ns: the largest
difference is 0.002 ns at the slow corner and 0.000 ns at the fast one. With
the window set to 0.001 ns the report failed on ``u_profile_mem.u_ram1``.

3 Result
========

The sign-off with ``--record`` at commit 2200c0c ran every check but drc and
lvs, which waited for the extra DRC runs to free memory (section 4). All 28
checks run passed (excerpt in ``signoff_excerpt.txt``). The table below gives
the main figures against run 11.

==============================  ==============  ==============
Figure                          Run 11          Run 17
==============================  ==============  ==============
Setup, slow, func               +1.111 ns       +0.847 ns
Hold, fast, func                +0.074 ns       +0.092 ns
Setup and hold, shift           +2.177, +0.074  +1.766, +0.092
Power, workload                 23.51 mW        22.89 mW
Static drop, VDD / VSS          0.058 / 0.051%  0.048 / 0.052%
Synthesized cells               63,602          64,620
Cell area                       1,218,077 um2   1,223,030 um2
Coverage, lines / branches      99.7 / 99.0%    99.7 / 99.0%
Mutants, all / control          27/30, 18/20    27/30, 19/20
Excepted endpoints              4,848           5,172
Fullest global-route tile       163%            168%, same tile
==============================  ==============  ==============

The worst setup path runs from ``u_profile_mem.u_ram0.rdata[9]`` into
``u_cancel.u_search.bank_mag[0][23]``, the search's magnitude, and the worst
hold path is the data input of reference SRAM 0 as in run 11. The self-test's
own worst paths at the slow corner, read with the sign-off's parasitics, are
given below.

::

    u_mbist.fail[9]  D   (profile bank 3 compare)      slack  +1.040 ns
    u_profile_mem.u_ram7.u_macro/A_BIST_REN            slack  +3.205 ns
    u_profile_mem.u_ram6.u_macro/A_BIST_DIN[0] hold    slack  +0.803 ns (slow)

The routed netlist is proved equal to the RTL with 29,572 compare points and
none left to simulation (``make eq-routed``). The scan shift through all eight
chains, the reset X check and the reset reach query pass. The workload power
falls by 0.6 mW, mostly in the clock tree (7.58 against 8.12 mW,
``power_release_1_2.txt``), and ``u_mbist`` draws nothing in the workload.

Two mutants of the self-test's logic came up in the draw. One survived:
``~test_write`` stuck at 1 in a profile wrapper's ``A_BIST_REN``, which makes
the bank also read during the test's writes, whose read data nothing uses.
The surviving mutants of run 11 are answered in *SFN Echo Analyzer:
Verification*, section 5. The sign-off reads the RTL without assertions, so
the gating mutants and the decoupling clip still count there.

4 DRC and LVS
=============

The drc and lvs checks ran on their own on the same GDS, DEF and netlist
after the main run, while the kit's extra DRC rules ran on both GDS files
(run 20) and held about 20 GB. Both passed: ``PASS drc 3 of 3 items`` with no
marker, and ``PASS lvs 11 of 11 items``. That run's record item failed only
because ``--record`` was given to checks that give no figure. The whole
sign-off of revision A in one run, as ``make signoff`` makes it, was not
repeated.
