=============================================
r22 Rebuild from an empty build folder
=============================================

Run r22 builds every stage of the flow again, from synthesis to the
sign-off, in an empty build folder on a new machine, with ``make
signoff`` from a clean clone of the repository. It tests whether the
committed files alone build the run of record (run r21): the machine on
which runs r14 to r21 were built was shut down, and their build folders
went with it. No stage was up to date at its start.

Every stage gave the run of record's figures, the command's sign-off and
the release run passed (sections 2 and 4), and commit 6119cf1, whose
``make signoff`` and release run on these databases section 4 gives, is
release 1.0. The core clock insertion miss stands (section 3).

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

2 Sign-off
==========

The first ``signoff run`` with ``--record`` (22:26) was stopped with the
session before its verdict; by then it had passed lock, rebuilt, size,
structure, design, equiv, grid, bench, coverage and lvs. ``make signoff``
ran again from the same clone at commit db5fc74 (the flow of f8719ce and
later documents), with every stage and view up to date, so that only the
command and the own checks ran: the command on 10 jobs from 22:53 to
23:31, the own checks beside it on 4 cores.

The command's verdict was SIGNOFF PASS: 29 checks passed (lock 2 of 2,
rebuilt 7 of 7, slack 63 of 63, electrical 19 of 19, clocks 27 of 27,
routing, drc, lvs 7 of 7, power, ir, gatesim 24 of 24, bench 20 of 20,
coverage, mutants and goals among them), and frozen, antenna, levels,
faults and record were not applicable (record wrote its 14 figures to
``runs/signoff.csv``, which came out unchanged). Every figure equals run
r21's:

=============================== ==========================================
Figure (sign-off)               Run r22
=============================== ==========================================
Setup, o1 at SS / TT / FF       +1.2 / +78.4 / +121.8 ps
Setup, o0 at SS / TT / FF       +72.8 / +238.2 / +325.7 ps
Hold, o1 and o0 at SS / TT / FF +27.3 / +13.2 / +4.6 ps (at FF ``egr_ready``
                                into ``u_egr_link/egr_kind[1]``)
Hold, shift at SS / TT / FF     +15.8 / +16.3 / +7.7 ps
Slew and capacitance            no pin over either limit at SS, TT or FF
Routing                         no violation, short or open; 1,148,341 um
DRC, LVS                        the deck's 258 rules on 108 windows: no
                                marker outside the stock rules (89,719
                                stock markers); no short, open or port miss
Power, O1 workload at TT        83.41 mW, estimate
Static IR drop, VDD / VSS       2.94% (20.6 mV) / 1.78% (12.5 mV), estimate
Clock slew at TT; port skew     57.0 ps (60); ``pkt_clk`` 28.4 ps (64),
                                ``odu_clk`` 16.4 ps (78) at SS
Bench, coverage, mutants        20 of 20; 99.6% lines, 99.5% branches;
                                90% of all, 100% of control
Gate-level bench                24 of 24
=============================== ==========================================

``make signoff`` ended failed on ``check-clock-tree`` alone (section 3).

3 Own checks and timing reports
===============================

Beside the command, ``check-clock-tree`` gave run r21's figures and fails
on the insertion: 459.0 ps at SS in o1 and o0 against 350 ps, 334.5 and
334.4 ps at FF, with skew 73.7 ps at SS and 62.7 ps at FF against 80 ps.
``check-vt-share`` (18.37% SLVT of 84,986 cells) and
``check-utilization`` (0.5202 at the start, 0.5655 final) pass,
``checks-negative`` and ``sim-negative`` see each check and simulation
fail on its bad input, and ``sim-four-state``, ``sim-scan-shift`` (8
chains, 12,602 flops), ``sim-mux-select`` (8 seeds) and
``check-floorplan`` with its negative case pass. ``sim-mux-switch``
passes in seeds 1 to 8: the shortest high and low phase at the mux
output is 471 ps in both directions against 470.6 ps, with 22 phases
measured in switches and 95,759 to 103,783 phases in all a seed.

