=========================================
r13 Rebuild with calendar 1 on the tracks
=========================================

Run r13 rebuilds the frozen RTL of commit e7aef33 from the floorplan with
the flow of commit 917c0fa: calendar 1 placed with its pins on the M4
tracks, half of M2 kept back at global routing, and a last electrical
repair on the routes. It is the first run in which every stage comes from
the committed scripts with no step by hand.

1 Placement and tree
====================

Calendar 1 stands at y = 2.192 um, and every signal pin of the 13 macros
lies on an M4 track. Placement and the tree then read as follows at SS,
with estimated wires (macro paths are estimates).

=================================== ==================
Figure                              r13
=================================== ==================
Placed, ideal clocks, after repair  +0.73 ps
O1 before the tree repair           -72.69 / -105.88 ps hold
O1 after the tree repair            -13.60 / +9.87 ps hold
O0 after the tree repair            +1.36 / +12.00 ps hold
Hold buffers (O1, O0)               3,054 and 7
Slew misses after the O0 repair     3 (``ing_credit_client`` drivers)
=================================== ==================

The core tree's arrivals were read at each tap after the tree stage with
the probe that sums every sink below a tap net (``arrival_max_rise`` at SS,
wires estimated on M5). The lowest entries of each tap are the tree
builder's dummy loads (``clkload*``), which are not sinks.

============== ======= ============= ============= =============
Tap net        Sinks   Min (ps)      Mean (ps)     Max (ps)
============== ======= ============= ============= =============
clk_tap_1      1,223   320.6         362.6         403.6
clk_tap_3      4,067   353.8         397.7         417.6
clk_tap_5      4,351   354.0         398.6         408.0
clk_tap_7      1,042   330.2         378.1         415.5
``pkt_clk``    1,024   284.3         332.2         351.8
``odu_clk``    566     271.6         276.9         292.8
``hclk``       204     134.7         136.6         137.9
============== ======= ============= ============= =============

Under the south tap the registers lie between 356 and 376 ps, and under
the north tap between 366 and 398 ps. The macros of those quarters (bank 3
and calendar 1, bank 0 and calendar 0) see 402 to 415 ps, behind BUFx8
cells of their own at the leaf level. Under the inner taps the
registers reach 418 ps, because the tree builder gives the 4,000 sinks of
an inner quarter deeper trees than the 1,000 of an outer one. Two trials of the tree builder's options on the same placement did
not change this: ``-balance_levels`` gave the same arrivals to 0.1 ps, and
clusters of 16 within 40 um raised the inner taps' maximum to 427 ps. The
core insertion of 418 ps and the spread of 62 ps between the registers
(356 to 418 ps) are therefore set by the tap structure, and they are the
next change to the tree.

2 Global routing
================

With half of M2 kept back, global routing again ended with no overflow, and
the horizontal demand moved from M2 to M4 and M6.

=========== ================== ==================
Layer       r12 usage          r13 usage
=========== ================== ==================
M2          28.70% of 0.75     32.63% of 0.50
M3          40.68%             41.06%
M4          22.96%             26.64%
M5          28.86%             28.63%
M6          14.33%             16.31%
M7          16.30%             16.30%
Wire        1,164,217 um       1,160,690 um
=========== ================== ==================

M2's demand fell from 262,257 to 197,439 tracks. Timing with global-route
parasitics read as follows.

::

    worst slack max -98.37      (before repair)
    worst slack min -32.49
    worst slack max -19.25      (after repair)
    worst slack min 0.19
    tns max -19.42
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup after the repair is 52 ps better than in run r12 (-71.11 ps). The
worst path runs from the client buffer's ``s4_client[0]`` through the
client ID compare to the encapsulator's ``c_base[27]``. Its launch flop
sees the clock at 399.5 ps and its capture flop at 303.3 ps, so the path
would meet timing by 77 ps on a balanced tree, as r12's worst path would
have by 27 ps. Hold
at FF keeps only 0.19 ps of the 12 ps margin. The second electrical repair
on the routes did not clear the long nets of the client buffer's read
data (``u_client_buf/_17313_``, an INVx1 at y = 165 um driving an OA211x2
at y = 273 um, 547 ps of slew at SS), and 32 pins stay over the 320 ps
limit. Why ``repair_design`` leaves them was not found.

3 Detailed routing
==================

Detailed routing ran on 14 threads with no pin access error. The following
table compares its passes with those of run r12.

====== ====================== ======================
Pass   r12                    r13
====== ====================== ======================
0      64,611 in 31 min 45 s  50,398 in 24 min 39 s
1      30,537 in 33 min 57 s  19,669 in 32 min 00 s
====== ====================== ======================

M2 holds 21,051 of r13's first-pass violations against 28,371 in r12, and
M3 15,633 against 20,614.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing     1189   1068      0   3989      0    736      0    698
    Short                0   3193    269   3067     61   1037     54    678
    eolKeepOut           0  10995      0   4391      0   3109      0    861

The router was stopped in its third pass, to leave this release its final
checks. The report written after the second pass
(``reports/route_drc.rpt-1.rpt``) places the violations as follows, in
bins of 10 um in x and 20 um in y.

=============================== ===========
Region                          Violations
=============================== ===========
x 60 to 90 um (east channel)    14,771
x 60 to 80 um, y 160 to 200 um  6,264
x 60 to 90 um, y 300 to 340 um  3,301
VDD or VSS among the sources    3,045
Whole die                       19,669
=============================== ===========

Three quarters of them lie in the east channel between the bank column and
the calendars, where the scheduler hub and the justification engine's
per-client flop tables are placed, and the nets named most often belong to
``u_just_eng``. The hub's cell density, rather than the layer settings, is
therefore what the next run must address. The placed picture
(``runs/images/r13_placed.png``) shows the cause: global placement ran at a
target density of 0.68 (the floor in ``flow/scripts/global_place.tcl``)
while the cells fill 0.36 of the rows (10,850 of 29,744 um2), so the logic
is packed into the middle of the die and the north and south thirds are
nearly empty. A lower target density, or padding over those two bands, is
the next change, and the placer's divergence at 0.55 and 0.60 on the
192-client netlist (the reason for the floor) has to be tried again on this
netlist.

4 Not run
=========

No routed database, GDS, sign-off run, routed timing, IR drop, DRC, LVS or
antenna check came of this run, and neither did the own clock script on a
routed SPEF or the scan shift simulation on its database.
