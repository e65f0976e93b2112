=====================================================
r25 Mended RTL: clock edits on the first ECO's routes
=====================================================

Run r25 lays out the mended RTL of commit e4d2b64 once more, from an empty
build folder on a new machine (15 cores of an Intel Xeon at 2.0 GHz,
47 GB), since run r24's build folder did not survive. Its flow drops two
of run r24's four detailed routings (commit 84fdd5c):

* ``5_6_eco_routed``, the full routing of the first ECO's database, and
  ``5_8_clock_routed``, the one-pass routing of the clock edits, no longer
  run. ``5_7_eco_clock`` reads the extraction of ``5_5_eco_o0``, the fixes
  ``5_9_fix_o1`` to ``5_11_fix_shift`` follow on their extractions, and
  ``5_12_fix_routed`` draws every net again from its guide;
* the clock ECO reads the domain groups' lag and its delay step on
  placement estimates of every net (commit 6abd290, section 2).

On run r24's machine (15 cores of an AMD EPYC) the flow up to
``5_5_eco_o0`` took 1 h 50 min and ``5_6_eco_routed`` 74 min, so that the
whole flow, with its four routings, took 8 to 9 hours, longer than a
working session whose build folder may not survive it. On this machine
every stage takes 1.5 to 2 times as long (section 1).

The run had reached the fourth pass of ``5_12_fix_routed`` when this
record was written, and it ends there; there is no final layout, no
extraction of the full routing and no sign-off figure.

1 Stages
========

Times are wall-clock from the database files. The stages up to
``5_5_eco_o0`` are the same as run r24's second build: the same cell count
and area after synthesis (72,232 cells, 24,769.9 um2), the same setup
before and after each repair up to ``5_3_eco_o1``, and 461, 553 and 80 hold
buffers in ``5_3_eco_o1`` to ``5_5_eco_o0`` (run r24: 461, 556 and 80).

======================= ========== ==========================================
Stage                   Time       Run r25
======================= ========== ==========================================
synthesis               10 min     72,232 cells and 13 macros, 24,769.9 um2
``2_1`` to ``3_5``      7 min
``4_1_cts``             4 min
``4_2_repaired_o1``     32 min     setup -44.56 ps before, -0.30 ps after;
                                   hold +11.78 ps; 4,384 hold buffers;
                                   27,029 um2 (56%)
``4_3_repaired_o0``     4 min      setup +1.39 ps; hold +12.00 ps; 5 hold
                                   buffers
``5_1_grouted``         30 min     setup -231.20 ps before repair, -19.64
                                   ps after; hold +8.48 ps; 574 hold
                                   buffers; 27,133 um2
``5_2_routed``          40 min     one pass in 33 min 8 s on 12 threads,
                                   34.2 GB at its peak: 31,926 violations,
                                   1,131,448 um, 1,100,441 vias; no antenna
                                   violation
``5_3_eco_o1``          16 min     setup -54.07 ps and hold -4.71 ps
                                   before; 461 hold buffers; 27,192 um2
``5_4_eco_shift``       6 min      setup +2,824 ps and hold -214.24 ps
                                   before; 553 hold buffers; 27,232 um2
``5_5_eco_o0``          6 min      setup +61.60 ps and hold -18.55 ps
                                   before; 80 hold buffers; 27,238 um2
``5_7_eco_clock``       6 min      with the extraction of ``5_5_eco_o0``
                                   (2 min); port buffers on ``clk_a``,
                                   ``clk_b`` and ``scan_clk``; five delay
                                   buffers ahead of the packet far group
                                   (section 2); no clock net split
``5_9_fix_o1``          7 min      with the extraction of ``5_7_eco_clock``;
                                   setup +8.93 ps and hold +2.52 ps before;
                                   1 hold buffer
``5_10_fix_o0``         6 min      setup +76.17 ps and hold +6.40 ps
                                   before; no edit
``5_11_fix_shift``      6 min      hold -67.36 ps before, +5.01 ps after;
                                   820 hold buffers; 27,299 um2
``5_12_fix_routed``     see below  started 19:30, ended by the stop
======================= ========== ==========================================

The setup and hold figures of ``5_3_eco_o1`` to ``5_11_fix_shift`` are the
stages' own, at SS and FF, on the extraction of their input, where every
net that an earlier ECO stage changed has no wire and counts as pin loads
alone (for example 39 clock nets on ``5_5_eco_o0``, section 2), so they
are estimates.

The fixes inserted 821 hold buffers, against 3,382 in run r23's
``5_9_fix_o1`` to ``5_11_fix_shift`` (on routed clock edits) and 1,259 in
run r22's; 820 of them are in ``shift``. Sessions of ``openroad`` outside
the flow, with the flow's shift constraints at FF on the stages'
extractions, read where they came from:

* before ``5_4_eco_shift`` (on ``5_3_eco_o1``), the worst shift hold
  paths are crossings into synchronizers (``u_core_ctrl/u_sync_clear_request``
  at -162.37 ps, the drop count's Gray copy into ``u_ahb_regs/u_sync_drop``
  at -120.20 ps);