``make reports``, now with the parasitics read ahead of the constraints
(commit b6a2104), gave o1 and o0 equal to sign-off to the last digit:
hold at FF is +4.58 ps on ``egr_ready``, where run r21's reports read
+7.70 ps. In shift the reports read less than sign-off::

    mode   corner  WNS(ps)     TNS(ps)  failing  hold(ps)  failing   slew    cap   fanout
    o1     SS          1.16        0.00        0     27.31        0      0      0  nolimit
    o1     TT         78.42        0.00        0     13.24        0      0      0  nolimit
    o1     FF        121.80        0.00        0      4.58        0      0      0  nolimit
    o0     SS         72.78        0.00        0     27.31        0      0      0  nolimit
    o0     TT        238.21        0.00        0     13.24        0      0      0  nolimit
    o0     FF        325.67        0.00        0      4.58        0      0      0  nolimit
    shift  SS       2841.14        0.00        0     14.75        0      0      0  nolimit
    shift  TT       2834.63        0.00        0     10.18        0      0      0  nolimit
    shift  FF       2832.55        0.00        0      6.25        0      0      0  nolimit

Sign-off reads shift hold at +15.8, +16.3 and +7.7 ps and the output
setup at +2,849.0, +2,848.9 and +2,851.9 ps. The reports' worst shift
hold at TT and FF is the input ``egr_ready`` into
``u_egr_link/egr_kind[1]``, against a port budget that counts from
``u_egr_fifo/head_data[109]`` (282.4 ps at TT), where sign-off's budget
counts from ``u_just_eng/client[26].acc[11]``. A session that stopped
after the constraints found 1,964 registers with an arrival of
``scan_clk`` (mean 304.3 ps at TT): the kit's integrated clock gates time
their CLK to GCLK arc under the condition "(ENA) + (!ENA * SE)", and with
``test_mode`` held at 1 by shift's case analysis no edge passed the core
mux's scan gate, so the core tree was unclocked when ``shift.sdc`` set
its budgets; the reports lifted ``test_mode`` only afterwards. The
sequential libraries that the sign-off reads (its output folder holds
them) differ from the kit's in those conditions alone, and the nine that
make now writes equal them but for a two-line header. With the
condition removed, the same session found 12,610 registers, a mean of
313.8 ps (sign-off's clock check gives 0.3138 ns) and sign-off's
register. Commit 6119cf1 has the reports and the SDC views read the
kit's sequential libraries with that condition removed (written by make
into the build folder; ``make clock-gate-libs-negative`` sees the rule
fail on a library without clock gates), and the reports time shift
under its own case analysis, with no port lifted. A trial of that
script gave shift at TT +2,848.89 ps setup and +16.31 ps hold, and at FF
+2,851.85 ps and +7.70 ps, sign-off's figures; with the lift kept, TT
gave +2,843.21 ps. The SDC view of shift now names
``u_gfp_encap/close_ready`` for every budget, the register nearest the
mean at SS and FF together, where it named ``u_egr_fifo/head_data[105]``;
the o1 view held the same lines as before, some in another order.

4 Release
=========

``make release`` (``signoff run --release``) ran next from the same clone
at commit db5fc74, on 12 jobs from 23:31 to 00:08, and gave SIGNOFF
PASS: 30 checks passed, record among them (16 of 16: every figure equal
to ``runs/signoff.csv`` within its tolerance), and frozen, antenna,
levels and faults were not applicable.

The reports' change of section 3 came after that run, so both were made
again at commit 6119cf1, from the same clone. Every stage's stamp still
matched, and ``make signoff`` (00:31 to 01:17) wrote the nine sequential
libraries and the three SDC views again and then ran the command and the
own checks. The command's verdict was SIGNOFF PASS, with 29 checks
passed, every item's text equal to that of section 2 and
``runs/signoff.csv`` unchanged. The own checks gave the figures of
section 3, ``check-clock-tree`` failing on the insertion alone, and the
timing reports now equal sign-off's worst setup and hold in every mode
and corner::

    mode   corner  WNS(ps)     TNS(ps)  failing  hold(ps)  failing   slew    cap   fanout
    o1     SS          1.16        0.00        0     27.31        0      0      0  nolimit
    o1     TT         78.42        0.00        0     13.24        0      0      0  nolimit
    o1     FF        121.80        0.00        0      4.58        0      0      0  nolimit
    o0     SS         72.78        0.00        0     27.31        0      0      0  nolimit
    o0     TT        238.21        0.00        0     13.24        0      0      0  nolimit
    o0     FF        325.67        0.00        0      4.58        0      0      0  nolimit
    shift  SS       2849.00        0.00        0     15.78        0      0      0  nolimit
    shift  TT       2848.89        0.00        0     16.31        0      0      0  nolimit
    shift  FF       2851.85        0.00        0      7.70        0      0      0  nolimit

