=====================================
r14 Spread placement and far groups
=====================================

Run r14 rebuilds the frozen RTL of commit e7aef33 from global placement
with three changes to the flow, each taken from run r13's reports. Global
placement targets a density of 0.14 above the rows' fill instead of a floor
of 0.68. The far group of each domain clock is delayed to its main group's
mean arrival. The last electrical repair at global routing runs on fresh
estimates of the rerouted nets. A scripted ECO stage then repairs timing on
the extracted routes.

1 Placement
===========

The cells fill 0.36 of the rows (10,850 of 29,744 um2), so global
placement now targets 0.50 and converged at iteration 417 with an overflow
of 0.0996. The trial placements at 0.50 and 0.55 on r13's scan database
both converged, so the divergence seen at 0.55 and 0.60 on the 192-client
netlist does not recur on this one. The logic now fills the north and
south thirds of the core (``runs/images/r14_placed.png``), and the half-
perimeter wire length rose from 731,418 um to 849,778 um.

=================================== ============== ==============
Figure                              r13            r14
=================================== ============== ==============
Target density                      0.68           0.50
Wire length after global placement  731,418 um     849,778 um
Placed, ideal clocks, after repair  +0.73 ps       +0.97 ps
=================================== ============== ==============

2 Far groups of the domain clocks
=================================

The first tree of this run left the O1 repair at -232 ps before any
change, and that repair had not finished its first pass after 35 minutes.
The worst path ran from ``u_ing_link/in_client[0]``, clocked at 425 ps
through the packet clock's main group, to ``u_ing_link/drop_count[4]``,
clocked at 185 ps through a clone of the far group's root. With the logic
spread, 300 of the packet side's registers (173 in r13) lie more than
120 um from their group's median height and form the far group, whose feed
has two repeaters against the main group's four, and whose tree has one
level below the root against four.

The tree stage now delays each far group until its mean arrival is within
one buffer of the main group's (``clk_pkt_far_delay_*`` and
``clk_odu_far_delay_*``). The packet clock's far group took one BUFx2 and
the framer clock's six, and the far group's registers then read 373 to
406 ps against the main group's 325 to 454 ps (estimated wires, SS).

=================================== ==================== ====================
Figure                              First tree           Far groups delayed
=================================== ==================== ====================
O1 before the tree repair           -232.33 ps           -64.00 / -141.47 ps hold
O1 after the tree repair            not finished         +0.27 / +11.43 ps hold
O0 after the tree repair            not run              +24.43 / +12.01 ps hold
Hold buffers (O1, O0)               not run              3,930 and 10
=================================== ==================== ====================

The one delay buffer of the packet clock drives the far root and its
clone, whose input is then 345 ps slow after the O0 repair (380 ps at
global route). The ECO stage sizes that buffer up.

3 Global routing
================

Global routing ended with no overflow. The wire is 12% longer than in r13,
and every layer is more used, but the demand is spread over the whole core.

=========== ================== ==================
Layer       r13 usage          r14 usage
=========== ================== ==================
M2          32.63% of 0.50     41.20% of 0.50
M3          41.06%             48.03%
M4          26.64%             29.34%
M5          28.63%             31.87%
M6          16.31%             19.92%
M7          16.30%             16.41%
Wire        1,160,690 um       1,305,614 um
=========== ================== ==================

Timing with global-route parasitics read as follows.

::

    worst slack max -59.27      (before repair; r13 -98.37)
    worst slack min -25.36
    worst slack max -9.62       (after repair; r13 -19.25)
    worst slack min -0.20
    tns max -9.62

The electrical repair on fresh estimates found two slew violations and
buffered them, and only the far clone's clock pin stays over the limit.

4 Detailed routing
==================

Detailed routing ran on 10 threads with ``ROUTE_ITERATIONS=3`` (passes 0
to 3), beside other jobs. The following table compares its passes with
those of run r13, which ran on 14 threads.

====== ====================== ======================
Pass   r13                    r14
====== ====================== ======================
0      50,398 in 24 min 39 s  39,838 in 31 min 08 s
1      19,669 in 32 min 00 s  12,069 in 42 min 46 s
2      stopped                11,316 in 29 min 28 s
3      not run                785 in 13 min 32 s
====== ====================== ======================

