===============================================
Run 18: Revision B on Release 1.2's Revision A
===============================================

.. ---------------------------------------------------------------------------
.. 018_revision_b.rst
.. The metal-only change of eco/ applied again on run 17's routed database
.. ---------------------------------------------------------------------------

1 Change
========

The patch in eco/ was rebased on the self-test RTL: only its context moved,
where the register file's instance gained the self-test's ports. ``make
revb_rtl revb_synth revb_layout revb_gds`` applied the script on run 17's
routed database. The table below gives what the script reported
(``build/revb``).

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Spare cells used                    17 in 5 clusters: 14 for change a, 3 for
                                    change b (2 gates, 1 flip-flop), none added
                                    or moved (limit 30 a change)
Nets rerouted                       58 (42 changed, 16 new)
Flag flip-flop clock                ``clknet_leaf_97_clk``, a free-running leaf
                                    with 4 sinks before it, driver 105.5 um away
Flag flip-flop scan link            chain 4, between ``u_regs.tap[30].value[0]``
                                    and ``u_regs.tap[20].value[6]``, neighbour
                                    35.2 um
XOR below Metal1                    no difference
==================================  ===========================================

The spare map is ``spare_map_revb.txt``. ``make revb_eq`` proved the routed
netlist equal to the patched RTL with 29,575 compare points and none left to
simulation. The scan shift through all chains (the flag lengthens chain 4 to
1,235) and the reset X check pass.

2 Result
========

The sign-off with ``--record`` ran every check but drc and lvs, which ran on
their own afterwards as for run 17. All 29 checks of the first run passed,
among them the frozen check, which found no change of ports, pins, pin order,
outline, placement, clock tree or base layers, and drc (no marker) and lvs
passed in the second (excerpt in ``signoff_excerpt_revb.txt``). Setup is
+0.847 ns at the slow corner and hold +0.092 ns at the fast corner, as in
run 17, and the workload power 22.89 mW, with the testbench in its revision
B mode. Coverage is 99.7% of lines and 99.0% of branches, and the mutants
27 of 30 and 19 of 20. The hand-off views of revision B were rebuilt under
``views/revb``.