``make release`` (``signoff run --release``) followed, on 11 jobs from
01:18 to 02:06, beside a CI run on the three other cores, and gave SIGNOFF
PASS: 30 checks passed, record 16 of 16, and every item's text equal to
the release run at db5fc74.

Release 1.0 is commit 6119cf1, with this run. The sign-off command
passes the block, but the block misses the specification's core clock
insertion target (459.0 ps against 350 ps at SS), which only the own
check judges, so it is not signed off against its whole specification;
the miss stands in ``signoff/pending``.

5 Models against flat timing
============================

``make views-compare`` (commit 618b5af, from the same clone after the
release run) times a few boundary arcs of each Liberty model against flat
timing of the same mode and corner: the final database with the views'
SPEF, the constraints read as the model's session reads them, and no OCV
derate, clock uncertainty or clock port driver, since the model carries
none of them. The model side times one instance of the model in a top of
the block's ports (read with the technology LEF and the block's LEF
abstract), with the same clock periods, propagated clocks, the data
inputs' driving cell and 10 fF on the outputs. Input values are the
setup and hold at the port against the clock's edge at its port, and
output values the latest and earliest arrival at the port. Every arc was
timed on both sides (76 arcs in 6 runs); a few rows of its table, in ps::

    mode   cor arc      port           clock          flat     model model-flat
    o1     SS  setup    ing_data[0]    pkt_clk     -256.25   -250.64    +5.61
    o1     SS  hold     ing_data[0]    pkt_clk      300.44    295.22    -5.22
    o1     SS  setup    ing_valid      pkt_clk     -228.81   -216.16   +12.65
    o1     SS  hold     ing_valid      pkt_clk      284.63    273.06   -11.57
    o1     SS  out_max  egr_data[0]    odu_clk      532.93    531.78    -1.15
    o1     SS  out_min  egr_data[0]    odu_clk      501.72    523.82   +22.10
    o1     FF  setup    ing_data[0]    pkt_clk     -191.81   -189.05    +2.76
    o1     FF  out_min  ing_ready      pkt_clk      326.47    336.47   +10.00
    shift  SS  setup    test_si[0]     scan_clk    -223.02   -221.71    +1.31
    shift  SS  out_min  egr_data[0]    scan_clk     529.65    553.88   +24.23

Over every row, the model's input setup is 0.7 to 12.7 ps above the flat
value and its input hold as much below it, the latest output arrival 0.4
to 4.4 ps earlier, and the earliest output arrival 8.7 to 24.2 ps later;
the o0 models give the o1 values. Every difference favours a parent that
times the block by its model: later data allowed at the inputs, and more
hold margin at the outputs. That setup and hold move by the same amount
with opposite sign is what a longer data path from the port, or an
earlier capture clock, in the model would give; the cause was not traced.
Run r14's comparison (``r14_views.rst``) had found the models within
0.01 ps of flat timing for ``ing_data[0]`` in o1 at SS once the clock
port's driver was counted on both sides; the table above leaves the
driver out on both sides and does not reproduce that agreement. The
integration notes give the margins.

6 Not run
=========

* The flow's shift sessions (the repairs in ``modes.tcl`` and the ECO
  sessions) still read the kit's sequential libraries and lift
  ``test_mode`` and ``test_se`` after the constraints, so their shift
  budgets count from a register of the domain trees. They were left as
  they are: a change would build every stage from the tree on again, and
  sign-off passes shift hold on the layout they built.
* The Liberty models are written as before (the kit's libraries, with
  both scan ports lifted in shift); they were not written with the
  changed libraries. The differences of section 5 were not traced to
  their cause, and the models were not read in a parent design.
* No clock tree work was done; the insertion miss of 459.0 ps at SS
  stands, with the designs of runs r16 and r17 behind it.
* The layout pictures were not drawn again: the layout is run r20's
  placement and wires, with 57 cells of another flavour (run r21).
