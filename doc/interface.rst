===================================
SFN Echo Analyzer: Interface
===================================

.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, ring packets, registers and result words
.. ---------------------------------------------------------------------------

1 Ports
=======

Every input and output is registered at the port with no logic in between,
with two exceptions. ``res_ready`` enables the result output register
directly, so that a word moves in every cycle in which valid and ready are
both high. ``ring_in_valid`` also feeds the ring node's decision to send its
held packet, because that packet may only take two output slots whose input
words are known to be idle (section 3.2). The 25 ns ring budget leaves 25 ns
for that path. The table below lists every port.

==================  ===  =====  ==========  ===================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ===================================
``clk``             in   1                  core clock, 135.1 MHz
``rst_n``           in   1      async       core reset, active low
``smp_valid``       in   1      clk         one sample this cycle
``smp_i``           in   12     clk         sample I, two's complement
``smp_q``           in   12     clk         sample Q, two's complement
``smp_hdr``         in   1      clk         marker on the first header sample
``smp_hdr_mode``    in   2      clk         0 PN420, 1 PN595, 2 PN945
``res_valid``       out  1      clk         result word valid
``res_data``        out  64     clk         result word
``res_ready``       in   1      clk         result word taken
``ring_clk``        in   1                  ring clock, 20 MHz
``ring_rst_n``      in   1      async       ring reset, active low
``ring_in_valid``   in   1      ring_clk    ring word valid
``ring_in_sop``     in   1      ring_clk    first word of a packet
``ring_in_data``    in   16     ring_clk    ring word
``ring_out_valid``  out  1      ring_clk    ring word valid
``ring_out_sop``    out  1      ring_clk    first word of a packet
``ring_out_data``   out  16     ring_clk    ring word
``scan_en``         in   1                  scan shift enable
``test_mode``       in   1                  resets follow their ports
``scan_in``         in   8                  scan chain inputs
``scan_out``        out  8                  scan chain outputs
==================  ===  =====  ==========  ===================================

A sample port value is taken in a cycle with ``smp_valid`` high. The marker
and mode are read only with a valid sample. ``smp_valid`` may be high in any
cycle, but the block is specified for the demodulator's average of one sample
every 7.77 cycles at 117.5 MHz (8.94 at 135.1 MHz).

The port budgets are given in *SFN Echo Analyzer: Integration Notes*,
section 4, and are the same in ns at the 135 MHz grade as at 117.5 MHz. They
count from the mean clock arrival at the port registers. Against the 7.40 ns
period the 3.4 ns of the sample inputs and ``res_ready`` is 46% of the
period (40% at 8.51 ns), and the 3.8 ns of the result stream is 51% (45% at
8.51 ns). The 25 ns of the ring ports is half the ring period.

2 Result stream
===============

A word moves in every cycle in which ``res_valid`` and ``res_ready`` are both
high. ``res_valid`` stays high and ``res_data`` stays unchanged until the word
is taken. ``res_ready`` may be low for any number of cycles, and the frame then
stays in progress until the last word is taken. ``res_valid`` is low while the
core is in reset.

3 Ring
======

3.1 Packets
-----------

A packet is two words in consecutive ring cycles. The first word has
``ring_in_sop`` = 1 and the second word has ``ring_in_sop`` = 0. The table below
gives the first word.

======  =========  ==============================================
Bits    Field      Meaning
======  =========  ==============================================
15      write      1 write, 0 read
14      done       set by the addressed node when it performed it
13:8    node       node number, this block is node 5
7:0     address    register address
======  =========  ==============================================

The second word holds the write data, or for a read the read data on the way
back.

3.2 Node behaviour
------------------

A word that is not taken leaves on ``ring_out_*`` exactly two ring cycles after
it arrives, unchanged. The node takes a packet whose node field is 5 and whose
done bit is clear, if it holds no other packet. It passes the access to the
core, and when the core answers it sends the packet on with done set if the
access was performed. A read that is performed returns the register value in
the second word; otherwise the second word is sent on unchanged. The held
packet leaves as soon as the ring input has been idle for two consecutive
cycles, so it never meets a passing word.

