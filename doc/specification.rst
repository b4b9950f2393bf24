======================================
SFN Echo Analyzer: Block Specification
======================================

.. ---------------------------------------------------------------------------
.. specification.rst
.. Function, numbers, schedule and implementation plan of sfn_echo
.. ---------------------------------------------------------------------------

1 Design
========

The block ``sfn_echo`` measures the echo paths of a DTMB single-frequency
network from the PN945 frame headers that a monitoring receiver's demodulator
delivers. It correlates each header against the 511-chip m-sequence at 2,048
half-chip lags, adds the phase-aligned profiles of 16 to 1,024 frames in eight
profile banks, extracts up to 16 paths by repeated search and template
subtraction, and compares the last header with one rebuilt from the paths
(modulation error ratio, MER). Path list and MER sums leave on a 64-bit
valid/ready stream. A register ring at 20 MHz sets the block up.

The block is implemented flat on IHP SG13G2. The core clock ``clk`` runs at
135.1 MHz (7.40 ns) at the slow corner (1.08 V, 125 C), which is the 135 MHz
grade of release 1.3. A part that meets 7.40 ns also meets the 117.5 MHz
(8.51 ns) requirement of the earlier releases. The ring clock
``ring_clk`` runs at 20 MHz and is asynchronous to ``clk``. Revision A is the
base layout with spare-cell clusters, and revision B is a metal-only change of
revision A's routed database (section 11).

Ports, registers and result words are given in the interface description
(*SFN Echo Analyzer: Interface*). This document gives the function exactly
enough for the reference model, the RTL and the testbench to agree bit for bit.

2 Signal and numbers
====================

2.1 Frame and samples
---------------------

A PN945 frame lasts 4,725 symbols at 7.56 Msym/s, which is 625 us, or 73,437
core cycles at 117.5 MHz. The demodulator delivers samples at twice the symbol
rate (15.12 MS/s), one every 7.77 core cycles on average at 117.5 MHz and one
every 8.94 at 135.1 MHz, as 12-bit two's complement I and Q. The header
marker ``smp_hdr`` is high with the first sample of a header, and
``smp_hdr_mode`` gives the header mode (0 PN420, 1 PN595, 2 PN945). Only
PN945 headers are analyzed.

The PN945 header holds a 217-chip preamble, one period of the 511-chip
m-sequence and a 217-chip postamble. The preamble repeats the last 217 chips of
the period and the postamble repeats its first 217 chips.

2.2 Window, lags and chips
--------------------------

The window of a frame is the 3,072 samples x[0] to x[3071] from the marker
sample on (x[0] is the sample that carries the marker). Lag L (0 to 2,047,
in half-chips) is

    C(L) = sum over k = 0..510 of c(k) * x[L + 2k]

for I and Q separately, where c(k) is +1 for chip bit b(k) = 0 and -1 for
b(k) = 1. The largest sample index used is 2,047 + 1,020 = 3,067.

The chip bits come from a 9-stage Fibonacci shift register with taps
``PN_TAPS`` and start value ``PN_SEED``. With state s[8:0] = ``PN_SEED`` for
k = 0, the chip bit is b(k) = s[0], and the next state is
{parity(s & PN_TAPS), s[8:1]}. The reset values (taps 0x011, seed 0x1FF) give
a 511-chip m-sequence. The generator restarts from the seed at every pass.

A transmitter path whose m-sequence period starts at window sample d + 434
(d is the path delay from the marker, 217 chips = 434 samples) peaks at lag
L = d + 434. Its preamble and postamble are cyclic, so the correlation is the
full periodic one for every lag within 434 samples of the peak.

2.3 Number formats
------------------

All values are two's complement unless noted. The table below gives the widths
at each stage.

====================================  =========  ==============================
Quantity                              Bits       Note
====================================  =========  ==============================
Sample I, Q                           12         port
Correlation C(L), I and Q             21         511 x 2,048 < 2^20
Strongest-lag magnitude               22 (uns.)  max + min/2 of C
CORDIC datapath                       23         gain 1.6468 on 21 bits
Scaled frame value                    25 - P     P = log2 N, N frames a period
Profile bank value, I and Q           24         saturating
Bank word                             48         I in [47:24], Q in [23:0]
Search magnitude                      24 (uns.)  max + min/2 of a bank value
Template tap T(k)                     12         k = 0..36, 2,047 is 1.0
Path amplitude used for products      16         bank value bits [23:8]
Reference sample r(m)                 16         m = 0..1,021
Rebuilt sample s(n), I and Q          16         saturating
MER sum Pxx                           34 (uns.)
MER sum Pss                           42 (uns.)
MER cross sums Cre, Cim               39
====================================  =========  ==============================

