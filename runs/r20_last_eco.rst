=====================================
r20 Last ECO on the final routes
=====================================

Run r20 repairs run r18's last routes (``5_12_fix_routed``) once more, and
routes only the nets that the repairs changed, among the wires in place.
Run r18's last routing drew every net again from its guide and moved the
slack of the ECO's repairs by up to 19 ps, so that setup in o1, hold in
shift and slew at SS missed again by a few ps. Here the other nets keep
the wires, and so the parasitics, on which the repairs ran. The RTL, the
placement, the tree and every stage up to ``5_12_fix_routed`` are run
r18's, unchanged (their content stamps matched). The new stages are
scripted in ``flow/scripts/eco_last.tcl`` and ``eco_session.tcl`` and run
from the Makefile; ``make signoff`` builds them before the finish stage.

1 Stages
========

======================= ==================== =====================================
Stage                   Script               Work
======================= ==================== =====================================
``5_15_last_o1``        ``eco_last.tcl``     slew, setup and hold in o1
``5_16_last_o0``        ``eco_last.tcl``     the same in o0
``5_17_last_shift``     ``eco_last.tcl``     slew and hold in shift, with the nets
                                             near setup in o1 and o0 held
``5_18_last_routed``    ``eco_route.tcl``    routing of the changed nets among
                                             the wires in place, up to 20 passes
``6_final``             ``finish.tcl``       filler, final database and views
======================= ==================== =====================================

The first session reads run r18's last extraction; the o0 and shift
sessions read the extraction of the session before them, in which the
nets that it changed have no wires and count as pin loads alone. The
margins cover that: slew to 298 ps (7% under the Liberty limit of 320 ps)
and capacitance to 5% under its limit, setup to +10 ps at SS in o1 and
o0, hold to +5 ps at FF in o1 and o0 and to +10 ps in shift. On run r18's
routes 507 pins read over 300 ps at SS, 55 o1 endpoints under +10 ps, and
60 shift endpoints under +10 ps of hold at FF.

``repair_design`` left 21 pins over 320 ps in a first try of the o1
session, among them run r18's worst (``u_just_eng/_27954_/B2``, 362.6 ps)
unchanged, although it reported 153 slew violations and buffered 156
nets: it judges a net's slew on its own estimates, which put these nets
under the limit. The session therefore gives the driver of each pin still
over 298 ps the next stronger cell of its family (``BUFx2`` to ``BUFx3``,
``SDFHx1`` to ``SDFHx2``, ``AND4x1`` to ``AND4x2``), up to three rounds,
and keeps the 298 ps target for the repairs that follow.

The shift session cannot see setup in o1 and o0. The o1 and o0 sessions
therefore write the nets of every path within 15 ps of setup at SS after
their repairs (163 nets) beside their databases, and the shift session
holds those nets (``set_dont_touch``) while it repairs hold, and frees
them before it writes its database. A shift hold miss on such a net would
stay; none did.

Every session removes the wires of the nets that it changed: the
incremental global routing that brackets the repairs takes the wires of
every net it routes again, so the stage's own count of removed wires
(``eco: wires of 0 changed nets removed``) reads 0, and the routing found
658 nets without wires.

2 Flow readings
===============

The figures are the flow's own, before and after each session, on the
extraction that the session reads (slew counted against 320 ps).

====== ============================= ============================= =====================================
Mode   Before                        After                         Edits
====== ============================= ============================= =====================================
o1     setup -18.97 ps, TNS -181 ps  setup +10.02 ps; hold +5.01   178 slew buffers on 156 nets; 28
       (55 endpoints under +10);     ps; no slew or capacitance    drivers stronger (17 ``SDFHx1``, 5
       hold +2.32 ps at FF; 50 slew  pin over                      ``INVx1``, 2 ``BUFx2``, an
       pins over 320 ps                                            ``AND4x1``, an ``AO221x1``, an
                                                                   ``AO21x1``, and a ``BUFx12`` taken
                                                                   to ``BUFx24`` in two rounds);
                                                                   setup: 33 resized (16 up, 17 Vt),
                                                                   1 cloned, 3 pin swaps; 7 hold
                                                                   buffers
o0     setup +73.70 ps; hold +2.59   setup +73.70 ps; hold +5.19   5 hold buffers
       ps at FF; no slew pin over    ps
       298 ps
shift  hold -7.93 ps at FF           hold +10.00 ps at FF          78 hold buffers on 70 endpoints
====== ============================= ============================= =====================================

