=========================
Prudhoe-MAP specification
=========================

1 Design
========

Prudhoe-MAP maps client packets from the packet switch into fine-grain OTN
sub-slots for the ODU framer. It is one of the two mapper slices of the fgOTN
edge chip, built on ASAP7 with a core clock of 1.0625 GHz, and it is
implemented flat as the single level ``prudhoe_map`` with about 70,000 cells
and 13 SRAM macros. A single level keeps the core clock in one tree and fits
one OpenROAD run.

Packets enter on the west edge over a 128-bit credit link and are
encapsulated as GFP-F frames. Each client's frame stream is cut into 16-byte
blocks and held in a buffer of four blocks per client. A calendar names the
client of every sub-slot position, a justification engine decides data or
stuff for that position, and the blocks leave on the east edge in sub-slot
order together with stuff and overhead blocks. A 32-bit AHB-Lite port on the
north edge provisions the calendar and the clients.

The core makes one block decision per core cycle, which is 136 Gb/s in O1 and
80 Gb/s in O0. The framer takes 80 and 40 Gb/s of container payload, so the
framer sets the sustained rate and the core keeps headroom in both modes. The
calendar covers up to 7,680 sub-slots of 10 Mb/s, which is 32 ODU1
containers of 240 sub-slots or 32 ODU0 containers of 120. Each sub-slot is one
block position in its container's multiframe.

The client count is the parameter ``CLIENTS`` (default 256, accepted range
192 to 256). It sizes the per-client flop tables and nothing else, and the
throughput does not depend on it. Client IDs stay 8 bits wide. A calendar
entry whose ID is at or above ``CLIENTS`` is treated as an unassigned
sub-slot, and a beat that carries such an ID is dropped. The value is chosen
after trial synthesis from the area of the flop tables.

.. note::

   CLIENTS is 192 in this release. Trial synthesis gave 80,265 cells at 256
   clients and 70,053 at 192, so 192, the lowest accepted value, comes
   nearest the estimate of 50,000 cells. The flop tables cost two to three
   cells a stored bit, since the library has no flop with an enable.


2 Clocks and modes
==================

The six clocks are asynchronous to each other, and their SDC names equal
their port names. The following table lists them with a setup uncertainty of
3% of the period. The hold uncertainty is 8 ps on every clock.

=========== ======================== ============== ============ ==============================================
Clock       Frequency                Period (ns)    Setup (ps)   Drives
=========== ======================== ============== ============ ==============================================
clk_a       1.0625 GHz               0.941176       28           core in O1
clk_b       622.08 MHz               1.607510       48           core in O0
pkt_clk     781.25 MHz               1.28           38           ingress link, ingress FIFO write, credit output
odu_clk     640 MHz (O1), 320 (O0)   1.5625, 3.125  47, 94       egress FIFO read, egress link
hclk        250 MHz                  4.0            120          register port
scan_clk    100 MHz                  10.0           300          every flop in scan shift
=========== ======================== ============== ============ ==============================================

The block is signed off in three modes, named ``o1``, ``o0`` and ``shift``.
In ``o1`` and ``o0`` the select of the core clock mux is held by case
analysis and ``test_mode`` is 0. In ``shift``, ``test_mode`` and ``test_se``
are 1, ``scan_clk`` reaches every flop and the functional clocks are held
low. Setup and hold are met in every mode at SS (0.63 V, 100 C) with 5% OCV,
and hold is also met at FF. Every path built for O1 must also hold in O0.

The core clock mux (``core_clk_mux``) is a glitch-free mux of three branches
(``clk_a`` for O1, ``clk_b`` for O0 and ``scan_clk`` for test) built from
standard cells. Each branch has a latch-based clock gate on its own clock,
and one OR gate combines the three. The enable of each functional branch
passes through a two-flop synchronizer clocked on the falling edge of its
own clock, with the other branch's synchronized enable fed back, so one gate
closes before the other opens. The select is the MODE bit of the CONTROL
register, held in a core-domain flop and gated by the synchronized core
reset, so the select returns to ``clk_a`` as soon as ``core_rst_n`` is
asserted, before the core flops are cleared. While ``test_mode`` is 1 both
functional gates are closed, the scan gate is open, and the clock pins of
the four select flops take ``scan_clk`` so that they shift with their chain.
In a switch in either direction, no high or low phase at the mux output is
shorter than half of the ``clk_a`` period (470.6 ps).

Scan uses eight chains (``test_si[7:0]`` to ``test_so[7:0]``), each inside
one clock domain, so that no chain needs a lockup latch. The chains are
stitched by location after global placement and are balanced within each
domain. Reset synchronizers keep their asynchronous flops and stay out of
the chains. Run r14 holds 12,602 scan flops, and its longest chain holds
2,132 of them, which is 21.3 us of shift at 100 MHz.

2.1 Timing exceptions
---------------------

The constraints hold 18 exception commands, 13 in ``o1`` and ``o0`` and 5
in ``shift``, which the following table lists by kind. There is no
multicycle path, minimum delay or clock group. The clocks are asynchronous,
and every crossing between them is bounded by a maximum delay with its hold
check cut, so that no crossing is left untimed. The derates of the
environment constraints are not exceptions. Each row gives the written
reason of its constraint. The endpoints are counted on run r14 at SS by
``make reports``, once each, by the worst path that the exception's from
and to admit. Where a count differs between the modes, the O1 figure comes
first.

