=============================================
r23 Layout of the mended RTL
=============================================

Run r23 lays out the RTL of commit e4d2b64, which mends four faults of
release 1.0 (section 1), with the flow of release 1.0 unchanged. It was
started with ``make final`` from a clean clone in an empty build folder on
a new machine (15 cores of an Intel Xeon at 2.0 GHz), since the build
folder of run r22 did not survive. Its stages up to the second detailed
routing, which ended with no violation, have ended (section 2). The detailed routings, the ECO stages, the views,
the sign-off and the release run have not run yet, so the RTL at this
commit has no sign-off, and release 1.0 (commit 6119cf1, run r22) remains
the signed-off layout, of the old RTL.

1 RTL change
============

The change is one commit, e4d2b64, and its tests are in commit 6e86cdb.
Each fault, its cause and its mend are given below, with the test that
shows it. Every test was run on release 1.0's RTL and on the mended RTL,
and ``make sim-release-faults`` repeats the release 1.0 side.

* **Flush handshake.** The two-clock FIFOs' write side left W_DONE only
  when it saw the read side leave R_ACK and ignored its own reset there.
  A core reset asserted and released while ``odu_rst_n`` held the egress
  read side in R_ACK therefore never passed W_CLEAR, and blocks written
  before it reached the framer ahead of position 0. A power-up state of
  W_DONE with R_ACK kept its random write pointer. Each side's reset now
  takes its flush state to a known value from any state (the write side
  to W_REQ, or W_CLEAR once it sees R_ACK, and the read side to R_PEND,
  or R_ACK), in ``egr_fifo``, ``ing_fifo`` and ``cred_fifo``.
* **Swap done.** The register port made the event from the fall of
  ``swap_pending``, which a request one core cycle before position 0 held
  for one core cycle only. The event now comes from a core toggle that
  changes at every swap taken. The core reset clears the toggle two core
  cycles after the reset flop rises, so that the register port, which
  masks the event while it sees the reset, always sees the reset first.
* **Mode change done.** The event came from the fall of the switching
  bit, which a switch of 2.5 to 5 ns often never showed on the 4 ns
  ``hclk``. It is now made when ``hclk`` sees the mux settled on another
  select than the one it last settled on.
* **Drop count clear.** The Gray copy jumped to 0 at the first edge of
  ``pkt_rst_n``. It now keeps its value for three ``pkt_clk`` edges and
  then follows the cleared count, and a ``drop_hold`` flag, high from the
  first of those edges to two edges after the clear, crosses beside it.
  The register port takes no count while it sees the flag.

The following table gives each test on both RTL versions.

==================================== ====================================== ======================
Test                                 Release 1.0 (commit 6119cf1)           Mended RTL
==================================== ====================================== ======================
bench ``test=resets,seed=4``         fails: first block after a core reset  passes
                                     is of kind 1 without ``egr_mfs``
extra bench ``test=swap_phase``      fails on all 26 seeds tried (seed 21:  passes, 26 seeds
                                     swap 13 took effect, IRQ_STATUS 0x0)
extra bench ``test=mode_change``     fails on all 26 seeds tried (seed 22:  passes, 26 seeds
                                     change 3 to O1 completed, IRQ_STATUS
                                     0x0 1 us later)
``make sim-start-state``             fails 26 of 40 seeds (garbage first    passes 400 seeds
                                     block, credit for a client that sent
                                     nothing)
``make sim-drop-count-skew``         fails 6 of 6 seeds (DROP_COUNT reads   passes 6 seeds
                                     31, a count not held)
``make sim-four-state`` (netlist)    fails: ``egr_valid``, ``egr_kind``,    passes, 14.5 us
                                     ``egr_mfs`` unknown from 25 ns,
                                     ``ing_credit_*`` and ``ing_ready``
                                     from 273 ns, ``ahb_irq`` from 4.0 us
==================================== ====================================== ======================

The sign-off command's bench passes its twelve runs on the mended RTL, and
``signoff run --only lock,design,bench,coverage,mutants`` passes at commit
e4d2b64 with mutants at 27 of 30 and coverage above its bar. The three
survivors are those of every run since r16 (numbers 12, 14 and 21). Number
12 holds ``r_running`` of the credit FIFO high through the two cycles of
R_PEND, and no test catches it, since the credits it could release fall in
the first edges of a reset, in which the interface lets the outputs keep
their value.

