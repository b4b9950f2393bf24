==========================================================
Runs 23 to 25: The 7.40 ns Grade, Release 1.3 Revision A
==========================================================

.. ---------------------------------------------------------------------------
.. 023_grade_7_40.rst
.. Failing path families at 7.40 ns and the layouts that closed them
.. ---------------------------------------------------------------------------

1 Cause
=======

Release 1.3 runs ``clk`` at 7.40 ns (135.1 MHz) with the same uncertainty,
derates, port budgets and outline. Release 1.2's routed layout, timed at
7.40 ns with its own sign-off parasitics by ``scripts/path_report.tcl``,
fails 187 of 20,842 endpoints at the slow corner, the worst by -0.264 ns.
The histogram by unit and the families below +0.19 ns are in
``path_report_release_1_2_at_7_40.txt``. Logic depth is the cause in every
family: 29 to 41 cells, 6.5 to 7.0 ns of cell delay, under 0.15 ns of wire
delay, and a skew near -0.2 ns. The skew column of the report is the
capture pin's early arrival less the launch pin's late arrival, derates in
and without the common-path credit, so it is wider than the tree's skew.

2 Runs
======

Run 23 laid out release 1.2's RTL again at 7.40 ns, from synthesis, with
scan, clock gates, derates and uncertainty in. Synthesis and repair at the
new period removed the families: after the clock tree no path had less than
+0.19 ns (worst +0.499 ns by placement estimate), and the sign-off's slack
check read +0.033 ns after routing. No RTL change was made. Synthesis at its
default effort spent 18,000 um2 more than at 8.51 ns, so the floorplan
started at 52.7%, over the 52.4% allowed.

Run 24 synthesized at the highest effort: 64,116 cells and a start at 52.3%.
The flow's routed timing read +0.063 ns, but the sign-off read -0.307 ns. Its
worst path ends in a NAND2 that drives 163 fF into profile bank 1's
``din_q[19]`` with a 1.5 ns edge. The routed repair had priced most nets on a
quick extraction and saw less load on such long nets.

Run 25 kept run 24's netlist and tree. The routed repair now prices every
net exactly and aims at +0.4 ns, the gap seen in runs 23 and 24
(``flow/route.tcl``). The flow read +0.425 ns and the sign-off +0.129 ns,
with hold at +0.086 ns and 27.68 mW on the workload. The DEF was equal to
that of a trial with the same settings.

The table below gives the three runs beside release 1.2 (run 17) at 8.51 ns.
Setup and hold are the sign-off's, from ``--only slack`` runs.

==============================  ============  ============  ============  ============
Figure                          Run 17        Run 23        Run 24        Run 25
==============================  ============  ============  ============  ============
Period                          8.51 ns       7.40 ns       7.40 ns       7.40 ns
Synthesized cells               64,620        66,539        64,116        64,116
Starting utilization            52.2%         52.7%         52.3%         52.3%
Setup after the tree (flow)     +0.892 ns     +0.499 ns     +0.352 ns     +0.352 ns
Setup at global route (flow)    +0.730 ns     +0.058 ns     -0.335 ns     -0.335 ns
Setup after routing (flow)      +0.925 ns     +0.397 ns     +0.063 ns     +0.425 ns
Setup, sign-off                 +0.847 ns     +0.033 ns     -0.307 ns     +0.129 ns
Hold, fast corner, sign-off     +0.092 ns     +0.097 ns     +0.087 ns     +0.086 ns
Power, workload                 22.89 mW      not run       not run       27.68 mW
Cell area after routing         1,223,030     1,239,350     1,233,007     1,233,086
==============================  ============  ============  ============  ============

3 Families before and after
===========================

The worst path of each family in release 1.2's layout at 7.40 ns and in run
25, both with sign-off parasitics, follows. The families are joined by
their start and end registers with the bits merged; the endpoints are those
below +0.19 ns in release 1.2's layout.

=============================================  =========  =================  =================
Family (start to end)                          Endpoints  Release 1.2        Run 25
=============================================  =========  =================  =================
bank read register to the search's bank_mag    43         -0.264 ns, 36      +0.274 ns, 26
decoupling upper_word to subtraction operands  137        -0.190 ns, 35      +0.340 ns, 34
corr_q to the accumulate unit's x_reg, y_reg   31         -0.180 ns, 40      +0.312 ns, 31
cancellation state, held to a bank's din_q     174        -0.170 ns, 39      +0.310 ns, 29
bank read register, rvalid to a bank's din_q   40         -0.232 ns, 34      +0.178 ns, 21
cancellation count to the multiplier stages    25         -0.134 ns, 35      +0.572 ns, 32
reference read register to the MER sums        4          -0.056 ns, 35      +0.689 ns, 31
=============================================  =========  =================  =================

Each cell gives the slack and the logic depth in cells. In run 25 only seven
endpoints lie below +0.19 ns: six self-test compares from capture bank 5's
``rvalid`` into ``u_mbist.fail[4]`` (+0.128 ns, the block's worst) and one
bank write path (``path_report_run25.txt``). Run 23's report after the tree
is in ``path_report_run23_cts.txt``.

4 Not run
=========

Runs 23 and 24 had no power, drop or gate-level run. Useful skew was not
used: the tree keeps the 0.3 ns skew bound and the -0.5 ns SRAM advance of
release 1.2. The advance was not moved, because neither side of the macros
limits the block: in run 25 the read paths out of them keep +0.348 ns
(profile bank 0's ``A_DOUT[11]``) and the paths into them +1.847 ns at the
slow corner, against the block's worst of +0.128 ns.

5 Pictures
==========

The placement by unit and the congestion after global routing of run 25
are in ``placement_units_run25.png`` and ``congestion_run25.png``. The
clock tree picture was not drawn at first: ``flow/picture_clock.py`` stopped
because the tree has 18 levels and the script had 15 colours. It was drawn
once the script was mended (``clock_tree_run25.png``, runs 27 to 30).
