=============================================
Runs 21 and 22: Release 1.2, Clean Checkout
=============================================

.. ---------------------------------------------------------------------------
.. 021_release_1_2.rst
.. make signoff from a clean checkout of release 1.2, both revisions
.. ---------------------------------------------------------------------------

1 Setup
=======

A clean clone of commit a1bff7f was built with ``make signoff THREADS=8``
into an empty build folder, with HOME pointing at an empty folder. Its
stages up to the routed revisions and their checks had first been run from
a clone of 44790a8 into its empty build folder (synthesis, both layouts and
their GDS files, 13 minutes). Their inputs have the same content at
a1bff7f, so make found synthesis and revision A's layout and GDS up to date
and did not redo them. Every other step ran at a1bff7f: the hand-off views,
the scan shift, reset and equivalence checks, revision B's patch, synthesis
and metal-only change with its GDS, the patterns and both sign-off runs. A first
attempt at 7732e9e stopped at revision A's sign-off run, whose design check
found that the memory_pins run wrote a file from the testbench; commit
a1bff7f prints its results on the log instead.

2 Patterns
==========

Each revision's pattern step ran the memory self-test with each of the
1,096 tie faults on SRAM pins (4 simulations side by side, 342 s), the
generator (226 s on 8 threads for revision A), the pattern simulation, the
260 planted faults and the 40 faults settled by contradiction from a random
start. Revision A's figures are given below; revision B's are in
*SFN Echo Analyzer: Verification*, section 6.1.

=================================  ==========================================
Figure                             Revision A
=================================  ==========================================
Test coverage, collapsed           98.15% (uncollapsed 97.38%)
Scan patterns alone                97.95%
Detected by the memory test        712 of 1,096 tie faults on SRAM pins
Shift faults settled               9,916 of 10,244, 5,618 by contradiction
SRAM pins unread by the model      746, 1,492 unused faults reach them
Patterns, test time                2,597, 128.4 ms at 25 MHz
Pattern simulation                 21,993,600 bits compared, 0 mismatched
Planted faults                     260 of 260 caught
Settled by contradiction, random   chain test with no fault: 0 mismatches;
start                              40 of 40 caught
Refused inputs                     results with one fault left out; results
                                   of models that ignore pin faults
=================================  ==========================================

The STIL equals that of a 4-thread run on the same netlist apart from the
netlist's path in its header.

3 Sign-off
==========

Revision A (run 21) gave SIGNOFF PASS with 31 checks passed and lock,
frozen and levels not applicable; the record check found its 17 figures
equal to run 17's. Setup +0.847 ns at the slow corner, hold +0.092 ns at the
fast corner, shift +1.766 ns and +0.092 ns, 22.89 mW on the workload, a
static drop of 0.052%, and 71,682 frame cycles. The faults check passed with
the stuck net of the pattern simulation.

Revision B (run 22) gave SIGNOFF PASS with 32 checks passed and lock and
levels not applicable, the frozen check finding no change from revision A's
layout; the record check found its 17 figures equal to run 18's. Setup
+0.847 ns, hold +0.092 ns, shift +1.765 ns and +0.092 ns, 22.89 mW, a static
drop of 0.052% and 71,682 frame cycles. The faults check passed with the
stuck net of the pattern simulation, which run 18 had not run. Its patterns:
98.16% (uncollapsed 97.39%, scan alone 97.96%), 2,649 patterns in
131.1 ms, 22,437,693 bits compared with none mismatched, 260 of 260 planted
faults and 40 of 40 faults settled by contradiction caught, and all 71
testable faults of the 17 rewired spare cells detected. ``make atpg_target``
then read 98.15% and 98.16% against 98.0%. The whole ``make signoff`` took
2 h 49 min at a1bff7f with ``THREADS=8``, beside a CI run.

Both GDS files have the date-free sums of runs 17 and 18
(2d7da09d... and 9e002d83...), on which run 20 ran the kit's extra DRC rules.
The excerpts are in ``signoff_excerpt_release_1_2.txt``.

The release runs were made without ``--record``: their record checks found
the figures of runs 17 and 18, which ``signoff.csv`` holds, unchanged. The
views that ``make views`` copied from the rebuilt hand-off were byte-equal
to the committed ones in ``views/``, so none changed.
