=====================================================
r24 Mended RTL again: packet far group and quarter 3
=====================================================

Run r24 lays out the mended RTL of commit e4d2b64 again, from an empty
build folder on a new machine (15 cores of an AMD EPYC), since run r23's
build folder did not survive. It has two builds:

* the first starts from run r23's flow (commit b948795) with two flow
  commits, and was stopped after ``5_8_clock_routed``, since its core
  tree was no better than run r23's (sections 1 to 4):

  * 8601506: the clock ECO (``5_7_eco_clock``) takes the
    ``clock_trunk`` rule off the near half's net when it gives the far
    half of a tree net's loads a second driver, and the clock routing and
    the last routing start from the pins without an access point that
    run r23 found;
  * e6eff69: the clock ECO puts a chain of delay buffers ahead of a
    domain's far or port group that comes more than one buffer ahead of
    its main group (section 3);

* the second adds commit 9a0b97e, in which the tree stage gives each
  quarter of eight taps a second quarter buffer, and rebuilds from
  ``4_1_cts`` on the first build's placed database (section 5). It had
  ended ``5_5_eco_o0`` when this record was written, and the routing
  after it (``5_6_eco_routed``, about 75 minutes) was not started.

Neither build has a final layout, and nothing was signed off. Release 1.0
(commit 6119cf1, run r22) remains the only signed-off layout, of the old
RTL.

1 Stages of the first build
===========================

The stages up to ``5_6_eco_routed`` gave run r23's figures: the same cell
count and area after synthesis (72,232 cells, 24,769.9 um2), setup
-40.89 ps before the repair of ``4_2_repaired_o1``, 282, 697 and 59 hold
buffers in ``5_3_eco_o1`` to ``5_5_eco_o0``, and after ``5_6_eco_routed``
the same violations at each pass and the same wire (1,132,131 um, 1,138,933
vias). The times are wall-clock from the database files, with trial
sessions beside the flow on 1 to 2 cores.

======================= ========== ==========================================
Stage                   Time       Run r24
======================= ========== ==========================================
synthesis               4 min      72,232 cells and 13 macros, 24,769.9 um2
``2_1`` to ``3_5``      5 min      as run r23
``4_1_cts``             3 min      as run r23
``4_2_repaired_o1``     21 min     setup -40.89 ps before, -18.25 ps after
``4_3_repaired_o0``     2 min      as run r23
``5_1_grouted``         28 min     as run r23
``5_2_routed``          20 min     1,130,996 um, 1,109,153 vias, as run r23
``5_3`` to ``5_5``      16 min     282, 697 and 59 hold buffers, as run r23
``5_6_eco_routed``      74 min     10 passes in 1 h 10 min on 12 threads,
                                   38.1 GB at its peak: 39,958, 11,707,
                                   11,339, 659, 152, 24, 19, 17, 17 and 0
                                   violations; 1,132,131 um, 1,138,933
                                   vias, as run r23
``5_7_eco_clock``       3 min      sections 2 to 4
``5_8_clock_routed``    19 min     24 nets without wires and the nets of the
                                   four listed pins; one attempt, one pass in
                                   14 min 12 s on 12 threads, 37.6 GB at its
                                   peak: 715 violations, 1,132,628 um,
                                   1,139,975 vias
``5_9_fix_o1``          stopped    ended 16 minutes in (section 4)
======================= ========== ==========================================

2 Clock edits of ``5_7_eco_clock``
==================================

On the extraction of ``5_6_eco_routed`` in O1, the stage made these edits:

* port buffers on ``clk_a``, ``clk_b`` and ``scan_clk``, as in run r23;
* six delay buffers ahead of ``clk_pkt_far_delay_1``, which add 119.9 ps
  to the packet far group, 108.4 ps ahead of the packet main group
  (section 3); one delay buffer there adds 19.2 ps (the median of the 27
  delay buffers of the tree stage that drive another); the packet port
  group (7.9 ps ahead), the framer far group (1.2 ps behind) and the
  framer port group (26.6 ps behind) get none;
