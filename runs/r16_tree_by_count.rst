======================================
r16 Tree by count and domain balance
======================================

Run r16 rebuilds the frozen RTL of commit e7aef33 from the clock tree on,
on run r14's placement (the placed database is identical, byte for byte),
with the changes that run r14's sign-off and run r15's ECO trial called for.
The core tree's quarters feed taps cut by register count, the trunk rule
keeps double spacing at the layers' own width, the packet and framer port
registers have trees of their own, and every domain tree is delayed to the
core tree's mean arrival. The first detailed routing is one pass, since its
wires serve only the ECO's extraction.

1 Core tree
===========

In run r14 each quarter buffer of the trunk was a tap, and the tree builder
hung up to 3,716 registers below it, five levels deep. Measured on r14's
routed database at SS (o1), the parts of the tree came to the following.

============================ ============== ===========
Part (r14, routed, SS)       Arrival (ps)   Budget (ps)
============================ ============== ===========
Mux output                   49.8           100
Trunk and taps, tap output   263.5 - 269.5  160 after the mux
Sinks                        316.1 - 440.4  70 after the taps
============================ ============== ===========

Four tree trials were built on the placed database, each in one session of
the tree stage with wires estimated on M5, and judged at the tree stage.
Each gives the arrival at its quarter buffers and the first and last sink.

===== =========================================== ============ ==============
Trial Tree                                        Quarters     Sinks
===== =========================================== ============ ==============
r14   BUFx16f trunk, one tap a quarter (estimate) 275.9-283.4  316 - 421
t16a  BUFx24 trunk, taps of 450 registers         301.9-305.3  369 - 450
t16b  BUFx16f trunk, taps of 450 registers        281.7-286.1  349 - 430
t16d  as t16b, taps of 900 in quarter 3/8         281.7-286.1  349 - 430
===== =========================================== ============ ==============

The BUFx24 trunk was 14 to 19 ps slower at every stage, because each buffer's
input load slows the stage ahead of it. Taps of about 450 registers made
every leaf tree one level deep (the tree builder reported one level below
each of the 24 taps), but the tap level costs what the leaf levels saved, so the
last sink stayed within 10 ps of run r14's estimate. Trial t16b is the tree
of run r16, because its leaf trees are shallow and even, which makes the
skew follow the taps' placement rather than the tree builder's levels. The
insertion of 350 ps is not reached by this tree, and the pending list keeps
it.

2 Port groups and domain balance
================================

The port registers of an edge are found by tracing one stage from its
ports (168 on the packet side, as sign-off counts them, and 264 on the
framer side), and each set gets a tree of its own, delayed to its main
group's mean arrival. At the tree stage the packet side's port registers
span 382.5 to 419.1 ps (5% of the period is 64 ps either side of the
mean), against 325 to 454 ps under the main group's tree in run r14.

Each domain's tree is then delayed at its root to the core tree's mean
arrival, by 1 delay buffer on the packet clock, 7 on the framer clock and
14 on the register port's clock. The domains' mean arrivals at the tree
stage:

============ ============= ==============
Tree         Run r14 est.  Run r16 est.
============ ============= ==============
pkt_clk      385.5 ps      392.6 - 405.2 ps
odu_clk      263.4 ps      396.8 - 423.8 ps
hclk         136.3 ps      407.1 ps
core         about 400 ps  about 400 ps
============ ============= ==============

3 Shift hold in the flow and at sign-off
========================================

On run r14's layout sign-off read hold in shift at -140.5 ps (SS), the flow
-67.1 ps. Reading r14's database in OpenROAD with the shift constraints
found no path to the sign-off's worst endpoint,
``u_core_ctrl/cfg_cal_length[7]``, and with ``test_se`` lifted the path was
still unconstrained: its capture flop had no clock. In shift ``test_mode``
holds the enable of the core mux's scan gate at 1, and OpenSTA passes no
rising edge through a clock gate whose enable is held, so the whole core
tree was unclocked in the flow. With ``test_mode`` and ``test_se`` lifted,
the same session read -133.7 ps at FF, equal to sign-off, and ``make
reports`` now reads -140.50 ps at SS and -133.66 ps at FF on run r14,
equal to sign-off. The shift ECO stage and the shift reports lift both
ports.

4 Power and static IR on run r14
================================

With the SRAMs charged only what their views state, ``signoff run --only
power,ir`` on run r14 gave 82.05 mW (macros 49.10 mW) on the O1 workload at
TT, and a static drop of 2.92% (20.5 mV) on VDD at ``u_egr_fifo/u_ram0`` and
1.77% (12.4 mV) on VSS, both within 3%. These rest on the typical-only SRAM
views and are estimates. The grid is unchanged. pdngen still reports 109 M4
to M5 vias that it could not place, all where a strap only grazes the edge
of a macro's supply pin.

