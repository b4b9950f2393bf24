=====================================
SFN Echo Analyzer: Reference Model
=====================================

.. ---------------------------------------------------------------------------
.. model.rst
.. Reference model, case generator and test cases
.. ---------------------------------------------------------------------------

1 Design
========

The reference model ``model/sfn_echo_model.py`` computes the result words of
``sfn_echo`` from the captured windows and the ring register writes, bit for
bit as the specification defines them. It is written in Python 3 with NumPy,
and every step that the specification gives exactly is done in integer
arithmetic. The widest value in the datapath is the 42-bit ``Pss`` sum, so
64-bit integer arrays hold every intermediate value without loss.

The model is written from the specification alone. It describes the function
of the block and none of its timing. The table below lists its steps.

=============================  ============  ====================================
Function                       Spec section  Content
=============================  ============  ====================================
``pn_bits``, ``chip_signs``    2.2           Fibonacci generator, c(k) = 1 - 2 b(k)
``correlate``                  2.2, 3.2      C(L) at the 2,048 lags, I and Q
``strongest_lag``              3.3           M(L), pass order, tie to lower lag
``cordic_vector``              3.3           flip flag and 14 directions, 23 bits
``cordic_rotate``              3.3           rotation of every lag value
``scale``, ``accumulate``      3.3           scaling, sat24 update, ``sat_event``
``decouple``                   3.4           image decoupling, L = 0 to 1,025
``cancel``                     3.4           search, stop term, record, template
``mer_sums``                   3.5           rebuild and the four sums
``header_word`` and others     interface 5   result word packing
``Registers``                  interface 4   storage rules, reference loading
``run``                        4             find-only frame, periods, results
=============================  ============  ====================================

``run`` takes the windows in order and a ``Registers`` object that has been
given the ring writes. Every window counts as an accepted PN945 marker from
``ENABLE`` on, so window 0 is the find-only frame. It returns the result words
of every completed period, a record per frame (reference lag, first group,
strongest lag, saturation events) and a record per period (banks before and
after decoupling, candidates, path list, stop reason, MER sums). With
``revision="B"`` the 1/128 stop of revision B is joined to the stop term, and
a search that it ends has the stop reason ``ratio``.

The strongest lag is tracked in the correlator's delivery order, starting at
the group of the reference lag, and the result is compared in every frame with
the lowest-lag maximum. A mismatch raises an error, which shows that the pass
order cannot change any result. Bank updates are per lag and are independent
of the order for the same reason.

The model does not cover cycle timing, the ring protocol, result stream
backpressure, skipped markers, resets, ``SKIPPED``, ``STATUS`` and the
refusal of ring writes while the cancellation engine or the MER unit runs.
The saturation flag of revision B is not modelled, but the saturation events
of each frame tell the case generator where the flag must be set. MER
raises an error if it reads a reference sample that was never loaded, because
the reference SRAMs are undefined after a core reset.

2 Self-test
===========

``python3 model/test_model.py`` runs the checks below and prints one line per
check. It exits with status 1 if any check fails.

==============================  ==============================================
Check                           Content
==============================  ==============================================
``test_pn_maximal``             taps 0x011 and 0x021 visit all 511 states
``test_header_peak``            clean header gives 511 x amplitude at 434 + d
                                and -amplitude at every even offset to 434
``test_tie_across_wrap``        equal lags 5 and 2,040 give 5 from group 63
``test_decoupling``             image of one path at least 20 dB lower, path
                                itself within 1%
``test_cordic_by_hand``         (-3,000, 4,000) gives (8,237, 0) and the
                                directions worked on paper
``test_accumulate_saturation``  clipping and event count, no event on write
``test_ratio_stop``             revision B keeps a candidate of 4 << 12 and
                                stops at one below it when ``first_mag`` bits
                                23:19 are 4, revision A records both
``test_result_words``           header, path and MER word packing
``test_register_storage``       PERIOD and MAX_PATHS clamps, REF_DATA wrap
==============================  ==============================================

The clean header of the second check holds every chip for two samples, so lags
p and p + 1 tie exactly. The reference lag is set to p + 1, which makes the
correlator see p + 1 first, and the check requires p.

3 Case generation
=================

