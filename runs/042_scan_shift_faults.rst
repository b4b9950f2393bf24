=======================================================================
 Runs 42 and 43: Scan Shift Assertions, Shift Budgets, Floorplan Limit
=======================================================================

.. ---------------------------------------------------------------------------
.. 042_scan_shift_faults.rst
.. Three faults of 7abbd3a mended, both revisions signed off again
.. ---------------------------------------------------------------------------

1 Accumulate clock assertions in scan shift
===========================================

Scan shift sets ``test_mode`` and ``scan_en``, and ``scan_en`` opens every
clock gate. The two assertions of the accumulate clock's gating plan sat in
``rtl/accum.v``, clocked by the gated clock, and compared with ``$past``
values of the last gated edge, which was in reset or at ``accum_done``. With
the gate open, the first shift edge broke the implication. They were the only
assertions on a gated clock: those of ``frame_ctrl`` are clocked by the
free-running ``clk`` and hold in shift.

The testbench's resets run now shifts twice for 64 cycles with both clocks at
40 ns and random ``scan_in``: once in its test mode step right after a reset,
and once after the period of its ring-reset-in-traffic step. Each shift is
followed by both resets and the register check. On the RTL of 7abbd3a with
the new testbench both assertions fire:

.. code-block:: text

   simulator, +test=resets +seed=3, exit 1
   ERROR: .../accum.v:340: accumulate clock ran after the core reset before corr_start   (634,990.4 ns)
   ERROR: .../accum.v:342: accumulate clock ran after accum_done before corr_start        (14,201,707.9 ns)

   signoff run --only bench, same RTL
   FAIL  bench        15 of 16 items passed, 316 s
         fail run/test=resets,seed=3,period_ns=7.40: %Error: accum.v:340: Assertion failed in
         sfn_echo_tb.dut.u_accum: accumulate clock ran after the core reset before corr_start

With the first shift left out, the second shift alone fails on the check
after ``accum_done``. The unchanged testbench passes the same RTL. The
assertions now stand beside ``u_cg_accum`` in ``rtl/sfn_echo.v``, where
``scan_en`` is seen, with ``disable iff (scan_en)``. The resets run then
passes with seeds 1 and 3 in the simulator, and the sign-off's bench passes
16 of 16. On the routed netlists the chains really shift, so the monitors
rest from the shift until 20 ns into the reset. The resets run passes on
both routed netlists at 8.51 ns (``make bench_851_reva``, ``make
bench_851_revb``), and ``make mutant_tests`` still catches all six patches.

Synthesis of the mended RTL gives the netlist of run 38 byte for byte
(sha256 ``bc7bd378...``), and the routed netlist is proved equal to the
mended RTL (``make eq-routed``, 29,572 points, both links EQUIVALENT).

2 Shift mode budgets
====================

The tester changes inputs at 0 ns, strobes at 10 ns and clocks at 20 ns of
each 40 ns cycle. A scan input therefore settles 20 ns after the launching
edge and leaves 20 ns to the capture edge, while the SDC and the sign-off
configurations gave ``scan_in`` an input delay of 10 ns. Both now give 20 ns.
The output budget of 10 ns already matched the strobe. The shift-mode
crossing bounds said that they keep functional mode's bound but set 8.0 ns,
where functional mode sets 7.0 ns since release 1.3. They now set 7.0 ns, and
cover the same 597 (``ring_clk`` to ``clk``) and 18 (``clk`` to ``ring_clk``)
endpoints as before (``make exceptions``, ``runs/exceptions_run42.txt``).

Shift mode was timed again by the whole sign-off of run 42 (slow corner,
40 ns, 250 ps uncertainty, 5% OCV).

==============================  ===========================  ===========================
Shift mode, slow corner         Run 40 (8.0 ns, 10 ns)       Run 42 (7.0 ns, 20 ns)
==============================  ===========================  ===========================
Worst setup                     +2.322 ns                    +1.322 ns
Worst path                      report not kept              ``u_ring_node.held_addr[2]``
                                                             to ``u_mbist.data[4]``,
                                                             bounded to 7.0 ns
Worst ``scan_in`` path          not read                     +18.498 ns (``scan_in[6]``)
Worst hold (fast corner)        +0.079 ns                    +0.079 ns
==============================  ===========================  ===========================

The worst slack falls by exactly the 1.0 ns taken from the crossing bound,
which points to the same crossing path in run 40. The worst
``scan_in`` path runs through its port buffer to a scan input in
``u_mer`` and arrives at 22.866 ns against 41.364 ns.

3 Starting utilization
======================

The floorplan only printed the starting utilization, and the CI floorplan
check judges the placed database within 50% to 60%. The floorplan now stops
above ``::floorplan(utilization_max)``, 0.524. ``make
floorplan_limit_case``, part of the CI floorplan check, adds 600
``sg13g2_buf_16`` (27,216 um2) to the synthesized netlist:

