=====================================
SFN Echo Analyzer: Verification
=====================================

.. ---------------------------------------------------------------------------
.. verification.rst
.. Testbenches and netlist checks of sfn_echo
.. ---------------------------------------------------------------------------

1 Netlist checks
================

Two checks are run on a layout netlist after scan stitching. The scan shift
check proves that every chain shifts from ``scan_in`` to ``scan_out`` with the
length that the layout reports. The reset check proves that the control
outputs are known after reset when the simulation starts with every flip-flop
and SRAM unknown. Both run in four-state simulation with the kit's cell
models, with specify blocks switched off and the SRAM models in their
functional form, so they check connectivity and function and no timing.
Neither is part of the sign-off run, which traces no chains.

1.1 Running
-----------

The checks are run from the project root with the make targets below. Each
ends with its own PASS or FAIL line and a nonzero exit status on failure, and
logs are written to ``build/sim/``.

========================  ====================================================
Target                    Function
========================  ====================================================
``scan_sim``              scan shift check (``scan_shift.log``)
``xprop_sim``             reset check (``xprop.log``)
``scan_sim_faults``       scan shift check on two faulty copies, must fail
``xprop_sim_faults``      reset check on a faulty copy, must fail
========================  ====================================================

The variables below select the inputs.

=================  ======================================  ===================
Variable           Default                                 Use
=================  ======================================  ===================
``SIM_NETLIST``    ``build/layout/6_final.v``              netlist under test
``SCAN_REPORT``    ``build/layout/2_1_global_place.log``   stitch report
``FAULT_PORT``     ``res_valid``                           output whose flop
                                                           loses its reset
``SIM_SEED``       1                                       simulation seed
``SIM_THREADS``    2                                       threads
=================  ======================================  ===================

The routed netlist is checked only when it is named, for example
``make scan_sim SIM_NETLIST=build/layout/5_route.v``.

1.2 Scan shift
--------------

``scripts/scan_chain_lengths.py`` reads each chain's length and clock from the
stitch report of the layout and writes them to ``build/sim/scan_chains.svh``,
which the testbench includes. It refuses a report whose total flop count or
chain ends do not match the netlist, so the lengths always belong to the
netlist under test. Spare flip-flops are not counted.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``test_mode`` and
``scan_en`` at 1 and both resets released, and runs ``clk`` and ``ring_clk``
together at the shift period of 40 ns. All eight chains shift at once, each
with its own stream of three segments as long as the chain, followed by zeros.

=======  ===================  ===============================================
Segment  Pattern              Faults it shows
=======  ===================  ===============================================
1        pseudo-random        swapped, crossed and lost bits
2        alternating 0 and 1  stuck bits, adjacent bits shorted
3        one 1 among zeros    a bit that is dropped or doubled
=======  ===================  ===============================================

A chain passes when every bit at its ``scan_out`` from the cycle equal to its
length onwards equals the bit that went in that many cycles earlier, with no
unknown bit. Because the flip-flops start unknown, the first known bit must
also arrive in exactly that cycle. A shorter chain therefore fails on its early
arrival, and a longer one on unknown bits. The check takes four times the
longest chain in cycles.

1.3 Reset
---------

The testbench ``tests/xprop/xprop_tb.sv`` initializes nothing. Both clocks
run at their functional periods (7.40 ns and 50 ns) from time 0, and both
resets are held low for 8 ring cycles (400 ns) and then released together.
``test_mode`` and ``scan_en`` are held at 0.

Each output is sampled at the falling edge of its own clock, starting after
two rising edges of that clock from the release, which is the synchronizer
depth. The outputs below must be 0 or 1 in every sampled cycle until the run
ends at 4,000 core cycles from the start.

==================  ==========  ==============================================
Output              Clock       Note
==================  ==========  ==============================================
``res_valid``       clk         ``res_ready`` low for 16 cycles, then random
``scan_out[6:0]``   clk         chains 0 to 6
``ring_out_valid``  ring_clk
``ring_out_sop``    ring_clk
``scan_out[7]``     ring_clk    chain 7
==================  ==========  ==============================================

