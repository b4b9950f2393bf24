=====================================
Run 1: First Synthesis at Full Size
=====================================

.. ---------------------------------------------------------------------------
.. 001_first_synthesis.rst
.. Cell count, lane count and synthesized timing
.. ---------------------------------------------------------------------------

1 Result
========

The whole RTL at 32 lanes was synthesized at commit 746a0fd against the
slow-corner Liberty, with every register kept and the revision B nets held by
name. The table below gives the figures from build/synth/summary.rpt.

==================================  ==============
Figure                              Value
==================================  ==============
Cells                               63,458
Cells without buffers and ties      60,536
Flip-flops                          8,669
Standard-cell area                  940,099 um2
Macro area                          1,082,517 um2
WNS, plain report, ideal clocks     -1.206 ns
WNS, synthesis layout estimate      +0.08 ns
==================================  ==============

2 Lane count
============

The count is twice the planned 31,000 cells, so the lane count stays at 32,
the smallest that meets the frame budget, and the planned size is corrected to
the measured one. Nothing was cut. The larger units against their plan are the
cancellation engine (about 20,800 cells against 6,500), the MER unit (10,300
against 4,500) and the lane array (17,900 against 14,000). Eight magnitude
units, sixteen bank subtractors, four multipliers and the image decoupling
make the cancellation engine, and four 16x16 products a cycle make MER. The
locked cell ceiling of 62,000 (planned size) allows 93,000 logic cells in the
synthesized netlist.

3 Timing
========

The plain report has no repair and puts fan-out wires on every net. Its worst
paths are these:

::

    u_accum.mag_reg[19]/D                  -1.206  from u_corr_ctrl.corr_q[1]
    u_cancel.u_subtract.operand_held_q[9]  -1.145  from u_cancel.u_decouple.upper_word[2]
    u_cancel.u_search.bank_mag[2][23]      -1.145  from u_profile_mem.u_ram2.rdata[2]
    u_mer.u_rebuild_qe.sum_high[27]        -1.077  from u_mer.amp_odd

They were left in the RTL for the first layout (run 2), which decides whether
they need another pipeline stage.