* second drivers on ``clk_quarter_3_out`` (slew 230.3 ps, 74.7 ps of
  wire), now without the trunk rule on the near half's net, and on the
  packet main leaves ``clknet_2_0__leaf_clk_pkt_main_out`` and
  ``clknet_2_2__leaf_clk_pkt_main_out``, as in run r23;
* a second driver on ``clk_pkt_far_delay_1_out`` (267.4 ps, 88.0 ps of
  wire) for the group's two north roots, fed after the new delay chain;
  run r23 put a repeater there.

3 Packet far group
==================

The tree stage delays each far and port group until its mean arrival is
within one buffer of its main group's. The packet far group's registers
lie in two places, about 200 um apart, so the tree builder clones its
root; the one delay buffer that the tree stage put ahead of both roots
(``clk_pkt_far_delay_1``, BUFx2) drives a net to the clone by the north
pins, about 210 um away (the distance between the two cells). ``5_3_eco_o1`` sizes that buffer to BUFx12f for the slew
of its net (360.1 to 187.5 ps at SS), which takes the delay away. On the
extraction of ``5_4_eco_shift`` in O0 (an ``openroad`` session outside the
flow) the group's registers then switched at 219 ps (the 132 below the
root) and 157 ps (the 46 below the clone and its split), where the packet main
group's switched at 376 ps and the port group's at 371 ps, at SS. The
drop count's Gray copy ``u_ing_link/drop_count_gray`` lies below the
clone, and the mended RTL gives it a path from ``u_ing_link/in_client``
in the port group (launched at 378 ps), which lost that skew: +171.3 ps of
setup there at that stage, against a clock 1,280 ps long. Run r23's final
layout missed setup in O0 at SS by 15.1 ps on that register.

A trial of the new stage code on ``5_5_eco_o0`` with that extraction put
nine buffers (172.1 ps) ahead of the group; the root's registers then
read 392 ps and the clone's 330 ps. In the first build the stage read
108.4 ps on ``5_6_eco_routed``'s extraction and put six. Whether the
path now meets setup at sign-off was not seen, since no later stage ran.

4 Core tree after the clock routing
===================================

``make check-clock-tree`` on ``5_8_clock_routed`` with its extraction
(``FINAL_DB`` and ``FINAL_SPEF`` set to that stage; o1 at SS and FF, o0
at SS) gives:

======================== ============ ============ ============
Figure                   O1, SS       O1, FF       O0, SS
======================== ============ ============ ============
Insertion, last sink     534.8 ps     408.8 ps     541.1 ps
Skew                     146.7 ps     129.7 ps     146.7 ps
======================== ============ ============ ============

Run r23 read 143.5 ps of skew at SS on its last routing and 101.2 ps on
``5_6_eco_routed``. The latest sinks are again ``u_just_eng``'s counters
below taps 0 to 2 of quarter 3. At SS in O1 (an ``openroad`` session on
the stage with its extraction):

* the south branch's output switches at 248.8 ps, quarter 1's input at
  268.0 ps, and quarter 3's input at 318.5 ps with 213 ps of slew (the
  second driver's input at 331.0 ps, 251 ps of slew); the quarter 3
  driver's output at 355.9 ps, where quarter 1's is at 300.0 ps;
* the near half's taps switch at their inputs 45.7 to 54.2 ps after the
  quarter driver's output (run r23 on its last routing: 69 to 115 ps,
  with the rule), the far half's 6.8 to 12.4 ps after the second driver's;
* the routed nets, from the database's wires: ``clk_south_branch_out``
  285.9 um and 218 vias (34.5 fF), ``clk_quarter_3_out`` 205.0 um and 204
  vias (38.8 fF, four taps), ``clk_eco_split_1_out`` 80.3 um and 99 vias,
  where ``clk_quarter_1_out`` has 195.1 um and 52 vias for eight taps and
  the north branch 116.6 um and 20 vias.

