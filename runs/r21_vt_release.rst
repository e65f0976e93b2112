=============================================
r21 Threshold-voltage swaps, release 1.0
=============================================

Run r21 is run r20's routed database (``5_18_last_routed``) with two more
flow stages that change cell flavours alone, ahead of the finish stage.
The kit's LVT, SLVT and RVT flavours of a cell share one footprint and
identical pins (their LEFs differ only in the implant layers), so no wire
changes and the parasitics stay those of run r20's last routing. The RTL,
placement, tree and every stage up to ``5_18_last_routed`` are run r20's,
unchanged (their content stamps matched). The stages are scripted in
``flow/scripts/vt_swap.tcl`` and run from the Makefile; ``make signoff``
builds them before the finish stage (commit 0625686).

1 Stages
========

======================= ==================== =====================================
Stage                   Script               Work
======================= ==================== =====================================
``5_19_vt_o1``          ``vt_swap.tcl``      setup in o1 at SS: the cells of each
                                             path under +10 ps, registers too, go
                                             from LVT to SLVT while their outputs
                                             keep 10 ps of hold slack; then the
                                             driver of each pin over 300 ps
``5_20_vt_shift``       ``vt_swap.tcl``      hold in shift at FF: the cells of
                                             each path under +5 ps and its launch
                                             register go from SLVT to LVT while
                                             their outputs keep 10 ps of setup
                                             slack
``6_final``             ``finish.tcl``       filler, final database and views
======================= ==================== =====================================

Both sessions read run r20's last extraction (``5_18_last_routed.spef``),
which the stage rule names. Run r19's trial of the same script on run
r18's routes ran shift first and o1 second, and its o1 swaps made a launch
register faster whose scan output then missed hold in shift, which the o1
session cannot see. Here the shift session comes last and may slow a
launch register as well.

2 Flow readings
===============

The figures are the flow's own, before and after each session, on run
r20's last extraction.

====== ============================== ============================== =====================================
Mode   Before                         After                          Swaps
====== ============================== ============================== =====================================
o1     setup -3.72 ps (1 endpoint);   setup +5.93 ps; hold +7.70 ps  57 cells LVT to SLVT: 55 on setup
       hold +7.70 ps at FF; no slew   at FF                          paths in two rounds (21 of them
       pin over 320 ps                                               ``SDFHx1`` scan registers), 2 slew
                                                                     drivers; the third round found no
                                                                     cell left to swap
shift  hold +7.70 ps at FF            hold +7.70 ps at FF            none: no path under +5 ps
====== ============================== ============================== =====================================

Two drivers stay over the 300 ps slew target and under the Liberty limit
of 320 ps (``u_just_eng/_24477_`` and ``_24287_``, SLVT already or short
of hold). The swapped cells lie in ``u_just_eng`` (27), ``u_client_buf``
(10), ``u_cal_sched`` (9), ``u_gfp_encap`` (4) and on seven buffers that
the earlier repairs placed at the top level. The cell area is unchanged,
and the SLVT share rises from 18.30% to 18.37% of 84,986 cells. The
Liberty models that ``make views`` writes from run r21 are byte-identical
to run r20's (``cmp``), so the swaps reach none of the boundary arcs that
the models keep, and the LEF abstract is unchanged as well.

3 Sign-off
==========

The finish stage, GDS and ``make views`` ran on ``5_20_vt_shift``, and
then ``make signoff`` in the working tree at commit f353f7c (the flow of
commit 0625686 with the Makefile's ``signoff`` target running the own
checks beside the command): the whole ``signoff run`` with ``--record``,
10 jobs, with its own output folder. Its verdict was SIGNOFF FAIL on one
item: every check passed, and ``slack`` failed only on the pending row
of run r20's setup miss, under which nothing failed any more. The row is
removed with this record. The release run in section 5 reads the
pending list without it.

=============================== ================================ ================================
Figure (sign-off)               Run r20                          Run r21
=============================== ================================ ================================
Setup, o1 at SS                 -3.7 ps, 1 of 26,367 endpoints   +1.2 ps (a scan input of the
                                                                 core mux's ``enable_a``, a
                                                                 half-cycle path)
Setup, o1 at TT / FF            +78.4 / +121.8 ps                +78.4 / +121.8 ps
Setup, o0 at SS / TT / FF       +72.8 ps / met / met             +72.8 / +238.2 / +325.7 ps
Hold, o1 and o0 at SS / TT / FF +28.3 / +13.2 / +4.6 ps          +27.3 / +13.2 / +4.6 ps
Hold, shift at SS / TT / FF     +15.8 / +17.8 / +7.7 ps          +15.8 / +16.3 / +7.7 ps
Slew and capacitance            none over the limits             none over the limits
Routing                         not run (the router: none)       no violation, short or open;
                                                                 1,148,341 um, 1,170,679 vias