The router took 1 h 57 min and stopped after the fourth pass, as set, with
785 violations, most of them spacing and end-of-line rules on M2 and M3.
The second pass left 39% fewer violations than in r13, and the report
after it (``reports/route_drc.rpt-1.rpt``) still put most of them in the
east channel, between the bank column and the calendars.

=============================== =========== ===========
Region                          r13         r14
=============================== =========== ===========
x 60 to 80 um                   not binned  6,902
x 60 to 80 um, y 140 to 200 um  not binned  3,563
x 60 to 90 um                   14,771      8,105
VDD or VSS among the sources    3,045       2,399
Core clock trunk nets           not binned  316
Whole die                       19,669      12,069
=============================== =========== ===========

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      713    184      0   2091      0    161      0     92
    Short                0    445     24    764      9    277      9     78
    eolKeepOut           0   2250      0   1309      0    877      0    276

The 785 violations after the last pass (``reports/route_drc.rpt``) gather
in one spot. 472 lie at x 60 to 80 um and y 140 to 200 um, 144 name VDD or
VSS, and the justification engine's nets and the core trunk's middle net
(29) are named most often.

Spreading the logic thinned the channel but did not clear it. The channel
is about 35 um wide between the macros, and the core clock trunk and the
justification engine's per-client tables cross it. A partial placement
blockage over the channel and a narrower rule for the trunk (its double
width and spacing on M4 to M7 carry 316 violations) are the next changes.

5 Sign-off and own checks
=========================

``make gds`` wrote the final database, SPEF and GDS, and ``signoff run``
then ran every check on them with ``--record``, on 8 jobs. The own checks
and simulations ran beside it. It ended SIGNOFF FAIL in 72 minutes.
Eleven checks failed only because the pending list still named them
although they passed, and the table below gives each check that missed.
The others passed or had nothing to judge.

=================== ==========================================================
Check               r14
=================== ==========================================================
gatesim             0 of 24 runs pass (first-cycle checks, random GFP type)
lvs                 62 shorts (no LVS deck, metal traced to the cells' pins)
drc                 64 markers in 12 rules, 108 of 540 windows
slack               setup -36.2 ps at SS (o1, o0), hold -0.5 ps at FF,
                    shift hold -140.5 ps
electrical          1,037 pins over the slew limit at SS, 6 over capacitance
clocks              9 of 168 pkt_clk port registers beyond 64 ps, clock slew
                    at TT up to 108.6 ps
ir                  VDD 4.58%, VSS within 3% (estimate)
routing             778 rule violations, 112 of them shorts, in 28 rules
=================== ==========================================================

The own checks read as follows.

::

    o1 SS insertion 440.4 ps, limit 350 ps   (FAIL)
    o1 SS skew 82.2 ps, limit 80 ps          (FAIL)
    o1 FF insertion 327.8 ps, skew 75.5 ps   (PASS)
    SLVT share 18.60% of 80104 cells         (PASS)
    starting utilization 0.5202, final 0.5575 (PASS)
    scan_shift: PASS, 8 chains, 12602 flops
    four_state: PASS;  mux_switch: PASS in 8 seeds, shortest phase 471 ps
    checks-negative and sim-negative: every check failed on its bad input

The gate-level runs fail for two reasons. At the first ``pkt_clk`` edge,
1.3 to 1.6 ns into every run, the bench judges ``ing_ready``,
``ing_credit_init`` and the credit return while they still hold their
power-up values, before the synchronous resets have acted. It excuses the
other link checks for the first cycles of a reset, but not these, so this
is a fault of the bench. Later a GFP type field of random value reaches
the egress (a tHEC error at 53 ns for client 191 in ``known_answer`` on
both netlists, and from the third random start on the final netlist in six
more tests). Some state that feeds a frame header is read before it is
written or reset, and RTL simulation hides it behind unknown values. It has
not been traced yet.

Routed setup misses by 36.2 ps on the path from ``u_ing_link/in_client[3]``
to ``drop_count_gray[12]``, which ends in the delayed far group of the
packet clock. Shift hold misses because the shift mode times the functional
D inputs between the register port and the core settings on ``scan_clk``,
and the tree repair ran in O1 and O0 only.

6 Not run or left
=================

The ECO stage was not run on this layout, since its routing step reruns
every region that holds one of the 785 violations. The router's fourth pass
took 13 minutes and left a fourteenth of the third pass's violations, so
more passes are the first step of the next run, ahead of the ECO. The core
tree's taps, the channel blockage and the shift-mode hold repair are the
other changes that these reports call for.
