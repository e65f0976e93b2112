=====================================
r19 Threshold-voltage swaps
=====================================

Run r19 is run r18's routed database (``5_12_fix_routed``) with two more
flow stages, which mend the last misses without touching a wire: the
kit's LVT, SLVT and RVT flavours of a cell share one footprint and
identical pins (their LEFs differ only in the implant layers), so a cell
can change flavour on the routed database, and only the GDS changes.
The stages are scripted in ``flow/scripts/vt_swap.tcl`` (as committed
with this record, on the flow of commit 88d0d05) and run from the Makefile
by ``make vt-trial``.

1 Stages
========

======================= ==================== =====================================
Stage                   Script               Work
======================= ==================== =====================================
``5_13_vt_shift``       ``vt_swap.tcl``      hold in shift at FF: the cells
                                             between the registers of each path
                                             under +5 ps go from SLVT to LVT
``5_14_vt_o1``          ``vt_swap.tcl``      setup in o1 at SS: the cells of each
                                             path under +10 ps, registers too,
                                             go from LVT to SLVT; then the
                                             driver of each pin over 300 ps
======================= ==================== =====================================

Both sessions read run r18's last extraction, since no wire changes. A
cell made faster must keep 10 ps of hold slack at its outputs, and one
made slower 10 ps of setup slack. RVT is left to the clock mux's cells,
as the flow's dont-use list says: a first try that also let hold cells go
from LVT to RVT (and swapped each cell at once rather than after judging
a round) read shift's setup at -525 ps afterwards. Its cause was not
traced; the flow's RVT libraries differ between SS and FF, as the STA-1111
warnings of every session show. That try was dropped.

2 Flow readings
===============

The figures are the flow's own, on run r18's extraction, before and after
each session (slew counted against the Liberty limit of 320 ps).

====== ========================== ============================== =====================================
Mode   Before                     After                          Swaps
====== ========================== ============================== =====================================
shift  hold -7.90 ps at FF        hold -6.87 ps (4 endpoints)    9 AND2 cells in front of the
                                                                 synchronizers, SLVT to LVT
o1     setup -18.97 ps, TNS       setup -13.34 ps, TNS           239 cells LVT to SLVT: 153 on setup
       -181.00 ps; 49 slew pins   -35.36 ps; 10 slew pins        paths, 86 slew drivers; 110 of them
                                                                 scan flops
====== ========================== ============================== =====================================

Hold in shift gains only 1 ps: the inverters after the launch registers
are LVT already, and the AND2 cells' step to LVT is the last one that the
dont-use list allows. The path needs about 8 ps of delay, which only a
delay cell or a bigger, slower cell, with new wires, would give.

Setup keeps 15 paths under the margin whose cells are SLVT already or
whose outputs had under 10 ps of hold slack. The slew pins left lie on
four nets of ``u_just_eng`` whose drivers are SLVT already (three
``BUFx2`` at fanouts of 5 to 10 over 65 to 96 um, and an ``AND4x1`` over
98 um; worst 362.6 ps); they need a bigger driver or a buffer, with new
wires.

3 Sign-off of the timing
========================

The finish stage and GDS ran on ``5_14_vt_o1`` (in a working copy of the
Makefile in which the two stages fed the finish stage), and then
``signoff run --only slack,electrical,parasitics`` with its own output
folder, which ends SIGNOFF PARTIAL by design. ``make check-vt-share`` on
the same database reads 18.42% SLVT (limit 28%).

=============================== ================================ ================================
Figure (sign-off)               Run r18                          Run r19
=============================== ================================ ================================
Setup, o1 at SS                 -19.0 ps, 25 endpoints, TNS      -13.3 ps, 4 endpoints, TNS
                                -0.181 ns                        -0.035 ns
Hold, shift at FF               -7.2 ps, 6 endpoints             -11.4 ps, 3 endpoints
Hold, shift at TT               met                              -5.5 ps, 1 endpoint
Slew at SS                      49 pins                          9 pins, worst 362.6 ps
Capacitance at FF               1 pin, 23.12 fF (23.04)          the same
=============================== ================================ ================================

Setup and slew improved as the flow read them, but hold in shift got
worse. The launch register of the worst hold path,
``u_ing_fifo/r_gray[1]``, went to SLVT in the o1 run's setup round (it
starts an o1 path under the setup margin, and its hold slack in o1 passed
the guard), so
its clock-to-output fell from 37.0 ps to 31.8 ps, which the shift run
before it could not see. A cell's swap must be judged in every mode whose
checks it touches; an order of o1 first and shift last, with the shift
run free to take a register back to LVT, would follow from this, but has
not been tried.

Run r19 is therefore not taken into the flow. ``make vt-trial`` keeps the
two stages for the record, and their databases do not feed the finish
stage, so ``make signoff`` still builds run r18's layout. The trial's
final database and GDS were kept outside the repository, and the build
folder holds run r18's again.

4 Not run
=========

* The whole ``signoff run``, ``make views`` and the other own checks on
  run r19's database.
* The order o1 first and shift last, and a hold guard that reads every
  mode.
* ``duplicates`` finds the hold and setup loops of ``vt_swap.tcl`` alike
  in shape, and its head alike ``eco_final.tcl``'s; not folded, since the
  script is a trial.