5 Repair and global routing
===========================

The repair stages and global routing ran as in run r14, with the flow's
test_se lift and the new tree. The following table gives the slack that
each stage read (setup at SS, hold at SS and FF, estimated wires).

======================== ============== ============== ============ ==============
Stage                    Setup before   Setup after    Hold after   Inserted
======================== ============== ============== ============ ==============
Tree repair, o1          -62.59 ps      -37.83 ps      +11.69 ps    4,642 hold
Tree repair, o0          +3.32 ps       +3.32 ps       +12.01 ps    7 hold
Global route and repair  -138.54 ps     -45.42 ps      -32.00 ps    273 hold, 18
======================== ============== ============== ============ ==============

After the o1 repair one endpoint misses setup,
``u_core_clk_mux/enable_a/SI``. It is the scan path into the mux's select
synchronizer, timed at half of the ``clk_a`` period because the flow lifts
``test_se`` in the functional modes to repair the chains' hold. The flop
belongs to the mux, which repair leaves whole, so the miss stays. Sign-off
does not time that path in O1 (the scan flops' checks on SI hold only while
SE is high), and in shift it has the 10 ns of ``scan_clk``. Run r14 ended
this stage at +0.27 ps with 3,930 hold buffers.

Global routing ended with no overflow on any layer, 1,313,481 um of wire
and 32.07% of the resources used, and a cell area of 27,247 um2 (56%).
The ECO stages repair the rest on the extracted routes.

6 First routing
===============

The first detailed routing ran one pass on 12 threads in 33 min 27 s
(34.5 GB at its peak) and ended with 40,433 violations, against 41,086
after the first pass of run r15's second routing. No violation type is
Rect Only any more among the most frequent (end-of-line keep-out, spacing
and shorts on M2 and M3 lead, as in any first pass). Its wires serve only
the extraction for the ECO stages. The antenna check found no violation.

7 ECO stages
============

Each ECO stage read the SPEF of its input, extracted in a session of its
own, and repaired one mode with unchanged cells locked. The following table
gives what each read (setup at SS, hold at SS and FF) and left, the latter
as the repair's own figure on the same parasitics (estimates for the
changed nets).

====== ============ ============ ============= ========== ===========================
Mode   Setup before Hold before  Setup after   Hold after Inserted
====== ============ ============ ============= ========== ===========================
o1     -63.59 ps    -18.42 ps    +3.37 ps      +8.02 ps   256 for slew, 226 hold
shift  +2,811 ps    -164.34 ps   unchanged     +8.01 ps   581 hold
o0     +39.31 ps    -9.54 ps     unchanged     +8.02 ps   36 hold
====== ============ ============ ============= ========== ===========================

In o1 the clock rule sized six leaf drivers and split eight leaf nets with
a register clock pin over 60 ps (judged at SS), among them three leaves of
the packet port tree. The cell area rose from 27,247 to 27,332 um2 (56%).

The shift stage now sees the whole core tree, and its hold misses run from
the domains into the core. The worst on its input,
``u_ing_link/clear_request`` to ``u_core_ctrl/u_sync_clear_request/meta``
(-121.2 ps at FF), launches from a clone of the packet clock's far root,
whose registers the tree builder hung one level below it (140.4 ps at FF),
while the far group as a whole was delayed to the main group's mean. The
core tree reached the capture flop at 303.0 ps. The domain balance works on
group means, so registers at either end of a group still need hold buffers
in shift.

8 Clock layers at global routing
================================

Two global routings of run r16's repaired tree (``4_3_repaired_o0``,
before the global-route repair) were run outside the flow to see what the
routes do to the tree, one with the clock layers of the flow (M4 to M7)
and one with every clock net on M6 and M7. Arrivals are at SS on
global-route parasitics.

=============================== ============== ==============
Figure                          M4 to M7       M6 and M7
=============================== ============== ==============
Overflow after routing          none           none (21 extra passes)
Routing time                    6 min 27 s     16 min 44 s
Trunk middle output             191.1 ps       171.7 ps
Sinks, first and last           365.4-533.3 ps 343.4-499.0 ps
Setup, before repair            -133.27 ps     -144.30 ps
=============================== ============== ==============

At the tree stage the taps of the quarter at 3/8 drove their sinks from
about 320 to 341 ps, and here from 361 to 422 ps (M4 to M7): its tap nets
cross the congested area of the justification engine's tables, and their
routes go round it. Upper layers take about 35 ps off the last sink, but
each trunk stage still costs 43 to 58 ps, so neither routing brings the
tree near 350 ps. A faster trunk needs wider wires on M6 and M7 and fewer
stages, with the clock nets kept out of the congested area. Neither
routing was taken further.