``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat24(v)`` clips v to -2^23 .. 2^23 - 1, and ``sat16(v)`` to
-2^15 .. 2^15 - 1. The magnitude ``abs(v)`` of a 24-bit value is a 24-bit
unsigned number, so ``abs(-2^23)`` = 2^23.

3 Function
==========

3.1 Capture
-----------

While the analyzer is enabled and no frame is in progress, a sample with
``smp_valid``, ``smp_hdr`` and ``smp_hdr_mode`` = 2 starts a frame. The capture
unit stores that sample and the next 3,071 valid samples as 1,536 words of two
samples:

    word w = {I[2w], Q[2w], I[2w+1], Q[2w+1]}   (bits 47:36, 35:24, 23:12, 11:0)

Word w is held in capture SRAM w / 256 at address w mod 256. When the last word
is written the window is complete and correlation starts. A PN945 marker that
arrives while the analyzer is enabled and a frame is in progress is ignored
and counted in ``SKIPPED`` (interface, section 4). Markers of other modes are
ignored and not counted. Samples are ignored while the core is in reset, and
while the analyzer is disabled and no frame is in progress.

3.2 Correlation
---------------

The correlator has ``LANES`` = 32 lanes and runs one pass per group of 32
consecutive lags. Group g holds lags 32g to 32g + 31, and lane j of that pass
computes C(32g + j). The first pass is the group that holds the reference lag
R, which is the strongest lag of the previous correlated frame (0 after reset).
The passes then go up from that group and wrap at group 63, so all 64 groups
run once.

A pass loads the delay line with the 16 words from word 16g on, then runs 511
chip cycles. In chip cycle k one window word enters the delay line, every tap
moves by two samples, and every lane adds or subtracts its tap under the common
chip sign c(k). At the end of the pass the accumulators move to shadow
registers in one cycle, and the shadow registers drain to the accumulate unit
during the next pass. The chip sign and the pass clear are registered in one
copy per group of four lanes.

The correlator delivers to the accumulate unit, for every frame, first the
value at lag R (marked as the reference), then the 2,048 lag values in pass
order, lanes in increasing lag within a pass.

3.3 Accumulation
----------------

**Strongest lag.** For every lag of every frame the magnitude
M(L) = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1) of C(L) is formed. The lag with the
largest M becomes the reference lag of the next frame, and a tie goes to the
lower lag. It is also readable as ``LAST_LAG``.

**Reference phase.** The reference value (I_r, Q_r) = C(R) of the current frame
is vectored by CORDIC. If I_r < 0 the value is first negated and the flip flag
is set. Then, for i = 0 to 13 in 23-bit arithmetic, the direction
d(i) = (y >= 0) is recorded and

    d(i) = 1:  x' = x + (y >>> i),  y' = y - (x >>> i)
    d(i) = 0:  x' = x - (y >>> i),  y' = y + (x >>> i)

**Rotation.** Every lag value of the frame is negated if the flip flag is set,
and then passes through the same 14 micro-rotations with the recorded
directions. This turns it by minus the reference phase (and scales it by the
CORDIC gain of 1.6468). The rotated value (x14, y14) is scaled to

    a = x14 >>> (P - 2),  b = y14 >>> (P - 2)

where N = 2^P frames make a period (P = 4 to 10). The scaled value has
25 - P significant bits, one more than a full-scale period needs, so it is not
clipped before the addition.

**Bank update.** Lag L is held in profile bank L mod 8 at address L >> 3, as
{I, Q}. The first frame of a period writes {a, b} sign-extended to 24 bits.
Every later frame of the period writes sat24(old + a) and sat24(old + b). A
saturation event (``sat_event``) is raised for every write in which either
component is clipped.

The first frame after the analyzer is enabled has no reference lag. It is
correlated only to find its strongest lag and is not accumulated.

3.4 Cancellation
----------------

At the end of a period the cancellation engine runs on the profile banks in
three steps.

**Image decoupling.** The cyclic preamble and postamble make every path at lag
p appear at lags p + 1,022 and p - 1,022 with a gain of a = 217/511 of the
path. One pass before the first search removes this coupling. For
L = 0 to 1,025 in increasing order, with U = L + 1,022 and yL, yU the current
bank values (I and Q separately),

    xL = sat24((4997 * yL - 2122 * yU) >>> 12)
    xU = sat24((4997 * yU - 2122 * yL) >>> 12)

and both are written back. The constants are 1/(1 - a^2) and a/(1 - a^2) in
units of 2^-12. Lags 1,022 to 1,025 are updated twice, first as U of
L = 0 to 3 and later as L with U = 2,044 to 2,047. A path within three lags of
either end of the range throws pulse sidelobes beyond it, and their images
(at lags 1,019 to 1,021 and 1,026 to 1,028) have no partner and stay.