.. list-table::
   :header-rows: 1
   :widths: 5 24 25 26 20

   * - No.
     - Exception, modes
     - Paths matched
     - Reason
     - Inside one clock, covered by
   * - E1
     - Case analysis 0 at ``u_core_clk_mux/u_merge/B`` in ``o1`` and at
       ``/A`` in ``o0``
     - The idle source's input of the mux's OR gate, one pin
     - The gate of the branch that the mode leaves off is closed, so its
       output is low.
     - The core clock network. The mux switch simulation (section 14)
       checks every phase at the mux output in both directions.
   * - E2
     - Disabled arc from ``B`` (``o1``) or ``A`` (``o0``) to ``Y`` of
       ``u_core_clk_mux/u_merge``
     - The idle source's clock through the OR gate to every core register,
       one arc
     - OpenSTA builds its clock network without case analysis, so the idle
       clock would still reach every core register through the held input.
       The core tree carries only the mode's clock.
     - As E1.
   * - E3
     - Case analysis 0 at ``test_mode``, ``test_se`` and ``scan_clk``,
       ``o1`` and ``o0``
     - Three ports. The scan gate of the mux and the test muxes pass no
       ``scan_clk``, and the gated scan ports carry no path.
     - Scan is off in function.
     - Not a path exception. The chip holds the ports (Prudhoe-MAP
       interface, section 7.4).
   * - E4
     - Maximum delay of one period of the domain, clock latency ignored,
       from ``core_rst_n`` (core clock), ``pkt_rst_n`` (1,280 ps) and
       ``odu_rst_n`` (``odu_clk``), ``o1`` and ``o0``
     - From each reset port to its reset synchronizers, 4, 2 and 2
       endpoints. ``core_rst_n`` also reaches the packet side's
       synchronizer of the core reset, with the core period as its bound.
     - The resets assert asynchronously and release through two-flop
       synchronizers (section 3), so each is bounded instead of being timed
       to a clock edge. The bound only keeps the release within one
       capture.
     - No clock at the port.
   * - E5
     - False path for hold from the same three ports, ``o1`` and ``o0``
     - The paths of E4
     - As E4. The release is synchronized, so no hold check applies.
     - No clock at the port.
   * - E6
     - Maximum delay of the faster clock's period, clock latency ignored,
       between ten ordered pairs of clocks: the core source with
       ``pkt_clk``, ``odu_clk`` and ``hclk`` both ways, ``pkt_clk`` to
       ``hclk``, the idle source to ``hclk``, and ``clk_a`` with ``clk_b``
       both ways, ``o1`` and ``o0``
     - Every path between the clocks of a pair. Core to ``pkt_clk`` 600
       (584 of them under E10), back 16, core to ``odu_clk`` 11 (3 under
       E10), back 9, core to ``hclk`` 38 (13 under E11), back 82,
       ``pkt_clk`` to ``hclk`` 17, idle source to ``hclk`` 1, ``clk_a`` to
       ``clk_b`` 2, ``clk_b`` to ``clk_a`` 1 and 2
     - Every crossing passes a two-flop synchronizer, a Gray-coded FIFO
       pointer or data held behind a synchronized handshake. The bound
       keeps a pointer's bits within one capture.
     - Between clocks. The crossings are checked by sign-off.
   * - E7
     - False path for hold between the same pairs, ``o1`` and ``o0``
     - The paths of E6
     - As E6.
     - Between clocks.
   * - E8
     - Maximum delay of one period of the mode's clock, clock latency
       ignored, from ``u_core_ctrl/mode`` and ``u_rst_sync_core/release_q``
       to ``u_core_clk_mux/meta_a`` and ``meta_b``, ``o1`` and ``o0``
     - The mux select into both enable synchronizers of the mux, 2
       endpoints
     - The select is launched on the core tree and sampled on the raw
       branch clocks, a full tree earlier. The synchronizers take any
       arrival.
     - Inside the mode's clock. The mux select simulation (section 14)
       asserts that the select changes only while the mux rests on one
       branch with both synchronizers settled, and that the two branch
       enables are never high together. The mux switch simulation samples
       the select at random phases of both clocks.
   * - E9
     - False path for hold on the paths of E8, ``o1`` and ``o0``
     - The paths of E8
     - As E8.
     - As E8.
   * - E10
     - Maximum delay of one destination period, clock latency ignored,
       from ``u_cred_fifo/entry`` to ``pkt_clk`` and from
       ``u_egr_fifo/side_mem`` to ``odu_clk``, ``o1`` and ``o0``
     - FIFO words in flops to their readers, 584 and 3 endpoints, which
       this bound takes from E6
     - A word is written on the same edge as its Gray pointer and is read
       only after the pointer has passed two destination flops.
     - Between clocks. The hold cut of E7 applies.
   * - E11
     - Maximum delay of one ``hclk`` period, clock latency ignored, from
       ``u_core_ctrl/host_rdata`` to ``hclk``, ``o1`` and ``o0``
     - The register port's response word, 13 endpoints, which this bound
       takes from E6
     - The word is held from the core's acknowledge until the request
       falls, and is sampled only behind the acknowledge synchronizer.
     - Between clocks. The hold cut of E7 applies.
   * - E12
     - Case analysis 1 at ``test_mode`` and ``test_se``, and 0 at
       ``clk_a``, ``clk_b``, ``pkt_clk``, ``odu_clk`` and ``hclk``,
       ``shift``
     - Seven ports. Every clock mux passes ``scan_clk`` alone.
     - Scan shift, with the functional clocks held low.
     - Not a path exception. The tester holds the ports (Prudhoe-MAP
       interface, section 7.4).
   * - E13
     - Maximum delay of 10,000 ps, clock latency ignored, from
       ``core_rst_n``, ``pkt_rst_n`` and ``odu_rst_n``, ``shift``
     - From each reset port to its reset synchronizers, 4, 2 and 2
       endpoints
     - The resets release through two-flop synchronizers on ``scan_clk``,
       so each is bounded to one scan period.
     - No clock at the port.
   * - E14
     - False path for hold from the same three ports, ``shift``
     - The paths of E13
     - As E13.
     - No clock at the port.


3 Resets
========

``core_rst_n``, ``pkt_rst_n`` and ``odu_rst_n`` are active low. They are
asserted asynchronously and released through a two-flop reset synchronizer
in their own domain. ``ahb_hresetn`` is synchronous to ``hclk``, as AHB-Lite
delivers it, and is used without a release synchronizer and timed as an
input. Every other flop has a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. Any reset can be asserted at any
time, alone or with others, and released in any order, except
``core_rst_n`` during a switch of the core clock (section 10.1).

The three functional resets must be held for at least 16 ns. Four cycles of
``odu_clk`` at 320 MHz, the slowest clock that any of them reaches, take
12.5 ns, and the remaining 3.5 ns let the asynchronous assertion reach every
synchronizer and every flushed FIFO side. ``ahb_hresetn`` must be held for
at least two ``hclk`` cycles (8 ns).

