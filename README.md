# Prudhoe-MAP

Prudhoe-MAP is a packet-to-fgOTN sub-slot mapper, one of the two mapper slices of the fine-grain OTN edge chip. It takes client packets from the packet switch over a 128-bit credit link, encapsulates them in GFP-F, buffers four 16-byte blocks per client, and sends them to the ODU framer in calendar sub-slot order with stuff and overhead blocks. It is built flat as the level `prudhoe_map` on ASAP7, with a core clock of 1.0625 GHz in O1 (`clk_a`) or 622.08 MHz in O0 (`clk_b`), scan shift on `scan_clk`, six asynchronous clocks, 13 SRAM macros and about 70,000 cells at `CLIENTS` = 192.

<img src="runs/images/r20_units.png" alt="Units of run r20's layout, with the macros and the core clock trunk">

The picture shows run r20's final layout (north up): the 13 macros, the logic of each unit in its own colour, and the core clock trunk with its quarters and taps, drawn by `make image-units`. It is the layout of runs r21 and r22 as well, since run r21 changes only the flavour of 57 cells and run r22 built the same databases again. The routing layers are in `runs/images/r20_routed.png`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip team's notes are in [doc/integration.rst](doc/integration.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL at this commit is not the RTL of release 1.0. Commit e4d2b64 mends four faults of release 1.0: a reset of a FIFO's write side lost while the flush handshake waited in W_DONE, which let blocks from before a core reset reach the framer and left a random write pointer after power-up; the swap-done and mode-change-done interrupts, which a short event could miss; and the drop count's Gray copy, which changed several bits at once at `pkt_rst_n`. Every test of the mends fails on release 1.0 and passes on this RTL ([runs/r23_mended_rtl.rst](runs/r23_mended_rtl.rst), section 1). Run r23 lays out this RTL with release 1.0's flow and one added stage, which draws again the nets of the violations that the last routing leaves; the layout is routed, with no router violation, no deck violation in the 108 windows that the deck ran, no LVS short or open and no antenna violation in the router's check (the kit has no antenna rules for sign-off), and the gate-level bench passes on its final netlist. Its timing does not close: the sign-off command gives SIGNOFF FAIL on it (run r23, flow of commit b948795, `signoff run` outside `make signoff`), with setup in O1 at SS at -96.4 ps (333 endpoints, from the calendar macro's read port into `u_client_buf`), 47 pins over the slew limit at SS and 7 clock pins over the clock slew limit at TT; every hold item passes. The core tree's skew is 143.5 ps, against 101.2 ps before the clock edits of `5_7_eco_clock`, whose split of one quarter's taps made the late half later, and the hold repairs after it inserted 3,382 buffers where release 1.0's inserted 1,259 ([runs/r23_mended_rtl.rst](runs/r23_mended_rtl.rst), sections 3 to 5). Run r24 laid this RTL out again with two clock tree changes: the clock ECO delays the packet far group again, since the first ECO's sizing of its delay buffer took 108 to 173 ps from it, which the drop count's Gray copy lost in setup, and the tree stage gives each quarter of eight taps a second quarter buffer, which on the global routing brings quarter 3's taps from 380 to 426 ps down to 352 to 362 ps ([runs/r24_tree_rework.rst](runs/r24_tree_rework.rst)). The flow at this commit runs the clock edits and the fixes on the first ECO's routes and routes every net in full once after them, which takes two of run r24's four detailed routings out; run r25 lays the RTL out with it and ended in that full routing, on a machine on which every stage took 1.5 to 2 times as long as on run r24's ([runs/r25_shorter_flow.rst](runs/r25_shorter_flow.rst)). Runs r24 and r25 measured the core tree of this RTL only on one-pass routings, and no layout of it after run r23's is finished or has sign-off figures; the commands that continue are `make final` and then `make signoff`. **This RTL has no signed-off layout.** Every layout figure below is release 1.0's, of the old RTL.

Release 1.0 is commit 6119cf1, with run r22 ([runs/r22_rebuild.rst](runs/r22_rebuild.rst)) behind it. Run r22 built every stage again from an empty build folder with `make signoff` from a clean clone (at commit f8719ce, whose stages the later commits leave unchanged: every stage's content stamp still matched at 6119cf1), and every stage whose figures are on record gave them exactly (cells, hold buffers, router violations after each pass, wire length and vias), in 4 h 49 min, while `make views` rebuilt the committed LEF and Liberty models byte-identical. From the same clone at commit 6119cf1, `make signoff` ran the whole `signoff run` with `--record` in `o1`, `o0` and `shift` at SS, TT and FF beside every own check, simulation and timing report, and `make release` (`signoff run --release`) followed. The layout is the run of record's: run r18's placement and clock tree with the ECO on its routes, run r20's last ECO with a routing of only the changed nets ([runs/r20_last_eco.rst](runs/r20_last_eco.rst)), and run r21's threshold-voltage swaps that change no wire ([runs/r21_vt_release.rst](runs/r21_vt_release.rst)). On run r22:

- the sign-off command's verdict is SIGNOFF PASS (29 checks), and the release run's is SIGNOFF PASS as well (30 checks, every figure equal to [runs/signoff.csv](runs/signoff.csv));
- setup is met in every mode and corner (worst +1.2 ps in O1 at SS), and so is hold (worst +4.6 ps in O1 and O0 at FF, +7.7 ps in `shift` at FF);
- routing, DRC, LVS, the electrical, clock, power and IR checks, the benches, coverage, mutants and the gate-level benches pass;
- the core clock's insertion is 459.0 ps against the specification's 350 ps at SS in O1 and O0 (334.5 ps at FF), which the own check `make check-clock-tree` fails; the sign-off command does not judge it. It stands in [signoff/pending](signoff/pending) as the project's own row, with its figure and cause, and `make signoff` ends failed on that check alone.

**The block is not signed off against its whole specification**: the sign-off command passes it, but it misses the specification's core clock insertion target, and that miss is open. Every tree design on record has missed it (seven at the tree stage and two global routings in runs r16 and r17, none below 426 ps at the tree stage, and the routed trees of runs r14, r16 and r18); the tree is run r18's. A top that balances its clocks against the block should take the latencies in [doc/integration.rst](doc/integration.rst), section 3.

The following table gives the targets against the measured results. Runs r10 to r22 use the RTL of commit e7aef33, which is release 1.0's. Run r22's figures come from `make signoff` at commit 6119cf1 on the databases that run r22 built; figures of earlier runs name their run and commit: run r10 and r16 (flow of commit eb1c880, where `make signoff` ran at commit d0e146a). Figures of the mended RTL (commit e4d2b64 and later) come from the simulations that read only the RTL or the synthesized netlist, and name their commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, every run | pass | 12 of 12 runs pass (20 of 20 items) on the mended RTL; release 1.0 fails `test=resets` | `signoff run --only lock,design,bench,coverage,mutants`, e4d2b64 |
| Throughput, `bench_min_core_blocks_per_kcycle` | at least 995 | 999 | `signoff run --only ...`, e4d2b64 |
| Coverage, lines and branches | at least 90% | 99.1% of lines, 98.0% of branches (release 1.0: 99.6% and 99.5%) | `signoff run --only ...`, e4d2b64 |
| Mutants | at least 85% of all, 70% of control | 90% of all (27 of 30), 100% of control (20 of 20); the three survivors of every run since r16 | `signoff run --only ...`, e4d2b64 |
| Tests of the mended faults | fail on release 1.0, pass on the mended RTL | all six: the `resets` run, the extra bench's `swap_phase` and `mode_change`, `sim-start-state` (400 seeds), `sim-drop-count-skew` and the four-state check | r23, section 1, e4d2b64 and 6e86cdb |
| Gate-level bench, synthesized and final netlists | pass from three random starts and all ones | 24 of 24 runs pass; on the mended RTL 24 of 24 with run r23's final netlist, which fails sign-off on timing | `make signoff`, r22, 6119cf1; `signoff run`, r23, b948795 |
| Equivalence, RTL match, structure, crossings | pass | all four pass (with `test_se` and `test_mode` at 0) | `make signoff`, r22, 6119cf1 |
| Cells, synthesized | at most 100,000 planned, about 50,000 estimated | 72,468 and 13 macros | r10, e7aef33 |
| Setup and hold after the tree, estimated wires | met | O1 WNS -37.83 ps (the scan path into the mux's select flop, which sign-off does not time in O1), hold +11.69 ps; O0 +3.32 ps and +12.01 ps | r16, eb1c880 |
| Setup, routed, O1 and O0 at SS | met | O1 +1.2 ps (a scan input of the core mux's `enable_a`); O0 +72.8 ps; estimate (r20: -3.7 ps on 1 endpoint, r18: -19.0 ps on 25, r16: -136.8 ps) | `make signoff`, r22, 6119cf1 |
| Hold, routed, every mode at SS, TT and FF | met | met; worst +4.6 ps in O1 and O0 at FF (`egr_ready` into `u_egr_link`), estimate (r18: `shift` at FF -7.2 ps) | `make signoff`, r22, 6119cf1 |
| Hold, routed, shift | met | +7.7 ps at FF, +15.8 ps at SS, +16.3 ps at TT (r18: -7.2 ps at FF, r14: -140.5 ps) | `make signoff`, r22, 6119cf1 |
| Slew and capacitance, routed | within Liberty's limits | no pin over either limit at SS, TT or FF; the clock ports `clk_a`, `clk_b` and `scan_clk` are buffered (r18: 49 pins over 320 ps at SS and one output 0.08 fF over at FF; r16: 123 pins) | `make signoff`, r22, 6119cf1 |
| Core clock skew, O1 and O0 | at most 80 ps | 73.7 ps at SS, 62.7 ps at FF, in O1 and O0 (r18: 73.8 ps at SS; r16: 143.8 ps) | `make check-clock-tree` in `make signoff`, r22, 6119cf1 |
| Core clock insertion, O1 and O0 | at most 350 ps | **missed**: 459.0 ps in O1 and O0 at SS, 334.5 and 334.4 ps at FF (r18: 458.9 ps; r14: 440.4 ps, r16: 502.7 ps at SS); at the tree stage no design of runs r16 and r17 came below 426 ps | `make check-clock-tree` in `make signoff`, r22, 6119cf1; r17 |
| Port registers of `pkt_clk` and `odu_clk` | within 5% of the period of their mean | within 28.4 ps (`pkt_clk`, 64 ps allowed) and 16.4 ps (`odu_clk`, 78 ps allowed) at SS; clock slew at TT at most 57.0 ps against 60 ps | `make signoff`, r22, 6119cf1 |
| SLVT share of cells | at most 28% | 18.37% of 84,986 cells (r20: 18.30%) | `make check-vt-share` in `make signoff`, r22, 6119cf1 |
| Start and final utilization | 52%, and at most 70% | 0.5202 at the start, 0.5655 final | `make check-utilization` in `make signoff`, r22, 6119cf1 |
| Static IR drop | at most 3% per rail | VDD 2.94% (20.6 mV) at the east register file, VSS 1.78%, with 83.4 mW on the O1 workload at TT, estimate | `make signoff`, r22, 6119cf1 |
| Detailed routing | no violation | no violation, short or open; 1,148,341 um of wire, 1,170,679 vias | `make signoff`, r22, 6119cf1 |
| DRC, LVS, antennas | clean | DRC none outside the stock rules on 108 of 540 windows; LVS no short or open; the router's antenna check finds none (the kit has no antenna rules for sign-off) | `make signoff`, r22, 6119cf1 |
| Mux switch simulation, both directions | no phase under 470.6 ps, no block lost or duplicated | shortest high and low phase 471 ps in both directions, no packet lost or cut, bench passes, 8 seeds | `make signoff`, r22, 6119cf1 |
| Mux select against its exception | select changes only at rest, never both branches open | pass, 8 seeds (each 12 changes to `clk_b` and 12 back, 4 of them by a core reset at rest); both negative cases fail; a core reset during a switch to `clk_b` can open both branches (design review, finding 27) | `make signoff`, r22, 6119cf1 |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | committed from run r21; run r22 rebuilt the LEF and the six Liberty models byte-identical, and the `rebuilt` check passes (7 of 7) | `make signoff`, r22, 6119cf1 |
| Timing reports, every mode at SS, TT and FF | built from the final database | WNS and worst hold of each of the nine sessions equal sign-off's to 0.01 ps (r22 at db5fc74: `shift` hold at TT +10.2 ps against sign-off's +16.3 ps, design review finding 35) | `make reports` in `make signoff`, r22, 6119cf1 |
| Liberty models against flat timing | compared, a few arcs of each model | 76 arcs timed on both sides; the models favour the parent by up to 12.7 ps on input setup and hold, 4.4 ps on the latest and 24.2 ps on the earliest output arrival (cause not traced) | `make views-compare`, r22, 618b5af |
| Scan shift simulation | every chain | 8 chains, 12,602 flops, every bit, on the final database | `make signoff`, r22, 6119cf1 |
| Four-state reset simulation | no control output unknown | pass on the mended RTL's synthesized netlist with the cell and macro models (14.5 us: resets, bring-up, traffic on four clients); release 1.0's netlist fails, with `egr_valid`, `egr_kind`, `egr_mfs`, `ing_ready`, `ing_credit_*` and `ahb_irq` unknown to the end (run r22's pass was of the RTL, where unknown conditions fell into reset branches) | `make sim-four-state`, 6e86cdb |
| Early sign-off on the stitched database | PARTIAL with no failure | placement, sdc, constrained, exceptions pass (4 passed) | `.ci/run` at 6119cf1 |

In run r14 the router stopped with 785 violations, and the ECO trial on its routes (r15) stalled at 77 on the double-width trunk rule. Run r16's second routing, with the trunk at the layers' own width, ended with none. Run r16's tree keeps every leaf tree one level deep below 24 taps, but the tap level costs what the leaf levels saved, and on the final routes the quarter at 3/8 drives its taps through 93 ps of M4, so its insertion is higher than r14's. Three more tree designs at the tree stage (r17) gained at most 4 ps. Run r18's clock session gave the far half of that quarter's taps a second driver, and after its last routing the eight taps switch within 19 ps of each other (61 ps in run r16), and the skew now meets its limit. In run r23 the same edit, drawn again among the wires in place beside the SRAM next to that quarter's buffer, made the whole quarter later (skew 143.5 ps), so from run r24 on the tree stage itself gives each quarter of eight taps a second quarter buffer for its far four taps, and the trunk is routed with it from the first global routing.

Figures for paths through the macros rest on their typical-only views and are estimates. The run records in [runs/](runs/README.rst) give the reports behind each figure. The design is one flat level, so there is no hierarchy to time flat.

## RTL freeze

The RTL was frozen at commit e7aef33, and release 1.0 is built from it. Commit e4d2b64 changes it for the four faults above, each shown by a failing test. At that commit synthesis gives 72,468 standard cells of 9,464.7 um2 (9,704.7 um2 in the floorplan database, whose measure of the same netlist is 2.5% larger) and 13 macros of 15,318.0 um2 (`build/prudhoe_map/reports/synth_stat.txt`). With 224.7 um2 of taps, 52% starting utilization at 4:1 with the long axis north-south gives a core of 110.16 x 440.64 um and a die of 114.48 x 444.96 um (a margin of 2.16 um for the pins), which `flow/scripts/floorplan.tcl` draws. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI. The cell count of the mended RTL is 72,232 cells of 24,769.9 um2 with the macros (run r23).

## Tools

The project needs the `signoff` command installed on the machine (version 1.6d was used), which is the project's sign-off: only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, Python 3.11 with pytest, and GNU make.

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's tests, `signoff run signoff/prudhoe_map.toml --only lock,design,bench,coverage,mutants`, the tests of the mended faults that read the RTL (`sim-start-state`, `sim-drop-count-skew`, `sim-bench-extra`), the flow through global placement and scan stitching with its stage checks, `signoff run --early` on that database, the floorplan check together with its negative case, and the negative case of the rule that writes the reports' sequential libraries.

| Target | Does |
|---|---|
| `make synth` | ORFS synthesis (`build/prudhoe_map/1_synth.v`) |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching, repair, detailed placement |
| `make report` | placed timing at SS in O1 (`build/prudhoe_map/reports/placed_o1_ss.rpt`) |
| `make cts` | clock trunk, quarters and taps, the domain, port and far group trees, then repair at SS and FF in O1 and O0 |
| `make route` | global routing with repair and antennas, then a first detailed routing of one pass (`ROUTE_ITERATIONS`, the last pass, 0 by default), whose wires serve the ECO's extraction |
| `make eco` | extraction of the first routes, repair of setup, hold and clock slew in `o1`, `shift` and `o0` on them, then, on the same routes, the clock edits in a run of their own (clock port buffers, a delay chain for a domain's far or port group that comes more than one buffer ahead of its main group, and long clock nets), then setup, slew and hold in `o1`, `o0` and `shift`, each on the extraction of the previous run's database with its changed nets not yet routed, and detailed routing of every net again from its guide (`ECO_ROUTE_ITERATIONS`, the last pass, 12 by default); then the last repairs on those routes (`flow/scripts/eco_last.tcl`): slew, setup and hold in `o1` and `o0`, and hold in `shift` with the nets near setup in `o1` and `o0` held, and a routing of only the nets that they changed among the wires in place (`LAST_ROUTE_ITERATIONS`, 20; a pin that the router finds without an access point has its net's wires removed, and the stage is tried again, up to four times; the pins on which the attempts of runs r18, r20 and r23 stopped, listed in `flow/access_pins`, lose their nets' wires from the first attempt). Last come threshold-voltage swaps that change no wire (`flow/scripts/vt_swap.tcl`): the cells of `o1` paths under +10 ps at SS and the drivers of pins over 300 ps go from LVT to SLVT, and then the cells of `shift` paths under +5 ps of hold at FF, launch registers included, from SLVT to LVT. After them, `5_21_drc_routed` (`flow/scripts/drc_route.tcl`) takes every signal net named in the last routing's final violation report, removes its wires and draws it again among the wires in place, with the same retry on pins without an access point, starting from the pins of run r23's last routing; the finish stage reads its database. Every stage and extraction runs on the thread count with which the run of record built its database, as the stage's log gives it (a table in the Makefile, which is part of each stage's stamp), and the detailed router within its stage on 12, whatever `NUM_CORES` says, since the detailed placement, the tree and the router give other results at other counts; `NUM_CORES` sizes synthesis, the checks, the views and the reports. Up to run r24 the first ECO's database was routed in full, and the clock edits routed in one pass of their own, before the fixes (stages `5_6_eco_routed` and `5_8_clock_routed`, with the pin list `flow/access_pins/5_8_clock_routed.txt`, which stays in the tree unused); they run at commit 2cfb6c1 |
| `make vt-trial` | a trial outside the flow (run r19): threshold-voltage swaps on run r18's routes, hold in `shift` (SLVT to LVT) and then setup and slew in `o1` (LVT to SLVT); its databases do not feed the finish stage |
| `make gds` | filler, final database, netlists, SPEF and GDS |
| `make check-clock-tree check-vt-share check-utilization` | own layout measurements on the final database |
| `make sim-four-state sim-scan-shift sim-mux-switch sim-mux-select` | own simulations; the four-state one runs on the synthesized netlist with the kit's cell models and the macro models |
| `make sim-start-state sim-drop-count-skew sim-bench-extra` | the tests of the mended faults outside the sign-off bench: random power-up state with the FIFOs' flush states forced, the drop count's Gray bits skewed into the register port, and the extra bench of the swap and mode change interrupts; `VERIFY_RTL` runs them on another RTL folder |
| `make sim-release-faults` | every test of the mended faults on release 1.0's RTL (commit 6119cf1, by `git archive`), each of which must fail with its message |
| `make checks-negative sim-negative sim-faults-negative` | each own check on its bad input, which must fail |
| `make image` | layout picture of the placed database |
| `make image-routed` | picture of the routing layers of the final GDS |
| `make image-units` | picture of the final layout with each unit's logic in its own colour, the macros and the core trunk |
| `make views` | hand-off views of the final database: GDS, netlists with and without supplies, SPEF, LEF abstract, Liberty models of `o1`, `o0` and `shift` at SS and FF, and each mode's SDC with the budgets as numbers (`build/prudhoe_map/views`) |
| `make reports` | routed timing of `o1`, `o0` and `shift` at SS, TT and FF, one session a corner (`build/prudhoe_map/reports/timing`), with the kit's sequential libraries less the condition on the clock gates' CLK to GCLK arc (`build/prudhoe_map/lib`, written by make), so that in `shift` the core tree is clocked under the constraints' case analysis and the port budgets count from the same registers as sign-off's; the SDC views read the same libraries |
| `make views-compare` | a few boundary arcs of each Liberty model (input setup and hold, latest and earliest output arrival) against flat timing of the same mode and corner, without OCV derate, uncertainty or clock port driver, as a table (`build/prudhoe_map/views/compare/table.txt`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | every stage to GDS, the views, the whole `signoff run` with `--record`, and beside it every own check and simulation and the timing reports |
| `make release` | `signoff run --release` on the final layout: the release bars, with the figures compared with `runs/signoff.csv` |

`make signoff` rebuilds every result from a clean checkout, through the ECO stages, and writes the command's figures to `runs/signoff.csv`; the own checks and simulations run beside the command. Run r16's `make signoff` at commit d0e146a took about 2 h 31 min of detailed routing on 12 threads (38.4 GB at its peak) and 66 minutes of `signoff run` on 12 cores. Run r18's ECO on the final routes adds a one-pass clock routing (34 minutes), three repair sessions and a last routing of every net (2 h 35 min on 12 threads, 37.9 GB); its `signoff run` took 61 minutes on 12 cores. Run r20's last repairs add three repair sessions and a routing of the changed nets (3 h 44 min on 12 threads, of which about 2 h 10 min went to three attempts that stopped on DRT-1231; the fourth took 1 h 25 min, 39.0 GB). Run r21's swaps add two sessions of about four minutes each, and its `make signoff` at commit f353f7c, on a build folder whose stages were up to date, took 68 minutes (the command on 10 cores, 4 for the own checks). On the machine of run r22 the whole rebuild from an empty build folder took 4 h 49 min through the stages (the five routings 16, 59, 14, 76 and 37 minutes on 12 threads) and 12 minutes of `make views`; its `make signoff` on the built folder took 38 minutes at commit db5fc74 and 46 minutes at commit 6119cf1, which wrote the three SDC views again first, and `make release` 37 minutes at commit db5fc74 and 48 minutes at commit 6119cf1 (beside a CI run). The flow at this commit keeps three of those five routings, beside the routing of the last violations that run r23 added, since the first ECO's database is no longer routed in full and the clock edits get no routing of their own; run r25's record gives the times that it is expected to take, about 5 to 6 hours to the end of the sign-off command on run r24's machine, estimated from earlier runs' stage times ([runs/r25_shorter_flow.rst](runs/r25_shorter_flow.rst), section 4). The committed files in `views/` are those of run r21, which run r22 rebuilt byte-identical. A stage is redone when the content of its inputs changes, through hash stamps in `build/prudhoe_map/stamps`. The reference model writes the known-answer vectors with `python3 model/prudhoe_map_model.py vectors tests/cases`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/` | self-checking testbench, and the model of the two-clock 64x64 register file |
| `model/` | reference model of the mapping in Python |
| `tests/` | model tests, and test inputs in `tests/cases/` |
| `verify/` | own simulations: four-state reset, scan shift, clock mux, and the tests of the mended faults |
| `checks/` | own layout checks on the final database |
| `constraints/` | SDC of the modes `o1`, `o0` and `shift`, in ps and fF |
| `flow/` | ORFS synthesis settings, the Tcl stages, and the pins that the router found without an access point in the run of record (`flow/access_pins`) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `views/` | LEF abstract and Liberty models of the layout that the flow builds (run r21, rebuilt byte-identical by run r22), generated by `make views` |
| `runs/` | table of runs, run records and layout pictures |