DRC, LVS                        not run                          no marker outside the 17 stock
                                                                 rules (108 of 540 windows); no
                                                                 short, open or port miss
Power, O1 workload at TT        not run                          83.41 mW (macros 49.1, clock
                                                                 9.9, leakage 2.0), estimate
Static IR drop, VDD / VSS       not run                          2.94% (20.6 mV) / 1.78%
                                                                 (12.5 mV), estimate
Clock slew at TT; port skew     not run                          57.0 ps (60); ``pkt_clk`` 28.4
                                                                 ps (64), ``odu_clk`` 16.4 ps
                                                                 (78) at SS
Bench, coverage, mutants        not run                          20 of 20; 99.6% lines, 99.5%
                                                                 branches; 90% of all, 100% of
                                                                 control
Gate-level bench                not run                          24 of 24
=============================== ================================ ================================

The swaps took o1's worst endpoint, ``u_just_eng/s4_count[3]``, from
-3.7 ps to the flow's +5.9 ps; the worst o1 setup path is now a scan
input of a falling-edge register of the core mux, which the flow's
sessions leave out of setup in o1 and o0 (``set_false_path -setup -to
*/SI``, since the chains shift only in ``shift``) and sign-off times.
The worst hold in o1 and o0 is the input ``egr_ready`` into
``u_egr_link/egr_kind[1]`` at FF (+4.6 ps, as in run r20), and in shift
``u_ing_link/state[2]`` into ``u_ing_link/ing_credit_init`` at FF. Power
and IR drop equal run r18's to the first decimal (83.4 mW, 2.94% and
1.78%): the wires and trees are run r18's but for the last ECO's
changes, and the figures rest on the typical-only SRAM views.

4 Own checks
============