**Search and stop.** The path list is cleared, and then each iteration runs as
follows.

1. If the path count equals the working ``MAX_PATHS`` the engine stops, so no
   search runs once the list is full.
2. The search reads address 0 to 255 of all eight banks and forms the magnitude
   m(L) = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1) as 24 bits unsigned. The
   candidate is the lag with the largest m, and a tie goes to the lower lag.
   Its magnitude is ``cand_mag``.
3. The stop term ``stop_term`` is raised when ``cand_mag`` is below the working
   threshold (``THRESHOLD``, 24 bits unsigned). The engine then stops and
   records nothing.
4. Otherwise the candidate's lag c and value (I_c, Q_c) are appended to the path
   list. The first path's magnitude is kept as ``first_mag``.
5. The template is subtracted. With A_I = I_c >>> 8 and A_Q = Q_c >>> 8, every
   lag L with k = abs(L - c) <= 36 and 0 <= L <= 2,047 is updated to

       I(L) = sat24(I(L) - ((T(k) * A_I) >>> 3))
       Q(L) = sat24(Q(L) - ((T(k) * A_Q) >>> 3))

Each iteration completes within 300 cycles. The template T(0..36) is held in
registers (reset values in the interface description), which are the
raised-cosine pulse of roll-off 0.05 at half-chip offsets, T(k) =
round(2047 * rc(k/2)). Its tails stay above 1/128 of the peak out to offset 35,
so 37 taps are needed.

3.5 MER
-------

The MER unit rebuilds the 1,022 samples of the last header's m-sequence period
from the path list and compares them with the captured window. With n0 the
first path's lag rounded down to even, the samples are n = n0 .. n0 + 1,021.
For each n and each recorded path p (lag l_p, amplitudes A_I(p), A_Q(p) as in
section 3.4) the reference index is m = (n - l_p) mod 1,022, and

    s_I(n) = sat16((sum over p of A_I(p) * r(m)) >>> 15)
    s_Q(n) = sat16((sum over p of A_Q(p) * r(m)) >>> 15)

The reference r(0..1,021) is one period of the shaped m-sequence with chip k at
m = 2k, loaded over the ring. Even samples are held in reference SRAM 0 and odd
samples in reference SRAM 1, at address m >> 1. The unit then forms

    Pxx = sum of x_I^2 + x_Q^2
    Pss = sum of s_I^2 + s_Q^2
    Cre = sum of x_I * s_I + x_Q * s_Q
    Cim = sum of x_Q * s_I - x_I * s_Q

over the 1,022 samples, from which the MER with the best complex gain is
computed off chip. In each cycle both reference SRAMs are read, which gives one
path's contribution to two samples. Each pair of samples has a slot of 16
cycles, so the unit takes 8,176 cycles plus the pipeline for any number of
paths from 1 to 16. With no path recorded the MER unit does not run and all
four sums are 0.

3.6 Results
-----------

At the end of each period the result stream sends a header word, one word per
recorded path in list order, and the four MER sums (interface, section 5).

4 Frame and period control
==========================

A frame is in progress from the cycle in which its marker is accepted to the
end of its accumulation, or, for the last frame of a period, to the cycle in
which its last result word is taken, that cycle included. Frames run in this
order:

1. Capture of the window (section 3.1).
2. Correlation and accumulation (sections 3.2, 3.3).
3. For the last frame of a period only: cancellation, MER and the result
   stream.

Setting ``ENABLE`` (writing 1 while it is 0) makes the next accepted marker a
find-only frame (section 3.3), and a write that leaves it at 1 does not affect
the frames. The frame after the find-only frame starts a period. The working
copies of ``PERIOD``, ``MAX_PATHS``, ``THRESHOLD``, ``PN_TAPS`` and
``PN_SEED`` are taken when the marker of a find-only frame or of a period's
first frame is accepted, so a ring write during a period acts from the next
period on. A marker sees the registers as they stood before any ring write
performed in its own cycle. The period start
(``period_start``) is the cycle in which the marker of a period's first frame is
accepted. Clearing ``ENABLE`` stops new markers from being accepted. A frame in
progress completes, including the end of its period if it is the last. The next
``ENABLE`` then begins again with a find-only frame.

5 Frame schedule
================

The table below gives the worst-case frame at 32 lanes, with a period end and
16 paths. The testbench reports the figure ``frame_cycles``, from the marker to
the last result word of the worst frame, and it must stay within 73,400.

