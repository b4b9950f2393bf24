=======================================
Run 6: Recorded Sign-off of Revision A
=======================================

.. ---------------------------------------------------------------------------
.. 006_signoff_recorded.rst
.. Whole sign-off of run 5's layout with the final constraints and testbench
.. ---------------------------------------------------------------------------

1 Result
========

After run 5, the testbench gained the ring_reset run, and the shift-mode
constraints were tried with the resets held by case analysis and then put
back to a 20 ns bound from the unclocked reset ports, which times the raw
reset paths through the test bypass. At commit 8e8d530 the whole sign-off on
run 5's layout gave SIGNOFF PASS with 30 checks passed, and its 15 main
figures were written to runs/signoff.csv (excerpt in
``signoff_excerpt.txt``). A first recorded run with the case analysis was
stopped when the constraint was put back, and is not counted.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup WNS slow / typ / fast     +0.870 / +3.182 / +3.693 ns (func),
                                +2.127 ns slow (shift)
Hold WNS slow / typ / fast      +0.187 / +0.112 / +0.060 ns
Exceptions, excepted endpoints  16, 4,798 of 39,140
Synthesized cells               63,436 (60,636 logic cells)
Placed cells, area              77,010, 1,204,596 um2
Utilization                     55.2%
clk insertion, skew (slow)      1.674 ns, 0.150 ns
Port registers from the mean    0.042 ns (bound 0.5 ns with macros)
Power (workload)                38.2 mW, 12.0 mW of it clock
Static IR drop                  0.077% on VDD
Coverage                        99.7% of lines, 99.2% of branches
Mutants                         27 of 30, 19 of 20 in control logic
Bench runs                      15 items, 11 runs, 41 s in all
==============================  ====================================

2 Surviving mutants
===================

Four mutants survive: the negative clip of the image decoupling, the test
pin of the cancellation clock gate, the lane clock enable ``corr_busy``, and
the first stage of the core reset synchronizer ``u_core_reset.meta`` stuck
at 1. The last is new in this draw. It releases the core domain one cycle
early, which no port can show, because a core reset clears ``CTRL.ENABLE``
and the ring half leaves reset later than the core. A lock-step simulation
of the design against that copy over 708 releases found no difference at any
output, so it is listed under W5 and not given a test.

3 Not checked
=============

The kit's extra DRC rules were left out and metal density was not checked.
The sign-off's rtl check rests 472 compare points on random cycles, which
the routed-netlist proof of run 5 covers.
