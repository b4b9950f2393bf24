==================================================
Run 20: Extra DRC Rules on Release 1.2's GDS Files
==================================================

.. ---------------------------------------------------------------------------
.. 020_extra_drc_release_1_2.rst
.. The kit's extra rules on both GDS files of runs 17 and 18
.. ---------------------------------------------------------------------------

1 Setup
=======

The final GDS of run 17 (revision A) and run 18 (revision B) were copied with
their DEF and synthesized netlist to folders of their own and run through
``signoff/sfn_echo_drc.toml`` alone with ``-j 3``, each with its own output
folder, from 21:48 UTC. Their date-free sums (``scripts/gds_digest.py``) are
given below.

===========  =====================================================================
Revision     Date-free sha256 of 6_final.gds
===========  =====================================================================
A (run 17)   2d7da09d9486e18ba0795a467ad4747cd09b91dbb18b833df155c40937b75960
B (run 18)   9e002d83e565618b45c70b140d105c547c246abd1025817e20c7acb0a775be66
===========  =====================================================================

2 Result
========

Both ended with the drc check passed and every group without a marker:
revision A after 9,076 s (2 h 31 min) and revision B after 8,845 s
(2 h 27 min). Both ran beside the sign-off runs of runs 17 and 18, so their
times are longer than run 14's. The latch-up group LU.c and LU.c1 was again
the last to end.

3 Not checked
=============

The density rules were not run, since the block carries no metal fill. The
SRAM macros are black boxes to the deck.
