==================================================
Run 14: Extra DRC Rules on Release 1.1's GDS Files
==================================================

.. ---------------------------------------------------------------------------
.. 014_extra_drc_release_1_1.rst
.. The kit's extra rules on both GDS files of release 1.1
.. ---------------------------------------------------------------------------

1 Setup
=======

The final GDS of run 11 (revision A) and of run 12 (revision B) were copied
with their DEF and synthesized netlist to folders of their own, as in run 13,
and run through ``signoff/sfn_echo_drc.toml`` alone, each with its own
output folder. Their date-free sums (``scripts/gds_digest.py``) are given
below.

===========  =====================================================================
Revision     Date-free sha256 of 6_final.gds
===========  =====================================================================
A (run 11)   aba923474ad80da5d181d9534a5cb746b5b13df13de33fb7c5c3c3e545be5f28
B (run 12)   a369aab7205b36191136027e20d1af7ca0e5e79720e9b5814d419c53d68be1ae
===========  =====================================================================

2 Result
========

Revision A's run started at 13:00 UTC with ``-j 3`` and ended at 15:00 UTC,
after 2 h 0 min, with the drc check passed (``PASS  drc  3 of 3 items
passed, 7182 s``). Every group ended without a marker.

Revision B's run was first started at 13:49 UTC with ``-j 2``. With two jobs
the deck runs all extra groups as one job, which would have needed about
4 h 6 min on one core (the sum of revision A's extra groups), so it was
stopped at 15:10 after its front, back and wells groups had ended without a
marker, and started again at 15:10 with ``-j 4``. It ended at 17:29 UTC, after 2 h 18 min, with the drc check passed (``PASS  drc  3 of 3 items passed, 8274 s``). Every group of both GDS files ended without a marker, so there was nothing to mend.

The table below gives each group's time on one core and its markers.

===========  =====================================  ==========  ==========  =======
Group        Rules                                  A (s)       B (s)       Markers
===========  =====================================  ==========  ==========  =======
front        main front-end tables, latch-up LU.b   368         399         0
back         main back-end tables                   325         542         0
wells        n-well and buried layer tables         488         534         0
extra0       maximal front-end set                  5,164       5,451       0
extra1       latch-up LU.a                          713         746         0
extra2       latch-up LU.d                          740         763         0
extra3       latch-up LU.d1                         776         760         0
extra4       latch-up LU.c, LU.c1                   6,969       8,036       0
extra5       maximal metal and via set              392         430         0
===========  =====================================  ==========  ==========  =======

3 Not checked
=============

The density rules were not run, since the block carries no metal fill and
the chip checks density after its own fill. The SRAM macros are black boxes
to the deck.
