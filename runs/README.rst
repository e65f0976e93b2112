==================
Prudhoe-MAP runs
==================

1 Table of runs
===============

Each run that decided something is listed below with its record. Timing is at
SS (0.63 V, 100 C) in mode ``o1`` with 5% OCV and the specification's
uncertainty. Up to r07 it uses estimated wires and ideal clocks, and the
overflow is the global placer's density overflow. From r09 on, timing uses
the built tree and global-route parasitics, hold is read at FF, and the
overflow is the global router's. Figures that rest on the typical-only SRAM
views (every path through a macro) are estimates. DRC is not run before
routing.

==== ============================== ============ ================ =========== =========== ========== ========== ======= ============================
Run  Record                         Commit       Stage reached    WNS (ps)    TNS (ps)    Hold (ps)  Overflow   DRC     Cell area (um2), cells
==== ============================== ============ ================ =========== =========== ========== ========== ======= ============================
r01  `r01_first_synthesis.rst`_     55e6bfd      synthesis        not timed   not timed   not timed  none       none    12,573 (107,328 cells)
r02  `r02_first_placement.rst`_     55e6bfd      global placement -1,509      -5,600,000  +14.8      0.0985     none    12,573 (107,317 cells)
r03  `r03_window_rule.rst`_         83dc0ba      RTL bench        none        none        none       none       none    none
r04  `r04_reworked_synthesis.rst`_  d50ae5e      synthesis        not timed   not timed   not timed  none       none    10,918 (80,265 cells)
r05  `r05_placement.rst`_           5b85226      detailed place.  -35.6       -116.8      +14.6      0.100      none    12,613 placed (55% util.)
r06  `r06_placement_192.rst`_       ce2ebb0      detailed place.  -135.6      -2,686.6    +14.4      0.238      none    10,971 placed (55% util.)
r07  `r07_placement_192_c.rst`_     ce2ebb0      detailed place.  -48.5       -295.2      +14.8      0.099      none    10,865 placed (55% util.)
r08  `r08_clock_tree_trials.rst`_   ce2ebb0      clock tree       see record  see record  see record none       none    r07 layout
r09  `r09_first_global_route.rst`_  ce2ebb0      global route     -171.6      -19,454.9   -93.6      0 edges    none    r07 layout, 56% util.
r10  `r10_frozen_rtl_first.rst`_    e7aef33      global route     +0.40       0.0         +11.5      not done   none    11,291 after tree (56% util.)
r11  `r11_frozen_outline.rst`_      e7aef33      tree repair o1   +3.15       0.0         +11.33     0.099      none    11,525 after repair (55% util.)
r12  `r12_first_routed.rst`_        e7aef33      det. route, 2 p. -71.11      -636.82     +12.02     0 edges    30,537  11,621 after repair (55% util.)
r13  `r13_track_fix_rebuild.rst`_   e7aef33      det. route, 2 p. -19.25      -19.42      +0.19      0 edges    19,669  11,616 after repair (55% util.)
r14  `r14_spread_placement.rst`_    e7aef33      GDS, sign-off    -9.62       -9.62       -0.20      0 edges    785     11,745 after repair (56% util.)
r15  `r15_eco_stages.rst`_          d436644      ECO route, 8 p.  -3.65 est.  not read    +8.08 est. not run    77      27,126 with macros (56% util.)
r16  `r16_tree_by_count.rst`_       eb1c880      GDS, sign-off    -136.82     -1,433.19   +0.09      0 edges    0       27,332 with macros (56% util.)
r17  `r17_tree_trials.rst`_         0a9c30a      clock tree       see record  see record  see record none       none    r16 placement
r18  `r18_final_eco.rst`_           88d0d05      GDS, sign-off    -18.97      -181.00     -7.16      0 edges    0       27,428 with macros (57% util.)
r19  `r19_vt_swap.rst`_             see record   Vt swap, timing  -13.34      -35.36      -11.42     0 edges    0       r18 layout, 18.42% SLVT
r20  `r20_last_eco.rst`_            83315f0      GDS, timing      -3.72       -3.72       +4.58      0 edges    0       27,450 with macros (57% util.)
r21  `r21_vt_release.rst`_          f353f7c      GDS, sign-off    +1.16       0.0         +4.58      0 edges    0       27,450 with macros (57% util.)
r22  `r22_rebuild.rst`_             6119cf1      GDS, release     +1.16       0.0         +4.58      0 edges    0       27,450 with macros (57% util.)
r23  `r23_mended_rtl.rst`_          b948795      GDS, sign-off    -96.4       -13,220     +5.3       0 edges    0       27,592 with macros (57%)
r24  `r24_tree_rework.rst`_         9a0b97e      ECO repair, 5_5  see record  see record  see record 0 edges    not run 27,133 after GR repair (56%)
r25  `r25_shorter_flow.rst`_        6abd290      full route, 5_12 see record  see record  see record 0 edges    not run 27,299 after fixes (56%)
==== ============================== ============ ================ =========== =========== ========== ========== ======= ============================

