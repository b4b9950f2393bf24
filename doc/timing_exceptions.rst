=======================================
SFN Echo Analyzer: Timing Exceptions
=======================================

.. ---------------------------------------------------------------------------
.. timing_exceptions.rst
.. Timing exceptions of sfn_echo and the endpoints they cover
.. ---------------------------------------------------------------------------

1 Design
========

The block has two asynchronous clocks, ``clk`` and ``ring_clk``, and is timed
in two modes, ``func`` and ``shift``. Its exceptions fall into three groups,
each present in both modes:

- case analysis on the test inputs ``scan_en`` and ``test_mode``, which
  defines the mode,
- a bound and a hold false path on the reset ports ``rst_n`` and
  ``ring_rst_n`` (7 ns in functional mode, 20 ns in shift mode),
- a bound and a hold false path in each direction of the ring crossing.

Every bound is a ``set_max_delay -ignore_clock_latency`` paired with a
``set_false_path -hold`` on the same paths. There are no multicycle paths, no
clock groups and no disabled arcs. The clocks, resets and ring crossing are
described in *SFN Echo Analyzer: Block Specification*, sections 7.1 to 7.3.

In functional mode each reset port has an input delay of 0 on its own clock
(``rst_n`` on ``clk``, ``ring_rst_n`` on ``ring_clk``). The port then starts
the paths into the other domain's ``sync_reset`` (``u_ring_bridge.u_ring_reset_core``
and ``u_ring_bridge.u_core_reset_ring``), which takes the reset as data, so
the 7 ns bound reaches them. In shift mode the reset ports have no input
delay. They are unclocked there, and no path of the two reset lines starts in
a clock.

The figures below were taken from the final routed netlist of run 17
(``6_final.v`` with sha256 ``1983d4ac7639...``) with the constraints of
release 1.2, at the slow corner. The lower bounds of release 1.3 select the
same paths, so every count stands (section 6). The figures of runs 3 and 5
are kept in section 6 only.

2 Counting
==========

2.1 What is counted
-------------------

A path exception is counted on the paths that its ``-from``, ``-through`` and
``-to`` lists select, while the false paths are held back and the bounds are
applied. A case analysis constant is counted on the paths that come back when
it is lifted: paths through its own pins, through the arcs it blocks and into
the timing checks it turns off. The figures given for each exception are
explained in the table below.

=====================  ======================================================
Figure                 Meaning
=====================  ======================================================
Filter                 endpoints of paths that the lists select, setup and
                       hold together
Own                    the same, on the side that the exception acts on only
                       (setup for a bound, hold for a ``-hold`` false path)
Launch > capture       clocks of the worst path to each endpoint, where a
                       port without an input delay is unclocked and a pin
                       without a check has no capture clock (both "none" in
                       the report)
Same clock             endpoints of paths that one clock launches and
                       captures, found by a separate query for each clock
=====================  ======================================================

2.2 Sign-off figures
--------------------

Sign-off counts each SDC line of a path exception or a ``set_case_analysis``
once. Its excepted endpoints are the filter counts of the path exceptions
added up, with nothing counted for case analysis. The sums of each mode on
run 17's netlist are given in the table below.

=======  =========  =======  =====  ========  ==============
Mode     SDC lines  Filter   Own    Distinct  Timed (setup)
=======  =========  =======  =====  ========  ==============
func     8          1,254    1,250  625       20,229
shift    8          3,918    2,574  1,956     20,225
total    16         5,172    3,824            40,454
=======  =========  =======  =====  ========  ==============

The sign-off of run 17 reports 16 exceptions, 5,172 excepted endpoints and
40,454 timed endpoints with the constraints of release 1.2, which agree
with the totals above.

The distinct count takes each endpoint once per mode, so an endpoint that a
bound and its hold false path, or two bounds, both cover is counted once. Two
bounds reach the first stages of ``u_core_reset_ring`` and
``u_ring_reset_core`` in functional mode (lines 114, 127 and 133). In shift
mode they reach the data input of ``u_ring_node.held_done`` (lines 107 and
125) and the enable of the clock gate ``u_regs.u_cg`` (lines 107 and 119).
The hold false path on the reset ports of shift mode cuts no check, so its own
count is 0.

3 Functional mode
=================