So taking the rule off the near half shortened its delay, but both nets
that the edit changed were drawn again by the one-pass clock routing
among the wires in place, around the SRAM ``u_client_buf/u_bank2`` (x 37
to 54 um, y 103 to 187 um), which stands beside the quarter 3 driver
(x 56.6 um, y 167.1 um) with taps 0 and 1 on its far side. Their vias and
wire made the whole quarter later. The routing after the repairs draws
every net again from its guide, and in run r23 it kept the skew. The
run was therefore stopped in ``5_9_fix_o1``.

The delay around that SRAM is there before any edit. With the
global-route parasitics of run r24's ``5_1_grouted``
(``estimate_parasitics -global_routing`` in an ``openroad`` session, O1,
SS), quarter 3's taps switch at their outputs at 379.8 to 426.3 ps (taps 0
and 1 at 423.2 and 426.3 ps) against 329.0 to 383.9 ps for the taps of
the other quarters, and the tap sinks spread from 385.2 to 527.6 ps.

5 Second build: a second quarter buffer at the tree stage
=========================================================

Commit 9a0b97e moves the split of a quarter's taps from the clock ECO to
the tree stage: a quarter of eight taps (quarters 1, 3 and 5 here, with
1,870, 3,602 and 3,632 registers) gets a second quarter buffer,
``clk_quarter_N_far``, with the trunk rule, fed from the branch and placed
at the centre of its four taps farther from the first. The trunk is then
routed with it from the first global routing. The second build took the
first build's databases up to ``3_5_placed`` (their stamps are unchanged)
and ran from ``4_1_cts`` in its own build folder.

The following table compares the two builds at each stage that the second
has ended.

======================= ====================================== ======================================
Stage                   First build (as run r23)               Second build
======================= ====================================== ======================================
``4_1_cts``, estimate   quarter outputs 281.6 to 285.7 ps,     quarter outputs 283.6 to 302.4 ps,
                        taps 307.3 to 340.5 ps                 taps 309.4 to 336.5 ps
``4_2_repaired_o1``     setup -40.89 ps before, -18.25 ps      setup -44.56 ps before, -0.30 ps
                        after; hold +11.78 ps; 4,573 hold      after; hold +11.78 ps; 4,384 hold
                        buffers                                buffers
``4_3_repaired_o0``     setup +1.39 ps; hold +12.00 ps; 6      setup +1.39 ps; hold +12.00 ps; 5
                        hold buffers                           hold buffers
``5_1_grouted``         setup -298.64 ps before repair,        setup -231.20 ps before repair,
                        -19.04 ps after; hold -1.05 ps; 1,466  -19.64 ps after; hold +8.48 ps; 574
                        hold buffers                           hold buffers
``5_2_routed``          one pass: 39,640 violations,           one pass in 16 min 49 s on 12
                        1,130,996 um, 1,109,153 vias; no       threads, 34.3 GB at its peak: 38,576
                        antenna violation                      violations, 1,131,495 um, 1,100,598
                                                               vias; no antenna violation
``5_3_eco_o1``          setup -44.68 ps and hold -9.40 ps      setup -54.62 ps and hold -4.71 ps
                        before; 282 hold buffers; 27,255 um2   before; 461 hold buffers; 27,192 um2
``5_4_eco_shift``       setup +2,818 ps and hold -233.94 ps    setup +2,824 ps and hold -214.24 ps
                        before; 697 hold buffers; 27,306 um2   before; 556 hold buffers; 27,233 um2
``5_5_eco_o0``          setup +104.12 ps and hold -9.86 ps     setup +61.60 ps and hold -18.55 ps
                        before; 59 hold buffers; 27,310 um2    before; 80 hold buffers; 27,239 um2
======================= ====================================== ======================================

