=============================================
r22 Rebuild from an empty build folder
=============================================

Run r22 builds every stage of the flow again, from synthesis to the
sign-off, in an empty build folder on a new machine, with ``make
signoff`` from a clean clone of the repository. It tests whether the
committed files alone build the run of record (run r21): the machine on
which runs r14 to r21 were built was shut down, and their build folders
went with it. No stage was up to date at its start.

The RTL is that of commit e7aef33, frozen. The flow is that of run r21
(commit 1f4c2ea) with three changes that are meant to leave the layout
unchanged:

* every stage and extraction runs on the thread count with which the run
  of record built its database, as the stage logs gave it, and the count
  is part of the stage's stamp (commit f3b2ccc); before, only the
  detailed placement, the tree and the router were pinned, and the other
  stages took ``NUM_CORES``;
* the clock routing and the last routing start their list of pins
  without an access point from the pins on which runs r18 and r20
  stopped (``flow/access_pins``, commit 9d3582b), so that the stopped
  attempts are not repeated;
* the netlist names the RTL files relative to the checkout (commit
  f8719ce). The first start of this run, from commit b6a2104, and a CI
  run from another clone built databases that differed only in 128 wire
  names of the GFP encapsulator that held the checkout's path (every
  cell's master, place and orientation and every net's pins were the
  same); run r21's netlist named the folder in which it was built.
  With the change, a CI run (``.ci/run``, from a clone in another folder,
  at commit c3c963b) built a netlist and databases up to ``3_3_stitched``
  byte-identical to this run's.

1 Stages
========

The following table gives each stage that has ended, with the figure
that the run of record's record gives for the same stage. The times are
wall-clock on 15 cores. A CI run (``.ci/run``, on three cores of its
own, the stages here on the other twelve) ran beside ``5_2_routed`` and
again beside ``5_18_last_routed``; the thread counts are pinned, so it
changed their times and not their results.

======================= ========== ====================================== ======================================
Stage                   Time       Run r22                                Run of record
======================= ========== ====================================== ======================================
synthesis               2 min      72,468 cells and 13 macros,            the same (r10)
                                   24,782.7 um2
``2_1_floorplan`` to    5 min      placed; not compared stage by stage    no figure on record for these stages
``3_5_placed``                                                            alone
``4_1_cts``             2 min      tree built                             see the next row
``4_2_repaired_o1``     14 min     setup -62.59 ps before, -37.83 ps      the same (r16, section 5)
                                   after; hold +11.69 ps; 4,642 hold
                                   buffers
``4_3_repaired_o0``     1 min      setup +3.32 ps; hold +12.01 ps; 7      the same (r16)
                                   hold buffers
``5_1_grouted``         22 min     no overflow, 1,313,481 um, 32.07% of   the same (r16, section 5)
                                   the resources; setup -138.54 ps
                                   before repair, -45.42 ps after; hold
                                   -32.00 ps; 273 hold buffers and 18
                                   others; 27,247 um2 (56%)
``5_2_routed``          16 min     one pass in 12 min 50 s on 12          40,433 (r16, section 6, one pass in
                                   threads, 34.4 GB at its peak; 40,433   33 min 27 s, 34.5 GB)
                                   violations; no antenna violation
``5_3_eco_o1``          5 min      setup -63.59 ps and hold -18.42 ps     the same (r16, section 7)
                                   before; 226 hold buffers, the clock
                                   rule's sizing and splits; 27,287 um2
``5_4_eco_shift``       2 min      setup +2,811 ps and hold -164.34 ps    the same (r16)
                                   before; 581 hold buffers
``5_5_eco_o0``          2 min      setup +39.31 ps and hold -9.54 ps      the same (r16); 27,332 um2
                                   before; 36 hold buffers; 27,332 um2
``5_6_eco_routed``      59 min     9 passes in 56 min on 12 threads,      the same counts, wire and vias (r16,
                                   38.7 GB at its peak: 41,651, 12,112,   section 9, in 2 h 31 min, 38.4 GB)
                                   11,711, 992, 248, 79, 21, 21 and 0
                                   violations; 1,144,262 um of wire,
                                   1,153,702 vias; no antenna violation
``5_7_eco_clock``       3 min      setup -136.82 ps and hold +1.94 ps     the same edits (r18, section 2)
                                   before; port buffers on ``clk_a``,
                                   ``clk_b`` and ``scan_clk``, second
                                   drivers on ``clk_quarter_3_out``
                                   (290.5 ps, 93.2 ps of wire) and a
                                   packet main leaf, a repeater on the
                                   packet far delay net
``5_8_clock_routed``    14 min     14 nets without wires and the net of   605, 1,144,514 um (r18, section 3,
                                   the listed pin; one pass: 605          whose first attempt stopped on that
                                   violations, 1,144,514 um; no stop      pin)
