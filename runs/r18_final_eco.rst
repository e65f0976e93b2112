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
``5_12_fix_routed``     ``detail_route.tcl`` routing of every net from its guide,
                                             up to 12 passes (section 6)
``6_final``             ``finish.tcl``       filler, final database and views
======================= ==================== =====================================

A run removes the wires of every net whose pins, masters or places it
changed. The clock routing draws those nets while the router keeps the
other wires in place; the last routing draws every net again from its
guide (section 6). Cells that kept their master are locked while the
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

The first form of the last routing drew only the changed nets among the
wires in place (``eco_route.tcl``): 1,259 hold buffers, the slew buffers
and the sized cells' nets, 2,121 nets in all, with the clock routing's 605
violations still in place. Its first pass took 30.6 minutes and left 6,682
violations, mostly shorts and end-of-line keep-out on M2 and M3 around the
new hold buffers. Near the end of its second pass (2,840 violations at
90%) it stopped with::

    [ERROR DRT-1231] Pin u_ing_link/g_client\[37\].count\[1\]$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_egr_asm/wr_data\[118\]$_DFF_P_/D does not have access point

Neither pin's net had been changed. The stage's second attempt, with both
nets unwired, was stopped in its first pass, because it could not end
in the time available. Each retry costs a whole attempt, and such a
pin can turn up in a later pass as well as the first.

The last routing was therefore changed (commit 88d0d05) to draw every net
again from its guide with ``detail_route.tcl``, as the second routing
does, and run again on the same ``5_11_fix_shift`` (its stamp matched, so
no repair ran again). It ended with no violation after 12 passes in
2 h 34 min at 12 threads (37.9 GB at its peak), with 1,147,651 um of wire
and 1,163,235 vias, and no antenna violation. The violations after each
pass were 42,068, 12,237, 11,153, 618, 167, 67, 11, 5, 5, 1, 1 and 0;
run r16's second routing went 41,651, 12,112, 11,711, 992, 248, 79, 21,
21 and 0. No DRT-1231 was seen.

7 Sign-off of the final database
================================

The finish stage, GDS and ``make views`` followed, and then the whole
``signoff run`` with ``--record`` on ``build/final`` at commit 88d0d05,
beside the own checks, as ``make signoff`` runs them (the simulations
that do not read the layout passed at commit 157c3be, with the same RTL
and benches). The verdict was SIGNOFF OPEN: every check passed except
``slack`` and ``electrical``.

=============================== ================================ ================================
Figure                          Run r16                          Run r18
=============================== ================================ ================================
Setup, worst, o1 at SS          -136.8 ps, 66 endpoints          -19.0 ps, 25 endpoints, TNS
                                                                 -0.181 ns
Setup, o0 at SS                 -136.8 ps, 29 endpoints          met
Hold, every mode and corner     met                              met, except shift at FF:
                                                                 -7.2 ps, 6 endpoints
Slew at SS                      123 pins over 320 ps, worst      49 pins on 22 nets, worst
                                491 ps                           362.6 ps; none at TT and FF
Capacitance                     none over                        1 pin at FF, 23.12 fF against
                                                                 23.04 fF
Clock port buffers              none                             ``clk_a``, ``clk_b``,
                                                                 ``scan_clk`` buffered
Core insertion, o1 at SS / FF   502.7 / 386.3 ps                 458.9 / 334.4 ps
Core skew, o1 at SS / FF        143.8 / 130.7 ps                 73.8 / 62.7 ps
SLVT share                      18.35% of 83,412 cells           18.15% of 84,717 cells
Final utilization               0.5631                           0.5651
=============================== ================================ ================================

The core tree figures come from ``make check-clock-tree`` on the final
database; o0 reads the same to 0.2 ps. The skew now meets its limit of
80 ps, and the insertion misses 350 ps at SS and meets it at FF. Its
latest sinks are ``u_just_eng``'s per-client counters below the quarter
at 3/8 (``u_just_eng/client[48].count[7]``). The quarter's output switches at
295.8 ps (263.7 ps in run r16, before the port buffer), its four taps on
the quarter buffer at 340.3 to 345.8 ps and the four on the second driver
at 327.4 to 331.0 ps; in run r16 its eight taps switched at 330.3 to
391.7 ps. The spread below that quarter fell from 61 ps to 18 ps, which is
most of the gain in skew. How much of it comes from the split and how
much from the last routing, which drew the tap nets again from their
guides, was not separated.

