===========================
Prudhoe-MAP integration
===========================

1 Block
=======

Prudhoe-MAP is delivered as the flat hard block ``prudhoe_map`` on ASAP7,
with 13 fakeram macros inside. Coordinates below are in the block's own
frame, with the origin at the lower-left corner of the die and north up
(R0). The figures come from run r21, the layout that the flow builds,
which run r22 built again from the committed files and took through the
whole sign-off and the release run (release 1.0); the block misses the
specification's clock insertion target (section 8).

======================== ===========================================
Item                     Value
======================== ===========================================
Die                      114.48 x 444.96 um, long axis north-south
Core                     2.16 to 112.32 um in x, 2.16 to 442.80 um in y
Signal routing inside    M1 to M7
Power grid inside        M1 rails, M5 to M9 straps
Supply pins              M9 straps, north-south over the whole core
Interfaces               packet switch west, ODU framer east, register
                         port, clocks, resets and test north
======================== ===========================================

The block uses every layer up to M9 inside its outline, so the chip routes
no signal over it. The only connections from above are the bumps that land
on the M9 straps (section 6). The pins lie on the die edge, inside the
2.16 um margin around the core, and are reached from outside the outline.
The macro placement and the reasons for the outline are in the Prudhoe-MAP
specification, section 11.

2 Pins
======

The signal pins are placed by interface as the following table gives, read
from run r21's final database (the same as run r14's). Each pin is 0.084 x
0.024 um on M4 and 0.024 x 0.084 um on M5, and pins stand at least 0.192 um
apart. The ports and their functions are listed in the Prudhoe-MAP
interface, section 2.

====== ====== ===== ================= ==============================================
Edge   Layer  Pins  Span (um)         Ports
====== ====== ===== ================= ==============================================
West   M4     168   y 192.35 - 224.41 ``ing_*``
East   M4     133   y 198.68 - 224.03 ``egr_*``
North  M5     119   x 8.80 - 106.33   clocks, resets, ``ahb_*``, ``test_*``
====== ====== ===== ================= ==============================================

The north edge is ordered from west to east as given below. The packet and
framer clocks and resets enter at the corners nearest their FIFOs, and the
core clocks at the centre beside the core clock mux.

====================================== ================
North pins                             x (um)
====================================== ================
``pkt_clk``, ``pkt_rst_n``             8.80, 8.99
``hclk`` and ``ahb_*`` (93 pins)       18.20 - 35.87
``clk_a``, ``clk_b``, ``scan_clk``     56.99 - 57.37
``core_rst_n`` and ``test_*`` (19)     60.06 - 83.87
``odu_rst_n``, ``odu_clk``             106.14, 106.33
====================================== ================

The supply pins are 22 M9 straps, 1.6 um wide, from y 2.15 to 442.81 um.
VDD straps are centred at x = 9.16 um plus multiples of 10 um (11 straps,
9.16 to 109.16 um), and VSS straps at x = 4.16 um plus multiples of 10 um
(11 straps, 4.16 to 104.16 um).

3 Clocks
========

The six clocks are asynchronous to each other, and each may be driven only
by the source named in the following table. Their periods and uncertainties
are in the Prudhoe-MAP specification, section 2, and their sources in the
Prudhoe-MAP interface, section 7.1.

============== ============ ============ ============ ========================
Clock          O1           O0           Shift        Source
============== ============ ============ ============ ========================
``clk_a``      1.0625 GHz   idle         held low     PLL A
``clk_b``      idle         622.08 MHz   held low     SDH-family synthesizer
``pkt_clk``    781.25 MHz   781.25 MHz   held low     packet switch
``odu_clk``    640 MHz      320 MHz      held low     ODU framer
``hclk``       250 MHz      250 MHz      held low     fabric
``scan_clk``   held low     held low     100 MHz      tester
============== ============ ============ ============ ========================

The idle core source is timed as well, and it must run during a mode
change and after a core reset in O0, because the mux switches only while
both functional clocks run. Both core clocks must also run while the first
``core_rst_n`` after power-up is held. Otherwise the idle source may stop. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load, so the chip drives each
clock port at least that strongly. ``clk_a``, ``clk_b`` and ``scan_clk``
each meet one ``BUFx8_ASAP7_75t_SL`` behind the pin, which drives the
port's loads in the clock muxes; the other clock ports meet one cell
each.