Six ring reads of registers with known reset values are sent during the run,
so the outputs are also checked with an access in flight. Each read must come
back with the done bit set and the reset value (``VERSION``, ``PERIOD``,
``MAX_PATHS``, ``PN_SEED``, ``PN_TAPS`` and ``VERSION`` again). The first read
arrives while the end of the core reset may still be crossing into the ring
domain, so it may also come back unchanged with done clear (interface,
section 7).

Note that a flip-flop without a reset stays unknown only while it holds its
own value. A missing reset on a flip-flop that loads a known value while
the clocks run in reset is not found by this check.

1.4 Faults
----------

``scripts/netlist_fault.py`` writes a faulty copy of the netlist under
``build/sim/faults/``, and the fault targets pass only when the testbench
itself reports the fault. A crash or a compile error does not count.

==============  ==========================================  ==================
Fault           Change                                      Expected
==============  ==========================================  ==================
``swap-scan``   scan inputs of two stitched flops swapped   SCAN SHIFT FAIL
``cut-scan``    scan input of one flop tied to 0            SCAN SHIFT FAIL
``drop-reset``  reset of the flop behind ``FAULT_PORT``     that output
                tied inactive                               reported unknown
==============  ==========================================  ==================

2 Equivalence of the routed netlists
====================================

The routed netlist of each revision is proved equal to its RTL by ``make
eq-routed`` (revision A) and ``make revb_eq`` (revision B), in two links that
meet at the synthesized netlist. The first proves the RTL against the
synthesized netlist, guided by the stages that synthesis writes. The second
proves the synthesized netlist against the routed one gate by gate, with
``scan_en`` held at 0 and without ``scan_out``. Both links are proofs, so no
compare point rests on simulation, including the 472 points of
``u_cancel.u_subtract`` and ``u_mer`` that the sign-off's rtl check leaves to
random cycles. Glitches on clocks and resets and the clock-domain crossings
are not checked here. The table below gives the results on run 5's layout
(release 1.0) and on run 11's and run 12's (release 1.1). The SRAMs are
compared as boxes at their pins.

==========  ===============  ================  =========================
Revision    Compare points   Time              Undecided or failed
==========  ===============  ================  =========================
A, 1.0      29,341           20.4 s, 4 thr.    none
B, 1.0      29,344           19.4 s, 4 thr.    none
A, 1.1      29,410           14 s, 3 thr.      none
B, 1.1      29,413           21 s, 2 thr.      none
==========  ===============  ================  =========================

A routed netlist with one NAND2 of ``u_multiply_low_i`` changed to a NOR2
failed the second link, which named the 13 points that differ.

3 Reset reach
=============

``make reset_reach`` (``scripts/reset_reach.py``) traces ``rst_n`` and
``ring_rst_n`` through the gate-level netlist with ``test_mode`` and
``scan_en`` held at 0, propagating the constants through the cells' Liberty
functions. It lists every flip-flop that each reset reaches without a
synchronizer, with its clock domain and pin, and fails when a reset reaches a
flip-flop of the other domain at an asynchronous pin, or at D other than that
domain's synchronizer first stage. On run 3's netlist it failed with six
``clk`` and six ``ring_clk`` flip-flops of the handshake
(``runs/reset_reach_before.txt``). On the synthesized and routed netlists
of runs 5 and 11 it passes (``runs/reset_reach_synth.txt``). It also failed on netlists with a
reset or a data pin of the other domain tied to a reset port.

4 Revision B
============

``make spare_map`` (``scripts/spare_map.py``) lists the spare cells of each
change with type, cluster and place, counts the gates against the limit of 30,
lists the nets whose routing differs between the two revisions' DEF files and
what each used cluster has left. It fails when the two DEF files' spare cells
differ in master or place, when the map names a cell of another type, or when
a change uses more than 30 gates. ``eco/xor_base_layers.py``, run by ``make
revb_gds``, XORs both revisions' GDS on every layer below Metal1, contacts
included. It failed on a copy of revision B's GDS with one NAND2 moved by one
site (``tests/cases/gds/move_one_cell.py``): Activ, GatPoly, Cont and pSD
differed at the moved cell, and the script ended with exit status 1.

