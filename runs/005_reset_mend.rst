=========================================
Run 5: Ring Reset Mended, Frozen Outline
=========================================

.. ---------------------------------------------------------------------------
.. 005_reset_mend.rst
.. Reset change, new layout at the frozen outline and its sign-off
.. ---------------------------------------------------------------------------

1 Cause
=======

The review table's W1 was open after run 3. The core half of the ring
handshake was cleared through ``u_ring_reset_core``, a reset synchronizer with
asynchronous assertion, so a ring reset could cut a register write at a
``clk`` edge and leave the register metastable. The reset reach query found
six ``clk`` flip-flops that ``ring_rst_n`` clears that way, and six
``ring_clk`` flip-flops that ``rst_n`` clears (``reset_reach_before.txt``):

::

    clk       RESET_B  async  u_ring_bridge.req_seen       u_ring_reset_core.sync
    clk       RESET_B  async  u_ring_bridge.ack_toggle     u_ring_reset_core.sync
    clk       RESET_B  async  u_ring_bridge.u_req_sync.meta u_ring_reset_core.sync
    Result: FAIL

2 Fix
=====

Each reset now enters the other domain only through ``sync_reset``, two
flip-flops without an asynchronous clear, and each toggle is taken from a
third stage, so the reset always clears the other half at or before the edge
at which a moved toggle could be taken (*SFN Echo Analyzer: Block
Specification*, section 7.3). The change adds two flip-flops. Each reset port
now has an input delay on its own clock, so that the 8 ns bound reaches the
new synchronizers' first stages, which were unconstrained endpoints at the
first trial floorplan.

The layout was redone from synthesis at commit 7891243 with the outline taken
from the layout settings (2,499.36 x 1,670.76 um), at a starting utilization
of 51.9%. The flow had first been shown to give byte-equal DEF files at every
stage before and after the layout tool's own commands moved into tools/. Revision B
was applied again on the result (run 7).

3 Result
========

The whole sign-off gave SIGNOFF PASS with 30 checks passed. The table below
compares it with run 3 (``build/signoff/sfn_echo_run5/report.json``).

==============================  ==============  ==============
Figure                          Run 3           Run 5
==============================  ==============  ==============
Synthesized cells               63,442          63,436
Flip-flops                      8,669           8,671
Setup WNS, slow, func (ns)      +0.840          +0.870
Hold WNS, fast (ns)             +0.053          +0.060
Setup WNS, slow, shift (ns)     +2.399          +2.127
clk insertion, slow (ns)        1.746           1.673
clk skew, slow (ns)             0.321           0.150
Port registers from the mean    0.235           0.042
Cell area (um2)                 1,204,836       1,204,596
Utilization, final              55.2%           55.2%
Wire length (um)                4,866,072       4,890,781
Power, workload (mW)            38.5            38.2
Static IR drop                  0.085%          0.077%
DRC markers, router violations  0, 0            0, 0
Excepted endpoints              4,798           4,846
==============================  ==============  ==============

The reset reach query passes on the synthesized and the routed netlist
(``reset_reach_synth.txt``; no ``clk`` flip-flop is cleared by ``ring_rst_n``
and no ``ring_clk`` flip-flop by ``rst_n``). The routed netlist was proved
equal to the RTL in two links, 29,341 compare points and none left to
simulation (``make eq-routed``). The scan shift and reset X checks pass on
the final netlist. Revision A's hand-off views were built and committed under
``views/reva``.

4 Worst paths
=============

The worst setup path runs from ``u_accum.step[2]`` through 45 cells of the
profile accumulation's adder into ``u_accum.y_reg[22]`` (6.6 ns of logic,
slack +0.870 ns). The worst hold path is the capture SRAM's address input,
``u_capture_mem.u_ram1.addr_q[3]`` to ``A_ADDR[3]``, where the macro's hold
time of 0.27 ns at the fast corner meets an SRAM clock advance of only
0.21 ns (slack +0.060 ns). The fullest global-route tile, 165% of its free
vertical tracks, lies in the 9.6 um slot between the two west macro columns
beside capture 2 to 5 (``congestion_run5.png``).

5 Not checked here
==================

The kit's extra DRC rules were left out, as at a release of over 10,000
cells, and the density rules were not run. The sign-off's rtl check still
rests 472 compare points on random cycles; the project's routed-netlist proof
covers them. This run was made with ``--record``, and its figures in
runs/signoff.csv were replaced by those of run 6, after the shift-mode
constraints and the testbench changed.