The own checks ran beside the command in the same ``make signoff``:
``check-clock-tree`` fails on the insertion alone (459.0 ps at SS in o1
and o0 against 350 ps; 334.5 and 334.4 ps at FF; skew 73.7 ps at SS and
62.7 ps at FF against 80 ps; the tree is run r18's, unchanged),
``check-vt-share`` passes (18.37% SLVT of 84,986 cells), ``check-utilization``
passes (0.5202 at the start, 0.5655 final), ``checks-negative`` and
``sim-negative`` see each check and simulation fail on its bad input,
``sim-four-state`` passes, ``sim-scan-shift`` passes (8 chains, 12,602
flops), ``sim-mux-switch`` passes in 8 seeds, ``sim-mux-select`` passes
in 8 seeds, ``check-floorplan`` and its negative case pass, and ``make
reports`` wrote every section of the nine sessions. Its summary, on the
flow's own extraction::

    mode   corner  WNS(ps)     TNS(ps)  failing  hold(ps)  failing   slew    cap   fanout
    o1     SS          1.16        0.00        0     27.24        0      0      0  nolimit
    o1     TT         78.42        0.00        0     16.31        0      0      0  nolimit
    o1     FF        121.80        0.00        0      7.70        0      0      0  nolimit
    o0     SS         72.78        0.00        0     27.24        0      0      0  nolimit
    o0     TT        239.60        0.00        0     16.31        0      0      0  nolimit
    o0     FF        330.98        0.00        0      7.70        0      0      0  nolimit
    shift  SS       2852.09        0.00        0     14.75        0      0      0  nolimit
    shift  TT       2850.08        0.00        0     16.31        0      0      0  nolimit
    shift  FF       2849.84        0.00        0      7.70        0      0      0  nolimit

The reports time each mode with its SDC as the flow reads it, scan inputs
included; hold at FF reads +7.70 ps in o1 and o0, where sign-off reads
+4.6 ps on the input ``egr_ready``. The reports read that input's path at
+8.2 ps, with the same data path (58.7 ps) and capture clock (258.0 ps)
as sign-off; only the input delay's reference differs, 220.3 ps against
sign-off's 216.7 ps at ``u_egr_fifo/next_data[123]/CLK``. The port budgets
count from the register nearest the mean arrival of the port's clock,
and the reports' session read the constraints before the parasitics, so
that it chose that register on arrivals without wire parasitics, where
sign-off reads the parasitics first. ``timing_report.tcl`` now reads
them first as well (commit b6a2104); the reports of run r21 were not made
again with it, since the build folder was lost with its machine (section
5). The flow stages' timing sessions (``modes.tcl``) also read the
constraints before the parasitics, so their port budgets may differ from
sign-off's by a few ps in the same way; this was not measured, and they
were left as they are, since a change would build every stage again
differently from the run of record. The mux switch
simulation, 8 seeds, gives the shortest high and low phase at the mux
output as 471 ps in both directions (against 470.6 ps), with 22 phases
measured in switches and 95,759 to 103,783 phases in all a seed, and no
packet lost or cut (520 received in each seed).

5 Release run
=============

A first start of the release run from a clone in another folder, sharing
the build folder, began synthesis again: the synthesis stamp hashed the
RTL under the checkout's absolute path. It was stopped before it wrote
the netlist, and the stamp now names the RTL relative to the checkout
(commit 75c189d). A check of the stamps from the clone that followed
used an empty stamp folder, and so rebuilt synthesis and the stages up
to ``4_1_cts`` into the shared build folder before it was stopped; the
later stages were not touched. The netlist and the stages up to
``3_1_scan`` were restored from an earlier build folder of the same
inputs, and ``3_2_global`` to ``4_1_cts`` built again from them, each
kept only where the next stage's stamp, recomputed, equalled its value
before the mishap. ``3_2_global`` and ``3_3_stitched`` matched at 12
threads, ``3_4_repaired`` at 8 and 10 but not at 12 and 14, and
``4_1_cts`` at 12 but not at 8 and 10 (``3_5_placed`` came from an
earlier folder). Every stamp of the build folder then matched, and the
Makefile now pins those two stages' thread counts.

The release run then ran in two parts, each from a clone of the
repository in another folder, sharing the build folder, whose 34 stamps
all matched those of the build folder (recomputed from the clone's
Makefile without running make), so that no stage ran again.

``make signoff SIGNOFF_FLAGS=--release`` at commit f67b80a (12:04 to
13:04) rebuilt the views (their scripts' dates were the clone's), ran
every own check and simulation with the figures of section 4 unchanged
(``check-clock-tree`` fails on the insertion alone; the timing reports'
summary is the same to the last digit; mux switch 8 seeds at 471 ps;
scan shift 8 chains and 12,602 flops), but the command stopped at once:
``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``. The command takes ``--release`` only in a run
of its own, which compares the figures with ``runs/signoff.csv`` as
``make signoff`` wrote it in section 3. The Makefile now has ``make
release`` for that run (commit dee1ad6).

``signoff run --release`` at commit dee1ad6, from a clean clone sharing
the build folder, 14 jobs, had passed each of the 25 checks that had
ended (slack, electrical, drc, lvs, power and ir among them; lock not
applicable in the clone) when it was cut off, with the rtl, routing,
goals and record checks still to come.

At commit 1f4c2ea, from a clean clone that shared the build folder and
could reach the lock (its 34 stamps, recomputed from the clone's
Makefile, all matched), ``make views`` built every view again (the LEF
and the six Liberty models byte-identical to ``views/``), and ``make
signoff`` (15:22 to 16:36, the command on 10 jobs) ended with the
command's verdict SIGNOFF PASS: 29 checks passed (lock 2 of 2, rebuilt
7 of 7, slack 63 of 63, routing, drc, lvs, ir, power, gatesim 24 of 24,
mutants and bench 20 of 20 among them), and frozen, antenna, levels,
faults and record were not applicable. Every figure equalled section 3's
(the two reports differ only in path names), and ``runs/signoff.csv``
came out unchanged. The own checks passed but ``check-clock-tree``, on
the insertion of section 4, so ``make signoff`` ended failed on that
check. ``make release`` (``signoff run --release``) followed from the
same clone; it had passed lock, rebuilt, placement, equiv, crossings,
bench, coverage and grid when the machine was shut down ten minutes in,
and it did not end. The build folder went with the machine, so the
release run cannot be made on run r21's databases again; run r22
(``r22_rebuild.rst``) builds every stage from an empty build folder.

6 Not run
=========

* No release run (``signoff run --release``) has ended: it was cut off at
  commits dee1ad6 and 1f4c2ea. Release 1.0 is not made.
* ``make signoff`` has not rebuilt every stage from an empty build folder
  on this flow; each run above found its stages up to date. That is run
  r22.

* The comparison of the Liberty models with flat timing was not repeated
  on run r21's views; run r14's stands (``r14_views.rst``). The models
  are byte-identical to run r20's.
* The clock tree was not touched: the insertion miss of 459.0 ps at SS
  stands, with the designs of runs r16 and r17 behind it.
* The layout pictures were not drawn again: run r21 has run r20's
  placement and wires, and differs only in the flavour of 57 cells, so
  ``images/r20_units.png`` and ``images/r20_routed.png`` show it.