5 Mutants
=========

The sign-off's mutant run of release 1.1 caught 27 of 30 in its main draw and
18 of 20 in control logic. That of release 1.2 (run 17) left one more
survivor, in the memory self-test. Each of these six survivors now has a check
that fails with it and passes without it. The table below lists them.

==========================================  ====================================
Survivor                                    Caught by
==========================================  ====================================
``u_core_reset.meta`` stuck at 1, the core  ``resets`` run: a register access
released one ``clk`` edge early             waiting at the release, with ``clk``
                                            held low across it, must be
                                            answered at the sixth edge and not
                                            the fifth (specification 7.3)
``load_work`` stuck at 1, the working       ``long`` run: ``PN_TAPS`` changed
copies reloaded at every frame start        after frame 10's marker and
                                            restored after the result stream
``~core_rst_n`` inverted in the enable of   assertions of the gating plan in
``u_cg_corr_ctrl`` and ``u_cg_accum``       ``rtl/sfn_echo.v``
``window_done`` stuck at 1 in the set of    assertions of the gating plan in
``corr_busy``                               ``rtl/frame_ctrl.v``
the clip of the image decoupling removed    proved equivalent at the ports
``~test_write`` stuck at 1 in               ``selftest`` run: a checker bound to
``A_BIST_REN`` of ``sram_256x48``, every    the design compares each profile
test port write of a profile bank also a    bank's test port with the March
read                                        operation of ``u_mbist``
==========================================  ====================================

The assertions check the gating plan of specification 9.2 from its own
conditions: each busy level rises only with its start pulse, is high in that
cycle and falls in the cycle after its done pulse, and the accumulate clock
passes no edge between ``accum_done`` and the next ``corr_start``. The
accumulate clock's two assertions are off while ``scan_en`` is high, because
the gate then passes every edge, and the resets run shifts with assertions
on after a reset and after a period. The sign-off's mutant run reads the RTL
without assertions, so it still counts the two gating mutants as survivors, and its own proof of the clip mutant runs out of time.
For the clip, two proofs stand (``tests/mutants/clip_lane.sby`` and
``clip_control.sby``): a masked lane writes the same word with or without the
clip, for every pair of bank words, and no unmasked bank write takes an
operand loaded from the decoupling results. A wrong claim, that an unmasked
lane writes the same word too, fails the first proof's harness at step 3.

The self-test survivor adds a read to every write of the profile banks, which
costs read energy and returns data that nothing compares, so the testbench
cannot see it. The checker (``tests/mutants/bist_port_check.sv``) is kept out
of the RTL and is bound to ``sfn_echo`` in simulation only. It takes the
operation of each cycle from the element, phase and tail bit of ``u_mbist``,
as the March C- list of specification 6.1 gives it, and requires at every
profile bank's test port that

- read and write enable are never high together,
- read enable is high only in a March read, and write enable only in a March
  write,
- the port is selected and requested in every read and write of the first
  pass below address 256, and in no other cycle,
- a whole test gives 8,960 reads and 8,960 writes, one for each address,
  background and operation of the five reads and five writes.

The request and write lines are shared with the other memories and follow
the operations of every pass, so the controls are checked only while
``A_BIST_EN`` selects the port. Write enable is also high in the writes of the
first pass's upper half, where ``A_BIST_MEN`` is low and the macro takes no
access. The mutant fails the checker at the first write of the test, and the
run then stops.

