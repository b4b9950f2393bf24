=================================================
 Run 45: Silent Period at THRESHOLD 1
=================================================

.. ---------------------------------------------------------------------------
.. 045_silent_period.rst
.. A bench for the all-zero profile, both revisions
.. ---------------------------------------------------------------------------

1 Cause
=======

The cancellation engine clears its candidate magnitude before each search
and takes a word only when its magnitude is larger. With the clear value 1
instead of 0 (``rtl/cancel.v``, line 148), every run of CI passed. The clear
value decides a result only when every magnitude of a search is 0 or 1, and
it changes the words only when ``THRESHOLD`` is 0 or 1 as well. The
testbench's cases all carry a signal, so no search there sees such a
profile. The testbench is held fixed, so the check is a bench of its own.

2 Bench
=======

``tests/bench/silent_tb.sv`` (top ``sfn_echo_silent_tb``) resets both
domains for 12 ring cycles, writes ``THRESH_LO`` 1, ``THRESH_HI`` 0 and
``ENABLE`` over the ring and reads them back, and sends the find-only frame
and one period of 16 frames. Every window sample is 0 on I and Q, and the
PN945 marker is on the first, as in any frame. The period must give exactly
five words, checked field by field, and no further word in the next 20,000
cycles.

=========  ================================================================
Word       Required
=========  ================================================================
header     period 0, K 0, ``REF_READY`` 0 (no reference is loaded), P 4,
           ``first_mag`` 0, zero bits in place
Pxx-Cim    0
=========  ================================================================

``PERIODS`` must then read 1, and ``STATUS``, ``SKIPPED`` and ``LAST_LAG``
0. Both sign-off configurations run the bench as an extra bench with
``+seed=1``. The sign-off counts an extra bench in its coverage and mutant
checks, where it must pass with no mutant on, but not in its bench check,
its gate simulation or at a release.

3 Results
=========

============================================  ================  ===============
Run                                           Clean RTL         Patch 148
============================================  ================  ===============
Verilator, sign-off build, 7.40 ns            BENCH PASS, 3 s   fails, 3 s
Four-state simulator, kit models              BENCH PASS, 25 s  fails, 25 s
============================================  ================  ===============

The patched copy records 16 paths of lag 0 with ``first_mag`` 1:

.. code-block:: text

   BENCH FAIL at 4996761.200 ns: silent period at THRESHOLD 1: K 16 first_mag 000001, expected K 0 first_mag 0
   BENCH FAIL at 5144895.942 ns: silent period at THRESHOLD 1: 21 result words, expected 5

``make mutant_tests`` now runs the bench on the clean copy and on the copy
with ``tests/mutants/148_cancel_candidate_start.patch``, and catches all
seven patches (7 min 23 s beside the two sign-off runs below).

Run 45 ran the sign-off's function checks on both revisions with the bench
in place, on the databases of runs 42 and 43 rebuilt byte for byte (netlist
sha256 ``bc7bd378...``, DEF ``ceb3b76e...``):

.. code-block:: text

   revision A                                 revision B
   PASS  lock        3 of 3                   PASS  lock        2 of 2
   PASS  design     14 of 14                  PASS  design     14 of 14
   PASS  bench      16 of 16, 1,651 s         PASS  bench      16 of 16, 1,371 s
   PASS  coverage    3 of 3, 1,940 s          PASS  coverage    3 of 3, 1,898 s
   PASS  gatesim    24 of 24, 3,411 s         PASS  gatesim    24 of 24, 3,492 s
   PASS  mutants     2 of 2, 4,054 s          PASS  mutants     2 of 2, 4,079 s
   lines 99.7%, branches 99.3%, mutants 90.0% and 95.0% on each revision

The bench check and the gate simulation take the testbench's twelve runs
alone (16 and 24 items, as before). The silent-period bench ran in the
coverage builds and, with no mutant on, in the mutant checks, and passed on
both revisions. On the routed netlists it runs in ``make silent_netlists``:
revision A passed in 58 s and revision B in 61 s at 7.40 ns, and a copy of
the RTL with patch 148 given in place of revision A's netlist failed. The
sign-off's own draws leave four survivors on each revision (the decoupling
clip, ``~test_write`` in ``A_BIST_REN``, the reset term of the gating enable
and ``corr_busy`` set in every cycle), each caught by ``make mutant_tests``.
The twelve runs took 72 s and 76 s together on a machine running both
sign-offs and CI side by side, and 56 s in a bench-only run of the same
testbench before this change on a lightly loaded machine. Both are over the
40 s that the sign-off asks for, which it notes and does not fail. Excerpts are in
``runs/signoff_excerpt_run45.txt``.

The design, constraints and layout are those of runs 42 and 43, so no other
check was run again.

4 Still open
============

Two faults of the same search are seen by no run. The stop term taken at
equality needs a candidate exactly at ``THRESHOLD``, and the candidate lag
cleared to a value other than 0 needs an all-zero profile at ``THRESHOLD``
0. The bench sees the header's ``REF_READY`` only at 0, and its filler
samples are zero. These are listed in the verification notes, section 5.