The port budgets are external delays in ns, maximum and minimum, against the
clock given in the following table. The time left inside the block is
given in the Prudhoe-MAP interface, section 7.3.

=============== ========== =============== =============== ===============
Ports           Clock      O1 in / out     O0 in / out     Shift in / out
=============== ========== =============== =============== ===============
``ing_*``       pkt_clk    0.64 / 0.58     0.64 / 0.58     0.64 / 0.58
``egr_*``       odu_clk    0.70 / 0.625    1.40 / 1.25     0.70 / 0.625
``ahb_*``       hclk       2.2 / 2.0       2.2 / 2.0       2.2 / 2.0
``test_*``      hclk       2.2 / 2.0       2.2 / 2.0       2.2 / 2.0
=============== ========== =============== =============== ===============

The minimum input delay is 0.06 ns on ``ing_*`` and 0 elsewhere, and the
minimum output delay is 0. In shift every budget is taken on ``scan_clk``,
whose mean arrival covers every register, the core tree's included
(389.3 ps at SS in run r22).
Note that the delays count from the clock's mean arrival at the block's
port registers, not from the clock pin. In run r21 at SS that arrival is
351.7 ps for ``pkt_clk``, 363.6 ps for ``odu_clk`` and 383.0 ps for
``hclk``, since each domain's tree is delayed to the core tree's mean
arrival, and the core clock reaches its registers 385.4 to 459.0 ps after
the pin at SS and at most 334.5 ps after it at FF. The three asynchronous
resets have no budget and are bounded inside the block (Prudhoe-MAP
specification, section 2.1).

4 Resets and mode changes
=========================

``core_rst_n``, ``pkt_rst_n`` and ``odu_rst_n`` assert asynchronously and
must be held for at least 16 ns, and ``ahb_hresetn`` is synchronous to
``hclk`` and must be held for two ``hclk`` cycles. The clocks that the mode
runs must run while a reset is held. Resets can be asserted and released in any order.
What each reset clears is given in the Prudhoe-MAP specification, section
3, and the bring-up sequence in the Prudhoe-MAP interface, section 7.2.

The mode is changed through the register port, with traffic quiesced, in
the order of the Prudhoe-MAP specification, section 10.1. In short, the
switch stops and its credits return, software writes CONTROL.MODE and
waits for STATUS (or the mode change interrupt), sets CAL_LENGTH and the
calendar for the new container type, and the framer changes ``odu_clk``
between 640 and 320 MHz while it holds ``egr_ready`` low. Both ``clk_a``
and ``clk_b`` must run during the change and after a core reset in O0. A
core reset returns the core to ``clk_a`` (O1).

5 Scan
======

Scan uses ``test_mode``, ``test_se``, ``scan_clk``, ``test_si[7:0]`` and
``test_so[7:0]``. In function ``test_mode`` is held at 0, which gates the
chain inputs and outputs (``test_so`` reads 0). For shift ``test_mode`` and ``test_se`` are 1,
the functional clocks are held low, and ``scan_clk`` reaches every scan
flop. Each chain stays inside one clock domain, so no chain needs a lockup
latch. The chains of run r21's final database, stitched as in run r14,
are listed below. The longest takes 21.3 us to load at 100 MHz.

===== =========== ======
Chain Domain      Flops
===== =========== ======
0     ``hclk``    203
1     core        2,129
2     core        2,129
3     core        2,129
4     core        2,129
5     core        2,132
6     ``pkt_clk`` 1,188
7     ``odu_clk`` 563
All               12,602
===== =========== ======

Chain 5 ends on the four select flops of the core clock mux, which shift
on ``scan_clk`` while ``test_mode`` is 1. The reset synchronizers are in no
chain.

6 Power
=======

The block has one supply, VDD at 0.7 V nominal, and ground VSS. The static
IR check feeds each rail only at the chip's bumps, so the chip must place
its bumps as the following table gives. Each bump lands on the strap of
its rail under its centre, and feeds it at three points 7.5 um apart in y
along the strap, the length of a 16 um pad.

==== ===================== ========================== =====
Rail Bump x (um)           Bump y (um)                Bumps
==== ===================== ========================== =====
VDD  29.16, 79.16          25 to 425, every 50        18
VSS  4.16, 54.16, 104.16   50 to 400, every 50        24
==== ===================== ========================== =====

