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
plusargs, and a check that belongs to a layout-stage script or run not yet
in place is marked as not yet run.

Findings 15 to 18 come from a second reading of the plan, made once the RTL
existed. Each was worked into a directed test and run on the design as it
stood. Findings 15 and 16 were already excluded by the specification, and
findings 17 and 18 led to the fixes given.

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
     - |clients|, client 1 on four adjacent positions in every 16 with
       short packets while a 16,383-byte packet of client 4 is written to
       the same banks, ``egr_ready`` drawn high in 85% of cycles, and every
       packet checked whole and in order at the far end
   * - 2
     - Counts were increased at S3 and read for overhead at S6. Position 0
       of the next multiframe reached S3 while the last overhead slots were
       at S6, so clients 208 to 255 were reported one or two high, then low.
     - serious
     - Overhead slots read and clear their counts at S3, in pipeline order
       with the increments.
     - every run, which compares the overhead counts of each multiframe
       with the data blocks counted at the far end, and |overhead|, with
       clients 240 to 255 on the first 16 positions of the multiframe and
       again on its last 16, thresholds of 2 and 5, a disabled client, and
       ENABLE turned off and on in traffic
   * - 3
     - A 64-byte packet leaves 8 bytes in the residue. Blocks were written
       only when complete, so the tail waited for the client's next packet,
       without bound for an idle client.
     - serious
     - A data position with an empty buffer and a tail that ends a frame
       sends a closing block from the residue, ended by a null frame of
       16 - R bytes, or 8 bytes more where that is under 8. The close is
       taken whatever the threshold, and only when the encapsulator can
       take it. It takes no bank slot and no credit, and the tail leaves
       within F + 2 data positions.
     - |known_answer|, 28 single packets (64 to 79 bytes, which is every
       length modulo 16, and 12 more lengths from 1 to 1,500 bytes) to a
       client with one position in 16 while six other clients carry
       traffic. Every data block of the client must equal the model's
       known answer, and the client's positions from 150 ns after the last
       beat to the end of the multiframe that carries the last block must
       number at most 7.
   * - 4
     - A client with runs of eight adjacent positions carried data in only
       the first four, because a fifth block needs a credit round trip of
       about 27 core cycles.
     - moderate
     - A client has at most two positions in any window of W = 24
       positions (finding 17 halved the first rule of four), with W set
       from the measured burst refill time and from the window run at the
       limit of the rule.
     - |window| with W = 24. Client 1, on two adjacent positions in every
       24, must get no stuff block while the switch keeps it supplied. A
       client on four adjacent positions in every 128 must get stuff blocks
       and lose no packet.
   * - 5
     - Four credits cannot carry a long packet in contiguous beats. With
       beats interleaved, each beat needed a residue read and a write-back,
       1.18 accesses per cycle in O1 on a single-port table.
     - serious
     - Beats of different clients interleave in bursts of at least two, and
       only a packet's last beat may travel alone. The residue stays in a
       working register for a burst.
     - |interleave|, 60 clients in bursts of two beats with packets of 64
       to 80 bytes in O1, with no stuff block at a position of a supplied
       client and ``ing_ready`` low in at most 2% of the cycles with a beat
       presented, and |workload_o0|, with bursts of two and 64-byte packets
       in O0
   * - 6
     - A core reset emptied the buffer while the switch held no credits for
       the lost blocks, and ``ing_ready`` rising could not be told apart
       from flow control.
     - serious
     - ``ing_ready`` is flow control only. A core or packet side reset
       clears every client's state, and ``ing_credit_init`` sets every
       client to four credits.
     - |resets|, ``core_rst_n`` and then ``pkt_rst_n`` alone for 20 ns in
       mid-traffic, with the first beat after ``ing_credit_init`` taken in
       the first cycle of ``ing_ready`` and every packet and credit checked
       afterwards. |reset_min|, ``core_rst_n`` at four points of a beat's
       crossing, the four resets together, ``pkt_rst_n`` at eight phases
       after a beat and ``odu_rst_n`` at eight phases after a block, each
       at its minimum length. In every run the switch model fails a credit
       returned between a reset and ``ing_credit_init``.
   * - 7
     - A register port reset alone returned the clock select and calendar
       length to their O1 values while the core ran O0.
     - serious
     - Live core settings are core-domain flops reset only by
       ``core_rst_n`` and written through the handshake. A length change
       takes effect at a multiframe boundary.
     - |mode_swap|, ``ahb_hresetn`` for two cycles in mid-traffic in O0,
       after which CONTROL, STATUS and CAL_LENGTH read unchanged and no
       packet is lost, and |reset_min|, ``ahb_hresetn`` in each of six
       cycles of a CAL_LENGTH read in flight
   * - 8
     - AHB-Lite releases reset synchronously and may start a transfer in the
       next cycle. A two-flop release synchronizer held the slave in reset,
       and the first write was lost with an OKAY response.
     - serious
     - ``ahb_hresetn`` is used synchronously without a release
       synchronizer and is timed as an input.
     - |resets|, a write in the first ``hclk`` cycle after ``ahb_hresetn``
       of two and of three cycles, to IRQ_ENABLE and to CAL_LENGTH, which
       must answer OKAY and read back
   * - 9
     - The select flops of the core clock mux stayed on ``clk_a`` and
       ``clk_b`` in scan shift, behind the test mux.
     - moderate
     - ``scan_clk`` is a third gated branch of the mux, and the clock pins of
       the select synchronizers take ``scan_clk`` in test mode.
     - scan shift simulation (own script) through every chain, the mux
       flops included, on run r14's routed netlist
   * - 10
     - The S2 lookup was budgeted at 380 ps, but with the S1 register, the
       entry select and the fan-out of client ID bit 0 it came to about
       840 ps of 941 in LVT and missed in RVT.
     - serious
     - The entry select moves to S1, and the client ID is decoded at S1
       into a registered one-hot select, so each S2 lookup is an AND-OR
       over the entries.
     - placed timing at SS kept in the run records, with the worst S1, S2
       and S3 paths quoted. Run r07 (placed, SS, O1, ideal clocks) gives
       S1 +0.7 ps, S2 +193.5 ps, S3 +124.8 ps and S5 +243.1 ps, and a worst
       path of -48.5 ps on the S3 loop.
   * - 11
     - Insertion from the north pin to the clock pin of calendar 1, 444 um
       away, came to about 400 ps in LVT against 350 ps.
     - serious
     - The insertion is split into 100 ps through the mux, 160 ps of trunk
       and 70 ps of leaves with 20 ps in hand. Clock cells may be SLVT with
       LVT flops, the test select is folded into the mux, and the tree is
       built with the wire resistance of M7.
     - own clock skew and insertion script on the routed design, in O1 and
       O0. Run r14 missed the insertion (440.4 ps at SS); finding 19 gives
       the tree that followed.
   * - 12
     - Throughput was to be measured with ``odu_clk`` faster than the core,
       which the power workload forbids. At the specified clocks the framer
       limits delivery to 602 blocks per 1,000 core cycles.
     - serious
     - Performance counters, read through the register port, give the
       blocks per 1,000 core cycles in which the egress FIFO had room.
     - |workload_o1| and |workload_o0|, with ``core_blocks_per_kcycle`` at
       least 995 over 4,000 ns in O1 (48 clients, packets of 1 to 2,000
       bytes) and 6,000 ns in O0 (64-byte packets), and a block on every
       ``odu_clk`` cycle with ``egr_ready`` high once the egress FIFO has
       filled. |registers| checks that frozen counters hold still.
   * - 13
     - The east column was drawn 20 um wide for 20.33 um macros, and the
       address and read distances were shorter than the LEF pins give.
     - moderate
     - The east column is flush with the east core edge and takes the
       macros' full 20.33 um, halos are 2 um, and the distances come from
       the pin positions (215 and 158 um).
     - floorplan check in CI (column, orientation and halo of every
       macro), and placed timing in run r07, where the calendar read (S1,
       +0.7 ps) and the bank read (S5, +243.1 ps) are met.
   * - 14
     - Feeding the IR check along every M9 strap reads under 1% whatever the
       pitch, so the check could not fail.
     - moderate
     - Sources are placed only at the bump landing points, on a 50 um grid
       for each rail with the rails offset by 25 um.
     - ``signoff`` ir check with those sources, listed in the run record,
       on run r14

   * - 15
     - A tail of 9 to 15 bytes closed with a null frame 16 bytes longer
       than the gap would leave a 16-byte remainder, which the residue word
       cannot hold beside its count. The next packet's first beat would
       then overwrite it, and the far end would take 16 bytes of the new
       packet as the rest of the null frame.
     - serious
     - Already excluded by the closing rule. The null frame is L or L + 8
       bytes long (L = 16 - R), so a long close leaves an ordinary 8-byte
       tail, and a following start-of-packet beat is appended after it.
     - |known_answer|, last phase: tails of every R from 9 to 15 on nine
       clients, closed, with the next packet's first burst arriving from 0
       to 40 ``pkt_clk`` cycles after, also while the close is still in the
       pipeline, every packet checked whole and every null frame checked
       for its length
   * - 16
     - A 12-byte tail closed with a 4-byte idle frame, then a 1-byte
       packet, would leave only 40 payload bits after the last core header,
       and the x^43 + 1 history would take 3 bits from the idle header.
     - serious
     - Already excluded. No idle frame is generated: a gap of 4 bytes takes
       the 12-byte null frame, so every frame carries at least 4 payload
       bytes and the history rule holds.
     - |known_answer|, last phase: 1-byte packets after a 12-byte and after
       an 8-byte null frame, followed by packets of 17 to 100 bytes, all
       decoded by the bench's descrambler
   * - 17
     - A client with four adjacent positions in every 128 and 64-byte
       packets in two-beat bursts lost a quarter of its rate with the switch
       backlogged. A start-of-packet burst spends three credits and a burst
       needs two, so the buffer often held only two or three blocks when
       the group began. Measured: groups of 4, 3 and 2 blocks, 121 data
       blocks in 160 positions.
     - moderate
     - A client has at most two positions in any window of W positions,
       since a waiting switch guarantees only two buffered blocks. The
       burst refill time was measured at 21.4 ns, about 14 positions in O1,
       and the rule holds from W = 15 on, so W stays 24. A client may hold
       at most one position in 12, which limits grouping, not rate.
     - |window|, client 1 on two adjacent positions in every 24 with no
       stuff block, the four-in-128 client stuffing without loss, and a
       sweep of W with 24 to 36 seeds each, kept in the specification
   * - 18
     - After a core or packet-side reset in mid-packet, the switch reloads
       its credits and resumes the cut packet without a start-of-packet
       beat. Mapping those beats would put bytes without a GFP header into
       the stream, and the far end would lose delineation.
     - serious
     - The link keeps a packet-open flag for each client, cleared by either
       reset. A beat without start of packet for a client with no open
       packet is dropped, counted in DROP_COUNT, and its credit is returned
       at once.
     - |resets|, last phase: beats 3 and 4 of a 64-byte packet resumed
       after ``core_rst_n`` alone and after ``pkt_rst_n`` alone, with each
       credit returned on the second edge, DROP_COUNT equal to the resumed
       beats, four credits held afterwards, and no delineation loss