The candidate magnitude cleared to 1 instead of 0 before each search
(``rtl/cancel.v``), a mutant outside the sign-off's draws, changes a result
only when every magnitude of a search is 0 or 1 and ``THRESHOLD`` is 0 or 1.
The testbench plays no such profile and is held fixed, so a bench of its own
does (``tests/bench/silent_tb.sv``, top ``sfn_echo_silent_tb``), which the
sign-off runs beside the testbench as an extra bench. It writes
``THRESHOLD`` 1 and ``ENABLE`` over the ring, sends the find-only frame and
one period of 16 frames whose windows are all zero, and requires exactly five
result words. The header must give K 0, ``first_mag`` 0, period 0, P 4 and
``REF_READY`` 0, since no reference is loaded, and the MER sums must be 0.
``PERIODS`` must then read 1, and ``STATUS``, ``SKIPPED`` and ``LAST_LAG`` 0.
The mutant records 16 paths of lag 0 with ``first_mag`` 1 there and fails
the run.

The following weaknesses remain.

- The stop term taken at equality needs a candidate exactly at
  ``THRESHOLD``, and the candidate lag cleared to a value other than 0 needs
  an all-zero profile at ``THRESHOLD`` 0. No run plays either.
- The silent bench sees the header's ``REF_READY`` only at 0. The
  testbench's long run sees it at 1.
- The silent bench's filler samples are zero, so it would not see a window
  that takes filler. The testbench's filler is random.
- Verilator and the four-state simulator draw different random streams from
  one seed of the testbench (seed 6 gives a ring phase of 41,832 ps in one
  and 24,312 ps in the other), so a run repeats exactly only in the
  simulator that made it. The silent bench draws the same stream in both.
- The testbench holds both resets for 10 ring cycles from time 0, and the
  ring clock's first rising edge comes up to 70 ns later, after its drawn
  phase. The reset then spans at least nine ring edges and 8.6 running ring
  cycles, close to the 8 that specification section 7.3 requires.

``make mutant_tests`` applies each patch of ``tests/mutants/`` to a copy of
the RTL and requires the run named above to fail with the message of its own
check, and the clean copy to pass. The ``selftest`` runs use the testbench's
own SRAM models, and the clean one must also report two whole tests from the
checker. It also runs both proofs and requires the wrong claim to fail. It
takes about 7.5 minutes beside two sign-off runs and is not part of CI.

6 Stuck-at scan patterns
========================

The stuck-at patterns are generated by ``scripts/atpg`` from each revision's
routed netlist. The kit's Liberty gives the cell functions, and the SRAM
macros are black boxes whose outputs are unknown. The tool traces each chain
from ``scan_out`` back through the scan inputs to ``scan_in``, runs random
patterns with a fixed seed in a 64-pattern fault simulator, then runs a SAT
solver (z3, 20,000 conflicts a call) on the cone of each remaining fault, and
finally grades the compacted pattern set again from the start. Only that
grading counts a fault as detected. Faults that upset the shift, such as a
scan enable stuck at 0, are simulated through the chain test's load and
unload, 63 at a time beside a fault-free lane, with every flip-flop starting
unknown. A fault that upsets one flip-flop counts only if it shows with that
flip-flop starting at 0 and at 1. A fault left open there is run once more
under the supposition that it goes unseen. Past the last upset flip-flop of
a chain every cell shifts, so each bit that the chain unloads is a value
that this flip-flop held, and the supposition fixes those values to the
expected bits. Where the flip-flop's next value then comes out definite and
other than the supposed bit, the supposition is false for every start and
every unload input, and the fault is detected. Where the next value is
unknown, up to ten unknown inputs of its cone are split into every case,
and all cases must give one definite value for the step to count. A capture
may also drive ``rst_n`` or
``ring_rst_n`` low for one cycle, which ``test_mode`` passes to the clears.
The output is the same at 2 and 4 threads (``make atpg_repeat``, which
compares the STIL, the fault list, the vectors and the report, and refused a
copy with one fault class changed).