The live settings of the core (mode, clock select, calendar length, enable,
active calendar) are core-domain flops reset by ``core_rst_n`` only. A
two-clock FIFO is flushed when either of its sides is reset, through a reset
handshake across the crossing. No port accepts a transfer while the logic
behind it is in reset or clearing. The following table gives what a reset of
one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - ``core_rst_n``
     - 16 ns
     - Clears all core state (client arrival and read counts, holding
       registers, credit merge queue, accumulators, data counts, settings,
       active calendar index, calendar position and performance counters),
       flushes both sides of the ingress and egress FIFOs and the credit
       crossing, clears the egress link, and clears the residue table by
       writing all 256 entries in 256 core cycles. MODE returns to 0, and
       the core clock returns to ``clk_a`` at once (section 2). The credit
       initialization of section 7.4 follows. The first block on the egress
       link afterwards is position 0 with ``egr_mfs`` set.
   * - ``pkt_rst_n``
     - 16 ns
     - Clears the ingress link and its credit copies, and flushes the
       ingress FIFO and the credit crossing. The core clears the client
       buffer (arrival and read counts, holding registers, credit merge
       queue), the residue table and tail flags, and the accumulators. The
       settings, the calendar position and the data counts of the current
       multiframe are kept, and positions of emptied clients become stuff.
       The credit initialization follows.
   * - ``odu_rst_n``
     - 16 ns
     - Flushes the egress FIFO and clears the egress link. Blocks in them
       are lost (they were already credited and counted). The core keeps
       running. The egress FIFO reports itself full while it flushes, so S0
       issues no position, and blocks already between S1 and the FIFO write
       are dropped.
   * - ``ahb_hresetn``
     - 2 ``hclk`` cycles
     - Resets the register port only (interrupt registers and the
       handshake state). The core settings are unchanged, and a core access
       in progress completes in the core or not at all. A transfer in the
       first ``hclk`` cycle after the reset ends is served.

A packet starts when its first beat is accepted. The far end may lose
packets after a reset only as given in the following table, which is the
allowance that the testbench applies. The boundary of ``pkt_rst_n`` is
the ``ing_credit_init`` pulse, and the boundary of ``odu_rst_n`` is the first
block with ``egr_mfs`` after the egress flush.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Loss allowed at the far end
   * - ``ahb_hresetn``
     - None.
   * - ``pkt_rst_n``, ``odu_rst_n``
     - Packets that started before the boundary may be lost, and at most
       one of them per client may arrive cut short. Where the far end is
       still inside the frame of a cut packet, the packets after the
       boundary that fall within that frame's length are lost until its
       cHEC hunt finds the next frame (section 7.1). One more packet that
       starts after the boundary may be lost while the far-end descrambler
       resynchronizes over 43 bits.
   * - ``core_rst_n``
     - Packets that started before the reset may be lost. The core
       restarts every client stream with a cleared scrambler at the first
       multiframe after the reset, and nothing sent after that is lost.


4 Units and pipeline
====================

Each unit is one module in its own file. Memories, clock gates and
synchronizers sit behind wrappers (``ram_*``, ``clk_gate``, ``sync_2ff``,
``rst_sync``). The units are listed below in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Clock
     - Function
   * - ``ing_link``
     - ``pkt_clk``
     - Input registers, beat checks, per-client credit copy, ingress FIFO
       write, credit output
   * - ``ing_fifo``
     - ``pkt_clk``, core
     - Two-clock FIFO of 64 words of 156 bits with Gray pointers, in three
       two-clock 64x64 macros
   * - ``gfp_encap``
     - core
     - GFP-F headers and scrambling, repacking into blocks, residue
       read-modify-write in the 256x128 residue table with a write-back
       queue, closing blocks
   * - ``client_buf``
     - core
     - Four 256x128 banks, arrival and read counts in flops, bank write
       holding registers, tail check, credit merge queue
   * - ``cal_sched``
     - core
     - Position counter, active and standby calendars in two 2048x39
       macros, swap and length at the multiframe boundary
   * - ``just_eng``
     - core
     - Accumulators and data counts in flops, thresholds and enables in the
       256x32, data or stuff decision
   * - ``egr_asm``
     - core
     - Stuff and overhead blocks, egress FIFO write
   * - ``egr_fifo``
     - core, ``odu_clk``
     - Two-clock FIFO of 64 words of 128 bits in two two-clock 64x64
       macros, with a 3-bit flop sideband on the same pointers
   * - ``egr_link``
     - ``odu_clk``
     - Output registers with a skid stage
   * - ``core_ctrl``
     - core
     - Core-domain registers, performance counters, memory window access
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite slave, interrupt and status registers, request and
       acknowledge handshake into the core
   * - ``core_clk_mux``
     - ``clk_a``, ``clk_b``, ``scan_clk``
     - Glitch-free three-branch core clock mux

The scheduler pipeline runs one position or overhead slot per core cycle
through the stages below.

===== =======================================================================
Stage Work
===== =======================================================================
S0    position counter, calendar word address (one read per four positions)
S1    calendar read, active calendar and entry select, client ID decoded
      into a one-hot select and registered
S2    256x32 read issued, accumulator, data count, arrival and read counts
      and tail flag looked up through the one-hot select
S3    12-bit fill add, threshold compare and bypass mux in one cycle, data
      or stuff decision, overhead slots read and clear their counts
S4    bank read issued for data, or residue read for a closing block
S5    read data selected and registered
S6    stuff or overhead block inserted
S7    egress FIFO write
===== =======================================================================

S0 to S7 take 8 core cycles, so a block reaches the egress FIFO within the
framer's lead of 10 core cycles, with two cycles left for wire stages. An
assertion in the RTL checks the 10-cycle bound on every block. The flop
tables are written one cycle after S3. The accumulator, data count and
buffer read of the position two ahead are taken from its pipeline registers
at S2, and those of the position just ahead at S3, so a client can take
back-to-back positions. The decision and the S4 registers that feed it back
are all in ``just_eng``, and ``client_buf`` keeps its own copy of the
registered decision for the banks and credits.

S0 issues a position only when the egress FIFO, as seen from its write side,
has room for the blocks already in flight plus one. A cycle in which only
this stops the issue is a held cycle. A JUST window access, read or write, takes
one S0 cycle in which no position is issued, and position 0 can wait for a
calendar window access as given in the Prudhoe-MAP interface, section 6.


5 Memories
==========

The 13 macros are the platform's fakeram views. The two-clock 64x64 has the
platform's LEF and Liberty but no matching model, so the project writes its
own. The instances are listed below.

========================== ================== ============== ===== ==================
Instance                   Macro              Size (um)      Count Use
========================== ================== ============== ===== ==================
u_ing_fifo/u_ram0..2       fakeregfile_64x64  8.36 x 28.0    3     ingress FIFO
u_gfp_encap/u_residue      fakeram_256x128    16.72 x 84.0   1     residue table
u_client_buf/u_bank0..3    fakeram_256x128    16.72 x 84.0   4     client buffer
u_cal_sched/u_cal0..1      fakeram7_2048x39   20.33 x 166.6  2     calendars
u_just_eng/u_state         fakeram7_256x32    8.36 x 42.0    1     justification
u_egr_fifo/u_ram0..1       fakeregfile_64x64  8.36 x 28.0    2     egress FIFO
========================== ================== ============== ===== ==================

