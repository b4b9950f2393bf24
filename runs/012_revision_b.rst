===============================================
Run 12: Revision B on Release 1.1's Revision A
===============================================

.. ---------------------------------------------------------------------------
.. 012_revision_b.rst
.. The metal-only change of eco/ applied again on run 11's routed database
.. ---------------------------------------------------------------------------

1 Change
========

The patch in eco/ was rebased on the gated RTL: only its context moved, with
the accumulate unit's clock and the register file's new port line, and the
flag register stays on the free-running ``clk``. ``make revb_rtl revb_synth
revb_layout revb_gds`` applied the script on run 11's routed database. The
table below gives what the script reported (``build/revb``).

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Spare cells used                    17 in 5 clusters: 14 for change a, 3 for
                                    change b (2 gates, 1 flip-flop), none added
                                    or moved (limit 30 a change)
Nets rerouted                       53
Flag flip-flop clock                ``clknet_leaf_60_clk``, a free-running leaf
                                    with 5 sinks before it, driver 15.3 um away
Flag flip-flop scan link            chain 4, between ``u_cancel.path_entry[1][6]``
                                    and ``u_accum.best_run[9]``, neighbour 18.1 um
XOR below Metal1                    no difference
==================================  ===========================================

The flag is set by ``sat_event`` and cleared at the period start, neither of
which waits for a gate, so it sits on a leaf of the free-running tree. The
spare map is ``spare_map_revb.txt``. ``make revb_eq`` proved the routed
netlist equal to the patched RTL with 29,413 compare points and none left to
simulation. The scan shift through all chains (the flag lengthens chain 4 to
1,227) and the reset X check pass.

2 Result
========

The whole sign-off with ``--record`` at commit 90b4544 gave SIGNOFF PASS with
31 checks passed, the frozen check finding no change of ports, pins, pin
order, outline, placement, clock tree or base layers (excerpt in
``signoff_excerpt_revb.txt``). Setup is +1.103 ns at the slow corner, hold
+0.074 ns at the fast corner, shift +2.177 ns and +0.074 ns, and the workload
power 23.51 mW, with the testbench in its revision B mode. Coverage is 99.7%
of lines and 99.0% of branches, and the mutants are those of run 11 (27 of
30, 18 of 20). The hand-off views of revision B were rebuilt under
``views/revb``.