The first build's figures are from its stage logs and equal run r23's
(section 2 of its record). The second build's hold repairs in
``5_3_eco_o1`` to ``5_5_eco_o0`` inserted 1,097 buffers, against 1,038 in
the first. Times for the second build:
``4_1_cts`` 3 min, ``4_2_repaired_o1`` 17 min, ``4_3_repaired_o0`` 2 min,
``5_1_grouted`` 21 min, ``5_2_routed`` 22 min with its extraction,
``5_3_eco_o1`` to ``5_5_eco_o0`` 16 min.

The core tree on ``5_1_grouted`` with global-route parasitics (an
``openroad`` session, O1, SS, ``estimate_parasitics -global_routing``;
the taps' outputs and the registers and macro pins below them):

============================== =========================== ===========================
Figure                         First build                 Second build
============================== =========================== ===========================
Quarter buffers' outputs       298.2 to 307.1 ps           300.5 to 327.7 ps
Taps of quarter 3              379.8 to 426.3 ps           351.5 to 361.5 ps
Taps of the other quarters     329.0 to 383.9 ps           331.2 to 364.9 ps
Sinks, earliest to latest      385.2 to 527.6 ps           380.5 to 497.6 ps
Latest sink below quarter 3    527.6 ps                    457.7 ps
============================== =========================== ===========================

In both builds the latest sink at this stage lies below quarter 5's tap
5 (499.7 and 497.6 ps, against 430.0 ps on the first build's routes of
``5_8_clock_routed``); which sink it is was not looked up. The global-route
estimate reads the first build's tree 41 ps worse than its routes of
``5_6_eco_routed`` did in run r23 (skew 101.2 ps), so these figures compare
the two builds and are no forecast of the routed skew.

The first detailed routing (``5_2_routed``, one pass) was then
extracted in both builds, and ``make check-clock-tree`` ran on each with
that stage in place of the final one (o1 at SS and FF):

============================== =========================== ===========================
Figure (O1)                    First build                 Second build
============================== =========================== ===========================
Insertion, last sink, SS       480.2 ps                    467.9 ps
Skew, SS                       112.5 ps                    117.7 ps
Insertion, last sink, FF       360.1 ps                    350.3 ps
Skew, FF                       98.5 ps                     94.0 ps
Quarter buffers' outputs, SS   266.0 to 282.6 ps           270.6 to 285.9 ps
Taps' outputs, SS              298.7 to 372.2 ps           297.5 to 319.2 ps
Taps of quarter 3, SS          329.4 to 372.2 ps           309.4 to 317.6 ps
============================== =========================== ===========================

In both builds the last sinks are
registers of ``u_gfp_encap`` (``c_payload`` and ``c_base``) below one
leaf of quarter 5's tap 5, 463.0 to 467.9 ps in the second build; the
first ECO's clock slew repair had brought that tap's sinks to 430.0 ps at
most on the first build's ``5_8_clock_routed``. Leaving that tap out, the
second build's sinks lie between 350.2 ps (``u_just_eng/hold_select[182]``,
below quarter 3's tap 7) and 412.8 ps (below quarter 3's tap 0), about
63 ps. The tap level is thus balanced within 22 ps on the routes, and the
skew that remains at this stage is that of the leaf trees below the taps.

A trial of ``5_7_eco_clock`` on the second build's ``5_5_eco_o0`` with
``5_4_eco_shift``'s extraction, outside the flow (the stage reads
``5_6_eco_routed``'s in the flow), made the port buffers and nine delay
buffers ahead of the packet far group (176.8 ps ahead of the main group,
172.1 ps added), and found no clock net over the slew limit or over the
40 ps wire budget, so it split no quarter's taps and no leaf.

6 What did not run
==================

No stage after ``5_8_clock_routed`` ran in the first build, and none
after ``5_5_eco_o0`` in the second, so there is no final layout, no
extraction of one, no ``signoff run`` and no check of the targets on
either.
