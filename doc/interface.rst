=====================
Prudhoe-MAP interface
=====================

1 Interfaces
============

Prudhoe-MAP has four interfaces. The packet switch delivers beats and takes
back credits on the west edge, on ``pkt_clk``. The ODU framer takes 16-byte
blocks on the east edge, on ``odu_clk``. The register port is an AHB-Lite
slave on ``hclk`` on the north edge, which also carries the clocks, resets
and scan ports. Port names carry the prefix of their interface, and clock
and reset ports carry none. Block formats, the credit rule and the
scheduling rules are given in the Prudhoe-MAP specification.


2 Ports
=======

Every port is listed below. Resets are active low, and every other port is
active high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_a``
     - in
     - 1
     - 
     - core clock in O1, 1.0625 GHz
   * - ``clk_b``
     - in
     - 1
     - 
     - core clock in O0, 622.08 MHz
   * - ``pkt_clk``
     - in
     - 1
     - 
     - packet switch clock, 781.25 MHz
   * - ``odu_clk``
     - in
     - 1
     - 
     - framer clock, 640 MHz in O1 and 320 MHz in O0
   * - ``hclk``
     - in
     - 1
     - 
     - register port clock, 250 MHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``pkt_rst_n``
     - in
     - 1
     - async
     - packet side reset
   * - ``odu_rst_n``
     - in
     - 1
     - async
     - framer side reset
   * - ``ing_valid``
     - in
     - 1
     - ``pkt_clk``
     - beat present
   * - ``ing_data``
     - in
     - 128
     - ``pkt_clk``
     - 16 bytes, byte 0 at bits 127:120
   * - ``ing_sop``
     - in
     - 1
     - ``pkt_clk``
     - first beat of a packet
   * - ``ing_eop``
     - in
     - 1
     - ``pkt_clk``
     - last beat of a packet
   * - ``ing_empty``
     - in
     - 4
     - ``pkt_clk``
     - invalid bytes at the end of an eop beat, 0 on other beats
   * - ``ing_client``
     - in
     - 8
     - ``pkt_clk``
     - client ID
   * - ``ing_length``
     - in
     - 14
     - ``pkt_clk``
     - packet length in bytes (1 to 16,383), valid with ``ing_sop``
   * - ``ing_ready``
     - out
     - 1
     - ``pkt_clk``
     - mapper can take a beat
   * - ``ing_credit_valid``
     - out
     - 1
     - ``pkt_clk``
     - one credit returned
   * - ``ing_credit_client``
     - out
     - 8
     - ``pkt_clk``
     - client of the returned credit
   * - ``ing_credit_init``
     - out
     - 1
     - ``pkt_clk``
     - set every client's credits to four
   * - ``egr_valid``
     - out
     - 1
     - ``odu_clk``
     - block present
   * - ``egr_data``
     - out
     - 128
     - ``odu_clk``
     - block, byte 0 at bits 127:120
   * - ``egr_kind``
     - out
     - 2
     - ``odu_clk``
     - 00 data, 01 stuff, 10 overhead
   * - ``egr_mfs``
     - out
     - 1
     - ``odu_clk``
     - block of position 0, first of a multiframe
   * - ``egr_ready``
     - in
     - 1
     - ``odu_clk``
     - framer can take a block
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - register port reset, synchronous
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, 010 only
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level
   * - ``test_mode``
     - in
     - 1
     - static
     - scan configuration, 0 in function
   * - ``test_se``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, 0 in function
   * - ``test_si``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``test_so``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs


3 Packet switch interface
=========================

3.1 Beats
---------

Every ``ing_*`` input is sampled at the rising edge of ``pkt_clk``. A beat is
transferred at an edge where ``ing_valid`` and ``ing_ready`` are both high,
so no beat is in flight when ``ing_ready`` is low. ``ing_ready`` is a
registered output and serves as flow control only. It falls when the ingress
FIFO has 8 or fewer free words, which covers the beats already in the input
registers. It is low while the packet side or the core is in reset or
clearing, and until one cycle after the credit initialization. Because the
resets pass through synchronizers, ``ing_ready``, ``ing_credit_valid`` and
``ing_credit_init`` can keep their value from before the reset for up to 2
``pkt_clk`` edges after ``pkt_rst_n`` is asserted and for up to 6 after
``core_rst_n`` is asserted. A beat transferred in those edges is discarded,
and DROP_COUNT may count it. A beat can be
dropped by the checks of the Prudhoe-MAP specification, section 7.1, but it
is still transferred.

3.2 Credits
-----------