``signoff run --only gatesim`` on the mended RTL's synthesized netlist and
on the placed database ``3_5_placed`` (scan inserted, with ``test_se`` and
``test_mode`` at 0), in place of the final netlist, which does not exist
yet, passes all 24 items: the twelve runs on both netlists from three
random starts and from all ones (1,030 s on 3 cores).

The swap and mode change tests are statistical. They do not control the
phase of the core clock against ``hclk``, and on release 1.0 they failed on
every seed tried. The start state test forces the W_DONE and R_ACK state
for the first 12 ns, so that the synchronizers between the sides agree
with it. The four-state check runs on the synthesized netlist
(``1_synth.v``), not on the final one, and covers O1 with one seed.

2 Stages
========

The following table gives each stage that has ended, beside run r22's
figures for the same stage (release 1.0's RTL). The times are wall-clock,
with the verification runs of section 1 beside the flow on 3 to 7 of the
15 cores, and they are about twice run r22's on its machine.

======================= ========== ====================================== ======================================
Stage                   Time       Run r23                                Run r22
======================= ========== ====================================== ======================================
synthesis               5 min      72,232 cells and 13 macros,            72,468 cells, 24,782.7 um2
                                   24,769.9 um2
``2_1_floorplan`` to    9 min      setup +1.42 ps at SS in O1 with        not compared stage by stage
``3_5_placed``                     estimated wires; 26,554 um2 (55%)
``4_1_cts``             6 min      tree built                             2 min
``4_2_repaired_o1``     38 min     setup -40.89 ps before, -18.25 ps      setup -62.59 ps before, -37.83 ps
                                   after; hold +11.78 ps; 4,573 hold      after; hold +11.69 ps; 4,642 hold
                                   buffers; 27,041 um2 (56%)              buffers
``4_3_repaired_o0``     3 min      setup +1.39 ps; hold +12.00 ps; 6      setup +3.32 ps; hold +12.01 ps; 7
                                   hold buffers                           hold buffers
``5_1_grouted``         42 min     no overflow, 1,298,446 um, 31.73% of   no overflow, 1,313,481 um, 32.07%;
                                   the resources; setup -298.64 ps       setup -138.54 ps before, -45.42 ps
                                   before repair, -19.04 ps after; hold   after; hold -32.00 ps; 273 hold
                                   -1.05 ps; 1,466 hold buffers;          buffers; 27,247 um2
                                   27,210 um2 (56%)
``5_2_routed``          33 min     one pass in 32 min 18 s on 12          one pass in 12 min 50 s, 34.4 GB;
                                   threads, 34.1 GB at its peak; 39,640   40,433 violations; no antenna
                                   violations; 1,130,996 um, 1,109,153    violation
                                   vias; no antenna violation
``5_3_eco_o1``          15 min     setup -44.68 ps and hold -9.40 ps      setup -63.59 ps and hold -18.42 ps
                                   before; 282 hold buffers; 27,255 um2   before; 226 hold buffers; 27,287 um2
``5_4_eco_shift``       5 min      setup +2,818 ps and hold -233.94 ps    setup +2,811 ps and hold -164.34 ps
                                   before; 697 hold buffers; 27,306 um2   before; 581 hold buffers
``5_5_eco_o0``          6 min      setup +104.12 ps and hold -9.86 ps     setup +39.31 ps and hold -9.54 ps
                                   before; 59 hold buffers; 27,310 um2    before; 36 hold buffers; 27,332 um2
``5_6_eco_routed``      138 min    10 passes in 2 h 11 min on 12          9 passes in 56 min, 38.7 GB: 41,651,
                                   threads, 38.5 GB at its peak: 39,958,  12,112, 11,711, 992, 248, 79, 21, 21
                                   11,707, 11,339, 659, 152, 24, 19, 17,  and 0 violations; 1,144,262 um,
                                   17 and 0 violations; 1,132,131 um of   1,153,702 vias
                                   wire, 1,138,933 vias; no antenna
                                   violation
======================= ========== ====================================== ======================================

The placed database (``make image``, north up) is shown below, with each
unit's cells in its own colour and the macros in grey. The macros, pins and
outline are run r22's, since the floorplan scripts are unchanged.

.. image:: images/r23_placed.png
   :width: 200

In ``4_2_repaired_o1`` and ``5_1_grouted`` the worst setup path is again
the scan path into the core mux's select flop (``enable_a``), which
sign-off does not time in O1.

3 Not run
=========

The clock ECO (``5_7_eco_clock``) was running when this record was
written, and every stage after it, the views, ``make signoff`` and ``make release`` are still
to run on this RTL. The README's table keeps release 1.0's layout figures
until they do.