``python3 tests/cases/generate.py`` writes the cases of the testbench into
``tests/cases/<case>/`` in about 4 s. An ``--output`` folder and a list of
case names can be given. The seeds are fixed, so two runs give identical
files. The testbench reads ``case.hex``, ``setup.hex``, ``window.hex``,
``expect.hex`` and ``expect_b.hex``, and ``model_notes.txt`` holds the paths,
magnitudes, margins and per-frame facts for the reader. ``expect_b.hex`` holds
the result words of revision B. Words 5 to 7 of ``case.hex`` give their number
and a mask of the frames whose accumulation saturates (bit f for frame f, word
6 for frames 0 to 31 and word 7 above).

The signal is built as a DTMB PN945 frame at two samples a chip. The table
below gives its parameters.

=============================  =============================================
Item                           Value
=============================  =============================================
Header                         last 217 chips, 511-chip period, first 217
                               (the ratio case sends the period without a
                               break)
Header chips                   same sign on I and Q
Frame body                     3,780 random 16-QAM symbols on each side,
                               half the header power
Pulse                          raised cosine, roll-off 0.05, +-128 chips
                               (root raised cosine in the long case,
                               roll-off 0.25 in the ratio case)
Channel                        delayed and scaled copies, lag = delay + 434
Phase drift                    common, fixed step a frame
Noise                          complex Gaussian, SNR over the window
Samples                        rounded and saturated to 12 bits
Reference r(m)                 shaped period, cyclic, 3,600 a chip (14,500
                               in the saturate case), peak below 2^15
=============================  =============================================

The setup writes ``REF_ADDR``, the 1,022 reference samples, every
configuration register including the 37 template taps, and finally ``CTRL`` =
0x0003. The taps are the case's pulse at half-chip offsets, scaled to 2,047 at
the peak, which for the raised cosine gives exactly their reset values. Every
case loads the reference, because every case records paths in at least one
period and so runs the MER unit.

Each case is checked by assertions on the model's own facts before its files
are kept, so a change of the generator that loses the property stops it. The
words of revision B are computed for every case, and only the ratio case may
differ from revision A.
After the cases are written, the generator reads every ``expect.hex`` back
and requires the recorded lags of all cases together to cover the 32
correlator lanes (lag mod 32), so a fault in any lane's shadow register
changes a path word. Cases that are not rebuilt are read from the output
folder, and a missing one stops the generator. The
written files are then read back, run through the model once more and compared
with ``expect.hex``, which catches packing errors.

4 Cases
=======

The table below summarizes the cases. Lags are in half-chips and magnitudes
are search magnitudes after decoupling.

==========  ===  ======  =====  =========  ===========  ======================
Case        P    Frames  MAX    THRESHOLD  Taps, seed   Recorded, stop
==========  ===  ======  =====  =========  ===========  ======================
workload    4    17      16     0          0x011 0x1FF  16 paths, MAX_PATHS
image       4    17      16     215,000    0x011 0x1FF  695, 755, threshold
edges       4    17      16     2,400,000  0x011 0x1FF  2047, 0, threshold
saturate    4    33      16     3,300,000  0x011 0x1FF  900, 1499, threshold;
                                                        none, threshold
long        5    33      12     175,000    0x021 0x0A5  10 paths, threshold
ratio       4    17      12     9,000      0x011 0x1FF  10 paths, threshold;
                                                        revision B 6, ratio
==========  ===  ======  =====  =========  ===========  ======================

The recorded lags fall on the lanes below.

==========  ==============================================================
Case        Lanes (lag mod 32)
==========  ==============================================================
workload    1, 3, 6, 8, 9, 10, 11, 12, 14, 16, 17, 22, 24, 25, 26, 29
image       19, 23
edges       0, 31
saturate    4, 27
long        2, 5, 7, 13, 15, 18, 20, 21, 28, 30
ratio       7, 9, 18, 20, 26, 28, 30
==========  ==============================================================

**workload.** Sixteen paths from 0 to -14 dB lie between lags 153 and 1,905,
with moderate noise (15 dB SNR). All 16 are recorded, each on a lane of its
own. The weakest is 4.9 dB above the largest residual left after 16 paths.
Paths 481 and 502 are 21 half-chips apart, so tap 21 of the template shows in
the path word of 502. Clearing taps 17 to 36 changes that word.