The node never takes a second packet. A packet for node 5 that arrives while
one is held is passed on unchanged with its done bit clear. While the core is
in reset, a packet for node 5 is sent on with done clear, and a packet held
when the core reset is asserted is sent on with done clear, except at the
start of the reset (section 7). A ring reset drops a held packet and clears
``ring_out_valid``.

4 Registers
===========

Registers are 16 bits wide and are accessed over the ring. A write to a
read-only or unused address is performed and changes nothing, and a read of an
unused address returns 0. Every register returns to its reset value on a core
reset. The table below lists the register map.

=========  ============  ====  ======  =========================================
Address    Name          Type  Reset   Fields
=========  ============  ====  ======  =========================================
0x00       VERSION       RO    0x0A01  block version
0x01       CTRL          RW    0x0000  [0] ENABLE, [1] REF_READY
0x02       PERIOD        RW    0x0004  [3:0] P, N = 2^P frames a period
0x03       MAX_PATHS     RW    0x0010  [4:0] paths to extract, 1 to 16
0x04       THRESH_LO     RW    0x0000  [15:0] THRESHOLD bits 15:0
0x05       THRESH_HI     RW    0x0000  [7:0] THRESHOLD bits 23:16
0x06       PN_TAPS       RW    0x0011  [8:0] shift register taps
0x07       PN_SEED       RW    0x01FF  [8:0] shift register start value
0x08       STATUS        RO    0x0000  [0] BUSY, [1] REF_READY, [2] reserved
0x09       SKIPPED       RO    0x0000  skipped PN945 markers, saturating
0x0A       PERIODS       RO    0x0000  completed periods, wrapping
0x0B       LAST_LAG      RO    0x0000  [10:0] strongest lag of the last frame
0x0C       MBIST         RW    0x0000  write [0] START; read [0] RUNNING,
                                       [1] DONE, [2] FAIL
0x0D       MBIST_FAIL    RO    0x0000  [15:0] failing memories, below
0x20-0x44  TEMPLATE0-36  RW    below   [11:0] template tap T(k), k = addr - 0x20
0x50       REF_ADDR      RW    0x0000  [9:0] next reference sample index
0x51       REF_DATA      WO    -       [15:0] reference sample, reads 0
=========  ============  ====  ======  =========================================

``PERIOD`` takes bits 3:0 of the written word and stores values below 4 as 4
and above 10 as 10. ``MAX_PATHS`` takes bits 4:0 and stores 0 as 1 and values
above 16 as 16. Other bits of a written word are ignored, and unused bits read
0.

``REF_READY`` is set by writing 1 and cleared by writing 0, by every performed
``REF_DATA`` write, by an accepted memory self-test start and by a core
reset. The reference SRAMs are not defined
after a core reset, because the reset can end an access in the middle of a
cycle. The reference must then be loaded again, and ``REF_READY`` in the
result header tells whether it was.

A performed ``REF_DATA`` write stores its sample at index ``REF_ADDR`` if that
is below 1,022, and then sets ``REF_ADDR`` to the next index, or to 0 after
1,021 or above.

``STATUS`` bit 0 is high while a frame is in progress. Bit 2 is reserved and
reads 0 in revision A. In revision B it is the saturation flag, which is set
by every accumulation that saturates a bank value and cleared when the marker
of a period's first frame is accepted (specification, section 11).

A write to ``MBIST`` with bit 0 set starts the memory self-test
(specification, section 6.1) when the test is not running, ``ENABLE`` is 0
and ``STATUS`` bit 0 is 0. Otherwise the write is refused and changes
nothing. A write with bit 0 clear is performed and changes nothing. A start
clears ``DONE``, ``FAIL``, ``MBIST_FAIL`` and ``REF_READY`` and sets
``RUNNING``. When the test ends, ``RUNNING`` falls and ``DONE`` rises in the
same cycle, 138,489 core cycles after the cycle in which the start is
performed, and ``FAIL`` is high if any bit of ``MBIST_FAIL`` is set. The bits
of ``MBIST_FAIL`` name the memories as follows.

=====  ======================================
Bits   Memory
=====  ======================================
5:0    capture SRAM 0 to 5
13:6   profile bank 0 to 7
14     reference SRAM 0, even samples
15     reference SRAM 1, odd samples
=====  ======================================

