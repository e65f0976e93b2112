===========================================
r17 Core tree trials: spine, leaves, taps
===========================================

Run r17 tries three further designs of the core tree on run r16's placed
database (``3_5_placed``, the same as run r14's), each judged at the tree
stage, with wires estimated on M5 as in the flow. None is taken further,
because none gains more than 4 ps on run r16's tree (trial t16b), whose
figures are repeated below for comparison. The trial scripts are variants of
``flow/scripts/clock_tree.tcl`` and ran outside the flow, on two threads
each, beside run r16's second routing.

1 What limits the tree
======================

In trial t16b the parts of the core tree came to the following (SS, o1,
estimated wires).

============================== ============ ==============================
Stage                          Arrival (ps) Cost
============================== ============ ==============================
Mux output                     56.8
Trunk root, beside the mux     84.0         27 ps for a buffer and no wire
Repeat, middle, branch         133.6-243.7  50 to 57 ps for each 110 um
Quarters, 55 um below          281.7-286.1  38 to 42 ps
Taps                           307.5-340.9  25 to 55 ps
Sinks, mean and last           402.9, 429.9 about 75 ps for the leaf level
============================== ============ ==============================

A trunk stage of 110 um is close to the best repeater spacing for this
wire and buffer, since the wire's own delay (about 20 ps for 110 um) then
equals the buffer's 27 ps. The trunk therefore costs about 0.48 ps/um, and
the 400 um from the mux to the southern registers cost about 190 ps before
any tap or leaf. The mux and root take 84 ps, so about 75 ps are left for
the tap and leaf levels within 350 ps. In every trial below those two
levels took 100 to 120 ps.

2 Trials
========

Each trial changes one part of the tree and keeps the rest of t16b.

* **t17a, spine.** One buffered spine runs down the centre line (buffers
  at 0.985, 0.74, 0.50 and 0.26 of the core's height), and the core's
  registers are cut by height into 24 bands of 444. Each band's tap hangs
  on the spine segment that passes it, and every tap is then delayed to the
  latest tap's mean arrival. This drops the H-tree's climb back north from
  the middle, and a fifth spine buffer (t17b: 0.985, 0.78, 0.57, 0.36 and
  0.15) was tried beside it.
* **t17c, smaller leaf clusters.** Leaf clusters of at most 12 registers
  within 30 um, on BUFx8, BUFx12f and BUFx16f, in place of 30 registers
  within 60 um on BUFx4 to BUFx12f.
* **t17d, smaller taps.** Taps of about 225 registers (8 in an outer
  quarter, 16 in an inner one, 48 in all) in place of 450.

The following table gives the arrivals of each trial before the domain
trees are balanced (SS, o1, estimated wires).

===== ================================ ============= ============== ===========
Trial Tree                             Tap output    Sink mean      Last sink
===== ================================ ============= ============== ===========
t16b  H-tree, 24 taps of 450 (run r16) 307.5-340.9   402.9          429.9
t17a  spine of 4 buffers, 24 bands     310.7-344.2   392.0-423.2    426.7
t17b  spine of 5 buffers, 24 bands     not run       209.3-485.1    not run
t17c  as t16b, clusters of 12 in 30 um 307.3-340.9   405.2          445.7
t17d  as t16b, 48 taps of 225          315.0-387.3   416.4          468.2
===== ================================ ============= ============== ===========

For t17a the figures are those after the delay chains, with the sink
mean given per band. Before the chains its bands' means ran from 215.2 ps
(northern band) to 461.6 ps (southern band). Trial t17b was stopped after
the tree was built, with the bands' means before the chains.

3 Findings
==========

Before the delay chains the spine segments each carried six to eight tap
inputs beside 110 um of wire, and cost 57 to 69 ps a segment against 50 to
57 ps for an H-tree stage, so the southern band's mean was 461.6 ps. Each
delay chain puts a small buffer's input on the spine in place of a tap's,
which lightened the segments, and the southern band came to 403.3 ps with
no chain of its own. After 104 delay buffers in 23 chains (up to 10 in
one) the last sink was 426.7 ps, within 4 ps of t16b's, with the sinks
spread from 358.8 ps. The spine saves the H-tree's climb back north but
pays for it with the load of the taps and about 2.5 ns of delay cells,
which also widen the spread between SS and FF.

Smaller leaf clusters on stronger buffers put more load on each tap, and
the leaf level gained nothing (mean 405.2 against 402.9 ps). Smaller taps
put twice the load on each quarter buffer, whose output came 6 to 17 ps
later, and the tap outputs spread to 387 ps.

No design gains more than 4 ps on t16b's last sink, and none comes
within 75 ps of 350 ps at the tree stage, where routing has added
about 20 ps (run r14) to 100 ps (run r16, global routing). The 350 ps
insertion is not reached on the frozen RTL and floorplan. Run r16's tree
stays in the flow, and the pending list keeps the miss with these records.

4 Not done
==========

No trial was routed, and no trial was judged at FF or in O0. The delay
chains of t17a were grown one tap at a time with an estimate after each
buffer, which took about 1.5 minutes a tap. The claim that delay chains
widen the spread between SS and FF rests on the cells' delay scaling and
was not measured.
