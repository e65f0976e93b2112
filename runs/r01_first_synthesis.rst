=====================================
r01 First synthesis of the full RTL
=====================================

The first ORFS synthesis (commit 55e6bfd, ``make synth``, WC corner, LVT and
SLVT) mapped the whole design at ``CLIENTS`` = 256. It came to 107,328 cells
and 27,891 um2, of which 15,318 um2 are the 13 macros, against the
specification's estimate of 50,000 cells and 7,000 um2 of standard cells.
The following table gives the largest units from synth_stat.txt.

============= ========= ==========
Unit          Cells     Area (um2)
============= ========= ==========
just_eng      34,634    4,189
gfp_encap     32,759    3,656
client_buf    21,002    2,548
ing_link      8,886     1,093
egr_fifo      2,612     332
============= ========= ==========

The cause was found in the RTL. The encapsulator folded pending closing blocks
into the next residue load with two chained closing steps, and its own unit
synthesis showed a path of about 56 gate levels. The flop tables read the
per-client arrays at several pipeline stages through variable part-selects,
so each read site built its own 256:1 mux tree and each write site its own
comparators.

The fixes were a write-back queue in the encapsulator with a ``close_ready``
handshake to the scheduler (one closing step per close, no fold), and
registered one-hot client selects with per-client arrival and read counters
in the flop tables. Run r04 gives the result.