The exceptions of ``constraints/func.sdc`` are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 17 38

   * - Line
     - SDC
     - Own
     - Launch > capture
     - Reason or proof
   * - 34
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 0
     - none
     - Scan shift is off. The constant removes no timed path, because
       ``scan_en`` has no input delay and the scan data pins stay timed. It
       selects the conditional clock-to-output arcs of the flip-flops and
       holds the test enables of the clock gates.
   * - 37
     - ``set_case_analysis 0 [get_ports test_mode]``
     - 1,338
     - clk > clk 1,279, ring_clk > ring_clk 46, clk > ring_clk 18,
       ring_clk > clk 5
     - The resets pass through their synchronizers. The constant blocks the
       port inputs of the four bypass multiplexers, so the raw resets do not
       reach the clears and the clock gate enables, which are timed from the
       synchronizers instead (section 5.2).
   * - 114
     - ``set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n
       ring_rst_n}]``
     - 10
     - clk > clk 2, ring_clk > ring_clk 2, clk > ring_clk 1, ring_clk > clk
       1, clk > none 2, ring_clk > none 2
     - Both domains leave reset within a known number of cycles, and each
       reset reaches the other domain's ``sync_reset`` within one core cycle
       (specification, section 7.3). The 4 same-clock endpoints are the
       clears of ``u_core_reset`` and ``u_ring_reset`` (section 5.1). The 2
       crossing endpoints are the first stages of ``u_core_reset_ring`` and
       ``u_ring_reset_core``. The 4 without a capture clock are the port
       inputs of the bypass multiplexers, at which ``test_mode`` = 0 ends the
       path.
   * - 117
     - ``set_false_path -hold -from [get_ports {rst_n ring_rst_n}]``
     - 6 (filter 10)
     - clk > clk 2, ring_clk > ring_clk 2, clk > ring_clk 1, ring_clk > clk
       1
     - Removal at the reset synchronizers needs no check (section 5.1). At
       the two ``sync_reset`` first stages the synchronizer decides the
       sampling cycle.
   * - 127
     - ``set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk]
       -to [get_clocks clk]``
     - 598
     - ring_clk > clk 598
     - Ring requests cross as a toggle through a two-flop synchronizer. The
       held address and write data are launched no later than the toggle and
       read at least two core cycles after it (specification, section 7.2).
       One endpoint is the first stage of ``u_ring_reset_core``, which line
       114 bounds to the same 7 ns. Another is the enable of the clock gate
       ``u_regs.u_cg``, which the held write bit reaches through the
       synchronized request. 54 are the registers and the clock gate
       enable of the self-test controller ``u_mbist``, which an accepted
       ``MBIST`` start reaches in the same way.
   * - 130
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks
       clk]``
     - 598
     - ring_clk > clk 598
     - The receiving synchronizer decides the sampling cycle.
   * - 133
     - ``set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to
       [get_clocks ring_clk]``
     - 19
     - clk > ring_clk 19
     - Acknowledge and read data return from held core registers through
       the same handshake. One endpoint is the first stage of
       ``u_core_reset_ring``, also bounded by line 114.
   * - 136
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks
       ring_clk]``
     - 19
     - clk > ring_clk 19
     - The ring-side synchronizer decides the sampling cycle.

4 Shift mode
============

The exceptions of ``constraints/shift.sdc`` are given in the table below. The
four ring crossing lines cover one endpoint fewer in each direction than in
functional mode, because the reset ports start no clocked path here. The first
stages of ``u_core_reset_ring`` and ``u_ring_reset_core`` are bounded by line
107 instead.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 17 38

   * - Line
     - SDC
     - Own
     - Launch > capture
     - Reason or proof
   * - 33
     - ``set_case_analysis 1 [get_ports scan_en]``
     - 0
     - none
     - Every flip-flop takes its scan input and every clock gate is open. As
       in functional mode, no timed path is removed.
   * - 36
     - ``set_case_analysis 1 [get_ports test_mode]``
     - 1,338
     - clk > clk 1,279, ring_clk > ring_clk 59
     - The resets follow their ports. The constant blocks the synchronizer
       inputs of the four bypass multiplexers. Proof by mode (section 5.2).
   * - 107
     - ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n
       ring_rst_n}]``
     - 1,344
     - none > clk 1,282, none > ring_clk 62
     - The raw resets reach the clears of their domain through the bypass,
       and the tester holds them while it shifts. They are bounded to half a
       shift period rather than timed against a clock, because the ports have
       no input delay in this mode. The endpoints are 1,306 recovery checks
       (1,258 in ``clk``, 48 in ``ring_clk``), the enables of 23 clock gates
       in ``clk``, the first stages of the two ``sync_reset`` and 13
       registers of ``u_ring_node`` that ``core_in_reset`` feeds.
   * - 110
     - ``set_false_path -hold -from [get_ports {rst_n ring_rst_n}]``
     - 0 (filter 1,344)
     - none
     - Removal needs no check while the resets are held. The unclocked ports
       start no hold or removal check, so the line cuts nothing and the
       report gives it a NOTE. It would take effect only with an input delay
       on the ports.
   * - 119
     - ``set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk]
       -to [get_clocks clk]``
     - 597
     - ring_clk > clk 597
     - As line 127 of functional mode, with the same bound.
   * - 122
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks
       clk]``
     - 597
     - ring_clk > clk 597
     - As line 130 of functional mode.
   * - 125
     - ``set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to
       [get_clocks ring_clk]``
     - 18
     - clk > ring_clk 18
     - As line 133 of functional mode, with the same bound. One
       endpoint is the data input of ``u_ring_node.held_done``, also bounded
       by line 107.
   * - 128
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks
       ring_clk]``
     - 18
     - clk > ring_clk 18
     - As line 136 of functional mode.