=========================================  ========
Step                                       Cycles
=========================================  ========
Capture of 3,072 samples                   23,865
Correlation, 64 passes of at most 527      33,728
Accumulate drain after the last pass       300
Image decoupling, 1,026 pairs              1,100
Cancellation, 16 iterations of 300         4,800
MER                                        8,300
Result words                               50
Total                                      72,143
=========================================  ========

The margin to 73,400 is 1,257 cycles. At 32 lanes no frame is skipped when
results are taken without backpressure.

The budget of 73,400 cycles is 624.6 us at 8.51 ns and 543.2 us at 7.40 ns,
of the 625 us frame. The testbench paces its samples in core cycles at either
period, and its worst workload frame of 71,682 cycles takes 530.4 us at
7.40 ns. With the demodulator's rate the capture is paced by the samples and
takes 203.1 us at either period, so the frame of the table takes
203.1 us + 48,278 x 7.40 ns = 560.4 us at 7.40 ns, within the 625 us frame.

6 Memories
==========

The block holds sixteen single-port SRAMs of the kit. Each is behind a
wrapper that drives every functional macro input straight from flip-flops,
ties ``A_DLY`` to 1 and the bit masks to all ones, and registers ``A_DOUT`` in
flip-flops at the pins. A request in cycle t returns its read data in cycle
t + 3. The macros' test ports (``A_BIST_*``) are used only by the memory
self-test of section 6.1 and are inactive otherwise.

=========================================  =====  ==========================
Macro                                      Count  Use
=========================================  =====  ==========================
RM_IHPSG13_1P_256x48_c2_bm_bist            6      capture, 1,536 words
RM_IHPSG13_1P_256x48_c2_bm_bist            8      profile banks, lag mod 8
RM_IHPSG13_1P_512x16_c2_bm_bist            2      reference, even and odd
=========================================  =====  ==========================

At the slow corner the clock-to-output is 5.3 to 5.5 ns for the 256x48 macro
and 6.3 to 6.6 ns for the 512x16 macro, of the 7.40 ns period, so no logic
lies between a macro output and its register. The input hold time is up to
1.38 ns at the slow corner and 0.64 ns at the fast corner. At the slow corner
the SRAM clock pins are clocked about 0.5 ns before the mean arrival at the
registers, which helps both the read path and the input hold, and hold
buffers cover the rest. The advance scales with the cell delays, to about
0.2 ns at the fast corner (run 11: 0.40 to 0.55 ns slow, 0.16 to 0.24 ns
fast). From release 1.4 the macro's clock pins are fed from its wrapper's
clock gate (section 9.2), so the advance is built in the gate's own tree: the
SRAM clock pins lead the mean arrival at the registers by 0.39 to 0.51 ns at
the slow corner and 0.16 to 0.24 ns at the fast corner (run 38). The hold at
the SRAM inputs rests mostly on hold buffers.

Capture writes and correlator reads never meet on one SRAM, because correlation
starts when the window is complete. Accumulation and cancellation use the
profile banks in different phases of a frame. The MER unit and the ring share
the reference SRAMs, and a reference write is refused from the end of the
cancellation until the result stream starts (interface, section 6).

6.1 Memory self-test
--------------------

A self-test writes and reads every address and bit of all sixteen SRAMs. It is
started and read over the ring (interface, section 4) and runs in functional
mode at the core clock. The self-test controller ``u_mbist`` issues one
operation a cycle to all memories under test, and each memory unit compares
its own read data, so only the address, the operation and a few data lines
leave the controller. The table below gives the access path of each macro.

=========================  ==========================  ===========================
Macros                     Access                      Compare
=========================  ==========================  ===========================
capture 0 to 5             functional port, through    word entering the read
                           the shared write bus of     register of the capture
                           ``u_capture_mem``           memory, one bank at a time
profile banks 0 to 7       test port (``A_BIST_*``),   beside each bank, against
                           all banks together          the data lines
reference 0 and 1          functional port, through    in each wrapper's read
                           the shared write data of    register, both banks
                           ``u_ref_mem``               together
=========================  ==========================  ===========================

The capture banks already share one write bus and one read register, so a
multiplexer on the bus and one comparator serve all six. The profile banks have
a write port each, so they are written through their test ports, whose data
pins take eight lines: bit i of a bank is driven by line i mod 8. This keeps
the wires that the self-test adds to the macro channels to the address, three
controls, eight data lines and one fail line a bank, because the channels
beside the macro columns already hold the fullest routing tiles.

Each memory runs March C- with every data background of its set. With 0
standing for the background B and 1 for its complement, the elements are

    {either(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); either(r0)}

