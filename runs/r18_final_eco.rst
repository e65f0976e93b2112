=====================================
r18 ECO on the final routes
=====================================

Run r18 adds an ECO on run r16's final routes (``5_6_eco_routed``) to the
flow, as design review findings 29 and 30 call for. The RTL, the placement,
the tree and both earlier routings are run r16's, unchanged (their content
stamps matched). The new stages are scripted in the flow and run from the
Makefile, on 12 router threads as the earlier routings.

1 Stages
========

The stages below follow the second routing. Each reads the database of the
stage before it and, where it times the design, the parasitics extracted
from that database at SS and FF.

======================= ==================== =====================================
Stage                   Script               Work
======================= ==================== =====================================
``5_7_eco_clock``       ``eco_clock.tcl``    clock port buffers, long clock nets
``5_8_clock_routed``    ``eco_route.tcl``    one pass of the router on the changed
                                             nets, for the extraction
``5_9_fix_o1``          ``eco_final.tcl``    slew, setup and hold in o1
``5_10_fix_o0``         ``eco_final.tcl``    the same in o0
``5_11_fix_shift``      ``eco_final.tcl``    slew and hold in shift
``5_12_fix_routed``     ``eco_route.tcl``    routing of every changed net, up to
                                             20 passes
``6_final``             ``finish.tcl``       filler, final database and views
======================= ==================== =====================================

A run removes the wires of every net whose pins, masters or places it
changed, and the next routing draws those nets while the router keeps the
other wires in place. Cells that kept their master are locked while the
new ones are legalized. The repairs of o0 and shift read the nets that the
run before them changed as pin loads without wires, since they are routed
only at the end. That errs toward more hold repair and slightly optimistic
setup on those nets, which sign-off on the final routes judges.

2 Clock session
===============

The clock session reads ``5_6_eco_routed`` with its extraction in o1. It
buffers every clock port that meets more than one cell, puts a repeater of
the driver's size halfway to the far half of the loads of a clock net over
the pin slew limit (320 ps), and gives the far half of a tree net whose
wire adds more than 40 ps a second driver at its centre, fed from the
driver's input. Each net is judged once, on the routes of its input. The
session made the following edits.

======================================= ====================== ====== ========= =========
Net                                     Edit                   Loads  Slew (ps) Wire (ps)
======================================= ====================== ====== ========= =========
``clk_a``, ``clk_b``                    port buffer BUFx8      2      none      none
``scan_clk``                            port buffer BUFx8      6      none      none
``clk_quarter_3_out``                   second BUFx16f driver  4 of 8 290.5     93.2
``clknet_2_2__leaf_clk_pkt_main_out``   second BUFx12f driver  6      210.0     69.3
``clk_pkt_far_delay_1_out``             BUFx2 repeater         2 of 3 491.1     122.8
======================================= ====================== ====== ========= =========

Before the session the flow read setup at -136.82 ps, as sign-off had on
the same routes, and hold at +1.94 ps in o1.

3 Routing on the final wires
============================

The first attempt of the clock routing stopped 25 minutes into its first
pass, between 60% and 70% of the block, with::

    [ERROR DRT-1231] Pin u_just_eng/client\[190\].count\[0\]$_DFF_P_/SI does not have access point

The flop lies 25 um from the nearest changed cell, its net was not
changed, and a separate ``pin_access`` run on the same database found no
standard-cell pin without an access point. The route stage therefore keeps
a list of such pins beside its log, removes their nets' wires in the next
attempt, and tries up to four times, stopping when an attempt finds no new
pin. The second attempt passed that point.

Each pass of the router covers the whole block even when only a few nets
are changed: the first pass took 34 minutes at 12 threads and 37.9 GB, and
the second was on course for about 30. Since the clock routing's wires
serve only the extraction, that routing is now one pass, and the last
routing clears what it leaves. The pass that was kept (the same on both
attempts) drew the 15 nets and left 605 violations, mostly metal spacing
and shorts on M2 to M5, with 1,144,514 um of wire against 1,144,262 um
before.

4 Core tree after the clock session
===================================

``make check-clock-tree`` ran on ``5_8_clock_routed`` with its extraction
(outside ``make signoff``, with that database in place of the final one).

======================== ================ ================
Figure (SS, o1)          Run r16, final   ``5_8_clock_routed``
======================== ================ ================
Insertion, last sink     502.7 ps         513.0 ps
Skew between registers   143.8 ps         126.3 ps
Insertion at FF          386.3 ps         387.2 ps
======================== ================ ================