The macro area is 15,318 um2. Read data is valid only in the cycle after a
read, because the model drives unknowns while ``ce_in`` is low. All signal
pins lie on M4 along one long side. The Liberty views are typical only, so
paths through the macros carry a 10% derate, and every figure that rests on
them is marked as an estimate.

The ingress FIFO word is laid out as in the following table. The 36 spare
bits of the three macros are written with 0. The length field travels in
every word, although it is valid only at a start-of-packet beat, so that the
encapsulator reads one word per beat.

========= ========== ================================================
Bits      Field      Content
========= ========== ================================================
155:142   length     packet length in bytes (start-of-packet only)
141:134   client     client ID
133:130   empty      invalid bytes at the end of an end-of-packet beat
129       eop        end of packet
128       sop        start of packet
127:0     data       16 bytes, byte 0 at bits 127:120
========= ========== ================================================

The egress FIFO keeps the block's bits 127:64 in ``u_ram0`` and bits 63:0 in
``u_ram1``. The block kind (2 bits) and the multiframe start flag travel in
a 3-bit flop FIFO on the same pointers, because the 128 data bits fill both
macros exactly.


6 GFP-F framing
===============

6.1 Byte and bit order
----------------------

A 128-bit bus carries bytes 0 to 15, with byte 0 on bits 127:120 and first
in time. Within a byte the most significant bit is first in time. A client's
stream is the sequence of its bytes in time order, and a block is 16
consecutive bytes of one client's stream. Every client is an independent
GFP stream with its own scrambler.

6.2 Frames
----------

A frame is a 4-byte core header followed by a payload area of PLI bytes.
The payload area is a 4-byte payload header and the packet, and carries no
payload FCS. The fields of the two frame types that the mapper generates are
given below. Idle frames (PLI 0) are never generated. The null frame is
padding, which the far-end GFP sink must discard (its UPI 0x00 is reserved
in G.7041).

============== ================================ =================================
Field          Packet frame                     Null frame
============== ================================ =================================
PLI            4 + packet length                frame length - 4
cHEC           CRC-16 of the 2 PLI bytes        CRC-16 of the 2 PLI bytes
Type           0x0001                           0x0000
tHEC           0x1021                           0x0000
Payload        the packet bytes                 frame length - 8 bytes of 0x00
============== ================================ =================================

The CRC-16 has the generator x^16 + x^12 + x^5 + 1 (0x1021), an initial
value of 0 and no final XOR, and is computed most significant bit first
(CRC-16/XMODEM). The core header bytes are PLI[15:8], PLI[7:0], cHEC[15:8]
and cHEC[7:0], and they are sent XORed with 0xB6, 0xAB, 0x31 and 0xE0. The
packet frame type is frame-mapped Ethernet (PTI 000, PFI 0, EXI 0000, UPI
0x01). For a 64-byte packet, PLI is 0x0044, the cHEC is 0x0840, and the core
header goes out as B6 EF 39 A0.

6.3 Payload scrambling
----------------------

The payload area (payload header and payload) is scrambled with the
self-synchronous x^43 + 1 scrambler, out[n] = in[n] XOR out[n-43], over the
bit sequence of the payload-area bytes only. Core header bits neither pass
through the scrambler nor advance it, so its state, the last 43 scrambled
payload bits of the client's stream, carries across frames. After a clear
the history is 43 zero bits.


7 Ingress and credits
=====================

7.1 Beats and checks
--------------------

A beat is transferred when ``ing_valid`` and ``ing_ready`` are both high. A
beat carries 16 bytes, or 16 minus ``ing_empty`` bytes when ``ing_eop`` is
set. A start-of-packet beat adds the 8 header bytes (core header and payload
header) ahead of its data, so one beat can complete two blocks. Packets of
1 to 16,383 bytes are mapped, and the rate is specified for packets of
64 bytes and longer.

``ing_link`` keeps a 3-bit copy of every client's credit count (0 to 4) and
an open flag for every client. The flag is set by an accepted
start-of-packet beat without ``ing_eop`` and cleared by an accepted beat
with ``ing_eop``. A dropped beat leaves it unchanged.

Each beat passes the checks of the following table in order, and the first
check that fails drops the beat. A dropped beat is counted in DROP_COUNT,
never reaches the ingress FIFO and leaves the copy unchanged. The last
column gives the credits that the mapper returns for it.

===== ============================================================= ========
Check Beat dropped when                                             Returned
===== ============================================================= ========
1     the client ID is at or above ``CLIENTS``                      none
2     the copy holds fewer credits than the beat spends             none
3     ``ing_empty`` is not 0 on a beat without ``ing_eop``          none
4     ``ing_length`` is 0 on a start-of-packet beat                 none
5     the beat has no ``ing_sop`` and the client's flag is clear    one
===== ============================================================= ========

Check 5 catches the rest of a packet that a reset has cut (section 7.4).
The credit initialization only tells the switch to reload its credits, so
the switch goes on with the later beats of the packet. If they were mapped,
bytes without a GFP header would enter the client's stream, and the far end
would lose frame delineation. The one credit that such a beat spent is
returned at once to keep the switch in step, with the timing given in the
Prudhoe-MAP interface, section 3.2. A credit from the credit crossing waits
one cycle when it meets such a return. At most one beat arrives per cycle,
so the returns need no queue.

Checks 1 to 4 catch beats that break the interface rules. They point to a
fault in the switch, so the mapper returns nothing for them and the next
credit initialization restores the counts. A start-of-packet beat that is
dropped leaves the flag clear, and the later beats of its packet are then
dropped by check 5 with their credits returned.

A start-of-packet beat is taken whatever the flag. A beat dropped in the
middle of a packet, or a packet abandoned without its end-of-packet beat,
corrupts that frame at the far end, where the GFP receiver recovers by its
cHEC hunt. The mapper does not check that a packet's beats add up to
``ing_length``. That is the switch's duty, and a mismatch gives a corrupt
frame at the far end.

7.2 Credit rule
---------------

