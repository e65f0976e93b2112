======================================
r12 First detailed route of the freeze
======================================

Run r12 takes the frozen RTL of commit e7aef33 on the outline of run r11
through the tree, repair, global routing and the first two passes of
detailed routing, with the flow of commit 8c1e14b and calendar 1 moved by
the one-off step described in section 3. Detailed routing was stopped in
its third pass, so no routed database, GDS or sign-off run came of it.

1 Tree and repair
=================

The r11 tree fed each domain's main and far group roots straight from the
test mux at the north edge. The O0 repair log of r11 showed the result.

::

    u_ing_link/g_client[4].count[2]$_SDFFE_PP1P_/SI  320.00 1584.55 -1264.55 (VIOLATED)
    clk_pkt_main/A                        320.00  912.43 -592.43 (VIOLATED)
    clk_odu_main/A                        320.00  659.14 -339.14 (VIOLATED)

``pkt_clk_int`` ran 320 um from an AO22x2 to two BUFx12f roots. The tree
script now places a BUFx16f root beside each test mux and repeaters every
100 um to each group root, on the trunk's double-width rule. The SI pin was
the first flop of chain 6, 470 um from its ``test_mode`` gate at the north
edge. ``repair_design`` skipped the net because ``test_mode`` is held at 0
in the functional SDC, so the placement repair now lifts that case analysis
as well. After the change the O0 repair lists four slew misses, all on
``ing_credit_client`` outputs driven by INVx1 cells straight to the port,
and global routing now gives every switching port a buffer
(``buffer_ports``: 117 inputs, 186 outputs; ``test_mode`` is left alone
because it reaches the clock mux cells, which are not to be touched).

The following table gives the figures at SS with estimated wires (4_3),
macro paths as estimates.

=============================== ================== ==================
Figure                          r11                r12
=============================== ================== ==================
Setup before the O1 repair      -61.37 ps          -50.10 ps
Hold at FF before the repair    -151.57 ps         -103.89 ps
After the O1 and O0 repair      +3.15 / +11.33 ps  +0.80 / +11.74 ps
Hold buffers of the tree repair 3,149              2,702
``pkt_clk`` port registers      398 to 533 ps      227 to 346 ps
``odu_clk`` port registers      422 to 436 ps      279 to 294 ps
Clock slew misses after O0      5 (worst 912 ps)   0
=============================== ================== ==================

2 Global routing
================

Global routing ended with no overflow at the layer adjustments of run r09.

::

    M3             1442885        587008           40.68%             0 /  0 /  0
    M5             1229171        354776           28.86%             0 /  0 /  0
    Total          6438570       1715010           26.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1164217 um
    worst slack max -230.90      (global-route parasitics, before repair)
    worst slack max -71.11       (after repair)
    worst slack min 12.02
    [INFO RSZ-0032] Inserted 849 hold buffers.

Setup reads 231 ps worse with global-route parasitics than with the
placement estimate. The worst path after repair runs inside the
encapsulator from ``c_new`` to ``m_word[112]`` (-71.1 ps). Its launch flop
sees the clock at 387.7 ps and its capture flop at 290.1 ps, so 98 ps of the
miss is skew between taps, and BUFx3 cells drive 58 fF of wire on it with
319 ps of slew. Thirteen slew misses remain after the repair (worst 489 ps
at ``u_client_buf/_17124_/A2``).

3 Detailed routing
==================

The first detailed route stopped at 70% of its first pass.

::

    Failed to find a path between pin u_cal_sched/u_cal1/u_mem/ce_in and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_cal_sched/u_cal1/net18 in worker of routeBox ( 91770 7980 ) ( 95760 11970 ).

Every signal pin of calendar 1 lay 16 nm off the M4 tracks (pitch 48 nm
from 12 nm), while the twelve other macros were on them. The floorplan
script looks for a row edge on which a macro's pins fall on the tracks. Rows
are 270 nm, so the row edges reach only offsets that are multiples of 6 nm,
and the mirrored 2048x39 needs 16 nm. The search fell through to its last
step without a message. Commit 1b7fdec places the macro off the row edge by
less than a track and stops with an error where no position exists.

Rather than repeat placement, the tree and global routing, run r12 moved
calendar 1 down by 16 nm on its global-routed database and drew the power
grid again, with these commands ahead of the grid commands of
``flow/scripts/pdn.tcl``:

::

    set inst [[ord::get_db_block] findInst u_cal_sched/u_cal1/u_mem]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 16}]
    $inst setPlacementStatus FIRM
    pdngen -ripup

The grid check read every shape of VDD and VSS connected, with the same
PDN-0110 warnings at the residue table as before. Every macro pin was then
on a track. This step is not part of the flow, so ``make`` does not rebuild
the r12 database exactly: a clean build places calendar 1 at y = 2.192 um.

4 Detailed routing passes
=========================

Detailed routing then ran on 14 threads without a pin access error. The
following table gives the passes that completed.

====== ============ ========== ==============
Pass   Violations   Time       Peak memory
====== ============ ========== ==============
0      64,611       31 min 45  34.2 GB
1      30,537       33 min 57  38.2 GB
====== ============ ========== ==============

The first pass left these violations by layer (rows abridged).

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   1355      0    883      0
    EOL                  0   2896      0   2055      0    788      0    195
    Metal Spacing     1177   1635      0   4893      0    755      0    510
    Short                0   5932    462   4509     65   1312     74    778
    eolKeepOut           0  14124      0   6417      0   4156      0    963

M2 holds 28,371 of the 64,611 and M3 20,614, while global routing left M4
at 23% and M6 at 14% of their capacity. At two passes an hour the router
would not have finished in time for this release, so it was stopped in the
third pass. The per-pass report did not exist yet, so where the violations
cluster was not read.

5 Changes for the next run
==========================

* The floorplan places calendar 1 with its pins on the tracks (1b7fdec).
* Global routing keeps half of M2 back (0.50 in place of 0.25) to move
  horizontal wiring to M4 and M6, and runs ``repair_design`` once more after
  the setup and hold repair (917c0fa).
* Detailed routing writes its violation report after every pass.

6 Not run
=========

The routed timing of every mode and corner, the whole ``signoff run``, DRC,
LVS, antennas, IR drop, the GDS and the own clock script on a routed SPEF
were not reached. Neither were the scan shift simulation on this database
and the port-register spread with routed parasitics. The four-state and mux
switch simulations ran on the frozen RTL and passed (shortest phase 471 ps
in 8 seeds).