In o0 the figures are 512.8 ps and 126.3 ps. The split of the quarter at
3/8 moved the four taps at the north of its box (taps 4 to 7), which were
farther from the quarter buffer, to the second driver, and their sinks now
arrive at 420.9 to 432.5 ps. The four taps that stayed (taps 0 to 3, over
52 um of x and 37 um of y) still reach their inputs 89 to 97 ps after the
quarter buffer's output at 306.5 ps, and their sinks end at 513.0 ps. The
rule judges each net once, on its input's routes, so the remaining net
was not judged again. The port buffer adds to every sink of ``clk_a``.
The split therefore lowered the skew and not the insertion.

5 Timing repairs
================

Each mode's session read the extraction of its input at SS and FF. The
following table gives the flow's own readings before and after each
session, hold at the worse of SS and FF, with new nets counted without
wires.

====== ============ =========== ============ =========== =========================================
Mode   Setup before Hold before Setup after  Hold after  Changes
====== ============ =========== ============ =========== =========================================
o1     -142.06 ps   -56.67 ps   +0.09 ps     +5.03 ps    41 slew nets (39 buffers, 2 sized), 55
                                                         sized and 1 cloned for setup, 936 hold
                                                         buffers
o0     +93.59 ps    -28.94 ps   +93.59 ps    +5.03 ps    309 hold buffers
shift  +2,850.03 ps -6.04 ps    +2,850.03 ps +5.01 ps    14 hold buffers
====== ============ =========== ============ =========== =========================================

The cell area went from 27,332 um2 to 27,428 um2 (57% of the core with
the macros).

The setup misses at the start of the o1 session are the packet side's reset
release through the hold buffers of run r16's ECO stages (55 endpoints,
worst ``u_cred_fifo/r_gray[3]``), and repair sized 55 cells and cloned one.
The 843 hold misses are almost all scan shift paths into ``u_just_eng``'s
per-client counters (``SI``), timed for hold on the functional tree: the
split put half of the quarter's sinks (420.9 to 432.5 ps) 40 to 92 ps
ahead of the other half's (472.5 to 513.0 ps), so chains that run from the
early half into the late one need delay.

In o0 757 endpoints missed hold after the o1 session, although o1 had
repaired hold to +5.03 ps on the same tree. The likely cause is that the
o1 session timed its new nets on wire load models (``EST-0027``, no estimated parasitics), while the
o0 session read them from an extraction in which they have no wires, so
the o1 hold buffers counted more delay in o1 than in o0. The routed wires
are short, so o0's reading is the closer one, and the last routing's
extraction decides.

Slew is not clean in the flow's readings. Before the o1 session 119 pins
were over 320 ps, and after it 41, on nets whose drivers the session
sized or buffered (for example ``u_client_buf/wire9640``, a buffer that
repair added on a long net). The o0 and shift sessions read 26 such pins
and ``repair_design`` reported 9 nets repaired without a cell changed,
probably because it judges slew on its own estimates rather than on the
extraction. This is a weakness of the stage, not yet traced.

6 Final routing
===============

The last routing (``5_12_fix_routed``) draws the 1,259 hold buffers,
the slew buffers and the sized cells' nets, 2,121 nets in all, with the
clock routing's 605 violations still in place. Its first pass took 30.6
minutes and left 6,682 violations, mostly shorts and end-of-line keep-out
on M2 and M3 around the new hold buffers. Near the end of its second pass
(2,840 violations at 90%) it stopped with::

    [ERROR DRT-1231] Pin u_ing_link/g_client\[37\].count\[1\]$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_egr_asm/wr_data\[118\]$_DFF_P_/D does not have access point

Neither pin's net had been changed. The stage's second attempt, with both
nets unwired, started at once and was stopped at its first pass, because
it could not end within the working window. So each retry costs a whole
attempt, and such a pin can turn up in a later pass as well as the first. A routing of every net from its
guide, as the second routing does, has not stopped on DRT-1231 in any run
so far, and takes about 2.5 hours.

Run r18 therefore has no final database, and its sign-off belongs to the
next working window.

7 Not run
=========

* The last routing, the finish stage and GDS, ``make views`` and the
  ``signoff run`` on run r18's layout. Run r16 stays the layout of record,
  and the pending list still describes it.
* The own checks on run r18's final database. The simulations that do not
  read the layout passed at commit 157c3be (four-state, mux switch with
  8 seeds, shortest phase 471 ps in both directions, mux select and both of
  its negative cases).
* A second judgement of the clock nets on their new routes: the four taps
  left on the quarter at 3/8 still take 89 to 97 ps after it.