One pin stays over 298 ps after the o1 session (the ``BUFx24`` at
``u_client_buf/u_bank3/wire657``, the family's strongest), under 320 ps.
The flow's design area, macros included, grew from 27,428 um2 after run
r18's shift session to 27,450 um2 (57%).

3 Routing of the changed nets
=============================

``5_18_last_routed`` runs ``eco_route.tcl`` on ``5_17_last_shift``: the
router keeps every wire in place and draws the 658 nets without wires, at
12 threads, up to 20 passes. Where it stops on a pin that it finds
without an access point (DRT-1231), the Makefile's rule adds the pin to a
list beside the log, and the next attempt removes that pin's net's wires
as well, up to four attempts. Three attempts stopped so, each on the
scan-enable pin of a scan flop whose net the ECO had not changed, 10 to
35 um from the nearest changed cell:

======= ======================================================== =============================
Attempt Stopped on                                               When
======= ======================================================== =============================
1       ``u_client_buf/client[151].arrive_count[0]/SE``          first pass, at 20%
2       ``u_just_eng/client[91].acc[4]/SE``                      first pass, at 70%
3       ``u_egr_link/skid_data[19]/SE``                          third pass, at 20%, after
                                                                 passes of 8,333 and 905
                                                                 violations
4       none: no violation after 7 passes (8,339, 902, 616, 45,  1 h 25 min
        9, 9, 0)
======= ======================================================== =============================

The stage took 3 h 44 min in all, about 2 h 10 min of it in the three stopped
attempts; the fourth peaked at 39.0 GB. The routes hold 1,148,341 um of
wire and 1,170,679 vias (run r18: 1,147,651 um and 1,163,235), and the
router's antenna check finds no violation.

A first pass of the router over the block took 33 to 35 minutes, and the
second as long, although only the changed nets were drawn: the router
visits every region that holds a violation, and the first pass leaves
them all over the block. A check of the pins' access points before the
fourth attempt (the router's pin access alone, on ``5_17_last_shift``
with the three nets unwired) found every standard-cell pin with at least
one access point, the third attempt's pin among them, so the stops could
not be foreseen that way. Their cause was not traced.

4 Finish and views
==================

The first finish after the routing rebuilt run r18's final database
unchanged: ``finish.tcl`` named ``5_12_fix_routed`` as its input, and only
the Makefile had been changed to feed it ``5_18_last_routed``. The whole
``signoff run`` started on that database was stopped once the views came
out byte-identical to run r18's. The finish stage now loads the stage
that the Makefile names (commit 83315f0), and the finish, GDS and
``make views`` ran again on ``5_18_last_routed``. The LEF abstract is
unchanged from run r18. The six Liberty models differ from run r18's in
the cell area (26,992 against 26,971 um2) and in about 4,200 table numbers
each, the first ones read by under a picosecond; the changes were not
read one by one. Both are committed in ``views/``.

5 Sign-off of the timing
========================

``signoff run --only slack,electrical,parasitics`` ran on run r20's final
database at commit 83315f0, with its own output folder. It ends SIGNOFF
FAIL by design of a partial run: ``parasitics`` passes, ``slack`` is open
on one item, and ``electrical`` passes all 20 of its items but fails on
the pending row that no longer has a miss under it (the row is removed
with this record).

=============================== ================================ ================================
Figure (sign-off)               Run r18                          Run r20
=============================== ================================ ================================
Setup, o1 at SS                 -19.0 ps, 25 endpoints, TNS      -3.7 ps, 1 of 26,367 endpoints
                                -0.181 ns
Setup, o1 at TT / FF            met                              +78.4 / +121.8 ps
Setup, o0 at SS                 met                              +72.8 ps
Hold, o1 and o0 at SS / TT / FF met                              +28.3 / +13.2 / +4.6 ps
Hold, shift at SS / TT / FF     met / met / -7.2 ps              +15.8 / +17.8 / +7.7 ps
Slew, every corner              49 pins at SS, worst 362.6 ps    none over the limit
Capacitance, every corner       1 pin at FF, 23.12 fF (23.04)    none over the limit
Core insertion, o1 at SS / FF   458.9 / 334.4 ps                 459.0 / 334.5 ps
Core skew, o1 at SS / FF        73.8 / 62.7 ps                   73.7 / 62.7 ps
SLVT share                      18.15% of 84,717 cells           18.30% of 84,986 cells
Final utilization               0.5651                           0.5655
=============================== ================================ ================================

The clock figures come from ``make check-clock-tree`` on the final
database (o0 reads the same, 334.4 ps at FF); the tree is run r18's,
unchanged. ``check-vt-share`` and ``check-utilization`` pass. The layout
pictures are ``images/r20_units.png`` and ``images/r20_routed.png``
(``make image-units`` and ``image-routed`` on this run's DEF and GDS). The one setup
miss starts at ``u_gfp_encap/out_client[1][0]`` and runs through the
chain of four ``BUFx6f`` buffers on the long wire across the block
(``wire315`` to ``wire312``, whose last net adds 129 ps before
``u_client_buf/_14344_``) into ``u_just_eng/s4_count[3]``. Three more
endpoints of the same start pass by 0.2 to 2.4 ps. The o1 session had left
every endpoint at +10.02 ps or more on its estimates, with the changed
nets as pin loads; their routing took about 14 ps of that back on this
path. The worst hold is an input path (``egr_ready`` into
``u_egr_link/egr_kind[1]``), and the worst in shift is
``u_ing_link/state[2]`` into the register ``u_ing_link/ing_credit_init`` at FF; the synchronizer
paths of run r18's miss now pass.

6 Not run
=========

* The whole ``signoff run`` with ``--record`` on run r20: routing, DRC,
  LVS, antennas, power and IR drop, clocks, port balance, the benches and
  the ``rebuilt`` comparison of the committed views. ``runs/signoff.csv``
  still holds run r18's figures.
* ``make reports``, ``checks-negative``, ``sim-scan-shift`` and the
  floorplan checks on run r20's database.
* The Liberty models against flat timing; run r14's comparison stands.
* ``eco_last.tcl`` prints ``eco: wires of 0 changed nets removed`` in
  every session, since the incremental global routing has already removed
  those wires; the line should count the nets without wires instead. Not
  changed, since that edit would run the three sessions again.
