====================================================
r06 Placement at 192 clients on 109.08 x 436.05 um
====================================================

``CLIENTS`` was set to 192 for the release (specification section 1), and the
core was sized again from that synthesis at 52%: (9,183 + 15,318 + 215) / 0.52
gives 109.08 x 436.05 um, with a start utilization of 0.520 measured on the
floorplan. The stamped flow (``make report``, 8 threads) then ran the RTL with
``CLIENTS`` = 192 through detailed placement. The run used the RTL and
scripts of commit ce2ebb0 except the placer's density floor, which was still
0.55.

The global placer did not converge. Its log ends with these lines::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  362 overflow: 0.238 HPWL: 897939293

At a target density of 0.55 the overflow fell to 0.174 by iteration 380, and
the wirelength then jumped by 18% in ten iterations. The placement of
iteration 362 (overflow 0.238) went on to repair and detailed placement. The
following table compares it with r05.

============================ ============== ==============
Figure                       r05 (256)      r06 (192)
============================ ============== ==============
WNS before repair (ps)       -311.7         -558.8
WNS after repair (ps)        -35.6          -135.6
TNS after repair (ps)        -116.8         -2,686.6
Worst hold (ps)              +14.6          +14.4
Density overflow at the end  0.100          0.238
Placed utilization           0.553          0.55
============================ ============== ==============

The worst path runs from ``u_client_buf/s4_bufread`` through the fill bypass
of client_buf, over a buffered wire of about 90 ps, into the sum, compare and
count update of just_eng (``s4_count[7]``). Both halves of the S3 loop sit in
different units, and the poor placement pulled them apart. The cause to fix
first is the divergence. Moving the fill bypass into just_eng, so that the
one-cycle loop stays inside one unit, is the RTL change in hand if the loop
still misses after a converged placement.