**image.** A strong path at lag 695 and an echo at 755 (-17 dB after
accumulation). The strong path is on lane 23, so its value also sets the
rotation of every lag. The image at lag 1,717 is -7.4 dB before decoupling and
34.5 dB lower after it. Without decoupling the same threshold records the
image as a third path. ``THRESHOLD`` lies 3.0 dB below the echo and 3.1 dB
above the largest residual.

**edges.** The strongest path is at lag 2,047 in every frame, so frames 1 to
16 start with group 63 and wrap to group 0. A path at lag 0 (-3 dB) is
recorded second. The image of the 2,047 path at lag 1,025 is cut by 12 dB in
the last decoupling pair and stays below ``THRESHOLD``. The chip level of
1,100 puts the frame magnitude of the strongest lag between 2^19 and 2^20,
with other lags within 2^19 of it, so bit 19 of the magnitude decides the
strongest lag in every frame. This holds in 7 frames for a lag whose larger
part is I and in 10 for one whose larger part is Q.

**saturate.** The first period drives the input to full scale with a path at
lag 900 and a second at 1,499 (-6 dB, opposite phase). The second path sits
on the odd samples, where the clipped strong path leaves room, and clipping
adds a third copy of the sequence at lag 1,455, which ``THRESHOLD`` keeps out
by 2.9 dB. The period has 2 saturation events (frames 15 and 16, which
``case.hex`` marks), and the bank at lag 900 is clipped to 0x7FFFFF. After
decoupling the path word
carries I = 8,196,142, where the unclipped sum would have given 8,388,607.
The reference is loaded at 14,500 a chip, so 4 rebuilt MER samples of the two
paths saturate at 16 bits. The second period is 38 dB weaker. Its first frame
overwrites the clipped bank, no candidate reaches ``THRESHOLD``, and the
period ends with K = 0, ``first_mag`` 0 and MER sums of 0.

**long.** A 32-frame period with another maximal sequence. The header is
shaped by the transmitter's root raised cosine alone, as a receiver without
the matched filter would see it, and the template written for it has nonzero
even taps (-28, 27, -27 and so on). Ten of the 12 allowed paths are recorded,
and the stop term ends the search. Path 613 is recorded after path 621, 8
lags below it, so the even tap group's held operand reaches its word, and
clearing the even taps from 2 on would change it. ``THRESHOLD`` is 4.2 dB
below the weakest path and 3.6 dB above the next candidate.

**ratio.** The transmitters send the m-sequence without a break, as a channel
sounder does, so every lag sees the periodic correlation and every path is also
recorded 1,022 lags away. Five paths at lags 540, 233, 905, 820 and 1,340 reach
0, -29, -38, -45 and -45 dB after decoupling. A roll-off of 0.25 keeps the
pulse tails beyond the 37 taps below -75 dB. Revision A records the five paths
and their copies and stops by ``THRESHOLD``, which is 2.3 dB below the weakest
and 2.3 dB above the next candidate. With ``first_mag`` at 2,121,886 (bits
23:19 = 4) revision B stops below 16,384, which is -42.2 dB re the first path.
It keeps the 6 paths down to -38.8 dB and ends at the -44.7 dB path of lag 820,
2.8 dB above ``THRESHOLD``.

5 Behaviour at the limits
=========================

The decoupling pairs cover lags 0 to 2,047. The lobes of a path within three
lags of either end fall outside the lag range, and their images (lags 1,019 to
1,021 and 1,026 to 1,028) have no partner. In the edges case the image of the
2,047 path's lobe at lag 1,026 is the largest candidate left, at -10.3 dB.

Outside the cyclic part of the header (more than 434 half-chips from a path)
the correlation is a partial one. It is the same in every frame, so it does
not average out over a period. In the image case the largest such value lies
779 half-chips after the strong path, at -23.0 dB. This floor sets the lowest
useful ``THRESHOLD`` relative to the strongest path, and is the reason the
image case places its echo at -18 dB rather than -20 dB.

A saturated bank value loses its fixed ratio to its image, so the decoupling
pass lowers the recorded value below full scale and leaves an image residual
of about -25 dB in the saturate case.

The clip of the decoupling result needs a decoupled value beyond full scale,
that is, a second path of nearly full scale besides the strongest one, on
samples that the strongest path leaves free. A band-limited input does not
deliver that, so no case reaches the clip. The same holds for saturation of a
bank's Q part, which needs such a path at right angles to the strongest one.