``ing_credit_valid`` and ``ing_credit_client`` are registered outputs. A
credit is returned in every ``pkt_clk`` cycle in which ``ing_credit_valid``
is high, at most one per cycle, and the switch must take it because the
return has no handshake. Returns of different clients keep no particular
order, and returns of one client are only counted. ``ing_credit_init`` is
high for exactly one cycle, with ``ing_credit_valid`` low in that cycle.

A beat dropped by check 5 of the Prudhoe-MAP specification, section 7.1 (a
beat without ``ing_sop`` whose client has no open packet), returns the one
credit that it spent. That credit is returned at the second rising edge
after the edge that transferred the beat (``ing_credit_valid`` is high at
that edge), with the beat's client on ``ing_credit_client``. Other dropped beats return nothing.

Beats accepted between the assertion of ``pkt_rst_n`` or ``core_rst_n`` and
the initialization pulse are discarded with the rest of the client state,
and the pulse restores every client's credits. After the pulse the switch
can go on with a packet that the reset cut or abandon it. The mapper drops
the remaining beats of such a packet and returns their credits, and the
client's next packet starts with ``ing_sop`` as usual.


4 ODU framer interface
======================

A block is transferred at a rising edge of ``odu_clk`` where ``egr_valid``
and ``egr_ready`` are both high. Once ``egr_valid`` is high, it stays high
and ``egr_data``, ``egr_kind`` and ``egr_mfs`` stay unchanged until the
block is taken. ``egr_ready`` can change at any edge, and the skid stage of
the output registers lets it be registered in the framer. From the first
block after a flush on, a block is transferred in every cycle in which
``egr_ready`` is high.

``egr_valid`` falls at the first ``odu_clk`` edge after ``odu_rst_n`` is
asserted, because the reset synchronizer asserts asynchronously, and after
``core_rst_n`` once the flush handshake reaches the egress side. It stays
low until the egress FIFO flush is complete. A block
transferred between the assertion of either reset and the fall of
``egr_valid`` belongs to the time before the reset. After a core reset the
first block is position 0 with ``egr_mfs`` set. When ``odu_rst_n`` follows
a core reset before position 0 has been taken, the rule of ``odu_rst_n``
applies.


5 Register port
===============

5.1 Transfers
-------------

The register port is a 32-bit AHB-Lite slave with word accesses only. A
transfer starts when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait
OKAY. Every transfer to a register or window has at least one wait state.
ID, STATUS, IRQ_STATUS, IRQ_ENABLE and DROP_COUNT live on ``hclk`` and
answer after one wait state. Every other register and both memory windows are served by the
core through a request and acknowledge handshake, and ``ahb_hreadyout``
stays low until the core answers. The number of wait states is then not
fixed. It depends on the core clock, on a mux switch in progress and, for a
CAL access, on a calendar swap at the multiframe boundary (section 6).

An ERROR response follows one wait state, or the wait for the core, and
takes two cycles, the first with ``ahb_hresp`` high and
``ahb_hreadyout`` low, the second with both high. A write that gets ERROR
changes nothing. The port answers ERROR in the following cases:

* an address that is not in the register map,
* ``ahb_hsize`` other than a word,
* an access to a core-served register or window while the core reset is
  seen on ``hclk`` (from its assertion until at most four ``hclk`` cycles
  after its release; accesses during the residue clear that follows wait
  and are served),
* an access still waiting for the core when ``core_rst_n`` is asserted.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
0. Unused register bits read 0 and ignore writes, and a write to a read-only
register is ignored with an OKAY response.

5.2 Register map
----------------