The fault list holds a stuck-at 0 and a stuck-at 1 on every pin of every
standard cell. Faults are collapsed on a net with one driver and one reader,
through buffers and inverters, and at a gate input held at its controlling
value, found from each cell's truth table. The pins of the SRAM macros are
left out of the list, since the memory self-test covers them. The SRAM's
model (the kit's behavioural model) reads ``A_BIST_EN`` and then only the
selected port's pins, and never reads ``A_DLY``. Where ``A_BIST_EN`` is tied
low, the test port's pins are read by nothing, and the sites that reach only
such pins are unused. Test coverage is the detected faults over all faults
less the redundant, tied and unused ones, and faults blocked by the macros
or left undecided count as not detected. It is given on the collapsed list,
and the uncollapsed figure beside it. The classes are listed below.

==============================  ===================================================
Class                           Meaning
==============================  ===================================================
detected                        by the final grading, in capture or in the chain
                                test, or by the chain test's proof by
                                contradiction
detected by the memory test     a tie cell whose one load is an SRAM pin that the
                                memory self-test reads, stuck at the opposite
                                value, and flagged by the self-test's
                                simulation (below)
redundant                       no test exists with every port free (SAT), or the
                                net is constant under three-valued simulation with
                                every input unknown
tied                            a pin of a tie cell stuck at its own value
unused                          a pin of a spare cell that nothing reads, or a
                                site that reaches only SRAM pins that the
                                SRAM's model leaves unread
blocked by macros               observable only through an SRAM input or
                                controllable only through an SRAM output
untestable in the protocol      needs a port held by the protocol (35 faults)
shift effect not detected       shows only during shift, and the chain test's
                                simulation leaves it unknown
undecided                       the solver's budget ran out
==============================  ===================================================

``make atpg_sim`` applies every pattern to the routed netlist through the real
chains with the kit's cell and SRAM models and compares every unmasked bit.
``make atpg_check`` plants 260 faults drawn from the detected ones (200 in
capture, 40 on the chain test, 20 caught only by the shift simulation) in a copy of the netlist, each behind a bit of
a new input port so that no force is needed, and each must make its pattern
fail. ``make atpg_sim_fault`` requires a copy with one stuck net to fail the
patterns, and ``make atpg_case`` runs the generator on a small netlist in
``tests/cases/atpg`` with a known redundant fault and known detected, tied,
unused, untestable and shift-only faults, and refuses a turned expectation.
A second small case holds a scan enable fault that only the proof by
contradiction settles, and a copy of the generator without the proof must
fail it.

The faults settled by contradiction are checked by simulation as well:
``make atpg_check_proof`` plants 40 of them, drawn with a fixed seed, in a
copy of the netlist and runs the chain test with each from a random start of
every flip-flop and register (seed 1), so that no unknown value can stand in
for a mismatch. The chain test must first match with nothing planted, and
each planted fault must then make it fail.

The tie cells on SRAM pins are run in the memory self-test, since the scan
patterns cannot see behind a macro. The generator lists each tie cell whose
one load is ``A_BM``, ``A_BIST_BM`` (where ``A_BIST_EN`` is not tied low) or
``A_BIST_EN``, stuck at the value opposite to its tie. The testbench's
memory_pins run (``make memory_pins``, at 7.40 ns) sets each as a stuck pin
of the macro's own model, in the revision's RTL, starts the self-test over the
register ring and reads ``MBIST`` and ``MBIST_FAIL`` until a memory is
flagged or the test is done. The routed netlist drives each such pin from
its tie cell alone, and the equivalence of the routed netlist with the RTL
compares the 16 macros at their pins (section 2), so the stuck pin in the
RTL is the tie cell's fault. The generator then reads the results, refuses them unless
they hold exactly the faults that the netlist lists, a fault-free run that
flags nothing, and an effect of every fault, and classes the flagged faults
as detected by the memory test. A copy of the results with one fault left
out, and the results of models that ignore pin faults, were each refused
(``make memory_pins_faults``). The report gives the scan patterns' own
coverage beside the total.

6.1 Figures
-----------

The figures of release 1.2's routed netlists from the release run from a
clean checkout (run 21) are given below, in collapsed faults, with the
uncollapsed test coverage beside them.

==============================  ============  ============
Class                           Revision A    Revision B
==============================  ============  ============
detected in capture             277,176       277,246
detected by the chain test      76,817        76,873
detected by the memory test     712           712
redundant                       9,080         9,077
tied                            1,098         1,101
unused                          15,532        15,427
blocked by macros               6,233         6,233
untestable in the protocol      35            35
shift effect not detected       328           282
undecided                       99            96
all                             387,110       387,082
test coverage                   98.15%        98.16%
test coverage, uncollapsed      97.38%        97.39%
scan patterns alone             97.95%        97.96%
fault coverage                  91.63%        91.67%
patterns                        2,597         2,649
test time at 25 MHz             128.4 ms      131.1 ms
==============================  ============  ============

Both revisions meet the 98.0% target on the collapsed list, by 0.15 and
0.16 points; the uncollapsed figure and the scan patterns alone stay below
it. Of revision A's shift faults, 5,618 are settled by the proof by
contradiction. The 328 left are scan enables stuck at 0 on 183 flip-flops
and on the test enables of 23 clock gates, and 122 faults of buffers and
inverters in the scan enable's tree; in each, the next value of the last
upset flip-flop stays unknown at every step of the unload window, with more
than ten unknown inputs in its cone, a cone of over 4,000 gates, or
cases that differ. Of the 1,096 tie faults on SRAM pins, the memory
self-test flags 712: the functional bit masks of the capture and reference
SRAMs (320), the test port bit masks of the profile banks (384) and the
eight tied port selects. It cannot flag the 384 functional bit masks of the
profile banks, whose self-test runs through the test port; they stay
blocked. The blocked class holds the rest of the logic seen only through an
SRAM input or driven only from an SRAM output, which only patterns with more
than one capture pulse could reach.

Run 19 had read 96.20% on both revisions with the first two versions of the
generator; the same netlists, patterns and STIL stand, and the change is in
the classes alone (746 unread SRAM pins, the proof by contradiction and the
memory self-test's simulation). Every pattern passed the gate-level
simulation of its routed netlist, the 260 planted faults and the 40 faults
settled by contradiction each failed their pattern, and the run without a
fault matched first (run 21). Revision B's 17 rewired spare cells carry 73
collapsed faults: 63 are detected in capture, 8 by the chain test (the flag
flip-flop's scan enable stuck at 0 among them, by contradiction), and 2 are
tied inputs of a NOR4.

Release 1.3's patterns were made again from the routed netlists of runs 28
and 29 with the same generator and seeds. The table below gives their
classes.

==============================  ============  ============
Class                           Revision A    Revision B
==============================  ============  ============
detected in capture             279,915       279,987
detected by the chain test      77,411        77,484
detected by the memory test     712           712
redundant                       9,174         9,171
tied                            1,098         1,101
unused                          15,562        15,457
blocked by macros               6,031         6,031
untestable in the protocol      37            37
shift effect not detected       345           284
undecided                       111           106
all                             390,396       390,370
test coverage                   98.21%        98.23%
test coverage, uncollapsed      97.26%        97.28%
scan patterns alone             98.02%        98.03%
fault coverage                  91.71%        91.75%
patterns                        2,504         2,534
test time at 25 MHz             123.8 ms      125.4 ms
==============================  ============  ============

Both revisions meet the target with the scan patterns alone as well. Every
pattern passed the gate-level simulation of its routed netlist, and the 260
planted faults and the 40 faults settled by contradiction each failed their
pattern on both revisions.

6.2 Transition-delay patterns
-----------------------------

Transition-delay patterns of the ``clk`` domain are generated by the same
tool from each revision's routed netlist (``make transition_atpg``), launched
on capture. Each pattern is loaded through the eight chains at 40 ns with
``scan_en`` high. After one slow cycle with ``scan_en`` low, ``clk`` is pulsed
twice with its rising edges 7.40 ns apart, so that the first pulse launches
and the second captures, and the pattern is then unloaded. ``test_mode``,
``rst_n`` and ``ring_rst_n`` are held high, the other inputs keep their
values over both pulses, ``ring_clk`` does not pulse and no output is
strobed. The chip must give the two pulses at the grade's period (section
7.4 of *SFN Echo Analyzer: Integration Notes*).

The fault list holds a slow-to-rise fault for each collapsed stuck-at 0 of
section 6 and a slow-to-fall fault for each stuck-at 1. The tool copies the
capture frame into a launch frame. The state of every flip-flop in the
capture frame is its next state in the launch frame, so the ``ring_clk``
flip-flops hold, and each clock gate's enable is taken in its own frame. The
SRAM outputs are unknown in both frames. A fault is detected when its site
holds the initial value in the launch frame of the fault-free circuit, and
the stuck-at fault at that value shows at the next state of a chained
flip-flop in the capture frame. Random patterns are run first, then the SAT
solver (z3, 2,000 conflicts a call) on the two-frame cone of every fault
left, and the compacted set is graded again from the start. The classes are
listed below.

==============================  ===================================================
Class                           Meaning
==============================  ===================================================
detected                        by the final grading
redundant                       constant under three-valued simulation, or no
                                test exists with every port and SRAM output free
                                (SAT)
tied, unused                    as for the stuck-at faults
blocked by macros               observable only through an SRAM input,
                                controllable only through an SRAM output, or
                                testable only with the SRAM outputs known
seen only on ring_clk           reaches only ``ring_clk`` flip-flops, which hold
no launch                       set only by held ports and by flip-flops that do
                                not take ``clk``, so equal in both frames (scan
                                enables, resets, the register ring's logic)
untestable in the protocol      constant under the held ports in either frame,
                                seen only at an output, or testable only with a
                                held port free
clock network                   a pin on a clock's path, not targeted
scan path                       reaches only scan inputs, not targeted
undecided                       the solver's budget ran out
==============================  ===================================================

Every path that launches and captures in the pulse pair is a path of the
``clk`` domain in functional mode, timed at 7.40 ns by the sign-off. The
scan multiplexers select their data inputs with ``scan_en`` low, the clock
gates take their functional enables, and ``test_mode`` only chooses the
source of the two reset synchronizers' outputs, which the held resets keep
at 1.

The table below gives the figures of release 1.3's routed netlists (run 34).
Test coverage is the detected faults over all faults less the redundant,
tied and unused ones.

==============================  ============  ============
Class                           Revision A    Revision B
==============================  ============  ============
detected                        243,398       243,486
redundant                       15,408        15,422
tied                            1,098         1,101
unused                          15,562        15,457
blocked by macros               16,630        16,622
seen only on ring_clk           71            71
no launch                       33,950        33,952
untestable in the protocol      3,232         3,234
clock network                   20,876        20,878
scan path                       17,466        17,468
undecided                       22,705        22,679
all                             390,396       390,370
test coverage                   67.93%        67.94%
test coverage, uncollapsed      70.33%        70.35%
without clock network and scan  76.07%        76.08%
patterns                        4,220         4,154
test time                       208.6 ms      205.5 ms
==============================  ============  ============

There is no target for transition faults. The largest classes not detected
are the undecided faults, which a larger solver budget could settle, the
faults that no launch reaches, and the logic around the SRAMs.

``make transition_sim`` applies every pattern to the routed netlist through
the real chains, with the kit's cell and SRAM models and no delays. ``make
transition_check`` puts 200 detected faults drawn with a fixed seed in a
copy of the netlist, each as its site's value ANDed (slow to rise) or ORed
(slow to fall) with the same value 10 ns late. The drawn patterns must first
match with nothing planted, and then each planted fault must fail its
pattern. With the faults only 1 ns late (``make transition_short``) every
fault must go unseen, so that check must fail. ``make transition_case``, part
of ``make ci``, checks the classes of a small two-clock netlist with a clock
gate and refuses a turned expectation.

The simulation without delays shows that the two frames are modelled as the
netlist behaves: the launch values, each clock gate's enable in its frame,
the hold of the ``ring_clk`` flip-flops and the expected capture values. It
checks no timing, and a planted fault is only a model of a delay fault. The
faults are collapsed with the stuck-at classes, which is close to but not
the same as a collapse of transition faults. Blocked faults include sites
that need the values of the 125 flip-flops outside the chains. The planted
faults are drawn from the detected ones only, and the undetected classes are
checked in the small case alone, which has no SRAM. The output was the same
on 4 and 6 threads for revision B's whole run, and on 2 and 4 threads with
the solver limited to 1,000 faults.

7 Memory self-test
==================

The testbench's selftest run (test plan, section 6), at 7.40 ns, checks the
self-test of specification section 6.1 on good memories and with one fault at a time in
the testbench's own SRAM models: an address decoder fault, a stuck-at cell, a
transition fault and a coupling fault in 256x48 macros (capture SRAMs 5 and 0,
profile banks 5 and 1) and the same four in the 512x16 reference SRAMs. Each
is flagged at its own macro and at no other, in RTL and in every gate-level
run of the sign-off. ``make mem_model_check`` runs the models in lock step
with the kit's models on both ports with random and directed operations and
requires no difference, and it fails on four broken copies of the models.

8 Testbench runs at two periods
===============================

The sign-off runs the testbench's twelve runs (test plan, section 3) on the
RTL and on the routed netlist of each revision, and it takes at most twelve.
All twelve run at the 7.40 ns of the 135 MHz grade (``+period_ns=7.40`` in
the design files). The crossings between ``clk`` and ``ring_clk`` see
another clock ratio at 8.51 ns, so the runs that cross them or release the
resets are also run at 8.51 ns, outside the sign-off's bench. ``make
bench_851_reva`` and ``make bench_851_revb`` run them on the RTL and on the
routed netlist of each revision, and ``make signoff`` runs both. The netlist
runs use the kit's cell models without specify blocks, so they check the
function at that clock ratio and no timing. A run passes only when it exits
with status 0 and its last line is BENCH PASS. The runs and their times on
revision A's RTL and run 25's routed netlist are given below.

==========  ====  ======  ===============  ======
Test        Seed  RTL     Routed netlist   Result
==========  ====  ======  ===============  ======
resets      3     29 s    101 s            pass
ring        4     2 s     3 s              pass
ring        9     2 s     4 s              pass
ring_reset  11    6 s     15 s             pass
==========  ====  ======  ===============  ======

A copy of the RTL in which the core leaves reset one ``clk`` edge early
fails the resets run at 8.51 ns.

The sign-off runs the silent-period bench (section 5) on the RTL alone.
``make silent_netlists`` runs it at 7.40 ns on the routed netlist of each
revision in the same way, and ``make signoff`` runs it once revision B is
built. Both netlists pass it in about a minute each, and a copy of the RTL
with the candidate-start mutant given in place of revision A's netlist
fails it.

9 Flow checks against the sign-off
==================================

Three scripts of release 1.4 read the layout and a sign-off run's output,
and none of them judges what the sign-off judges. Each stops with a message
on an input that it cannot read, and each was seen to fail as given below.

========================================  ==================================  ==========================================
Script                                    What it gives                       Seen to fail
========================================  ==================================  ==========================================
``scripts/timing_correlation.tcl``,       the flow's setup paths of the       on the flow's extraction as it was before
``.py`` (``make timing_correlation``)     sign-off's 100 worst endpoints,     release 1.4 (worst slack +0.296 ns and an
                                          term by term, against the           endpoint +0.326 ns from the sign-off's,
                                          sign-off's table; fails beyond      run 35); a path report line it cannot
                                          0.05 ns on the worst slack or       read stops it
                                          0.10 ns on an endpoint
``scripts/clock_reach.py``                the free-running tree's buffers     on a netlist cut inside or after a
                                          and power by the kind of sink they  statement, a DEF cut inside NETS, a
                                          reach; fails if its total leaves    missing file and an empty power table
                                          the clock domain's by over 1%
``scripts/congestion_tiles.tcl``          every tile at or over 110% after    on a folder without the clock tree
                                          global routing, with the nets that  database
                                          cross it
========================================  ==================================  ==========================================