A credit is one block slot of the client buffer, and every client owns four.
The switch spends one credit for each beat and one more for a
start-of-packet beat, so it needs no model of the GFP stream. The mapper
returns at once the credits that the beat spent minus the blocks that it
completes. It returns one more credit for each block that leaves the client
buffer at a data position. A closing block (section 8.3) takes no slot and
returns nothing. The copy in ``ing_link`` is decreased by the credits of each
accepted beat and increased by each credit that arrives through the credit
crossing. The credit of a beat dropped by check 5 bypasses the copy,
because the copy never lost it.

7.3 Burst rule
--------------

Beats of different clients interleave, because four credits cannot carry a
long packet in one piece. The switch sends a client's beats in bursts of at
least two consecutive beats (successive transfers of the client with no beat
of another client between them; a burst may run on into the client's next
packet), and only the last beat of a packet may travel alone. The mapper does not check the rule, but it needs it for rate,
because the encapsulator reads and writes back a client's residue once per
burst.

7.4 Credit initialization
-------------------------

After ``core_rst_n`` or ``pkt_rst_n``, the core clears its client state and
the crossings are flushed. The mapper then drives ``ing_credit_init`` for
exactly one ``pkt_clk`` cycle, at most 1 us after the last of these resets
is released, and ``ing_ready`` rises one ``pkt_clk`` cycle later at the
earliest. The switch sets every client's credits to four on that pulse. No
credit is returned from the end of the reset's first 2 or 6 ``pkt_clk``
edges (Prudhoe-MAP interface, section 3.1) until the pulse, and no credit
that belongs to the time before the reset is returned after it.

Either reset also clears the input register and every open flag in
``ing_link``, and the pulse clears the flags again. A packet that the reset
cut is therefore closed on the mapper side, and beats of it that the switch
sends after the pulse are dropped by check 5 of section 7.1. Their credits
are returned, but they belong to the time after the reset, because every
such beat is transferred after ``ing_ready`` rises.


8 Encapsulation state and client buffer
=======================================

8.1 Residue word
----------------

Each client has one 128-bit word in the residue table. It holds the client's
last 15 stream bytes as sent (payload bytes scrambled, core header bytes
after core header scrambling), the count R of those bytes not yet emitted in
a block (0 to 15), and K, the number of stream bytes since the end of the
last core header, saturated at 15. K = 15 also means that no core header
lies among the 15 bytes. The layout is given below.

========= ==========================================================
Bits      Content
========= ==========================================================
127:8     stream bytes, oldest at bits 127:120, newest at bits 15:8
7:4       R
3:0       K
========= ==========================================================

After a clear every byte is 0, R is 0 and K is 15. The current client's word
stays in a working register for a whole burst, so the single-port table sees
one read and one write-back per burst. The next client's word is read one
cycle ahead from the FIFO output. A word leaving the working register waits
for its write-back in a queue of 4 entries, and a word still in the queue is
bypassed when the same client returns.

8.2 History rule
----------------

Every generated frame has a payload area of at least 4 bytes, so K is at
least 4 after any emission. The 43-bit scrambler history is the last
min(K, 6) bytes of the word and, when K is below 6, the 6 - K bytes just
before the last core header. The encapsulator may implement the rule in any
way that gives the same bits.

8.3 Packet tails and the closing block
--------------------------------------

A client has a closable tail when R is above 0 and the last byte written to
its stream ends a frame, that is after an end-of-packet beat or a closing
block. A packet in progress is never closed. Without further action the
tail bytes would wait for the client's next packet. A position of client c
can carry a closing block when all of the following hold:

* c has a closable tail,
* the buffer of c is empty (no block in a bank or holding register),
* no beat or block of c is between the encapsulator's input and the banks,
  and no earlier closing block of c is still in the pipeline,
* the encapsulator can take a close (``close_ready``).

When the buffer is empty and any of these fails, the position is stuffed.
The closing block is built from the residue instead of a bank. It carries the R
tail bytes followed by a null frame. With L = 16 - R, the null frame is L
bytes long when L is 8 or more, and L + 8 bytes long when L is 1 to 7.

With a frame of L bytes the block ends exactly at the frame end and R
becomes 0. With L + 8 bytes the last 8 bytes of the null frame stay in the
residue as an ordinary tail (R = 8) and go out with the client's next block
or next closing block. A frame 16 bytes longer cannot be used, because the
residue holds at most 15 bytes, while an 8-byte remainder fits as an
ordinary tail. L = 4 also takes the longer frame, because a 4-byte frame
would be an idle frame without a payload area, which the history rule of
section 8.2 does not allow.

A closing block takes no bank slot, so it needs and returns no credit, and it
counts as a data block in the client's data count. The encapsulator serves a
close with one residue read, which yields only to the residue clear, one
closing step, and a write of the result to the working register or to the
write-back queue. A beat of the same client that reaches the encapsulator
meanwhile is held until the closing step is done. ``close_ready`` is low
during the residue clear and while the write-back queue has no room for
another close. As a result, a packet's last byte leaves the mapper within
the client's next F + 2 data positions after the packet's last beat is
accepted, where F is the fill of the client's buffer at that time (at most
4).

8.4 Client buffer
-----------------

Block k of client c, counted since the last clear, lives in bank k mod 4 at
address c. Each client has a 3-bit arrival count and a 3-bit read count in
flops. The read pointer is the read count modulo 4, the write bank is the
arrival count modulo 4, and the fill is the arrival count minus the read
count modulo 8. The counts are looked up at S2 through the one-hot select
of section 4.

Every bank is single port, and a read has priority. Every block enters its
bank's one-block holding register, which drains into the bank in any cycle
without a read of that bank, and the encapsulator stalls only when the
holding register of the bank that it needs is full and cannot drain. A
block is counted as arrived once it is in its holding register, because a
later block of the same client can reach its own bank first. A read
compares its bank and address with that bank's holding register, takes the
block from the register on a match and drops the pending write.

Credits for the switch are collected in a merge queue of 8 entries ahead of
the credit crossing. A bank read at S4 adds one credit and a return from the
encapsulator adds up to two, and one credit leaves per cycle. Pending
credits are the entries held plus a bank read at S4. The encapsulator's
returns are taken only while at most 4 credits are pending, so a read
decided at S3 always finds an entry free.


9 Scheduling
============

9.1 Calendar format
-------------------

A calendar has 8,192 entries of 9 bits. Bit 8 marks the entry assigned and
bits 7:0 hold the client ID. Word w of the 2048x39 macro holds entries 4w to
4w + 3, with entry 4w + j at bits 9j + 8 to 9j, and bits 38:36 are written
with 0. An entry that is unassigned or holds an ID at or above ``CLIENTS``
gives a stuff block.