2 Findings from the first sign-off
==================================

The first sign-off of a routed layout (run r14) and the ECO trial on it
(run r15) failed in the classes below. Each was traced to a cause in the
plan or the flow before a fix was chosen, and the following table gives
them in the same form as above. Figures of run r16 rest on its records
in runs/, and a check that run r16 has not reached is marked as not yet
run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The core tree's insertion was 440.4 ps at SS against 350 ps and its
       skew 82.2 ps against 80 ps. Four taps each served a quarter of the
       core's height, and the tree builder hung up to 3,700 registers below
       one tap, five levels deep, which took 110 to 170 ps of the 70 ps that
       the leaves are given.
     - serious
     - Each quarter buffer now feeds taps of about 450 registers, cut from
       the quarter by register count, so that the tree below a tap is one
       level deep. The trunk keeps BUFx16f drivers: BUFx24 drivers were
       slower, because their input load slows the stage ahead. The
       insertion estimate did not fall, since the tap level costs what the
       leaf levels saved (run r16's record gives each part). At global
       routing the last sink reads 533 ps, and 499 ps with every clock net
       on M6 and M7 (estimates), since each trunk stage costs 43 to 58 ps.
       Three further designs at the tree stage (run r17: a spine with
       delayed bands, smaller leaf clusters, smaller taps) gained at most
       4 ps on the last sink. The tree stays a miss in the pending list.
     - own clock skew and insertion script, which now reports each trunk
       buffer and each tap with its sinks, on run r16: miss (insertion
       502.7 ps, skew 143.8 ps at SS in O1); on run r21: insertion 459.0
       ps (miss), skew 73.7 ps (pass)
   * - 20
     - 69 of the last 77 router violations of run r15 were Rect Only on M4
       and M5, every one on a net of the double-width clock trunk rule.
     - serious
     - The trunk rule keeps double spacing on M4 to M7 at the layers' own
       width.
     - detailed routing of run r16: no violation after nine passes, none
       Rect Only
   * - 21
     - 9 of the 168 packet-side port registers lay beyond 5% of the period
       from their mean arrival (worst 67.9 ps at SS), because they shared
       the main group's tree, which spread from 325 to 454 ps.
     - serious
     - The port registers of the packet and framer edges have a group and
       a tree of their own, delayed to the main group's mean arrival.
       Estimated after the tree, the packet side's port registers spread
       from 382.5 to 419.1 ps and the framer's from 418.9 to 430.6 ps.
     - ``signoff`` clocks check on run r16: pass (packet port registers
       within 25.6 ps of their mean against 64 ps, clock slew 56.5 ps at
       TT)
   * - 22
     - Sign-off read hold in shift at -140.5 ps on the paths from the
       register port into the core settings, and output hold at -105 ps,
       where the flow read -67.1 ps on the same layout. In shift
       ``test_mode`` holds the enable of the core mux's scan gate at 1, and
       OpenSTA passes no rising edge through a clock gate whose enable is
       held, so the flow left the whole core tree unclocked (4,289 endpoints
       timed against sign-off's 26,373). The scan flops' checks on D also
       hold only while SE is low. The paths themselves come from the
       register port's tree, which reached its registers 190 ps before the
       core tree.
     - serious
     - The flow's shift repair lifts ``test_mode`` and ``test_se``, and
       then reads -133.7 ps at FF on run r14, as sign-off does. Each domain
       tree is delayed at its root to the core tree's mean arrival, which
       costs nothing in O1 and O0, where the domains are asynchronous to the
       core. After the tree the domains' mean arrivals lie within 25 ps of
       the core's.
     - ``signoff`` slack check in shift on run r16: hold passes at SS, TT
       and FF
   * - 23
     - The router stopped run r14 with 785 violations, 472 of them at x 60
       to 80 um and y 140 to 200 um, among the justification engine's nets
       on M1 to M3. A second routing of every net (run r15) cleared that
       area within eight passes.
     - moderate
     - The first routing now serves only the extraction for the ECO (one
       pass), and the second routing, with up to 13 passes, carries the
       result. The placement is unchanged.
     - ``signoff`` routing, drc and lvs checks on run r16: pass (no router
       violation, no DRC marker outside the stock rules, no short or
       open); the same on run r21
   * - 24
     - Run r14's static drop on VDD was 4.58% against 3%, with the SRAMs
       charged 3 mW above the power that their views already state.
     - moderate
     - The SRAM power is what the views state (1.345 pJ a clock edge and
       0.129 mW of leakage, 3.0 mW at 1.0625 GHz). On run r14 the drop is
       then 2.92% on VDD and 1.77% on VSS (estimates). The grid is
       unchanged, and pdngen still reports 109 M4 to M5 vias that it could
       not place at the macros' supply pins.
     - ``signoff`` power and ir checks on run r14; on run r21: pass
       (2.94% on VDD, 1.78% on VSS, estimates)
   * - 25
     - Routed setup missed by 36.2 ps in O1 and 1,037 pins were over the
       slew limit at SS, on wires that detoured around the router's
       violations.
     - serious
     - The ECO stages repair setup, hold and slew on the extracted first
       routes in every mode before the final routing.
     - ``signoff`` slack and electrical checks on run r16: miss (setup
       -136.8 ps and 123 pins over the slew limit at SS). Run r16's record
       traces both to the ECO stages: a clock edit and hold repair in one
       session, and drivers sized on the first routing's parasitics. On
       run r21 both checks pass (findings 29, 31 and 33)
   * - 26
     - The bound and hold exception from the mode and reset release
       registers to the core mux's synchronizers lies inside one clock, and
       only the random-phase switch simulation stood behind it.
     - moderate
     - A testbench assertion checks that the select changes only after the
       mux has rested on the old branch for one ``clk_b`` period plus one
       period of each clock, and that the two branch enables are never
       high together.
     - ``make sim-mux-select``, 8 seeds, and its two negative cases (a
       select that pulses with each register answer, and synchronizers
       without the other branch's enable)
   * - 27
     - ``core_rst_n`` asserted while the mux is switching to ``clk_b``
       drops the select at once through the reset release. With
       ``meta_b`` high and ``enable_b`` still low, both branch enables rose
       in 10 of 16 trials, and the core clock showed low phases of 121 and
       186 ps.
     - moderate
     - None yet. The RTL is frozen, and the hazard lasts at most two
       ``clk_b`` cycles inside a core reset, whose registers are all being
       reset. The specification states that a core reset must not be
       asserted during a mode change. A fix would hold the select until
       the switch in progress has ended.
     - a directed case of the mux select testbench, run outside the make
       targets. The make targets reset the core only with the mux at rest.
   * - 28
     - Runs r13, r14 and r15 routed on 14, 10 and 12 threads, and detailed
       routing repeats exactly only at one thread count.
     - moderate
     - The Makefile pins the router's thread count at 12, and its pass
       counts are in the stage's content stamp.
     - ``make signoff`` from a clean checkout
   * - 29
     - Run r16's sign-off missed setup by 136.8 ps on the packet side's
       reset release, through 13 hold buffers. The o1 ECO stage split a
       clock net of the packet far group and repaired hold in the same
       session, where the new clock nets had no parasitics, so the far
       group looked early. That group's first delay buffer, placed at its
       root, drives 231 um to a second root at the north end, with up to
       491 ps of slew. 41 signal nets were over the slew limit, sized on
       the first routing's parasitics.
     - serious
     - The flow ends with an ECO on the final routes. The clock edits
       (clock port buffers, a repeater on a clock net over the slew limit, a
       second driver for a tree net whose wire adds more than 40 ps) run in
       a session of their own and are routed and extracted before any
       timing repair. The o1, o0 and shift repairs follow, each on the
       extraction of the previous one's database, and a last routing
       draws every net again from its guide.
     - ``signoff`` slack and electrical checks on run r18: setup at SS
       from -136.8 ps (run r16) to -19.0 ps in o1 (25 endpoints), met in
       o0; slew from 123 pins (worst 491 ps) to 49 (worst 362.6 ps); a
       hold miss of 7.2 ps in shift at FF is new. Both checks stay open
       in the pending list
   * - 30
     - The clock ports ``clk_a``, ``clk_b`` and ``scan_clk`` meet the core
       mux's clock gates with no buffer between, which sign-off's
       electrical check fails (every port that switches needs a buffer).
     - moderate
     - The ECO's clock session puts a ``BUFx8_ASAP7_75t_SL`` behind every
       clock port that meets more than one cell (``clk_a``, ``clk_b``,
       ``scan_clk``).
     - ``signoff`` electrical check on run r18: ``port_buffers`` passes
   * - 31
     - Run r18's last routing drew every net again from its guide and moved
       the slack of the ECO's repairs by up to 19 ps: setup in o1 missed by
       19.0 ps, hold in shift by 7.2 ps, and 49 pins were over the slew
       limit. ``repair_design`` judges a net's slew on its own estimates and
       left nets that the extraction puts over the limit unchanged.
     - serious
     - A last ECO on those routes (run r20): slew to 298 ps, with the next
       stronger cell for a driver that ``repair_design`` leaves over it,
       setup to +10 ps, hold to +5 ps and in shift to +10 ps, the nets near
       setup in o1 and o0 held during the shift run; then only the changed
       nets are routed, among the wires in place.
     - ``signoff`` slack and electrical checks on run r20 (a run of
       slack, electrical and parasitics alone): setup at SS -3.7 ps in o1
       on 1 endpoint (run r18: -19.0 ps on 25), hold met in every mode
       (shift at FF +7.7 ps), no slew or capacitance miss. Slack stays
       open in the pending list
   * - 32
     - Commit 88d0d05 deleted the Makefile's rule of the one-pass clock
       routing (``eco_route``) while the stage ``5_8_clock_routed`` still
       called it, so ``make signoff`` from a clean checkout stopped before
       the final ECO with no rule for that stage.
     - moderate
     - The rule is restored unchanged (its content stamp matched), and the
       last routing of run r20 uses it too.
     - a dry run of ``make`` into an empty build folder, with synthesis
       held (``make -n -o``), lists every stage through
       ``5_18_last_routed`` and the GDS; ``make signoff`` from a clean
       checkout was not run
   * - 33
     - After run r20's last ECO one setup path in o1 still missed by 3.7 ps
       at SS (``u_gfp_encap/out_client[1][0]`` into
       ``u_just_eng/s4_count[3]``), whose cells were SLVT already except
       the two scan registers at its ends. Run r19's trial of flavour swaps
       had made a launch register faster in o1 whose scan output then
       missed hold in shift, which an o1 session cannot see.
     - moderate
     - Two flow stages on the last routes change cell flavours alone, so no
       wire changes: setup and slew in o1 (registers included, with 10 ps
       of hold kept at each output), then hold in shift, where a path's
       launch register may go back to LVT.
     - ``signoff`` on run r21: setup at SS +1.2 ps in o1, +72.8 ps in o0;
       hold met in every mode and corner (shift at FF +7.7 ps); the flow's
       shift session found no path under +5 ps
   * - 34
     - The synthesis stamp hashed the RTL under the checkout's absolute
       path, so ``make signoff`` from a clean checkout in another folder
       that shares the build folder began synthesis again, and a netlist
       that names other source paths changes every later stage's stamp.
       Rebuilding the placement stages by hand then showed that the
       detailed placement and the tree depend on the thread count. The
       netlist itself named the RTL by its absolute path, in its source
       attributes and in 128 wire names of the GFP encapsulator (a
       function's result), so two checkouts built databases that differ
       in those names.
     - moderate
     - The synthesis stamp and the netlist name the RTL relative to the
       checkout. Every stage and extraction runs on the thread count with
       which the run of record built its database, as the stage logs give
       it (the detailed
       placement on 10 threads and the tree stage on 12, the counts with
       which their successors' stamps matched); the count is part of the
       stage's stamp, and a stage without one stops the build.
     - the stamps of every stage recomputed from a clone of the
       repository in another folder matched those of the build folder
       (before the counts entered the stamps); ``3_5_placed`` built again
       at 4 and 8 threads from run r21's detailed placement equalled run
       r21's database; a rebuild from an empty build folder (run r22)
       gave the run of record's figures at every stage through
       ``5_20_vt_shift``, and a CI clone in another folder built a netlist
       and placed databases byte-identical to it; run r22's ``make
       signoff`` and release run gave run r21's sign-off figures
   * - 35
     - The timing reports of run r22 read hold in shift at +10.2 ps at TT
       and +6.3 ps at FF on the input ``egr_ready``, where sign-off reads
       +16.3 ps and +7.7 ps. The kit's integrated clock gates time their
       CLK to GCLK arc under the condition "(ENA) + (!ENA * SE)", and with
       shift's case analysis holding ``test_mode`` at 1 the timer passed
       no edge of ``scan_clk`` through the core mux's scan gate. So when
       the shift constraints set the port budgets, 1,964 of the 12,610
       registers had an arrival of ``scan_clk``, and each budget counted
       from a register of the domain trees, nearest their mean (304.3 ps
       at TT) rather than the mean of every register (313.8 ps). The
       reports lifted ``test_mode`` only after the budgets were set. The
       SDC views of shift named such a register too.
     - moderate
     - The timing reports and the SDC views read the kit's sequential
       libraries with that condition removed from the gates' timing arc
       (written by make into the build folder), and the reports time
       shift under its own case analysis with no port lifted. The flow's
       shift repair sessions and the Liberty models still lift
       ``test_mode`` and ``test_se`` and read the kit's libraries; their
       shift budgets were not changed, since the stages would all be built
       again.
     - a trial on run r22's final database: every register clocked and
       the budget register the same as sign-off's at TT, and shift at TT
       and FF equal to sign-off's figures; ``make clock-gate-libs-negative``
       (in CI) sees the rule fail on a library without clock gates; the
       second ``make signoff`` of run r22 (its record, section 4)

The table is extended, after the same kind of review, whenever later work
changes the architecture.

.. Testbench run names, defined only here

.. |clients|      replace:: ``+test=clients``
.. |overhead|     replace:: ``+test=overhead``
.. |known_answer| replace:: ``+test=known_answer``
.. |window|       replace:: ``+test=window``
.. |interleave|   replace:: ``+test=interleave``
.. |resets|       replace:: ``+test=resets``
.. |reset_min|    replace:: ``+test=reset_min``
.. |mode_swap|    replace:: ``+test=mode_swap``
.. |registers|    replace:: ``+test=registers``
.. |workload_o1|  replace:: ``+test=workload_o1``
.. |workload_o0|  replace:: ``+test=workload_o0``