Setup in o1 misses at SS on 25 endpoints by at most 19.0 ps: the worst
runs from ``u_gfp_encap`` through four buffers of a long wire into
``u_client_buf`` and ``u_just_eng`` (``s4_bufread``, ``s4_count``,
``id_select``), across the block, and the o1 repair had left it at
+0.09 ps on its estimates, before the routing drew every net again. Hold
in shift misses at FF on six paths by at most 7.2 ps, from
``u_ing_fifo``'s read-side Gray and state registers into their
synchronizers' first stages: in shift both ends are on ``scan_clk``, and
the synchronizers' packet-clock leaf now hangs below the clock session's
split of a packet leaf net (``clk_eco_split_2``, 49 ps), so its capture
edge comes 47 ps after the launch. The shift repair had read +5.01 ps,
with that split's new nets at their one-pass clock routes.

The 49 slew pins lie on 22 nets, each driven by a single-strength cell
(scan flops' ``QN`` with 3 to 9 loads, ``BUFx2`` at a fanout of 10, one
``AND4x1``, ``INVx1`` over 110 um) over 30 to 122 um, in ``u_just_eng``,
``u_gfp_encap`` and ``u_client_buf``. Run r16's clock net over the limit
(491 ps) is gone.

8 Own checks
============

The own checks that ``make signoff`` runs on the layout ran on
``build/final`` at commit 88d0d05, beside the ``signoff run``:
``check-clock-tree`` fails on the insertion alone (section 7),
``check-vt-share`` passes (18.15% SLVT), ``check-utilization`` passes
(0.5202 at the start, 0.5651 final), ``checks-negative`` and
``sim-negative`` see each check and simulation fail on its bad input,
``sim-scan-shift`` passes (8 chains, 12,602 flops), ``check-floorplan``
and its negative case pass, and ``make reports`` wrote every section of
the nine sessions. Its summary, on the flow's own extraction::

    mode   corner  WNS(ps)     TNS(ps)  failing  hold(ps)  failing   slew    cap   fanout
    o1     SS        -18.97     -181.00       25     21.92        0     49      0  nolimit
    o1     TT         78.38        0.00        0     10.71        0      0      0  nolimit
    o1     FF        121.77        0.00        0      2.32        0      0      0  nolimit
    o0     SS         72.30        0.00        0     21.92        0     49      0  nolimit
    o0     TT        244.26        0.00        0     10.71        0      0      0  nolimit
    o0     FF        335.40        0.00        0      2.32        0      0      0  nolimit
    shift  SS       2852.59        0.00        0     13.37        0     49      0  nolimit
    shift  TT       2850.53        0.00        0      0.50        0      0      0  nolimit
    shift  FF       2850.24        0.00        0     -7.90        6      0      0  nolimit

Setup agrees with sign-off to the ps; shift hold at FF reads 0.7 ps worse,
and the capacitance miss at FF (0.08 fF) is not seen by the flow. The
layout pictures are ``images/r18_units.png`` and ``images/r18_routed.png``
(``flow/scripts/unit_image.py`` and ``routed_image.py`` on this run's DEF
and GDS; the trunk picture now counts the clock session's second driver
of a quarter as part of the trunk).

9 Not run
=========

* The simulations that read only the RTL (four-state, mux switch, mux
  select) were not run again on this layout; they passed at commit
  157c3be with the same RTL and benches (mux switch with 8 seeds,
  shortest phase 471 ps in both directions; mux select and both of its
  negative cases).
* A second judgement of the clock nets on their new routes, and a clock
  rule that moves the latest-arriving half of a net rather than the far
  one.
* The comparison of the Liberty models with flat timing was not repeated
  on run r18's views (run r14's is in ``r14_views.rst``).