The registers are listed below. The reset value column also names the
reset that sets it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 18 45

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x50524D31, fixed
     - 31:0 block identifier ("PRM1")
   * - 0x0004
     - CONTROL
     - RW
     - 0x0, ``core_rst_n``
     - 0 MODE (0 O1 on ``clk_a``, 1 O0 on ``clk_b``), 1 ENABLE (0 makes
       every position a stuff block)
   * - 0x0008
     - CAL_LENGTH
     - RW
     - 0x1E00, ``core_rst_n``
     - 12:0 calendar length N, where 0 stands for 8,192
   * - 0x000C
     - CAL_SWAP
     - RW
     - 0x0, ``core_rst_n``
     - 0 request a swap when written with 1, and swap pending when read,
       1 active calendar (read-only, 0 ``u_cal0``, 1 ``u_cal1``)
   * - 0x0010
     - STATUS
     - RO
     - see fields
     - 0 client state not ready (reset or clearing), 1 core clock on
       ``clk_b``, 2 mux switching, 3 ``ing_ready`` as seen on ``hclk``
   * - 0x0014
     - IRQ_STATUS
     - RW1C
     - 0x0, ``ahb_hresetn``
     - 0 swap done, 1 beat dropped, 2 mode change done
   * - 0x0018
     - IRQ_ENABLE
     - RW
     - 0x0, ``ahb_hresetn``
     - same bits as IRQ_STATUS
   * - 0x0020
     - PERF_CYCLES
     - RO
     - 0x0, ``core_rst_n``
     - 31:0 core cycles
   * - 0x0024
     - PERF_HELD
     - RO
     - 0x0, ``core_rst_n``
     - 31:0 held cycles (no position issued for lack of egress room alone)
   * - 0x0028
     - PERF_BLOCKS
     - RO
     - 0x0, ``core_rst_n``
     - 31:0 blocks written to the egress FIFO
   * - 0x002C
     - PERF_CONTROL
     - RW
     - 0x0, ``core_rst_n``
     - 0 clear the three counters when written with 1 (reads 0), 1 freeze
       (1) or run (0)
   * - 0x0030
     - DROP_COUNT
     - RO
     - 0x0, ``pkt_rst_n``
     - 15:0 beats dropped by the ingress checks, saturating at 65,535,
       read on ``hclk`` through a Gray-coded copy, which keeps the old
       count for up to 6 ``pkt_clk`` edges and four ``hclk`` cycles after
       ``pkt_rst_n`` is asserted
   * - 0x1000 to 0x13FC
     - JUST[c]
     - RW
     - not defined
     - entry c = (address - 0x1000) / 4 of the 256x32, 12 enable, 11:0
       threshold
   * - 0x8000 to 0xFFFC
     - CAL[e]
     - RW
     - not defined
     - standby calendar entry e = (address - 0x8000) / 4, 8 assigned, 7:0
       client ID

The performance counters are 32 bits wide, wrap at 2^32, and hold their
values while frozen. Software freezes them before reading, so that the three
values describe one interval. STATUS reads
0x8 once every reset is released, the credit initialization has been sent
and the ingress FIFO has room. Bit 0 is 1 from the assertion of
``core_rst_n`` or ``pkt_rst_n`` until the residue clear and the flushes of
the crossings that follow it have finished. Bit 3 follows ``ing_ready``, so
it also falls with flow control.
STATUS bits reach ``hclk`` through synchronizers and lag the core by at most four
``hclk`` cycles.

An IRQ_STATUS bit is set when its event reaches ``hclk``, within four
``hclk`` cycles of the event: swap done when a
swap takes effect, beat dropped at each change of the drop count (a clear
by ``pkt_rst_n`` included, and none once the count has saturated), and mode change done
when a mux switch completes. ``ahb_irq`` is high while any bit set in
IRQ_STATUS is also set in IRQ_ENABLE. An event that occurs while
``ahb_hresetn`` is asserted, or in the first four ``hclk`` cycles after it
is released, is not recorded, because the status synchronizers refill in
those cycles.

The JUST window holds all 256 entries and the CAL window all 8,192, whatever
the value of ``CLIENTS``.


6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is fixed
as given in the following table, or the order is free where the table says
so.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - JUST access against traffic on the 256x32
     - A read and a write alike take one S0 cycle, in which S0 issues no
       position, and use the 256x32 when that empty cycle reaches S2.
       Positions issued before the empty cycle read the old entry, and
       positions issued after it read the new one.
   * - CAL access against traffic
     - No conflict. The window reaches only the standby macro, which traffic
       never reads. An access served before a pending swap takes effect goes
       to the macro that is about to become active, so software waits until
       CAL_SWAP shows no swap pending before it writes the new standby.
   * - CAL access against a swap at the boundary
     - An access does not start while a pending swap waits at the boundary
       for position 0 to be issued, which takes at most 4 core cycles while
       the egress FIFO has room. Position 0 with a pending swap is not
       issued while an access is in progress, so an access never spans a
       swap.
   * - Bank read against bank write
     - The read has priority. The write waits in the bank's holding register
       and counts in the client's fill. A read that matches the holding
       register takes the block from it and the pending write is dropped. No
       block is lost or reordered.
   * - Closing block against a new beat of the same client
     - A closing block is chosen only for a tail that ends a frame, when no
       beat or block of the client is between the encapsulator's input and
       the banks and the encapsulator can take the close. A beat that
       reaches the encapsulator after that decision is held until the
       closing step is done, so the null frame precedes the new packet in
       the client's stream.
   * - Overhead slots against count increments
     - Each slot reads and clears its counts at S3 in pipeline order.
       Positions ahead of the slot count into the multiframe that ended, and
       positions behind it, including back-to-back positions at the
       boundary, count into the next.
   * - Calendar swap against the last position
     - The active calendar is chosen when S0 issues position 0. A request
       that reached the core before that cycle takes effect for the
       multiframe starting there, and a later one takes effect one
       multiframe later. A second request while one is pending is merged
       with it.
   * - CAL_LENGTH write during a multiframe
     - The current multiframe ends with the old length. The new length
       governs the multiframe whose position 0 is issued after the write
       reaches the core, and of several writes the last one counts. The
       register reads back the written value at once.
   * - CAL_LENGTH write against a swap request
     - Each takes effect at the first boundary after it reaches the core,
       independently, so the order of the two writes is free.
   * - AHB access while the core is in reset
     - Core-served registers and windows answer ERROR and change nothing.
       ID, STATUS, IRQ_STATUS, IRQ_ENABLE and DROP_COUNT answer normally.
   * - Interrupt event against a write of 1 to its bit
     - The bit stays set.
   * - PERF_CONTROL clear against a counted event
     - The counters read 0 after the clear, and an event in the same core
       cycle is not counted.
   * - MODE write during a mux switch
     - The mux follows the last value written, and every switch is glitch
       free. How often the mode change done bit is then set is free. A mode
       change with traffic running is outside the specification.
   * - Credit return against the credit initialization
     - No credit is returned from the end of the reset's first 2 or 6
       ``pkt_clk`` edges (section 3.1) until the initialization, and none
       from before the reset after it.
   * - Releases of several resets
     - The order is free. The credit initialization follows the last
       release of ``pkt_rst_n`` and ``core_rst_n``.