The power and IR figures below come from the sign-off of run r21 in O1 at
TT, with the activity of the O1 workload. O0 and shift were not run for
power. The SRAM power is only what the typical-only fakeram views state
(the Prudhoe-MAP specification, section 11.4), so every figure here is an
estimate.

============================================ =============
Item, run r21, O1, TT                        Value
============================================ =============
Total                                        83.4 mW
Macros                                       49.1 mW
Clock network                                9.9 mW
Leakage                                      2.0 mW
Static IR drop, VDD (limit 3%)               2.94%, 20.6 mV
Static IR drop, VSS (limit 3%)               1.78%, 12.5 mV
============================================ =============

The worst VDD drop lies at the egress register file ``u_egr_fifo/u_ram0``
(108.1, 245.0 um) by the east edge, and the worst VSS drop at the ingress
register file ``u_ing_fifo/u_ram1`` (6.3, 178.1 um). The VDD drop leaves
0.06% of margin, so the bump positions above must be kept.

7 Views
=======

The views are built from the final database with the commands below. The
LEF abstract and the Liberty models are committed in ``views/``, and the
rest is built on demand and never committed.

====================== =====================================================
Command                Builds
====================== =====================================================
``make views``         GDS, netlists with and without supply pins, SPEF at
                       SS and FF, LEF abstract, Liberty models of ``o1``,
                       ``o0`` and ``shift`` at SS and FF, and the SDC of
                       each mode
``make reports``       timing reports of ``o1``, ``o0`` and ``shift`` at SS,
                       TT and FF on the extracted SPEF, with a summary of
                       WNS, TNS, worst hold and slew and capacitance
                       violations
``make views-compare`` a few boundary arcs of each Liberty model against
                       flat timing of the same mode and corner, as a table
====================== =====================================================

The Liberty models carry no OCV derate and no clock port driver. Against
flat timing without them (run r22, ``make views-compare``, 76 arcs), the
models read input setup up to 12.7 ps less strict and input hold up to
11.6 ps less strict than the flat block, the latest output arrival up to
4.4 ps earlier, and the earliest output arrival up to 24.2 ps later (at
SS; 10.4 ps at FF, 11.8 ps in shift at FF). A parent that times the block
by its model should keep that much margin on those checks, above all on
hold at the block's outputs, or time the block flat with its netlist and
SPEF.

The timing reports and the SDC views read the kit's sequential libraries
with the condition "(ENA) + (!ENA * SE)" removed from the integrated
clock gates' CLK to GCLK arc (``make`` writes them into the build
folder). With the condition, OpenSTA passes no edge of ``scan_clk``
through the core mux's scan gate while the shift constraints hold
``test_mode`` at 1, so the core tree goes unclocked in shift; a timer
that reads the shift SDC with the kit's libraries unchanged should do the
same. The SDC view of shift names, for every budget, the register nearest
the mean arrival at SS and FF together.

The corners are the ASAP7 library corners given below. Every mode is
timed at all three, and TT also serves power, IR drop and clock slew. One
set of extraction rules serves every corner, so the parasitics are the
same at each. The fakeram views are typical at every corner, so paths
through the macros carry a 10% derate and are estimates.

====== ==============
Corner Conditions
====== ==============
SS     0.63 V, 100 C
TT     0.70 V, 25 C
FF     0.77 V, 0 C
====== ==============

8 Open items
============

Release 1.0 is commit 6119cf1. Run r22 built its layout from the
committed files (run r21's, to the last figure), and its whole sign-off
run passed every check of the sign-off command, as did the release run
(``signoff run --release``): setup and hold are met in every mode and
corner (worst setup +1.2 ps in O1 at SS, worst hold +4.6 ps in O1 and O0
at FF), and routing, DRC, LVS, the electrical, clock, power and IR checks
pass. The views in ``views/`` are run r21's, which run r22 rebuilt
byte-identical.

The block is not signed off against its whole specification. The core
clock's insertion is 459.0 ps against the specification's 350 ps at SS
(334.5 ps at FF), which the project's own clock tree check fails; the
sign-off command does not judge it. A top that balances its clocks
against the block should take the latencies of section 3. The miss
stands in the sign-off pending list (``signoff/pending``) with its figure
and cause.