5 Paths inside one clock
========================

5.1 Path exceptions
-------------------

Only the two reset lines of functional mode cover paths that start and end in
one clock. The crossing lines name two different clocks, and the query for
each clock finds none of their endpoints. In shift mode the reset ports are
unclocked, so lines 107 and 110 cover no same-clock path. The raw reset paths
through the test bypass are bounded there to 20 ns from the unclocked ports,
and their removal is not checked. The same-clock endpoints of functional mode
are listed below.

=====  ==========  ==========================================  ========
Line   Clock       Endpoint                                    Check
=====  ==========  ==========================================  ========
114    clk         ``u_core_reset.meta$_DFF_PN0_/RESET_B``     recovery
114    clk         ``u_core_reset.sync$_DFF_PN0_/RESET_B``     recovery
114    ring_clk    ``u_ring_reset.meta$_DFF_PN0_/RESET_B``     recovery
114    ring_clk    ``u_ring_reset.sync$_DFF_PN0_/RESET_B``     recovery
117    clk         ``u_core_reset.meta$_DFF_PN0_/RESET_B``     removal
117    clk         ``u_core_reset.sync$_DFF_PN0_/RESET_B``     removal
117    ring_clk    ``u_ring_reset.meta$_DFF_PN0_/RESET_B``     removal
117    ring_clk    ``u_ring_reset.sync$_DFF_PN0_/RESET_B``     removal
=====  ==========  ==========================================  ========

These are the clears of the two flip-flops of each reset synchronizer
(``reset_sync``). The ports are asynchronous, and the input delay of 0 only
gives them a launch clock, which makes these paths start in the clock of the
synchronizer. Line 114 times their recovery against 7 ns instead of the clock
period, and line 117 removes their removal checks. Both are covered by the
structure of the synchronizer, as follows.

1. Assertion clears both stages asynchronously and needs no timing.
2. At release the first stage (``meta``) can miss recovery or removal. It may
   then go metastable or release one cycle later, and it has a full clock
   cycle (7.40 ns in ``clk``, 50 ns in ``ring_clk``) to resolve before the
   second stage samples it.
3. The second stage (``sync``) samples the first stage's reset value, 0, at
   the release edge. Its output is 0 whether or not its own recovery or
   removal is met, so its own removal timing cannot change its output.
4. The 7 ns bound keeps the release at both synchronizers within one core
   cycle of the port, so both domains leave reset within a known number of
   cycles.

This is a proof by structure. The bench's reset tests run at RTL and cannot
show a timing violation, so they are not counted as an assertion.

5.2 Case analysis
-----------------

Case analysis constants are not path exceptions. Each one states a pin value
of the mode, and the paths that it removes cannot toggle in that mode. The
constants that remove same-clock paths are given in the table below, with
their reasons.

.. list-table::
   :header-rows: 1
   :widths: 8 6 26 20 40

   * - Mode
     - Line
     - Constant
     - Same clock
     - Reason
   * - func
     - 37
     - ``test_mode`` = 0
     - clk 1,225, ring_clk 46
     - ``test_mode`` is held at 0 in functional operation (*SFN Echo
       Analyzer: Integration Notes*, section 7.3). The removed paths run from
       the raw ports through the bypass into the clears and the clock gate
       enables, and exist only with ``test_mode`` at 1. Shift mode bounds them
       to 20 ns from the unclocked ports (line 107). A reset applied in test
       is asynchronous, and its removal before shifting is left to the test
       procedure.
   * - shift
     - 36
     - ``test_mode`` = 1
     - clk 1,225, ring_clk 59
     - Proof by mode. The removed paths run from the synchronizer outputs
       into the clears and the clock gate enables, and functional mode times
       the same checks at 7.40 ns and 50 ns.

6 History
=========

Run 3's figures were taken from its final routed database with the
constraints of commit ``ff0b51d``. The reset ports had no input delay, so no
removal check was timed from them and both reset hold false paths cut nothing
(own 0, filter 12 and 1,267). No path exception covered a same-clock path.
Shift mode bounded the raw resets through the bypass to 20 ns. The sums of
run 3 are given in the table below.

