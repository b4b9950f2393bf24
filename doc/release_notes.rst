=======================================
SFN Echo Analyzer: Release Notes
=======================================

.. ---------------------------------------------------------------------------
.. release_notes.rst
.. What release 1.0 of sfn_echo holds and how it was checked
.. ---------------------------------------------------------------------------

1 Release 1.0
=============

Release 1.0 is commit 28272cf, tagged ``v1.0``. It holds both
revisions of ``sfn_echo``:

- Revision A, the full layout at the frozen outline (2,499.36 x 1,670.76 um)
  with the ring reset change of run 5.
- Revision B, a metal-only change on revision A's routed database that adds
  the 1/128 stop of the cancellation and the sticky saturation flag in
  ``STATUS`` bit 2 (*SFN Echo Analyzer: Block Specification*, section 11),
  made from spare cells only.

Both are rebuilt from the committed files by ``make signoff``, which ends with
``signoff run signoff/sfn_echo.toml --release`` and ``signoff run
signoff/sfn_echo_revb.toml --release``. The views that a chip team takes are
built by ``make handoff`` and listed in *SFN Echo Analyzer: Integration
Notes*, section 2.

2 Release runs
==============

The release runs were made from a clean checkout of 28272cf through
``make signoff``, without ``--record``, so that the record check compared
their figures with runs/signoff.csv. The table below gives their main
figures (*sfn_echo: Run Table*, runs 9 and 10).

=================================  ====================  ====================
Figure                             Revision A (run 9)    Revision B (run 10)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS          SIGNOFF PASS
Checks passed                      31                    32
Setup WNS, slow, func              +0.870 ns             +0.870 ns
Hold WNS, fast                     +0.060 ns             +0.060 ns
Synthesized cells                  63,436                63,701
Cell area                          1,204,596 um2         1,204,596 um2
Die                                4,175,831 um2         4,175,831 um2
Power, workload                    38.2 mW               38.2 mW
Record check against               run 6                 run 7
=================================  ====================  ====================

The rebuilt DEF files of both revisions, the synthesized netlist and the
spare map were byte-equal to those of runs 5 and 7, and the rebuilt abstract
and Liberty views equal the committed ones. The whole ``make signoff`` took
59 minutes with ``THREADS=8``.

3 What was run
==============

The release runs include every check of the sign-off command in both modes
at the slow, typical and fast corners, and the project's own checks: the
floorplan and scan target check, the scan shift through all eight chains and
the reset X check of both revisions, the reset reach query, the equivalence
proof of both routed netlists with no point left to simulation, the clock
report, the exception endpoints, the spare map and the XOR of both
revisions' GDS below Metal1.

4 What was not run
==================

- The kit's extra DRC rules are left out of the release runs, as the sign-off
  command does for a release of over 10,000 cells. In a run of their own on
  run 3's GDS every group ended without a marker, after 2 h 37 min
  (*sfn_echo: Run Table*, run 8). On the release's GDS (run 5's layout)
  eight of the nine groups ended without a marker, and the latch-up group
  LU.c and LU.c1 had not ended when these notes were written.
- Metal density is not checked, since the block has no metal fill and the
  chip checks density after its own fill.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the
  kit's Liberty.
- The static IR drop assumes the chip's TopMetal2 straps where the
  integration notes place them.

5 Open items
============

The known weaknesses below stay open, each for the reason given in *SFN Echo
Analyzer: Design Review*, section 3.

======  ===================================================================
Id      Weakness and reason
======  ===================================================================
W2      Pulse lobes of a path within three lags of either end of the lag
        range have no partner in the image decoupling, by design.
W3      The partial correlation more than 434 half-chips from a path does
        not average out and sets the lowest useful threshold, by design.
W4      With ``THRESHOLD`` at 0 an empty profile records ``MAX_PATHS``
        paths of magnitude 0, as specified.
W5      Surviving mutants, listed in the test plan.
======  ===================================================================

W1, a ring reset that could cut a register write, is fixed in this release.
Nothing stands in signoff/pending or tb/pending.

6 Tool versions
===============

The sign-off command is ``signoff 1.6d``. The flow's tools and their
versions are listed in tools/README.rst, section 1.