The calendar length N is set in the 13-bit CAL_LENGTH field, where 0 stands
for 8,192 (7,680 after reset, 3,840 for O0). A multiframe is positions 0 to
N - 1 followed by 16 overhead slots, N + 16 blocks in all. Position p uses
entry p of the active calendar. ``egr_mfs`` marks the block of position 0.
A new N takes effect at the next multiframe boundary, and so does a
calendar swap (section 10.2).

9.2 Window rule
---------------

A client is given at most two positions in any window of W consecutive
positions (windows wrap from position N - 1 to position 0), and W is 24. The rule keeps a backlogged client supplied at every
position while the switch sends bursts of exactly two beats, which is the
least that section 7.3 allows.

A start-of-packet burst needs three credits in hand, two for its first beat
and one for its second, and a switch that sends bursts of two beats cannot
use a single credit. Of a client's four credits the switch can therefore be
left holding two, so once every refill has landed the buffer of a backlogged
client holds at least two blocks. Two positions in a window are served from
those blocks as long as each block read is replaced within W positions. Four
adjacent positions are not served even with a long gap between them. With
64-byte packets and an 8-byte residue at the start, four adjacent positions
in every 128 carry 4, 3 and 2 data blocks in turn, and the testbench counts
121 data blocks in 160 such positions, counted from a group of four.

W follows from the time in which a block read is replaced. The following
table gives its parts as measured in the testbench in O1.

============================================================ =========
Part                                                         Time (ns)
============================================================ =========
Bank read to credit at the port (merge queue, crossing)      5.5
Switch answer at the next edge, and the second beat          2.6
Beat to block at the client buffer (crossing, encapsulation) 10.5
Lead of S0 over S3, where the block is counted (3 cycles)    2.8
Total                                                        21.4
============================================================ =========

At the O1 framer rate of 1.5625 ns per position this is about 14 positions.
O0 has a position time of 3.125 ns, so O1 sets W. The window run of the
testbench (``+test=window``) was repeated at the limit of the rule, with a
client on two adjacent positions in every W, 64-byte packets and bursts of
exactly two beats, for the values of W and the seeds below.

====== ==============
W      Seeds failed
====== ==============
8, 10  12 of 12 each
12     12 of 12
13     24 of 24
14     4 of 36
15     0 of 24
16     0 of 36
18     0 of 24
20     0 of 36
24     0 of 36
32     0 of 24
====== ==============

W = 24 keeps about 16 ns in hand over the measured 21.4 ns, for a switch
that takes longer to answer a credit. A client can hold at most 2/W of the
calendar, which is one position in 12, or 640 of the 7,680 positions in O1
and 320 of the 3,840 in O0. A whole ODU1 container has 240 sub-slots and an
ODU0 container 120, one position in 32 in both modes, so the rule limits
how closely a client's positions are grouped and never its rate. A calendar
that breaks the rule loses rate to stuffing but no data.

9.3 Justification decision
--------------------------

Each client has a 12-bit accumulator and an 8-bit data count for the current
multiframe in flops, and a 12-bit threshold and an enable bit in the 256x32
(the JUST entry of the register map). The accumulator and count are in flops
because a single-port 256x32 cannot be read and written in one cycle at one
position per cycle. At each occurrence of an assigned client c below
``CLIENTS``, S3 decides as follows:

* avail is true when the fill of c is above 0 or the position can carry a
  closing block (section 8.3),
* room is true when at most 5 credits are pending in the credit merge queue
  (section 8.4),
* sum is the accumulator plus the fill of c, saturated at 4,095,
* the position carries data when the enable is set, avail and room are true,
  and sum is at least the threshold or the block is a closing block.

A closing block is taken whatever the threshold, because with an empty
buffer the sum never grows and the tail would wait forever. On data, the
accumulator takes sum minus the threshold, or 0 where sum is below the
threshold, the count is increased by 1 (modulo 256), and the block is a
buffer read when the fill is above 0 or else a closing block. On stuff, the
accumulator takes sum when the enable is set and 0 otherwise. A threshold of
0 gives data whenever a block is available. Disabled and unassigned
positions give stuff blocks.

While CONTROL.ENABLE is 0 every position is treated as unassigned. It gives
a stuff block and changes no state, so the accumulators, the data counts
and the read counts stay as they are, and the calendar content is not
used. The overhead slots still read and clear the counts.

A client is placed in one container, so its count reaches at most 240. The
256x32 is not cleared by any reset, so every entry that a calendar uses must
be written first.

9.4 Overhead block
------------------

After position N - 1 come 16 overhead slots j = 0 to 15. Byte b of slot j
(byte 0 at bits 127:120) carries the data count of client 16j + b for the
multiframe just ended, and 0 for a client at or above ``CLIENTS``. Each slot
reads and clears its 16 counts at S3, in pipeline order with the increments,
so position 0 of the next multiframe counts into the next multiframe. The
128-bit word travels to S6 beside the bank data. Overhead blocks take the
place of positions, so the block rate stays one per cycle.

The block kinds on the egress link are data, stuff (16 zero bytes) and
overhead.


10 Procedures
=============

10.1 Mode change
----------------

A mode change is made with traffic quiesced, in the following steps:

#. The switch stops sending and waits until every client's credits are back.
   Pending tails close at the clients' next data positions.
#. Software writes CONTROL.MODE with the new mode.
#. Software waits until STATUS shows bit 2 (switching) at 0 and bit 1 at the
   new mode, or for the mode change interrupt.
#. Software writes CAL_LENGTH (7,680 for O1, 3,840 for O0) and swaps in a
   calendar for the new container type where needed.
#. The framer changes ``odu_clk`` between 640 and 320 MHz while it holds
   ``egr_ready`` low, then resumes.
#. The switch resumes.

No block is lost or duplicated across the change, and the mux keeps the
minimum phase of section 2. While the core clock switches, core register
accesses wait.

``core_rst_n`` must not be asserted while STATUS shows the switch in
progress. The reset drops the mux select at once through the reset
release, and with the ``clk_b`` synchronizer half way through a switch to
O0 both branches can open for up to two ``clk_b`` cycles, which gives low
phases as short as 121 ps at the mux output while the core is in reset.

10.2 Calendar swap
------------------

A new calendar is brought in without stopping traffic, in the following
steps:

#. Software checks that CAL_SWAP shows no swap pending.
#. Software writes the new calendar into the standby macro through the CAL
   window, and writes the JUST entries of any new client.