in which up runs from address 0 to the last and down from the last to 0. The
backgrounds are B0 with every bit 0 and, for k = 1 to 6, Bk with bit i equal
to bit k - 1 of i. Every pass runs all seven backgrounds. The reference SRAMs
see B5 and B6 as B0, because their words have 16 bits, and the profile banks
see B4 to B6 as B0, because their data lines repeat every eight bits, so these
repeat a test without adding to it. The test covers stuck-at cells, transition faults in both
directions, the address decoder faults that March C- covers, and inversion,
idempotent and state coupling faults between cells of different words. Between
two bits of one word it covers coupling wherever some background gives them
different values: every pair in the capture and reference SRAMs, and the
1,008 of 1,128 pairs in a profile word whose bit indexes differ in bits 0 to 2.
Data retention and faults that need more than one read after a write are not
covered.

The test runs in six passes. The first tests capture bank 0, all eight profile
banks and both reference SRAMs over 512 addresses, and the 256-word macros take
no operation in the upper half. Passes 2 to 6 test capture banks 1 to 5 over
256 addresses. A read is followed by a write or an empty cycle, every element
ends with two empty cycles, and a write takes one cycle. A background over N
addresses thus takes 11N + 12 cycles, the first pass 7 x 5,644 = 39,508 and each
later pass 7 x 2,828 = 19,796. The operations start in the cycle after the
start is performed and follow each other with no other gap, so ``DONE`` first
reads 1 in the 138,489th cycle after that of the start, 1.025 ms at 7.40 ns
(1.18 ms at 8.51 ns).

The controller counts the pass, the background, the element and the address,
and a phase bit and a tail bit place each cycle within its address and the
element's two empty cycles. Every line that it sends to the memories leaves a
flip-flop: the address, the requests, the write, the eight data lines and
three lines that select B4 to B6 for the bits above bit 7. The data polarity
alternates in every cycle of an element that reads, its empty cycles
included, so the lines carry a read's polarity again two cycles after the read
and its complement three cycles after it. A profile bank's word is compared
two cycles after its read with the lines, a reference word three cycles after
it with the wrapper's data register, which then holds the data of the second
cycle after the read, and a capture word three cycles after it with the
complement of the word on the capture bus. The last read of the test is thus
compared in its last cycle, before ``DONE`` rises.

A bank fails when any compared bit differs from the expected value, and its
bit in ``MBIST_FAIL`` stays set until the next start or a core reset. The test
is accepted only while the analyzer is disabled and idle, and while it runs the
ring cannot enable the analyzer or write the reference. Outside the test every
memory multiplexer selects its functional source and every test port is
inactive, so the function does not change. The controller is behind its own
clock gate, open only while the test runs, in the cycle of the start and in
reset. The gates of the profile and reference wrappers are also open during
the first pass, and those of the capture wrappers open with the test's
requests as with functional ones. The test port's clock pin ``A_BIST_CLK``
of a profile bank is on the wrapper's gated clock beside ``A_CLK`` and gets
the same clock advance (section 9.3). The gate is open in every cycle of the
first pass, so the macro switches between its two clock pins while both are
high or both low, and the controller holds the test controls low outside the
test's operations. After the test the memory contents are undefined, and
``REF_READY`` is cleared by the start.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

=============  ===========  ===========  ====================================
Clock          Period (ns)  Mode         Source
=============  ===========  ===========  ====================================
``clk``        7.40         func         port, south edge centre
``ring_clk``   50.0         func         port, west edge
both           40.0         shift        scan shift, ``scan_en`` = 1
=============  ===========  ===========  ====================================

Clock gates stop each group of registers in the cycles in which it cannot
load, as section 9.2 gives them. The gates are integrated cells with their
test enable on ``scan_en``.

7.2 Ring access
---------------

The ring node holds a packet addressed to this block and passes the access to
the core over a toggle handshake, with the held address and data stable until
the acknowledge returns. Each toggle crosses through a two-flop synchronizer
and is taken one flop later, from the third stage. The acknowledge reports
whether the access was performed, and the packet is sent on with its done bit
set only from that report. The held address, write data and read data have no
reset, so a reset never changes a value while the other domain samples it.

7.3 Resets
----------

Each reset clears its own domain, asserted asynchronously and released
synchronously. Each also enters the other domain through a two-flop
synchronizer without an asynchronous clear (``sync_reset``), whose output
clears that domain's half of the handshake. No flip-flop of ``clk`` that takes
data or an enable from the ring half is cleared asynchronously by
``ring_rst_n``, and no flip-flop of ``ring_clk`` that takes them from the core
half is cleared asynchronously by ``rst_n``. A reset of one domain alone
therefore clears the other half at a clock edge of that half, and never in the
setup window of a register access or an answer.

A reset can move the toggle of its own half at the moment it asserts. Because
the toggle is taken from the third stage and the reset from the second, the
reset always clears the other half at or before the edge at which that change
could be taken. So an access in flight is performed completely once or not at
all, and it is reported done only if it was performed. The next access after
either reset starts from both toggles at zero and is performed exactly once.