7 Integration notes
===================

7.1 Clock sources
-----------------

``clk_a`` comes from PLL A and ``clk_b`` from the SDH-family synthesizer.
``pkt_clk`` comes from the packet switch, ``odu_clk`` from the ODU framer,
``hclk`` from the fabric and ``scan_clk`` from the tester. All six are
asynchronous to each other. Both ``clk_a`` and ``clk_b`` must run during a
mode change, and after a core reset in O0, because the mux switches only
while both of its functional clocks run. Both core clocks must also run
while the first ``core_rst_n`` after power-up is held. Otherwise the idle
source may stop. ``odu_clk`` changes its rate only while ``egr_ready`` is
low (it may stop for a while or change at an edge). The mode change and calendar swap procedures are
in the Prudhoe-MAP specification, section 10.

7.2 Reset ordering and bring-up
-------------------------------

Resets can be asserted and released in any order. The minimum lengths are
16 ns for ``core_rst_n``, ``pkt_rst_n`` and ``odu_rst_n`` and two ``hclk``
cycles for ``ahb_hresetn``, with the clocks that the mode runs running. The block is brought up
in the following steps:

#. Assert every reset for its minimum length, then release them.
#. Wait until STATUS bit 0 reads 0.
#. For O0, write CONTROL.MODE to 1, wait for the switch, write CAL_LENGTH to
   3,840 and run ``odu_clk`` at 320 MHz.
#. Write the JUST entries that the calendar uses and the calendar into the
   standby macro, then swap and wait for the swap to take effect.
#. Write CONTROL.ENABLE to 1.

The switch starts sending after ``ing_credit_init``. Neither calendar is
cleared by a reset, and ``u_cal0`` is active after a core reset, so its
content is not used before the first swap while ENABLE is 0.

7.3 Port timing
---------------

The external delays at the ports and the time left inside the block after
the setup uncertainty are listed below by edge. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

============================== ========== ====== ============= ===========
Ports                          Clock      Mode   External (ns) Inside (ns)
============================== ========== ====== ============= ===========
West, ``ing_*`` inputs         pkt_clk    all    0.64 (0.06)   0.602
West, ``ing_*`` outputs        pkt_clk    all    0.58          0.662
East, ``egr_*`` outputs        odu_clk    O1     0.625         0.890
East, ``egr_ready``            odu_clk    O1     0.70          0.815
East, ``egr_*`` outputs        odu_clk    O0     1.25          1.781
East, ``egr_ready``            odu_clk    O0     1.40          1.631
North, ``ahb_*`` inputs        hclk       all    2.2           1.680
North, ``ahb_*`` outputs       hclk       all    2.0           1.880
North, ``test_*`` inputs       scan_clk   shift  2.2           7.500
North, ``test_*`` outputs      scan_clk   shift  2.0           7.700
============================== ========== ====== ============= ===========

The figure in parentheses is the minimum input delay, against which hold is
met. ``ahb_hresetn`` is timed as an AHB input. The three asynchronous resets
are not timed to a clock, because each reaches only its reset synchronizer.
The link ports are registered beside their pins, and signoff checks the
clock skew at those registers.

7.4 Test
--------

``test_mode`` and ``test_se`` are held at 0 in function, and ``test_mode``
is held at 1 for scan. With ``test_mode``
and ``test_se`` at 1, ``scan_clk`` shifts the eight chains from ``test_si``
to ``test_so``, and the functional clocks are held low.