#. Software writes 1 to CAL_SWAP bit 0.
#. The swap takes effect at the first multiframe boundary after the request
   reaches the core, and the multiframe that starts there reads the new
   calendar. CAL_SWAP shows the swap pending until then and the active
   macro after it, and the swap-done interrupt is raised.

A new calendar length and a swap take effect independently, each at the
first boundary after it reaches the core.


11 Floorplan
============

11.1 Size
---------

The core size is derived from the synthesized area at 52% utilization with
the macros included. An early estimate of 7,000 um2 of standard cells
(50,000 cells) gave a core of 104 x 414 um. The outline was fixed at the RTL
freeze from the frozen RTL's netlist as the floorplan database measures it
(``CLIENTS`` = 192, ORFS synthesis at the slow corner), which is 2.5% above
the synthesis report's 9,465 um2, as the following table gives.

============================================== ============
Item                                           Value
============================================== ============
Standard-cell area (72,468 cells)              9,705 um2
Macro area                                     15,318 um2
Tap cells                                      225 um2
Total placed area                              25,247 um2
Core area at 52% utilization                   48,552 um2
Core at 4:1, long axis north-south             110.16 x 440.64 um
Die with a 2.16 um margin                      114.48 x 444.96 um
============================================== ============

The core edges fall on the site (0.054 um) and row (0.27 um) grid, and the
die adds a margin of 2.16 um on every side for the pins.

The outline is fixed at RTL freeze from the synthesized area. Macro halos are
2 um, matching the halo of the macro power grid, because the platform default
of 10 um per side would leave no row in the west channel. Signal routing
uses M1 to M7, and M8 and M9 carry the chip's power.

11.2 Macro placement
--------------------

The macros stand in three columns. The following table gives them from west
to east, with the macros of each column from north to south.

.. list-table::
   :header-rows: 1
   :widths: 10 16 50 24

   * - Column
     - x (um)
     - Macros, north to south
     - Orientation, pins
   * - West
     - 0 to 16.72
     - residue (flush north), then ingress FIFOs 0 to 2 in the middle third
       at x 8.36 to 16.72
     - MY, pins east
   * - Centre
     - 35 to 51.72
     - bank 0, bank 1, 256x32, bank 2, bank 3
     - MY north of the 256x32 and for it, R180 south of it, pins east
   * - East
     - flush east, 20.33 wide
     - calendar 0 (flush north), egress FIFOs 0 and 1 (middle), calendar 1
       (flush south)
     - R0, calendar 1 MX, pins west

The encapsulator sits in the 18 um west channel beside the ingress FIFOs and
the residue table, and its registered write bus crosses the bank column on
M5 and M6. The scheduler, the flop tables and the egress assembler form one
hub in the middle of the 37 um east channel, where the calendar read pins,
the 256x32 read pins, the bank read pins and the egress FIFO pins meet. The
ingress FIFOs sit at the east side of their column, and the egress FIFOs at
the west side of theirs, to leave a strip along the edge for the link
registers and the port wiring. From the LEF pin positions, the calendar
address pins lie about 215 um from the hub and the farthest bank read pins
about 158 um, so both are driven from registers at the hub.

Every macro's signal pins must lie on the M4 tracks (pitch 0.048 um from
0.012 um), or the detailed router cannot reach them. Macros stand on row
edges where that is possible. Rows are 0.27 um high, so no row edge serves
calendar 1 in MX, which stands 0.032 um above the core edge instead.

11.3 Pins
---------

Pins are placed by interface on the edges given below.

====== ====== ===== ==========================================================
Edge   Layer  Pins  Ports and position
====== ====== ===== ==========================================================
West   M4     168   ``ing_*``, beside the ingress FIFOs in the middle third
East   M4     133   ``egr_*``, beside the egress FIFOs
North  M5     119   ``ahb_*`` (92), ``test_*`` (18), clocks (6), resets (3)
====== ====== ===== ==========================================================

On the north edge ``clk_a``, ``clk_b`` and ``scan_clk`` enter at the centre
beside the core clock mux, ``pkt_clk`` at the north-west corner and
``odu_clk`` at the north-east corner.

11.4 Power grid and IR drop
---------------------------

The grid has M1 rails along the rows, M5 and M6 straps over the whole core
that also pick up the macros' M4 supply pins, and M7, M8 and M9 straps. The
block's supply pins are its M9 straps, which run north-south on a 10 um
pitch per rail. The static IR check feeds each rail only at the chip's bump
landing points on those straps. The bumps of each rail stand on a 50 um
grid, VDD at x of 29.16 and 79.16 um and y of 25 um plus multiples of 50 um
from the die origin, and VSS offset by 25 um in x and in y. Each bump lands
on the strap of its rail under its centre and feeds it at three points
7.5 um apart, the length of a 16 um pad, so that the limit of 3% per rail
(21 mV at 0.7 V) covers the M9 spreading as well as the block's own grid.
The SRAM power is taken as the macros' views give it, and no power is added
to them. Each view charges 1.345 pJ on every edge of its clock and 0.129 mW
of leakage, which is 3.0 mW at 1.0625 GHz and scales with the clock, as the
requirement of 3 mW per SRAM at 1.0625 GHz asks. The two-clock register
files are charged on both of their clocks. The following table gives the
power of each kind of macro in O1 from the Liberty figures with every clock
running. The views are typical only, so these figures are estimates.

=========================== ================================== ===== ==========
Macros                      Clocks in O1                       Count Power (mW)
=========================== ================================== ===== ==========
Single-port SRAM            core, 1.0625 GHz                   8     2.99 each
Ingress FIFO register file  ``pkt_clk`` and core               3     5.09 each
Egress FIFO register file   core and ``odu_clk`` (640 MHz)     2     4.71 each
All 13 macros                                                        48.6
=========================== ================================== ===== ==========

The grid is checked with this macro power plus the logic power of the O1
workload.


12 Clock plan
=============

