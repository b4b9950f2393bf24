=====================================
Run 8: The Kit's Extra DRC Rules
=====================================

.. ---------------------------------------------------------------------------
.. 008_extra_drc.rst
.. DRC with the kit's extra rules in a configuration of its own
.. ---------------------------------------------------------------------------

1 Run
=====

The whole sign-off leaves the kit's extra DRC rules out, as a release of over
10,000 cells does. They were run once in a configuration of their own,
``signoff/sfn_echo_drc.toml`` (extra rules on, patience 40), with its own
output folder, beside the other work of the session:

::

    signoff run signoff/sfn_echo_drc.toml --only drc -D layout=build/drc_extra/run3 \
        -j 4 --out build/signoff/drc_extra_run3

The GDS under test is run 3's final GDS (sha256 0fffc698...), copied with its
DEF and netlist before the layout was rebuilt, because run 5's GDS did not yet
exist when the run had to start. Run 5 changed the netlist by two flip-flops
and placed and routed it again at the same outline with the same flow, so its
GDS has not been through these rules.

2 Result
========

The run started at 04:41 UTC and ended at 07:14 UTC, after 2 h 37 min, with
the drc check passed (``PASS  drc  3 of 3 items passed, 9444 s``). The table below gives each group of the
deck, its time on one core and its markers, from the groups' logs in
``build/signoff/drc_extra_run3/drc``.

===========  =============================================  =========  =======
Group        Rules                                          Time (s)   Markers
===========  =============================================  =========  =======
front        main front-end tables, latch-up LU.b           422        0
back         main back-end tables                           355        0
wells        n-well and buried layer tables                 553        0
extra0       maximal front-end set (NW, PWB, NBL, Act,      6,515      0
             Gat, TGO, pSD, devices, seal)
extra1       latch-up LU.a                                  843        0
extra2       latch-up LU.d                                  982        0
extra3       latch-up LU.d1                                 899        0
extra4       latch-up LU.c, LU.c1                           9,192      0
extra5       maximal metal and via set (M1 to TM2, fill)    483        0
===========  =============================================  =========  =======

Every group ended and none found a marker, so there was nothing to mend. The
two groups that had not ended after 93 minutes in run 3 took 109 minutes
(extra0, which holds the n-well rules) and 153 minutes (extra4, latch-up
LU.c and LU.c1), each on one core.

The same configuration was started on run 5's GDS (sha256 41e4aa7d...) at
08:05 UTC, in ``build/signoff/drc_extra_run5``. By 09:42 UTC eight of its nine groups had
ended without a marker (front 346 s, back 323 s, wells 451 s, extra0
5,345 s, extra1 753 s, extra2 738 s, extra3 683 s, extra5 370 s). The
latch-up group extra4 (LU.c and LU.c1), which took 9,192 s on run 3's GDS,
was still running after 97 minutes when this record was written.

3 Not checked
=============

The density rules were not run, since the block carries no metal fill and
the chip checks density after its own fill. On run 5's GDS the latch-up group LU.c
and LU.c1 had not ended when this record was written, so that GDS has not
passed all of the extra rules.
