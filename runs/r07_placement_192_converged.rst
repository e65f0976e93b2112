====================================================
r07 Placement at 192 clients with a converged placer
====================================================

Run r06 showed that the global placer diverged at a target density of 0.55
on the 192-client netlist. Two trials from the same scan database, at 0.60
and 0.68, settled the floor. At 0.60 it diverged again (GPL-0999, reverted to
iteration 360 at 0.234 overflow). At 0.68 it finished at iteration 419 with
an overflow of 0.099 and a wirelength of 809,400 um, against 897,900 um for
the snapshot of r06. The flow's density floor is now 0.68 (global_place.tcl,
commit ce2ebb0), and ``make report`` then reran from global placement.

The following table gives placed timing at SS in ``o1`` with 5% OCV, the
specification's uncertainty, estimated wires and ideal clocks
(reports/placed_o1_ss.rpt).

============================ ============== ==============
Figure                       r06            r07
============================ ============== ==============
WNS before repair (ps)       -558.8         -454.4
WNS after repair (ps)        -135.6         -48.5
TNS after repair (ps)        -2,686.6       -295.2
Worst hold (ps)              +14.4          +14.8
Density overflow at the end  0.238          0.099
Placed utilization           0.55           0.55
============================ ============== ==============

The worst paths by stage read as follows. Paths that start at a macro rest on
its typical-only view and are estimates.

=============================================================== ==========
Path                                                            Slack (ps)
=============================================================== ==========
client_buf s4_bufread to s4_close (S3 loop through just_eng)    -48.5
client_buf s4_bufread to s4_bufread                             -47.9
S3 loop to just_eng s4_count[2]                                 -47.9
S1 u_cal1 read to client_buf id_select[132]                     +0.7
S2 just_eng id_select[27] to s3_acc_lookup[4]                   +193.5
S3 u_state read to client_buf s4_close                          +124.8
S5 u_bank3 read to client_buf s6_data[86]                       +243.1
=============================================================== ==========

The worst slack is 5.2% of the 941 ps period, at the edge of the 5% aim. Every
failing endpoint lies on the one-cycle S3 loop, whose fill bypass is in
client_buf and whose sum, compare and take are in just_eng, so the loop
crosses between two placement clusters. Keeping the loop inside one unit is
the RTL change for the next run. Modes ``o0`` and ``shift`` were not
reported, no clock tree was built, and nothing was routed.

.. image:: images/r07_placed.png
   :width: 200