.. code-block:: text

   starting utilization 52.9 % (2191983 um2 of cells and macros over 4140969 um2 of core)
   ERROR: starting utilization 52.93 % exceeds the limit of 52.4 %
   floorplan_limit_case: the floorplan stopped as it must

With the floorplan script of 7abbd3a the same case ran through the stage,
and the target printed ``FAIL: the floorplan took a netlist above the
utilization limit``. The real netlist starts at 52.3% (2,164,767 um2). With
the check in place, the layout was built again from synthesis (run 42,
``make final THREADS=8``) and its DEF is run 38's byte for byte (sha256
``ceb3b76e...``).

4 Sign-off of both revisions
============================

Run 42 is revision A on that database, run 43 revision B, the ECO of
``eco/`` applied again on it. Both ran the whole sign-off with
``--record`` from the working checkout.

Both gave SIGNOFF PASS: revision A with 31 checks in 2,251 s plus 578 s
of faults, revision B with 32 checks in 2,454 s plus 502 s. Revision A ran
beside revision B's pattern run and a CI run, revision B beside two runs of
the kit's extra DRC rules. Revision B's
ECO gave the spare map of run 41 line for line. The excerpts are in
``runs/signoff_excerpt_run42_43.txt``.

===============================  ==============  ==============  ==============
Figure                           Run 40 (A)      Run 42 (A)      Run 43 (B)
===============================  ==============  ==============  ==============
Setup, func, slow                +0.431 ns       +0.431 ns       +0.431 ns
Hold, func, fast                 +0.079 ns       +0.079 ns       +0.079 ns
Setup, shift, slow               +2.322 ns       +1.322 ns       +1.322 ns
Hold, shift, fast                +0.079 ns       +0.079 ns       +0.079 ns
Workload power                   22.83 mW        22.83 mW        22.83 mW
Frame                            71,682 cycles   71,682 cycles   71,682 cycles
Sum of max-delay bounds          35 ns           27 ns           27 ns
===============================  ==============  ==============  ==============

Only the bounds' sum moves in ``runs/signoff.csv`` for revision A. Revision
B's rows were still those of release 1.3 and are now those of run 43.
Before the sign-off of revision B, its stuck-at patterns were made again on
its routed netlist (98.26% of the collapsed faults, 97.63% uncollapsed, as in
run 41), and the resets, ring and ring_reset runs passed at 8.51 ns on its
RTL and routed netlist.

5 Revision B's self-test drop, transition patterns and extra DRC (run 44)
=========================================================================

Run 44 ran the checks of release 1.4 that were still missing, on the
databases of runs 42 and 43. The self-test's drop (``make selftest_ir_revb``, the
sign-off's power and drop checks on the testbench's selftest run) and the
current density equal revision A's of run 40:

.. code-block:: text

   pass total: 80.75 mW on the run +test=selftest +seed=12 +period_ns=7.40 +revision=B
   pass drop/VDD: 0.10283 % (at most 3), 1.23 mV
   pass drop/VSS: 0.091 % (at most 3), 1.09 mV
   CURRENT DENSITY PASS: 876644 segments, worst ratio 0.7846

Revision B's transition-delay patterns (``make transition_atpg``,
``transition_sim`` and ``transition_check`` with ``NETLIST`` and ``OUT`` set
to revision B's) reach 68.01% test coverage of the collapsed transition
faults (70.89% uncollapsed) with 4,143 patterns and 204.990 ms at the
tester's clocks. 22,770 faults are left undecided at 2,000 conflicts. Every
pattern passes the zero-delay simulation of the routed netlist through the
real chains (32,872,562 bits compared, none mismatched), and 200 of 200
planted delay faults are caught.

The kit's extra DRC rules ran on both GDS files of runs 42 and 43, copied
with their DEF and synthesized netlist to folders of their own, through
``signoff/sfn_echo_drc.toml`` alone with ``-j 3`` and their own output
folders, side by side from 00:52 UTC. Both ended with the drc check passed
and no marker in any of the nine groups: revision A after 7,332 s
(2 h 2 min) and revision B after 7,276 s (2 h 1 min). Density was not
checked, and the SRAM macros are black boxes to the deck.

===========  =====================================================================
Revision     Date-free sha256 of 6_final.gds (``scripts/gds_digest.py``)
===========  =====================================================================
A (run 42)   a2342680307749411383c8c13ae9807ab6f21cec8431e98eb8c4ee359eebbaa0
B (run 43)   a47bcfc5d91fbc204c51bc288ce67fcc8307241d1566c75bfce396d4f0095852
===========  =====================================================================

6 Not run
=========

The clean-checkout release run (``make signoff``) was not made, so these
runs do not make a release.
