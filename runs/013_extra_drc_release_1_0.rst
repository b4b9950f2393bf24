==================================================
Run 13: Extra DRC Rules on Release 1.0's GDS Files
==================================================

.. ---------------------------------------------------------------------------
.. 013_extra_drc_release_1_0.rst
.. The kit's extra rules on both GDS files of release 1.0, to their end
.. ---------------------------------------------------------------------------

1 Setup
=======

Release 1.0 (commit 28272cf) was rebuilt from a clean clone with ``make synth
final gds`` and ``make revb_rtl revb_synth revb_layout revb_gds`` at 4
threads. The rebuilt DEF files were byte-equal to those of runs 5 and 7. A
GDS stream carries its write time, so the GDS files were compared by
``scripts/gds_digest.py``, which sums each stream with the dates of its
library and structure records set to zero. Both rebuilt files gave the sums
of the released ones, as the table below gives.

===========  =====================================================================
Revision     Date-free sha256 of 6_final.gds (rebuilt and released)
===========  =====================================================================
A (run 5)    6ee1baa779256ad2bf9cf57c4604861888428a8b10317702f4a0f38f778bb5fb
B (run 7)    ff61cd49910eb602042b13066d7b44322f25e0338758c6dbc9d9f2322ec21913
===========  =====================================================================

The script fails on a stream that is cut short and tells two files apart
that differ in one byte. Each GDS was copied with its DEF and synthesized
netlist to a folder of its own and run through the extra rules alone, each
run with its own output folder:

.. code-block:: sh

    signoff run signoff/sfn_echo_drc.toml --only drc -D layout=build/drc_extra/rel10_reva \
        -j 3 --out build/signoff/drc_extra_rel10_reva

2 Result
========

Both runs started at 12:15 UTC and ended at 14:12 UTC, after 1 h 57 min,
with the drc check passed (``PASS  drc  3 of 3 items passed, 7012 s`` for
revision A, 7003 s for revision B). Every group ended, and none found a
marker, so there was nothing to mend. The table below gives each group's time
on one core, from the groups' logs in ``build/signoff/drc_extra_rel10_*/drc``.

===========  =============================================  ==========  ==========  =======
Group        Rules                                          A (s)       B (s)       Markers
===========  =============================================  ==========  ==========  =======
front        main front-end tables, latch-up LU.b           335         337         0
back         main back-end tables                           324         325         0
wells        n-well and buried layer tables                 426         426         0
extra0       maximal front-end set                          5,086       5,111       0
extra1       latch-up LU.a                                  704         703         0
extra2       latch-up LU.d                                  683         680         0
extra3       latch-up LU.d1                                 679         679         0
extra4       latch-up LU.c, LU.c1                           6,796       6,785       0
extra5       maximal metal and via set                      363         361         0
===========  =============================================  ==========  ==========  =======

This closes the item that run 8 left open: the latch-up group LU.c and LU.c1
ends without a marker on the released revision A GDS, and revision B's GDS
passes every group too.

3 Not checked
=============

The density rules were not run, since the block carries no metal fill and
the chip checks density after its own fill. The SRAM macros are black boxes
to the deck.