Both resets must be held low for at least 8 ring cycles and 2 ``clk`` cycles
with both clocks running, which is 400 ns at the rated clocks. Each reset
reaches the other domain only through a synchronizer that samples it at that
domain's clock edges, and a pulse that no edge samples leaves that domain's
half of the handshake out of step with the other.
``test_mode`` makes both resets follow their ports directly.

The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. The release counts edges, not time, so ``clk`` may be held low across
it. A register access that is waiting when the core leaves reset is performed
at the sixth edge, because its toggle is sampled from the third edge and
taken from the synchronizer's third stage at the fifth.

8 Floorplan
===========

The outline is set at the first synthesis from the measured cell area at 52%
starting utilization, near 1.5:1 with the long edge south, or larger where the
macro rows and their halos need it. The macros stand in five rows of three
slots in R0 or MX only, because their Metal4 supply pins must be crossed by
horizontal Metal5 straps. The rows are arranged as follows, from north to
south.

=====  ======  ============  ===============  ============
Row    Orient  Pins face     West slots       East slot
=====  ======  ============  ===============  ============
1      R0      channel A     banks 0, 1       bank 2
2      MX      channel A     banks 3, 4       bank 5
3      R0      channel B     capture 0, 1     bank 6
4      MX      channel B     capture 2, 3     bank 7
5      R0      south band    capture 4, 5     reference 0, 1
=====  ======  ============  ===============  ============

The two west slots lie against a 60 um corridor on the west edge and the east
slot against the east edge. A logic spine between the second and third columns
carries every vertical connection, since no signal can cross a macro below
Metal5. The south band holds the capture unit and sample registers in the west,
the lanes in the west and centre, MER and the result stream in the east, and
the ring from west to east. The south-edge pin order is given in
*SFN Echo Analyzer: Pin Order*.

9 Power, clock tree and test
============================

9.1 Power grid and drop
-----------------------

The block grid has Metal1 followpins, TopMetal1 stripes over the whole block
and Metal5 straps over the macros, with supply pins on TopMetal1. TopMetal2 is
left to the chip.

The static drop limit of 3% per rail is shared between the block and the
chip, because the drop in the chip's grid and the drop inside the block add.
The block takes 0.5%, from its TopMetal1 supply pins to the cells, and leaves
2.5% to the chip's grid from its supply to the block's pins. The block's
share is a goal of the sign-off configurations, measured on the workload with
the block fed where the chip's straps cross its pins (*SFN Echo Analyzer:
Integration Notes*, section 5).

9.2 Clock gating
----------------