* before ``5_11_fix_shift`` (on ``5_10_fix_o0``), the worst are input
  paths from ``egr_ready`` into ``u_egr_link`` (``skid_valid`` at
  -47.62 ps, ``egr_valid`` at -40.84 ps): an input delay of 182.08 ps
  from ``scan_clk`` against a capture clock that reaches the ODU port
  group's leaf at 270.33 ps, through the new port buffer
  ``scan_clk_port``;
* after it (``5_11_fix_shift`` on the same extraction), the worst shift
  hold paths are input paths at +6.0 to +6.3 ps;
* of the 583 instances named ``hold*`` that ``5_11_fix_shift`` added, 491
  end, through other such buffers, at the D pins of port-group and
  ``hclk`` registers, one at a scan input and 90 at the A pins of other
  cells; the other 237
  of the 820 buffers that the stage reports were not found under that
  name.

So the clock edits of ``5_7_eco_clock`` are followed by input hold
misses in ``shift`` that ``5_4_eco_shift`` did not see. Why the input
delay and the capture clock part there (the input delay's reference is
the registers' mean arrival, and the nets of the clock edits have no
wires at this point) was not established.

2 The packet far group's lag
============================

The first ECO (``5_3_eco_o1`` to ``5_5_eco_o0``) removes the wires of each
net that it edits, and the stages after it read those nets as pin loads
until the next routing. On ``5_5_eco_o0`` 39 clock nets had no wire,
among them ``clk_pkt_far_delay_1_out``, the long net of the packet far
group's delay buffer that ``5_3_eco_o1`` sizes for slew, and
``clk_pkt_far_feed_1_out`` before it. An ``openroad`` session on that
database in O1 at SS read the domain groups' mean arrival against their
main group in three ways:

=============================== ============== ============== ==============
Lag ahead of the main group     Extraction     Placement      Placement
                                alone          estimates,     estimates of
                                               then the       every net
                                               extraction
=============================== ============== ============== ==============
Packet main group, mean         379.8 ps       379.8 ps       402.8 ps
Packet far group                176.8 ps       176.8 ps       93.5 ps
Packet port group               4.3 ps         4.3 ps         2.9 ps
ODU far group                   -2.7 ps        -2.7 ps        2.0 ps
ODU port group                  -34.6 ps       -34.6 ps       -26.0 ps
=============================== ============== ============== ==============

Reading the extraction after placement estimates gives the extraction's
figures alone: the nets without wires get no estimate from the first
read. The extraction alone would have put nine delay buffers ahead of the
far group, as in run r24's trial, about 80 ps more than placement
estimates ask for. ``5_7_eco_clock`` now reads the lag and the step on
placement estimates and reads the extraction again after the chains; it
measured a step of 19.3 ps (median of 26 BUFx2 delay buffers) and put
five buffers (98.8 ps) ahead of ``clk_pkt_far_delay_1``.

Reading the extraction again after the port buffers gives 40 warnings
(STA-1651) that a pin named under ``clk_a``, ``clk_b`` or ``scan_clk`` in
the extraction is no longer on that net; those three nets lost their
wires in the stage, and the next extraction has none for them.

Whether five buffers bring the far group to its main group on the routes
is not known: the placement estimates read the main group 23 ps later than
the extraction does, and in run r24's first build the far group's lag on
the full routes of ``5_6_eco_routed`` was 108.4 ps.

3 The full routing
==================

``5_12_fix_routed`` started at 19:30 on 12 threads (its log): pin access
took 3 min 32 s, the first pass 27 min 41 s and ended with 40,899
violations, and the second 38 min 2 s, with 12,040 left and 37.9 GB at
its peak. The second pass ran beside a CI run on 4 cores (``.ci/run`` in
a clean clone of commit 27c2cb1), which slowed it. The third pass
started at 20:42 and ended at about 21:12 with 11,844 violations; the
stop of the session ends the run in the fourth. Run r24's full
routing of ``5_6_eco_routed`` took 10 passes in 70 min on its machine,
from 39,958 to 11,707 violations in its first two, so this one would have
taken about 2 h 10 min here.

4 What did not run, and the time the flow takes
===============================================

No stage after the third pass of ``5_12_fix_routed`` ended: no extraction
of the full routes, no check of the core tree's skew and insertion, none
of the last repairs, the last routing, the threshold-voltage swaps, the
finish stage, the views or ``signoff run``. The targets (core skew within
80 ps, insertion no later than 459.0 ps at SS in O1 and O0) were not
measured.

The shortened flow, added up from run r24's stage times on the faster
machine and from run r23's for the stages after ``5_12_fix_routed``
(halved for that machine), takes about 5 to 6 hours to the sign-off
command's end: 1 h 30 min to 1 h 50 min to ``5_5_eco_o0``, about 15 min
for the clock ECO and the fixes, about 80 min for the full routing and
its extraction, and 2 to 2 1/2 hours for the last repairs, the last
routing (20 to 60 min), the swaps, the routing of the last violations
(none to 40 min), the finish stage, the views and ``signoff run``. On
this machine the first 2 h 35 min reached only ``5_5_eco_o0``, so the
same flow would take about 8 to 9 hours here. These are estimates from
wall-clock times, not runs.
