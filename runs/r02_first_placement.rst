===================================
r02 First placement on 104 x 414 um
===================================

The flow of commit 55e6bfd was run by hand through global placement and scan
stitching on the first outline of 104 x 414 um. The start utilization
was 0.654 and the global placer ended at a density overflow of 0.0985 at a
target density of 0.68. Timing at SS in ``o1``, before repair, read as
follows.

============================================== ==========
Path                                           Slack (ps)
============================================== ==========
gfp_encap slot client to tail_pending          -1,509
S2 lookup, just_eng id_acc_low to acc lookup   -557.9
credit FIFO word to ing_link credit counters   -222
S1 calendar read to client ID                  +89.8
S3 256x32 read to decision                     +208.7
S5 bank read to S6 data                        +291.2
============================================== ==========

OpenSTA also reported 12,001 register pins with multiple clocks. The SDC
named the mux's merge gate ``u_merge`` while the database had ``u_or``, so
the case analysis matched nothing and only a warning (STA-0363) said so.

Fixes: the RTL rework of r01, an outline sized from the synthesized area at
52% (run r05), the bound on FIFO words read behind a synchronized pointer set
to one destination period, and a flow check that fails a stage whose log
reports a constraint that matches nothing.
