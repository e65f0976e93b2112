=========================
Prudhoe-MAP design review
=========================

1 Findings
==========

The architecture of Prudhoe-MAP was checked against its requirements before
design work began. Concrete cases were worked through it step by step (area
and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards), and only
faults that a failing case shows were kept. A finding is serious when it
loses or corrupts data, hangs a port or misses a target, and moderate when
it costs rate or leaves a check unable to fail. Every finding is fixed in the
Prudhoe-MAP specification. The following table gives each finding with its
fix and the test or run that covers it. Testbench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A block waits in bank 0's holding register while the client's next
       block lands in bank 1. The fill counted only blocks in banks, so it
       read 1, and the read of bank 0 returned a stale block.
     - serious
     - A block counts in the fill from the holding register on. A read that
       matches the holding register takes the block from it and drops the
       pending write.
     - |clients|, one client read on consecutive positions while a long
       packet of another client is written to the same banks, every block
       checked in order
   * - 2
     - Counts were increased at S3 and read for overhead at S6. Position 0
       of the next multiframe reached S3 while the last overhead slots were
       at S6, so clients 208 to 255 were reported one or two high, then low.
     - serious
     - Overhead slots read and clear their counts at S3, in pipeline order
       with the increments.
     - overhead counts checked against the model in every run, and
       |overhead| with data for clients 240 to 255 in the first positions
       of a multiframe
   * - 3
     - A 64-byte packet leaves 8 bytes in the residue. Blocks were written
       only when complete, so the tail waited for the client's next packet,
       without bound for an idle client.
     - serious
     - A data position with an empty buffer and a pending tail sends a
       closing block from the residue, ended by a null frame of 16 - R
       bytes, or 8 bytes more where that is under 8. It takes no bank slot
       and no credit, and the tail leaves within F + 2 data positions.
     - |tails|, single packets of every length modulo 16 to an otherwise
       idle client, each frame checked whole at the far end within the
       bound
   * - 4
     - A client with runs of eight adjacent positions carried data in only
       the first four, because a fifth block needs a credit round trip of
       about 19 core cycles.
     - moderate
     - A client has at most four positions in any window of W = 16
       positions, with W set from the measured round trip.
     - |window|, at the limit of the rule with no stuffing while the switch
       keeps up, and beyond it with stuffing and no loss
   * - 5
     - Four credits cannot carry a long packet in contiguous beats. With
       beats interleaved, each beat needed a residue read and a write-back,
       1.18 accesses per cycle in O1 on a single-port table.
     - serious
     - Beats of different clients interleave in bursts of at least two, and
       only a packet's last beat may travel alone. The residue stays in a
       working register for a burst.
     - |interleave|, the worst legal interleave (bursts of two, lone last
       beats, 64-byte packets) in O1 and O0, with ``ing_ready`` never
       holding the rate below the container payload
   * - 6
     - A core reset emptied the buffer while the switch held no credits for
       the lost blocks, and ``ing_ready`` rising could not be told apart
       from flow control.
     - serious
     - ``ing_ready`` is flow control only. A core or packet side reset
       clears every client's state, and ``ing_credit_init`` sets every
       client to four credits.
     - |resets|, ``core_rst_n`` and ``pkt_rst_n`` each alone in
       mid-traffic, then traffic checked block by block and credit by
       credit, and |reset_min| at the minimum lengths
   * - 7
     - A register port reset alone returned the clock select and calendar
       length to their O1 values while the core ran O0.
     - serious
     - Live core settings are core-domain flops reset only by
       ``core_rst_n`` and written through the handshake. A length change
       takes effect at a multiframe boundary.
     - |resets|, ``ahb_hresetn`` alone in mid-traffic in O0, with traffic
       continuing unchanged
   * - 8
     - AHB-Lite releases reset synchronously and may start a transfer in the
       next cycle. A two-flop release synchronizer held the slave in reset,
       and the first write was lost with an OKAY response.
     - serious
     - ``ahb_hresetn`` is used synchronously without a release
       synchronizer and is timed as an input.
     - |resets|, a write and a read in the first ``hclk`` cycle after the
       reset ends
   * - 9
     - The select flops of the core clock mux stayed on ``clk_a`` and
       ``clk_b`` in scan shift, behind the test mux.
     - moderate
     - ``scan_clk`` is a third gated branch of the mux, and the clock pins of
       the select synchronizers take ``scan_clk`` in test mode.
     - scan shift simulation (own script) through every chain, the mux
       flops included
   * - 10
     - The S2 lookup was budgeted at 380 ps, but with the S1 register, the
       entry select and the fan-out of client ID bit 0 it came to about
       840 ps of 941 in LVT and missed in RVT.
     - serious
     - The entry select moves to S1, and the client ID is registered in one
       copy for each region of the flop tables, which brings S2 to 595 ps.
     - placed timing at SS kept in the run records, with the worst S1, S2
       and S3 paths quoted
   * - 11
     - Insertion from the north pin to the clock pin of calendar 1, 444 um
       away, came to about 400 ps in LVT against 350 ps.
     - serious
     - The insertion is split into 100 ps through the mux, 160 ps of trunk
       and 70 ps of leaves with 20 ps in hand. Clock cells may be SLVT with
       LVT flops, the test select is folded into the mux, and the tree is
       built with the wire resistance of M7.
     - own clock skew and insertion script on the routed design, in O1 and
       O0
   * - 12
     - Throughput was to be measured with ``odu_clk`` faster than the core,
       which the power workload forbids. At the specified clocks the framer
       limits delivery to 602 blocks per 1,000 core cycles.
     - serious
     - Performance counters, read through the register port, give the
       blocks per 1,000 core cycles in which the egress FIFO had room.
     - |workload_o1| and |workload_o0|, with the figure
       ``core_blocks_per_kcycle`` at least 995
   * - 13
     - The east column was drawn 20 um wide for 20.33 um macros, and the
       address and read distances were shorter than the LEF pins give.
     - moderate
     - The east column starts at 83.67 um, halos are 2 um, and the distances
       come from the pin positions (215 and 158 um).
     - floorplan check in CI, and placed timing of both paths
   * - 14
     - Feeding the IR check along every M9 strap reads under 1% whatever the
       pitch, so the check could not fail.
     - moderate
     - Sources are placed only at the bump landing points, on a 50 um grid
       for each rail with the rails offset by 25 um.
     - ``signoff`` ir check with those sources, listed in the run record

The table is extended, after the same kind of review, whenever later work
changes the architecture.

.. Testbench run names, defined only here

.. |clients|     replace:: ``+test=clients``
.. |overhead|    replace:: ``+test=overhead``
.. |tails|       replace:: ``+test=tails``
.. |window|      replace:: ``+test=window``
.. |interleave|  replace:: ``+test=interleave``
.. |resets|      replace:: ``+test=resets``
.. |reset_min|   replace:: ``+test=reset_min``
.. |workload_o1| replace:: ``+test=workload_o1``
.. |workload_o0| replace:: ``+test=workload_o0``