The hand-off views of run r14 and their comparison with flat timing are in
`r14_views.rst`_, and the comparison of the current models in
`r22_rebuild.rst`_, section 5. From r16 on, WNS, TNS and hold are sign-off's on the
extracted final routes, and DRC counts the router's violations as well as
the deck's. The file ``signoff.csv`` holds the main figures of run r22's
sign-off (equal to run r21's). It is written by ``signoff run --record``, which ``make signoff``
passes. The hold figures of runs r18 and r19 are shift's at FF; o1 and o0
meet hold. Run r19's and run r20's figures come from a ``signoff run`` of slack,
electrical and parasitics alone; run r20's hold is o1's and o0's at FF
(shift's at FF is +7.7 ps), and its DRC column counts the router's
violations alone, since the deck was not run on it. Run r21's hold is
o1's and o0's at FF as well (shift's at FF is +7.7 ps). Run r22 built
run r21's flow again from an empty build folder (at commit f8719ce) and
gave its databases and figures again; its ``make signoff`` and release
run are those of commit 6119cf1, release 1.0. Run r23 lays out the mended
RTL of commit e4d2b64 with the flow of commit b948795; its figures are
sign-off's (a ``signoff run`` outside ``make signoff``, which fails), with
hold at FF in every mode, and its area is that after the last repairs,
which the threshold-voltage swaps keep. Run r24 lays out the same RTL with the
tree changes of commits e6eff69 and 9a0b97e and has not reached a final
layout; its stage is that of its second build, its overflow and area are
those of its global routing, and its timing figures are in its record.
Run r25 lays out the same RTL with the shorter flow of commits 84fdd5c and
6abd290 and ended in its full routing; its area is that after the fixes,
and its timing figures, the stages' own estimates, are in its record.

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst
.. _r03_window_rule.rst: r03_window_rule.rst
.. _r04_reworked_synthesis.rst: r04_reworked_synthesis.rst
.. _r05_placement.rst: r05_placement.rst
.. _r06_placement_192.rst: r06_placement_192.rst
.. _r07_placement_192_c.rst: r07_placement_192_converged.rst
.. _r08_clock_tree_trials.rst: r08_clock_tree_trials.rst
.. _r09_first_global_route.rst: r09_first_global_route.rst
.. _r10_frozen_rtl_first.rst: r10_frozen_rtl_first_outline.rst
.. _r11_frozen_outline.rst: r11_frozen_outline.rst
.. _r12_first_routed.rst: r12_first_routed.rst
.. _r13_track_fix_rebuild.rst: r13_track_fix_rebuild.rst
.. _r14_spread_placement.rst: r14_spread_placement.rst
.. _r15_eco_stages.rst: r15_eco_stages.rst
.. _r16_tree_by_count.rst: r16_tree_by_count.rst
.. _r17_tree_trials.rst: r17_tree_trials.rst
.. _r18_final_eco.rst: r18_final_eco.rst
.. _r19_vt_swap.rst: r19_vt_swap.rst
.. _r20_last_eco.rst: r20_last_eco.rst
.. _r21_vt_release.rst: r21_vt_release.rst
.. _r22_rebuild.rst: r22_rebuild.rst
.. _r23_mended_rtl.rst: r23_mended_rtl.rst
.. _r24_tree_rework.rst: r24_tree_rework.rst
.. _r25_shorter_flow.rst: r25_shorter_flow.rst
.. _r14_views.rst: r14_views.rst