``5_9_fix_o1``          4 min      setup -142.06 ps and hold -56.67 ps    the same (r18, section 5)
                                   before, +0.09 ps and +5.03 ps after;
                                   936 hold buffers; 27,405 um2
``5_10_fix_o0``         4 min      setup +93.59 ps and hold -28.94 ps     the same (r18)
                                   before; 309 hold buffers; hold +5.03
                                   ps after
``5_11_fix_shift``      3 min      hold -6.04 ps before, +5.01 ps after;  the same (r18); 27,428 um2
                                   14 hold buffers; 27,428 um2
``5_12_fix_routed``     76 min     12 passes in 72 min on 12 threads,     the same counts, wire and vias (r18,
                                   38.4 GB at its peak: 42,068, 12,237,   section 6, in 2 h 34 min, 37.9 GB)
                                   11,153, 618, 167, 67, 11, 5, 5, 1, 1
                                   and 0 violations; 1,147,651 um,
                                   1,163,235 vias; no antenna violation
``5_15_last_o1``        5 min      setup -18.97 ps (TNS -181 ps) and      the same (r20, section 2)
                                   hold +2.32 ps before, +10.02 ps and
                                   +5.01 ps after; 7 hold buffers
``5_16_last_o0``        3 min      setup +73.70 ps, hold +2.59 ps before  the same (r20)
                                   and +5.19 ps after; 5 hold buffers
``5_17_last_shift``     2 min      hold -7.93 ps before, +10.00 ps        the same (r20)
                                   after; 78 hold buffers; 27,450 um2
``5_18_last_routed``    37 min     658 nets without wires and the nets    the counts, wire and vias of the
                                   of the three listed pins; 7 passes     fourth attempt (r20, section 3,
                                   in 33 min on 12 threads, 38.8 GB at    1 h 25 min, 39.0 GB, after three
                                   its peak: 8,339, 902, 616, 45, 9, 9    attempts that stopped on those pins
                                   and 0 violations; 1,148,341 um,        in 2 h 10 min)
                                   1,170,679 vias; no antenna violation;
                                   no stop
``5_19_vt_o1``          3 min      setup -3.72 ps before, +5.93 ps        the same (r21, section 2)
                                   after, hold +7.70 ps at FF; 57 cells
                                   LVT to SLVT (45, 10 and 0 in three
                                   rounds, and 2 slew drivers)
``5_20_vt_shift``       1 min      hold +7.70 ps at FF; no path under     the same (r21)
                                   +5 ps, no swap
``6_final``, GDS        2 min      final database, netlists, DEF, GDS     not compared
``make views``          12 min     the LEF abstract and the six Liberty   ``views/``, committed from run r21
                                   models byte-identical (``cmp``) to
                                   the committed ones
======================= ========== ====================================== ======================================

Every stage for which the run of record's records give figures gave
them to the last digit (the floorplan, placement, tree and finish
stages have none on record and were not compared), and the committed
LEF and Liberty models came out byte-identical. The rebuild from
synthesis to ``5_20_vt_shift`` took 4 h 49 min (17:22 to 22:11). Its
five routings took 16 min, 59 min, 14 min, 76 min and 37 min, where the
records of runs r16, r18 and r20 give 33 min, 2 h 31 min, 34 min,
2 h 34 min and 1 h 25 min (the last attempt alone) on the earlier
machine, at the same thread count. The first start of the run, from
commit b6a2104, had built the stages up to ``4_1_cts`` and was stopped
for the pin lists and then for the netlist's paths; the run above
started again from an empty folder at commit f8719ce.

2 Not run
=========

* The ``signoff run`` with ``--record`` and the own checks and
  simulations beside it started at 22:26 and had not ended when this
  record was written; they were stopped with the session, so the run has
  no verdict. By 22:36 the command had passed lock (2 of 2), rebuilt
  (7 of 7), size, structure, design, equiv, grid, bench (20 of 20),
  coverage and lvs, and the own checks had given
  ``check-clock-tree``'s figures of run r21 (insertion 459.0 ps at SS in
  o1 and o0, which fails against 350 ps, 334.5 and 334.4 ps at FF; skew
  73.7 ps at SS and 62.7 ps at FF), ``check-vt-share`` 18.37% SLVT of
  84,986 cells and ``check-utilization`` 0.5655 (both pass), and had seen
  each own check fail on its bad input and ``sim-four-state`` pass. The
  stages and views above keep their stamps, so the next ``make signoff``
  runs only the command and the own checks.
* No release run (``make release``) has run on this layout.
* The timing reports (``make reports``) with the parasitics read ahead of
  the constraints (commit b6a2104) have not run yet; they are part of
  ``make signoff``.
