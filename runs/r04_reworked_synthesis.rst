=================================
r04 Synthesis of the reworked RTL
=================================

ORFS synthesis of commit d50ae5e (``make synth``) gave 80,265 cells, 14,617
flops, 7,751 buffers and 10,918 um2 of standard cells, with 20.5% of the
cells in SLVT. The following table compares the reworked units with r01.

============= =============== ===============
Unit          r01 cells       r04 cells
============= =============== ===============
just_eng      34,634          23,047
gfp_encap     32,759          22,627
client_buf    21,002          15,564
ing_link      8,886           8,956
whole design  107,328         80,265
============= =============== ===============

The same RTL with ``CLIENTS`` = 192, synthesized in a scratch build by the
same make target, came to 70,053 cells and 9,183 um2 of standard cells
(just_eng 17,630, client_buf 13,413, ing_link 6,453, gfp_encap 22,465).
The per-client tables hold two to three cells per stored bit after the
rework, since the library has no enable or mux flop, so even the lowest
accepted client count stays above the 50,000-cell estimate.

The first outline (104 x 414 um) would start at 0.654 utilization with
these cells. The outline was therefore sized from this run at 52%:
(10,918 + 15,318) / 0.52 = 50,453 um2, or 112.32 x 449.55 um at 4:1 on the
row and site grid (run r05).
