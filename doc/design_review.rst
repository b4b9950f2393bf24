=====================================
SFN Echo Analyzer: Design Review
=====================================

.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and how each is covered
.. ---------------------------------------------------------------------------

1 Scope
=======

The plan was read against the requirements by independent readers, who worked
concrete cases through it and reported only faults they could show. A second
read added the cases D1 to D4. Every fault below was fixed in the
specification before the RTL was written, and no requirement was eased. The
testbench runs named in the last column are those of the test plan
(*SFN Echo Analyzer: Verification*).

2 Findings
==========

The table below lists each failing case with its fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 30 or 24 lanes the frame exceeds 73,400 cycles, and with 30 lanes
       the last pass reads past the window and wraps bank addresses onto lags
       0 to 21.
     - serious
     - ``LANES`` = 32, which divides 2,048, so no lane runs past lag 2,047.
     - workload (``frame_cycles``), edges (strongest lag 2,047)
   * - R2
     - A 33-tap template leaves raised-cosine tails above 1/128 out to offset
       35, which the next searches record as paths.
     - serious
     - 37 taps for offsets 0 to 36, subtracted over c - 36 to c + 36.
     - image (one strong path and an echo beyond offset 36 give exactly two
       paths)
   * - R3
     - A fixed 16-bit frame scale wastes the bank word on short periods and
       saturates long ones, and the 1/128 stop of revision B can never fire.
     - serious
     - Scale each frame to 25 - P bits for N = 2^P, magnitude on 24 bits,
       path list cleared at the start of cancellation.
     - workload (P = 4), long (P = 5), saturate
   * - R4
     - A registered ``res_ready`` drops or repeats words on the valid/ready
       stream.
     - serious
     - ``res_ready`` enables the output register directly.
     - backpressure (random ready, word by word)
   * - R5
     - The frame schedule was about 300 cycles short (a 17th search, the
       capture time and the result words).
     - moderate
     - The path count is tested before each search, and the schedule was
       recomputed (specification, section 5).
     - workload (``frame_cycles``)
   * - R6
     - A reset of one domain alone can change held handshake fields inside the
       other domain's setup window, or send done while the core is in reset.
     - serious
     - Held fields have no reset, each reset also clears the far half of the
       handshake, and done comes only from a performed acknowledge.
     - resets (each reset in every cycle of a ring transfer)
   * - R7
     - The flag's spare flip-flop of revision B may join a gated clock leaf or
       one that already has 8 sinks.
     - serious
     - Spare flip-flops near ``accum`` sit on ungated ``clk`` leaves of at most
       7 sinks, and the revision B script checks the leaf it joins.
     - floorplan check, revision B sign-off (not yet run)
   * - R8
     - The area estimate left no room for logic beside the flip-flops and made
       the spare share too large.
     - moderate
     - The outline is set from the synthesized area at 52% or from the macro
       rows, whichever is larger.
     - floorplan check (utilization, aspect, spare share and distance)
   * - R9
     - The 512x16 macro's clock-to-output and the input hold were understated.
     - moderate
     - Figures corrected, SRAM clock pins clocked early, output registered at
       the pins.
     - placed and signed-off timing of the SRAM paths
   * - D1
     - The cyclic preamble and postamble put an image of every path 1,022 lags
       away at 217/511 of its amplitude, which the search records as echoes.
     - serious
     - An image decoupling pass over the lag pairs L, L + 1,022 runs before
       the first search (specification, section 3.4).
     - image (the image stays below the threshold and is not recorded)
   * - D2
     - The scaled frame value could not reach saturation of the 24-bit sum,
       so the revision B flag would never set.
     - serious
     - The scaled value keeps 25 - P bits without clipping, and the
       saturation event comes from the 24-bit sum.
     - saturate
   * - D3
     - A core reset in the middle of a reference read can corrupt the loaded
       reference without any sign of it.
     - moderate
     - The reference is undefined after a core reset, ``REF_READY`` is
       cleared, and the result header carries it.
     - resets (``REF_READY`` reads 0 after every core reset)
   * - D4
     - Ring writes during a period could mix period lengths, and a reference
       write during MER could displace a read or be lost.
     - moderate
     - Settings are copied at the start of a period, and reference and
       template writes are refused while they are in use.
     - ring (settings during a period, refused writes)

3 Known weaknesses
==================

The weaknesses below were found in the unit tests, the netlist checks and by
reasoning after the review. The table gives each with its status.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Weakness
     - Status
   * - W1
     - Both halves of the ring handshake are cleared by an asynchronous
       assertion. A ring reset asserted within the setup window of the core
       clock edge at which a register write is performed can leave that
       register metastable. A zero-delay simulation cannot show this.
     - fixed in run 5. Each reset now enters the other domain only through
       a synchronizer without an asynchronous clear, and each toggle is
       taken one stage later (*SFN Echo Analyzer: Specification*, section
       7.3). The reset reach query finds no ``clk`` flip-flop that
       ``ring_rst_n`` clears, where run 3's netlist had six, and the ring
       reset run of the testbench asserts the ring reset in every core cycle
       of a register write and a register read
   * - W2
     - The pulse lobes of a path within three lags of either end of the lag
       range fall outside it, and their images (lags 1,019 to 1,021 and 1,026
       to 1,028) have no partner in the image decoupling.
     - open, by design; the edges case shows the largest at -9.5 dB
   * - W3
     - More than 434 half-chips from a path the correlation is a partial one
       that is the same in every frame, so it does not average out. It peaks
       at -22.9 dB and sets the lowest useful threshold.
     - open, by design; stated in the model description
   * - W4
     - With ``THRESHOLD`` at 0 the stop term never fires, so an empty
       profile records ``MAX_PATHS`` paths of magnitude 0, and one lag can
       be recorded more than once.
     - open, as specified
   * - W5
     - Four mutants survive: the clip in the image decoupling (redundant
       behind the bank's own clip), the cancellation clock gate's test pin
       and the lane clock enable (power only), and the first stage of the
       core reset's own synchronizer stuck at 1. The last releases the core
       one cycle early, which no port can show, because a core reset clears
       ``CTRL.ENABLE`` and the ring half leaves reset later than the core.
       A lock-step simulation of 708 releases found no difference at any
       output.
     - open; listed in the test plan
   * - W6
     - Six scan chains ended on flops without reset, so ``scan_out[5:0]``
       was unknown after reset in functional mode.
     - fixed; the chains now end on flops that the reset clears, and the
       reset X check passes
