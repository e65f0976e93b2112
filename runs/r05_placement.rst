==========================================
r05 Detailed placement with timing repair
==========================================

The stamped flow of commit 5b85226 (``make place`` and ``make report``, 8
threads) ran the RTL of commit d50ae5e from floorplan to detailed placement in
12 minutes on the core of 112.32 x 449.55 um. Start utilization was 0.524
(cells, taps and macros over the core) and 0.553 after placement and repair.
Global placement ended at a density overflow of 0.100. Scan replaced 13,943
flops and the eight chains were stitched by location along the long axis.

Three faults of the first attempt were fixed before this run. Chains sorted
by x first gave leaf nets of 400 um and stalled repair_design (wirelength 2.32M
um, 1.02M after sorting along y). A buffer and a net with the same name
stopped sign-off's netlist read. After repair, 3,136 supply pins were left
unconnected until global_connect was run again.

The following table gives placed timing at SS in ``o1`` (reports/placed_o1_ss.rpt).

======================= ============== =============
Figure                  Before repair  After repair
======================= ============== =============
WNS (ps)                -311.7         -35.6
TNS (ps)                -97,300        -116.8
Violating endpoints     1,142          10
Worst hold (ps)         not read       +14.6
======================= ============== =============

Worst paths after repair, one per stage of the scheduler (estimates where they
start at a macro):

========================================================================= ==========
Path                                                                      Slack (ps)
========================================================================= ==========
gfp_encap close compare (register renamed _41891_) to client_buf r2_bank  -35.6
just_eng S3 loop to s4_acc[7]                                             -32.0
S1 u_cal1 read to client_buf id_select[208]                               -0.8
S2 client_buf id_select to s3_fill_lookup                                 +215.6
S3 u_state read to the decision                                           +133.4
S5 bank read to S6 data                                                   +304.7
========================================================================= ==========

The worst path is within 5% of the 941 ps period (-47 ps). It runs from a
register of the encapsulator over long wires into the closing compare of the
client buffer. Registering that compare in client_buf is the RTL fix in hand
for the remaining 36 ps. Modes ``o0`` and ``shift`` were not reported at
placement, no clock tree was built, and nothing was routed.

.. image:: images/r05_placed.png
   :width: 200
