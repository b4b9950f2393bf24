=========================
sfn_echo Pin Order
=========================

1 Placement
===========

The block has 152 signal pins. Every wide interface lies on the south edge, where
the demodulator abuts, and the register ring crosses the block from the west edge
to the east edge. The layout reads the order from the tables below, so they are
the only place where it is set.

South edge pins are on Metal2 at a pitch of 4.8 um, and pins on the west and east
edges are on Metal3 at a pitch of 4.2 um. The three south groups are centred as
follows.

* The west group is centred under the west column of macros, where the capture
  unit and the sample registers stand.
* The centre group is centred on the middle of the edge, so the clock tree starts
  at the middle of the block.
* The east group is centred under the east column of macros, where the result
  stream stands.

The ring pins are centred on the height of the south band, which holds the ring
logic.

2 South Edge
============

The south edge pins are listed from west to east. Sample bits alternate between
I and Q from the most significant bit down. The demodulator is reused hardened, so its outputs keep this order.

.. table::

   =====  ======  ===============  =========
   Edge   Group   Pin              Direction
   =====  ======  ===============  =========
   south  west    smp_valid        input
   south  west    smp_hdr          input
   south  west    smp_hdr_mode[1]  input
   south  west    smp_hdr_mode[0]  input
   south  west    smp_i[11]        input
   south  west    smp_q[11]        input
   south  west    smp_i[10]        input
   south  west    smp_q[10]        input
   south  west    smp_i[9]         input
   south  west    smp_q[9]         input
   south  west    smp_i[8]         input
   south  west    smp_q[8]         input
   south  west    smp_i[7]         input
   south  west    smp_q[7]         input
   south  west    smp_i[6]         input
   south  west    smp_q[6]         input
   south  west    smp_i[5]         input
   south  west    smp_q[5]         input
   south  west    smp_i[4]         input
   south  west    smp_q[4]         input
   south  west    smp_i[3]         input
   south  west    smp_q[3]         input
   south  west    smp_i[2]         input
   south  west    smp_q[2]         input
   south  west    smp_i[1]         input
   south  west    smp_q[1]         input
   south  west    smp_i[0]         input
   south  west    smp_q[0]         input
   south  centre  scan_in[7]       input
   south  centre  scan_in[6]       input
   south  centre  scan_in[5]       input
   south  centre  scan_in[4]       input
   south  centre  scan_in[3]       input
   south  centre  scan_in[2]       input
   south  centre  scan_in[1]       input
   south  centre  scan_in[0]       input
   south  centre  scan_en          input
   south  centre  clk              input
   south  centre  rst_n            input
   south  centre  test_mode        input
   south  centre  scan_out[7]      output
   south  centre  scan_out[6]      output
   south  centre  scan_out[5]      output
   south  centre  scan_out[4]      output
   south  centre  scan_out[3]      output
   south  centre  scan_out[2]      output
   south  centre  scan_out[1]      output
   south  centre  scan_out[0]      output
   south  east    res_valid        output
   south  east    res_ready        input
   south  east    res_data[63]     output
   south  east    res_data[62]     output
   south  east    res_data[61]     output
   south  east    res_data[60]     output
   south  east    res_data[59]     output
   south  east    res_data[58]     output
   south  east    res_data[57]     output
   south  east    res_data[56]     output
   south  east    res_data[55]     output
   south  east    res_data[54]     output
   south  east    res_data[53]     output
   south  east    res_data[52]     output
   south  east    res_data[51]     output
   south  east    res_data[50]     output
   south  east    res_data[49]     output
   south  east    res_data[48]     output
   south  east    res_data[47]     output
   south  east    res_data[46]     output
   south  east    res_data[45]     output
   south  east    res_data[44]     output
   south  east    res_data[43]     output
   south  east    res_data[42]     output
   south  east    res_data[41]     output
   south  east    res_data[40]     output
   south  east    res_data[39]     output
   south  east    res_data[38]     output
   south  east    res_data[37]     output
   south  east    res_data[36]     output
   south  east    res_data[35]     output
   south  east    res_data[34]     output
   south  east    res_data[33]     output
   south  east    res_data[32]     output
   south  east    res_data[31]     output
   south  east    res_data[30]     output
   south  east    res_data[29]     output
   south  east    res_data[28]     output
   south  east    res_data[27]     output
   south  east    res_data[26]     output
   south  east    res_data[25]     output
   south  east    res_data[24]     output
   south  east    res_data[23]     output
   south  east    res_data[22]     output
   south  east    res_data[21]     output
   south  east    res_data[20]     output
   south  east    res_data[19]     output
   south  east    res_data[18]     output
   south  east    res_data[17]     output
   south  east    res_data[16]     output
   south  east    res_data[15]     output
   south  east    res_data[14]     output
   south  east    res_data[13]     output
   south  east    res_data[12]     output
   south  east    res_data[11]     output
   south  east    res_data[10]     output
   south  east    res_data[9]      output
   south  east    res_data[8]      output
   south  east    res_data[7]      output
   south  east    res_data[6]      output
   south  east    res_data[5]      output
   south  east    res_data[4]      output
   south  east    res_data[3]      output
   south  east    res_data[2]      output
   south  east    res_data[1]      output
   south  east    res_data[0]      output
   =====  ======  ===============  =========

3 West Edge
===========

The ring inputs are listed from south to north.

.. table::

   =====  =====  ================  =========
   Edge   Group  Pin               Direction
   =====  =====  ================  =========
   west   ring   ring_clk          input
   west   ring   ring_rst_n        input
   west   ring   ring_in_valid     input
   west   ring   ring_in_sop       input
   west   ring   ring_in_data[0]   input
   west   ring   ring_in_data[1]   input
   west   ring   ring_in_data[2]   input
   west   ring   ring_in_data[3]   input
   west   ring   ring_in_data[4]   input
   west   ring   ring_in_data[5]   input
   west   ring   ring_in_data[6]   input
   west   ring   ring_in_data[7]   input
   west   ring   ring_in_data[8]   input
   west   ring   ring_in_data[9]   input
   west   ring   ring_in_data[10]  input
   west   ring   ring_in_data[11]  input
   west   ring   ring_in_data[12]  input
   west   ring   ring_in_data[13]  input
   west   ring   ring_in_data[14]  input
   west   ring   ring_in_data[15]  input
   =====  =====  ================  =========

4 East Edge
===========

The ring outputs are listed from south to north.

.. table::

   =====  =====  =================  =========
   Edge   Group  Pin                Direction
   =====  =====  =================  =========
   east   ring   ring_out_valid     output
   east   ring   ring_out_sop       output
   east   ring   ring_out_data[0]   output
   east   ring   ring_out_data[1]   output
   east   ring   ring_out_data[2]   output
   east   ring   ring_out_data[3]   output
   east   ring   ring_out_data[4]   output
   east   ring   ring_out_data[5]   output
   east   ring   ring_out_data[6]   output
   east   ring   ring_out_data[7]   output
   east   ring   ring_out_data[8]   output
   east   ring   ring_out_data[9]   output
   east   ring   ring_out_data[10]  output
   east   ring   ring_out_data[11]  output
   east   ring   ring_out_data[12]  output
   east   ring   ring_out_data[13]  output
   east   ring   ring_out_data[14]  output
   east   ring   ring_out_data[15]  output
   =====  =====  =================  =========