=======  =========  =======  =====  ========  ==============
Mode     SDC lines  Filter   Own    Distinct  Timed (setup)
=======  =========  =======  =====  ========  ==============
func     8          1,144    1,132  572       19,568
shift    8          3,654    2,387  1,826     19,564
total    16         4,798    3,519            39,132
=======  =========  =======  =====  ========  ==============

Commit ``90596ef`` added the input delays on the reset ports in both modes.
On run 5's netlist the shift bound and hold false path then covered 1,267
endpoints each, of which 1,204 (recovery) and 1,199 (removal) start and end
in ``clk`` and 48 and 43 in ``ring_clk``, with only the test procedure as
proof. The sign-off of run 5 counted these lines and reported 16 exceptions
and 4,846 excepted endpoints. Commit ``974c39a`` replaced both lines and the
input delays of shift mode by case analysis holding both resets high, which
left the raw reset paths through the bypass untimed in both modes. Commit
``8e8d530`` restored the reset lines of run 3 in shift mode, without input
delays, and shift mode times 1,254 more setup endpoints than with the
constant.

Release 1.0 was measured on run 5's netlist (sha256 ``1fcacac61e1b...``) with
the current constraints. Its sign-off, run 6, reported 16 exceptions, 4,798
excepted endpoints and 39,140 timed endpoints. The sums of run 5 are given in
the table below.

=======  =========  =======  =====  ========  ==============
Mode     SDC lines  Filter   Own    Distinct  Timed (setup)
=======  =========  =======  =====  ========  ==============
func     8          1,144    1,140  570       19,572
shift    8          3,654    2,387  1,826     19,568
total    16         4,798    3,527            39,140
=======  =========  =======  =====  ========  ==============

Release 1.1 added 22 clock gates and kept the 8,672 flip-flops. The raw
resets reach the enables of the new gates, which adds 22 endpoints to line 107
of shift mode. The enable of ``u_regs.u_cg`` is also reached from
``ring_clk``, which adds one endpoint to each ring-to-core line in both modes.
Line 107 also covers one more recovery check in ``clk`` than on run 5 (1,205
against 1,204), and the ``test_mode`` constants cover 23 more endpoints in
``clk`` (1,225 against 1,202).

Release 1.3 moved the functional reset bound (line 114) and both functional
crossing bounds (lines 127 and 133) from 8.0 to 7.0 ns, so that they stay
within one core period at 7.40 ns. Their reasons and proofs are unchanged,
and on run 26's routed netlist they cover the same endpoints as on run 17's
(``runs/exceptions_run26.txt``). The crossing bounds of shift mode (lines 119
and 125) are 7.0 ns as well. On run 42's routed netlist, which is run 38's,
they cover the same 597 and 18 endpoints as the bounds of 8.0 ns did on run
26's (``runs/exceptions_run42.txt``).

7 Regenerating
==============

``make exceptions`` runs ``scripts/exception_endpoints.tcl`` with OpenSTA's
``sta`` on two threads, once for each mode. It writes ``func.txt``,
``shift.txt`` and their logs in ``build/exceptions/`` and joins the two
reports into ``exceptions.txt``, which is kept as
``runs/exceptions_run17.txt`` for release 1.2, ``runs/exceptions_run26.txt``
for release 1.3 and ``runs/exceptions_run42.txt`` for release 1.4. The two modes take about 3 minutes together. The
script reads the variables below.

===========  ==============================  =================================
Variable     Default                         Use
===========  ==============================  =================================
``SDC``      none                            constraints of the mode
``NETLIST``  ``build/layout/6_final.v``      final netlist, set by
                                             ``EXCEPTIONS_NETLIST`` in make
``REPORT``   none                            text report to write
``TOP``      ``sfn_echo``                    top module
===========  ==============================  =================================

The report names the script, the netlist and its sha256, and lists every
same-clock endpoint of a path exception with its check. For a constant the
endpoints are listed only where there are 10 or fewer, and the log lists the
arcs and checks that it turns off on the same condition.

The script exits with a nonzero status in the cases below, and make stops at
the first mode that fails. Only in the third case is the report still
written, with a FAIL line.

- An object pattern in the SDC matches nothing.
- The SDC holds an exception command that the script does not analyse
  (clock groups, disabled arcs, logic constants and the like).
- A path exception selects no timed path on either side.
- A path query fails, or the netlist or libraries cannot be read.

Note that a path exception which selects paths but none with a check on its
own side, such as a ``-hold`` false path from a port without an input delay,
does not fail the script. It is reported with an own count of 0 and a NOTE
line, and it cuts nothing. Line 110 of shift mode is such a line.