Nearly all of the workload power is clock power, so every large group of
registers is clocked only in the cycles in which it can load. Each gate takes
its enable from a load condition that the group already has, through the
``clock_gate`` wrapper. The enable of each gate added in release 1.1 is also
held high while the group's reset is asserted, so that a simulation whose
reset is low from time zero still loads the reset values. The three gates of
release 1.0 (lanes, cancellation, MER) have no such term. In a cycle in which
a gate is closed, every register behind it would hold its value with a
free-running clock too, except for the SRAM wrappers' address and data
registers, whose values are then never used (below). An SRAM wrapper's gate
also clocks its macro from release 1.4: the macro takes an edge in the cycle
after a request, in which ``men_q`` holds the gate open, and its output holds
between accesses without a clock, since the read register takes it only
while ``read_q`` holds the gate open. The function at the ports
is therefore the same, cycle for cycle, as with a free-running clock. The
table below gives the groups, their load
condition, and the share of the workload's cycles in which the gate is open
(enable duty from the sign-off's activity of the workload run, run 11).

======================  =========  ===============================================  ============  =============================
Group                   Registers  Gate open                                        Workload      Gate
======================  =========  ===============================================  ============  =============================
Correlator lanes        3,456      ``corr_busy``                                    43.6%         ``u_cg_lanes``
Pass sequencer          161        ``corr_busy``                                    43.6%         ``u_cg_corr_ctrl``
Accumulate unit         145        ``corr_busy``                                    43.6%         ``u_cg_accum``
Cancellation engine     1,724      ``cancel_busy``                                  0.43%         ``u_cg_cancel``
MER unit                636        ``mer_busy``                                     0.62%         ``u_cg_mer``
Profile bank wrapper    109 each   request, read in flight, or first test pass      1.9%          ``u_profile_mem.u_ramN.u_cg``
Capture SRAM wrapper    109 each   request, or a read in flight                     3.5 to 11.7%  ``u_capture_mem.u_ramN.u_cg``
Capture read register   49         a word returns, or returned in the cycle before  43.4%         ``u_capture_mem.u_cg_read``
Reference SRAM wrapper  46 each    request, read in flight, or first test pass      0.70%         ``u_ref_mem.u_ramN.u_cg``
Register file           524        ring write, or the cycle after a REF_DATA write  0.16%         ``u_regs.u_cg``
Frame working copies    53         frame start                                      0.01%         ``u_frame_ctrl.u_cg_work``
Result stream           72         start pulse to the cycle after ``result_done``   0.01%         ``u_result_out.u_cg``
Self-test controller    53         test running, start cycle                        idle          ``u_mbist.u_cg``
======================  =========  ===============================================  ============  =============================

``corr_busy`` rises with ``corr_start`` and falls in the cycle after
``accum_done``, and outside it the sequencer and the accumulate unit hold
every register, since no value is in flight. An SRAM wrapper's address and
data registers load in every cycle in which its gate is open, and hold
otherwise. The macro samples them only in the cycle after a request, in
which they hold the request's address and data, so their value in other
cycles is never used. The reference wrappers' data registers are the
exception during the first self-test pass, in which they hold the expected
word, so their gates stay open in every cycle of that pass. The capture read
register returns to zero in the cycle after its last word and during reset,
as it did with a free-running clock.

The following registers stay on the free-running ``clk`` tree, because the
function needs their clock in every cycle or because they are synchronizers:
the sample port registers and the capture window (``u_capture``, 66), the
frame sequencer's state and counters (``u_frame_ctrl``, 51), the core half of
the ring handshake with its synchronizers (``u_ring_bridge``, 24) and the
core reset synchronizer (``u_core_reset``, 2). Of the 125 spare flip-flops,
those within 75 um of an ``accum`` register stay on free-running leaves, so
that a metal-only change can use them for a register that loads in every
cycle (revision B's flag). The others are clocked from the gated tree of the
nearest register, and a metal-only change that needs one in another domain
moves its clock pin to a leaf of that domain (*SFN Echo Analyzer:
Floorplan*, section 8). Until release 1.3 every spare flip-flop and every
SRAM clock pin hung on the free-running tree, which then reached the whole
die: in run 25 it held 415 tree buffers at 5.60 mW, of which 2.85 mW fed the
spare flip-flops and 0.67 mW the SRAM clock pins (``scripts/clock_reach.py``).
The ``ring_clk`` domain (91 registers) has no gate.

9.3 Clock tree and test
-----------------------

The ``clk`` tree starts at the south-centre port and is built at a fanout of 8
at most. Each clock gate is placed at the centre of the registers and SRAM
clock pins that it clocks, and the tree below it is built from there. Scan uses
sg13g2_sdfrbpq_1 flip-flops in eight chains, seven on ``clk`` and one on
``ring_clk``. In shift mode ``scan_en`` opens every gate.

10 Spare cells
==============

Spare clusters of 2 to 3% of the cell area are placed on a lattice so that
every cell has one within 75 um. A cluster holds NAND2, NOR2, NOR4, INV, A21OI,
O21AI, XOR2 and MUX2 cells, and every second cluster a scan flip-flop. Their
inputs are tied and the cells are kept.

11 Revision B
=============

Revision B adds two changes, each with at most 30 spare gates, by rewiring
spare cells of revision A's routed database.

a. Cancellation also stops when the candidate falls below 1/128 of the first
   path's magnitude: ``cand_mag[23:12] < (first_mag[23:12] >> 7)``, joined to
   the existing ``stop_term``. In the first iteration ``first_mag`` is 0, so the
   test cannot stop it.
b. A sticky flag is set by ``sat_event``, cleared by ``period_start``, and reads
   in the reserved ``STATUS`` bit 2 through the net ``status_spare``.

Revision A keeps by name the nets that these changes connect to:
``u_cancel/stop_term``, ``u_cancel/cand_mag``, ``u_cancel/first_mag``,
``u_accum/sat_event``, ``u_frame_ctrl/period_start`` and
``u_regs/status_spare``.

Both changes are made from spare cells alone (section 10). No cell is added or
moved, and only the metal connections differ from revision A.

For change a, the shifted threshold has only five live bits, first_mag[23:19].
The test therefore holds exactly when cand_mag[23:17] is 0 and
cand_mag[16:12] < first_mag[23:19]. The 5-bit compare is a chain from bit 0
up. Bit 0 gives cand_mag[12] | ~first_mag[19], and each higher bit passes the
result below it on where the two bits agree and takes its own cand_mag bit
where they differ, which yields cand_mag[16:12] >= first_mag[23:19]. The joined
stop replaces ``stop_term`` at every load that it has in revision A (the phase
control, the candidate read and ``cancel_done``). The cells of change a are
listed below.

=========  =====  ====================================================
Cell       Count  Function
=========  =====  ====================================================
INV        2      cand_mag[12] inverted, joined stop to the loads
NAND2      1      bit 0 of the compare
XOR2       4      bits 1 to 4 differ
MUX2       4      compare chain, bits 1 to 4
NOR4       2      cand_mag[23:20] is 0, cand_mag[19:17] is 0 and below
A21OI      1      ratio test joined to ``stop_term``, inverted
Total      14     of at most 30
=========  =====  ====================================================

The flag of change b loads ~period_start & (flag | sat_event) at every ``clk``
edge, so a period start clears it even if ``sat_event`` is raised in the same
cycle. It is cleared by the core reset, is clocked from the ungated ``clk``
leaf nearest to it and is inserted into a ``clk`` scan chain. The tie of
``status_spare`` is disconnected and left in place. The cells of change b are
listed below.

===============  =====  ===================================================
Cell             Count  Function
===============  =====  ===================================================
Scan flip-flop   1      the flag, driving ``status_spare``
NOR2             1      flag or ``sat_event``, inverted
NOR4             1      next state, two inputs left on their tie
Total            3      of at most 30
===============  =====  ===================================================

12 Size and RTL freeze
======================

The RTL was frozen at commit 746a0fd with ``LANES`` = 32. The table below
gives the first synthesis at that commit and the outline of its layout
(*sfn_echo: Run Table*, runs 1 and 3). The count is about twice the planned 31,000 cells, so the planned size
is corrected to the measured one, and 32 lanes stay because they are the
fewest that meet the frame budget. The largest departures from the plan are
the cancellation engine (about 20,800 cells), the MER unit (10,300) and the
lane array (17,900).

==================================  ==================================
Figure                              Value
==================================  ==================================
Cells                               63,458 (60,536 without buffers)
Flip-flops                          8,669
Standard-cell area                  940,099 um2
Macro area                          1,082,517 um2
Die at 52% starting utilization     2,499.36 x 1,670.76 um
Core                                2,489.76 x 1,663.20 um
==================================  ==================================

A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the run table. One such change was made after the freeze:
the ring handshake's resets were mended for the review table's W1 (section
7.3, run 5), which added two flip-flops (63,452 cells, 8,671 flip-flops). The
outline is kept: from run 5 on, the die and core are taken from the layout
settings and no longer derived from the netlist's area, so that no later
change can move them. The sign-off limits hold the die to 4,176,000 um2.

A second change was made for release 1.1, for power. The sign-off's power
table of release 1.0 (run 6) gave 38.2 mW on the workload, 91% of it in the
clock tree and the flip-flops' clock pins, with 2,888 ``clk`` flip-flops and
554 tree buffers on the free-running clock. Section 9.2 gives the clock gates
that were added, and the sign-off holds the workload power to at most
28.0 mW. The testbench was not changed, and the frame time stays 71,682
cycles.

Release 1.3 is the 135 MHz grade of release 1.2's RTL, with no RTL change,
so every latency and cycle count is unchanged. Release 1.2's routed layout,
timed at 7.40 ns with its sign-off parasitics, failed 187 of 20,842
endpoints (worst -0.264 ns), on paths from the bank read registers into the
search, from the image decoupling into the subtraction, into the profile
banks' write data and into the accumulate unit (*SFN Echo Analyzer: Design
Review*, section 6). Laid out again from synthesis at 7.40 ns with the same
RTL (run 23), the sign-off read +0.033 ns, so these paths close by synthesis
and repair at the new period. Synthesis runs at its highest effort, because
the default effort took the starting utilization to 52.7%, over the 52.4%
limit. The highest effort gives 64,116 cells (64,620 in release 1.2) and a
starting utilization of 52.3% (run 25). The workload power at 7.40 ns is
27.68 mW at the typical corner (run 25), within the 28.0 mW limit.

Release 1.4 feeds each SRAM macro's clock pins from its wrapper's existing
clock gate, for power. In run 26's power table the free-running ``clk`` tree
took 5.60 mW of release 1.3's 27.68 mW, and 0.67 mW of it fed the 24 SRAM
clock pins across the die, while the wrappers' gates were open only 1.9% to
11.7% of the workload. The gate is open in every cycle in which the macro
must take an edge, so no latency or cycle count changes: the bench passes
unchanged, with a frame of 71,682 cycles (run 38), and the memory self-test
with its fault runs. The ``test_clk`` port of the 256x48 wrapper became the
parameter ``TEST_CLOCK``, set for the profile banks, whose test port clock
follows the same gate. The change had one reviewer's reading (*SFN Echo
Analyzer: Design Review*, section 7).