The core clock enters at the north centre and passes the mux. Below the mux
one tree serves ``clk_a``, ``clk_b`` and ``scan_clk``. A trunk buffer beside
the mux drives the centre line south, through a repeater, to a buffer at the
middle of the core. That buffer drives two branch buffers at 1/4 and 3/4 of
the core's height, and each branch drives two quarter buffers on the centre
line at 1/8, 3/8, 5/8 and 7/8. Every register of the core clock belongs to
the quarter of its height, and each quarter is cut by register count into
four taps, or into eight where it has more than 1,800 registers, of about
450 registers at most, each tap placed at the mean position of its
registers. A quarter of eight taps gets a second quarter buffer, fed from
the branch, at the centre of its four taps farther from the first, so that
no quarter buffer drives more than four taps. A leaf tree is
built below each tap, with clusters of up to 30 registers within 60 um, so
that it is one level deep. The trunk nets take double spacing on M4 to M7
at the layers' own width. The macros' clock pins are kept off the tree
builder, which would put them on a tree of their own, and each gets a leaf
buffer of its own beside the pin, fed from the level above the nearest
register leaf. The tree must keep insertion within 350 ps and skew within
80 ps in O1 and in O0, and the insertion is split as follows.

============================== ===========
Part                           Budget (ps)
============================== ===========
Clock pin through the mux      100
Trunk and taps                 160
Leaves                         70
Kept in hand                   20
Total                          350
============================== ===========

The tree is built with the clock wire estimated on M5 (19.3 ohm/um and
0.172 fF/um), not the platform's clock wire estimate of 51 ohm/um. The mux's
gates and OR gate and every clock buffer are SLVT, and the flops stay LVT.
``pkt_clk``, ``odu_clk`` and ``hclk`` each get a tree of their own below
their test mux, and the two-clock register files' clock pins hang on those
trees as on the core tree. A domain's port registers (those that capture
its inputs or drive its outputs) form a port group with a tree of their
own, and its registers more than 120 um from its median height form a far
group. Each such group is delayed to its main group's mean arrival. The
switch's port registers must see ``pkt_clk`` within 5% of its period of the
mean arrival, and the framer's port registers ``odu_clk`` likewise.

In scan shift every register runs on ``scan_clk``, so the functional paths
between a domain and the core are timed as paths of one clock for the
capture cycle. Each domain's tree is therefore delayed at its root to the
core tree's mean arrival. This costs nothing in O1 and O0, where the
domains are asynchronous to the core and their port budgets follow their
own mean arrival.


13 Budgets
==========

The critical paths are budgeted at SS, 0.63 V, 100 C, on the 941 ps period
with 28 ps of setup uncertainty and 5% OCV. A fakeram read takes 218 ps, or
240 ps with the 10% derate, which leaves about 640 ps from a macro read pin
to a flop. The estimates and their margins are given below. Rows marked
"SRAM" rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 32 10 12 12

   * - Path
     - Estimate (ps)
     - Basis
     - Margin (ps)
     - With OCV (ps)
   * - S1 calendar read, 4:1 entry select, replicated client ID
     - 240 + 55 + 90 + 35 setup = 420
     - SRAM
     - 493
     - 472
   * - S2 flop-table lookup, 256:1 in LVT
     - 80 + 100 buffering + 320 + 60 + 35 = 595
     - logic
     - 318
     - 288
   * - S3 256x32 read, bypass mux, 12-bit add, compare, select
     - 240 + 40 + 120 + 100 + 40 + 50 wire = 590
     - SRAM
     - 323
     - 294
   * - S5 bank read over up to 158 um, 4:1 select
     - 240 + 105 + 50 = 395
     - SRAM
     - 518
     - 498
   * - Calendar address over 215 um
     - 60 + 123 + 55 setup = 238
     - SRAM
     - 675
     - 663

The margin is 913 ps minus the estimate, and the OCV column also takes 5%
of the estimate. The S2 lookup is the tightest stage and is built in LVT,
with SLVT only where a path misses, and SLVT cells must stay at or below 28%
of all cells. In O0 the period is 1,607.5 ps, so every path gains 646 ps.
The cells are estimated at 16,000 for the flop tables, 10,000 for the
encapsulator, 4,000 for the register port and 12,000 for the rest, which
buffering brings to about 50,000. At 192 clients the flop tables shrink by
about a quarter.


14 Verification and sign-off
============================

This specification and a reference model of the mapping come before the RTL.
The self-checking top-level testbench is written from the specification and
compares the egress stream, the credits and the overhead counts with the
model block by block. Every run checks the overhead counts of every
multiframe, and packets lost after a reset against the allowance of
section 3. The runs cover the following:

* sustained workloads in O1 at the specified clocks and in O0, which print
  the blocks written per 1,000 core cycles in which the egress FIFO had room
  (``core_blocks_per_kcycle``, at least 995 in both) and give the activity
  for power, and which check that, from the first block after a flush on,
  a block is transferred in every cycle in which ``egr_ready`` is high,
* each reset alone in mid-traffic, resets at their minimum length alone and
  together from a random start and in each cycle of a transfer between
  clocks, and an access or transfer in the first cycle after each reset,
* the mux switch in both directions, with the minimum phase of section 2 and
  traffic resuming with no block lost or duplicated, and a calendar swap,
* a packet tail whose client has its next beat held in the encapsulator
  behind a full credit return queue, which the tail must not close over
  (section 8.3),
* register transfers in test mode, which run on ``scan_clk`` alone even
  while ``hclk`` toggles,
* the encapsulator's rate in O0 with ``CONTROL.ENABLE`` low, where no bank is
  read and it must take at least 0.95 beats a core cycle once the ingress
  FIFO has filled (section 8.4),
* the cases of the Prudhoe-MAP design review, each named there with its run.

The throughput figure is computed from the performance counters as
1,000 x PERF_BLOCKS / (PERF_CYCLES - PERF_HELD). The ``signoff`` command
checks the testbench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in the three modes at SS
and FF with extracted parasitics and 5% OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement, routing, the power grid,
static IR drop with the bump sources of section 11.4, DRC and LVS. The
targets that it does not measure are covered by the project's own scripts,
listed below.

=========================================== ==================================
Script                                      Target
=========================================== ==================================
SLVT share                                  at most 28% of cells
Core clock skew and insertion, O1 and O0    80 ps and 350 ps
Floorplan check (in CI)                     utilization, keep-outs, pin
                                            sides, macro orientation, chains,
                                            routing layers
Mux switch simulation                       phase and traffic of section 2
Mux select simulation                       select changes only at rest,
                                            never both branches enabled
Scan shift simulation                       every chain, mux flops included
Four-state reset simulation (Icarus)        no control output unknown
=========================================== ==================================

The constraints set no slew limit on clock paths, so no clock slew script is
run. The ``signoff`` command holds the clock pins to its own slew limit.

Timing of each placed and routed run is kept in the run records, with the
worst S1, S2 and S3 paths quoted. The design is flat, so no timing across a
hierarchy is needed.