The template taps reset to the values below (k = 0 to 36).

    2047, 1302, 0, -432, 0, 257, 0, -181, 0, 138, 0, -110, 0, 91, 0, -76,
    0, 64, 0, -55, 0, 48, 0, -41, 0, 35, 0, -31, 0, 26, 0, -23, 0, 20, 0,
    -17, 0

5 Result words
==============

At the end of each period the block sends 5 + K words, where K is the number of
recorded paths (0 to 16). The table below gives them in order.

=======  ========  ==========================================================
Word     Bits      Field
=======  ========  ==========================================================
header   63:48     period number (``PERIODS`` before this period ends)
         47:40     K
         39:33     0
         32        ``REF_READY`` when the result stream starts
         31:28     0
         27:24     P of the period
         23:0      ``first_mag``, the first path's magnitude (0 for K = 0)
path p   63        0
         62:59     p, 0 to K - 1
         58:48     lag
         47:24     I of the bank value when the path was found
         23:0      Q
Pxx      63:34     0
         33:0      Pxx
Pss      63:42     0
         41:0      Pss
Cre      63:0      Cre, sign-extended
Cim      63:0      Cim, sign-extended
=======  ========  ==========================================================

6 Conflicts and their outcome
=============================

The table below gives the outcome wherever two requests can meet on one
register, memory or port.

==================================================  ===========================
Case                                                Outcome
==================================================  ===========================
Ring write to PERIOD, MAX_PATHS, THRESH_*,          performed, acts from the
PN_TAPS or PN_SEED during a period                  next period (spec 4)
Ring write to a TEMPLATE tap while the              refused, done clear, tap
cancellation engine runs                            unchanged
Ring write to REF_DATA from the cycle after the     refused, done clear,
cancellation ends to the cycle before the result    REF_ADDR unchanged
stream starts (two cycles when no path is
recorded)
MBIST start while the test runs, while ENABLE is    refused, done clear,
1 or while a frame is in progress                   nothing changes
Ring write to CTRL or REF_DATA while the memory     refused, done clear,
self-test runs                                      nothing changes
PN945 marker while the memory self-test runs        ignored (ENABLE is 0)
PN945 marker while a frame is in progress           ignored, SKIPPED + 1
Marker of another mode                              ignored
Marker while disabled (a frame in progress          ignored, not counted
included) or in core reset
``res_ready`` low                                   word held, frame stays
                                                    in progress
Packet for node 5 while one is held                 passed on, done clear
Packet for node 5 while the core is in reset        passed on, done clear
Core reset while a packet is held                   packet sent, done clear
Ring reset while a packet is held                   packet dropped
==================================================  ===========================

7 Resets
========

A core reset (``rst_n``) clears every core register, ends a frame in progress,
drops ``res_valid`` and disables the analyzer. The reference SRAM contents are
then undefined (section 4). A ring reset (``ring_rst_n``) clears the ring node
and the ring half of the handshake and leaves the core registers as they are.
Either reset may be asserted at any time, also during a ring access. An access
in flight when either reset is asserted is performed completely once or not at
all, and never leaves a register with a partial or unsettled value. With a
core reset it is not performed and its packet is sent on with done clear. With
a ring reset the held packet is dropped, and its access may or may not have
been performed. The next access after either reset is performed exactly once.

Both resets must be held low for at least 8 ring cycles and 2 ``clk`` cycles
with both clocks running (*SFN Echo Analyzer: Block Specification*, section
7.3). Each domain leaves reset at the second edge of its own clock after its
reset port rises. A sample or ring word that is sampled at the first or the
second edge is ignored, and such a ring word is not passed on. The word at
the third edge is the first one taken. A packet for node 5 that arrives while
the end of a core reset is still being synchronized into the ring domain is
either performed and sent with done set, or sent on unchanged with done clear.
Until the start of a core reset has reached the ring domain (the first two
ring edges after ``rst_n`` falls), a held packet whose access was performed
may still leave with done set, and a packet for node 5 whose first word is
sampled at the first edge may still be taken and is then sent on with done
clear.