9 Second routing
================

The second detailed routing (every net from its guide, up to 13 passes on
12 threads) first ran in an earlier attempt that was stopped in its
third pass, with nothing written. It was run again from ``5_5_eco_o0``
with the same stamps and ended after its ninth pass with no violation, in
2 h 31 min and at 38.4 GB at its peak. The passes that both runs ended
gave the same counts, as the pinned thread count should. The following
table gives each pass beside run r15's second routing.

====== ================ ==========================
Pass   Run r15          Run r16
====== ================ ==========================
0      41,086           41,651 (37 min)
1      12,420           12,112 (43 min)
2      11,390           11,711 (32 min)
3      798              992 (21 min)
4      219              248 (4 min)
5      94               79 (2 min)
6      77               21 (4 min)
7      77               21 (2 min)
8      not run          0 (7 min)
====== ================ ==========================

The 21 violations of passes 6 and 7 were spacing on M3 (9), shorts (5),
end-of-line keep-out on M5 (3) and cut spacing (2), none Rect Only, and
pass 8 cleared them. The antenna check found no violation. The final
routes hold 1,144,262 um of wire and 1,153,702 vias. The finish stage and
the GDS followed in 3 minutes.

10 Sign-off of the final layout
===============================

``make signoff`` ran on the final database at commit d0e146a (whose views
are run r16's), with ``NUM_CORES=12``. The command's own run took 66
minutes and ended SIGNOFF FAIL, for two kinds of reason. Routing, DRC, LVS
and clocks passed every item of their own, and failed only because the
pending list still held run r14's rows for them. Slack and electrical
missed, under rows that still described run r14. With the pending list
brought to this run, the same command was run again (section 12).

============================ ===================================================
Check                        Run r16
============================ ===================================================
routing                      0 violations, 0 shorts, 0 opens of 84,617 nets
drc                          0 violations on 108 of 540 windows (88,949 markers
                             in the 17 rules that stock blocks break)
lvs                          0 shorts, 0 opens of 84,619 nets, 0 wells untapped
clocks                       port registers within 25.6 ps of their mean
                             (``pkt_clk``, 64 ps allowed), 15.9 ps (``odu_clk``),
                             3.2 ps (``hclk``); clock slew 56.5 ps at TT
slack                        setup -136.8 ps at SS in o1 (66 endpoints) and o0
                             (29); hold +0.09 ps, every mode and corner
electrical                   123 pins over 320 ps at SS, 2 at TT and FF; clock
                             ports without a buffer (clk_a, clk_b, scan_clk)
power, ir                    83.5 mW (O1 workload, TT); drop 2.94% on VDD,
                             1.78% on VSS (estimates)
every other check            pass, or not applicable
============================ ===================================================

The flow's own reports (``make reports``) on the same SPEF give the
following summary, and agree with sign-off on setup.

====== ====== ========= ========== ======= ========= ======= =====
Mode   Corner WNS (ps)  TNS (ps)   Failing Hold (ps) Failing Slew
====== ====== ========= ========== ======= ========= ======= =====
o1     SS     -136.82   -1,433.19  66      +24.10    0       123
o1     FF     +120.34   0.00       0       +1.94     0       2
o0     SS     -136.82   -1,282.76  29      +24.10    0       123
shift  SS     +2,853.37 0.00       0       +10.74    0       123
shift  FF     +2,848.16 0.00       0       -0.79     1       2
====== ====== ========= ========== ======= ========= ======= =====

The shift hold miss of 0.79 ps at FF is the flow's own reading. Sign-off's
hold in shift passes.

The misses were traced on the final database in sessions of their own.

* The 29 packet-clock endpoints lie behind ``u_rst_sync_pkt/release_q``
  (the reset release of the packet side's registers), through 11 hold
  buffers that the o1 ECO stage inserted and 2 that the shift stage
  added. The o1 stage split a clock net of the packet far group in the
  same session before its hold repair, and the new clock nets had no
  parasitics there (and 0.00 fF in the extraction that the shift stage
  read, since they had no wires), so the far group looked early. With
  the 13 buffers removed in a scratch session the path passes by
  76.4 ps, and no hold check in shift or o1 needs them (worst +52.4 ps
  at FF in shift).
* The far group is late because its first delay buffer, a BUFx2 placed at
  the far root's location, drives 231 um (46.9 fF, mostly M7) to the
  second root that the tree builder made for 39 registers at the north
  end. Its loads see up to 491 ps of slew, which is also the worst slew
  miss.
* The 37 core endpoints in o1 (worst -47.4 ps) run between the quarters
  at 3/8 and 5/8. The routed net from the quarter buffer at 3/8 to its
  eight taps has 93 ps of wire delay and 270 to 279 ps of slew at the
  taps, against 20 ps on estimated wires, so that quarter's sinks arrive
  at up to 502.7 ps against 423.1 ps estimated.
* The other 41 slew misses are signal nets with single-strength drivers
  (15 scan flops' QN with their SI loads, 11 BUFx2 at a fanout of 10,
  8 INVx1 driving about 100 um), which the ECO stages sized on the first
  routing's parasitics.

11 ECO on the final routes (trial)
==================================

The ECO stage's script was run outside the flow on ``5_6_eco_routed``,
with the final SPEF, one mode a session. In o1 it sized the far group's
delay buffer to BUFx12f (slew 491 to 309 ps), split one packet leaf net,
repaired 41 slew violations (39 buffers, 2 sized), took setup from
-43.9 ps to +0.09 ps (25 sized, 1 cloned) and inserted 43 hold buffers,
all on its own estimates. The nets that it changed lost their wires (213
nets). The shift and o0 sessions that followed read those nets without
wires, so their figures (471 hold buffers in shift, -110.8 ps of setup in
o0) describe parasitics that were missing, and they are not used. The
trial was not routed.

Two faults of the ECO stages follow. A clock edit and hold repair in one
session leave the edited clock nets without parasitics, and each mode's
stage must see the previous mode's changes routed and extracted. The
next run's ECO therefore needs the clock edits in a session of their
own, and the changed nets routed and extracted between modes.

12 Own checks and the second sign-off run
=========================================

``make signoff`` ran every own check and simulation after the command, on
the final database. All passed except the core tree's measurement.

============================== =================================================
Target                         Run r16
============================== =================================================
check-clock-tree, O1           insertion 502.7 ps (SS), 386.3 ps (FF); skew
                               143.8 ps (SS), 130.7 ps (FF): miss
check-clock-tree, O0           insertion 503.5 ps (SS), 386.9 ps (FF); skew
                               143.8 ps (SS), 130.7 ps (FF): miss
check-vt-share                 18.35% of 83,412 cells: pass
check-utilization              0.5202 at the start, 0.5631 final: pass
sim-scan-shift                 8 chains, 12,602 flops, 0 mismatches: pass
sim-mux-switch, seeds 1 to 8   shortest high and low phase 471 ps in both
                               directions, bench passes: pass
sim-mux-select, seeds 1 to 8   pass
sim-four-state                 pass
checks-negative, sim-negative  every check failed on its bad input
check-floorplan and negative   pass, and the bad settings fail
reports                        every section of the 9 sessions
============================== =================================================

The pending list was then brought to run r16 (setup, electrical, the
core tree's insertion and skew) and ``signoff run`` was run again on the
same database, with its own output folder and without ``--record``.
It ended SIGNOFF OPEN in 81 minutes, sharing the machine with the own
checks and a CI run: 28 checks passed, slack and
electrical stayed open under their rows, and the record check found the
16 figures of ``signoff.csv`` equal to this run's. The following lines are
its verdict and some of the figures that it printed.

::

    SIGNOFF OPEN prudhoe_map (not signed off): 28 passed; open: slack,
    electrical; not applicable: frozen, antenna, levels, faults
    setup_slack_ns=-0.13683 hold_slack_ns=8.8e-05 power_mw=83.497
    wire_length_um=1.1443e+06 cell_area_um2=11787 die_area_um2=50939

The core tree's insertion and skew are the project's own figures, which
the command does not judge. They stay in the pending list as misses.

13 Simulations of this commit
=============================

The RTL is unchanged, so the simulations below ran on the RTL at commit
521e1c3 while the flow ran.

``signoff run --only lock,design,bench,coverage,mutants``: bench 12 of 12
runs (20 of 20 items), ``core_blocks_per_kcycle`` 999, lines 99.646%,
branches 99.477%, mutants 27 of 30 and 20 of 20 of control, with the same
three survivors as before (12, 14 and 21).

``make sim-mux-switch``, seeds 1 to 8: in every seed one switch to
``clk_b`` and one back completed, the shortest high and the shortest low
phase at the mux output were 471 ps against 470.6 ps in both directions,
and the bench passed, so no block was lost or duplicated. The switch to
``clk_b`` took 9.5 to 11.0 ns and the switch back 7.2 to 8.0 ns.

``make sim-mux-select``, seeds 1 to 8: pass. In each seed the select
changed 12 times to ``clk_b`` and 12 times back (4 of them by a core reset
with the mux at rest), and the shortest rest before a change was 51.3 ns
against the 4.156 ns that the exception needs. Both negative cases fail
with their expected messages. A core reset asserted in the middle of a
switch to ``clk_b`` opened both branches in 10 of 16 trials of a directed
case run outside the make targets (design review, finding 27).

``make sim-four-state``: pass.
