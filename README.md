# Prudhoe-MAP

Prudhoe-MAP is a packet-to-fgOTN sub-slot mapper, one of the two mapper slices of the fine-grain OTN edge chip. It takes client packets from the packet switch over a 128-bit credit link, encapsulates them in GFP-F, buffers four 16-byte blocks per client, and sends them to the ODU framer in calendar sub-slot order with stuff and overhead blocks. It is built flat as the level `prudhoe_map` on ASAP7, with a core clock of 1.0625 GHz in O1 (`clk_a`) or 622.08 MHz in O0 (`clk_b`), scan shift on `scan_clk`, six asynchronous clocks, 13 SRAM macros and about 70,000 cells at `CLIENTS` = 192.

<img src="runs/images/r16_units.png" alt="Units of run r16's layout, with the macros and the core clock trunk">

The picture shows run r16's final layout (north up): the 13 macros, the logic of each unit in its own colour, and the core clock trunk with its quarters and taps, drawn by `make image-units`. The routing layers are in `runs/images/r16_routed.png`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip team's notes are in [doc/integration.rst](doc/integration.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (see below). Run r16 is the layout of record. It was taken to GDS with no router violation and through the whole `make signoff` at commit d0e146a: the `signoff run` in `o1`, `o0` and `shift` at SS, TT and FF, every own check and simulation, and the timing reports. The block is **not signed off**. Routing, DRC, LVS, clocks, power and IR drop pass, and the misses are these:

- setup at SS misses by 136.8 ps in O1 and O0, on the packet side's reset release and between two quarters of the core tree;
- 123 pins are over the slew limit at SS, and the three core clock ports reach the clock mux with no buffer;
- the core clock's insertion is 502.7 ps (O1) and 503.5 ps (O0) against 350 ps, and its skew 143.8 ps against 80 ps, at SS.

Each stands in [signoff/pending](signoff/pending) with its figure and cause. The setup and slew misses come from the ECO stages, which repaired hold after editing clock nets that had no parasitics in the same session, and sized drivers on the first routing's parasitics (run r16's record). The flow now ends with an ECO on the final routes, in which the clock edits (including a buffer at each of the three clock ports) are routed and extracted before any timing repair. Run r18 applies it to run r16's routes: after its timing repairs the flow reads setup at +0.09 ps and hold at +5.03 ps in O1 (estimates, with the new nets unrouted), but its last routing stopped in its second pass on a router error (DRT-1231, a pin of an unchanged net without an access point) and its retry could not end in the time left, so run r18 has no final database and no sign-off yet ([runs/r18_final_eco.rst](runs/r18_final_eco.rst)). The insertion target has been missed by every tree design on record (seven at the tree stage and two global routings in runs r16 and r17), none below 426 ps at the tree stage. With the pending list brought to run r16, the `signoff run` on the same layout ends SIGNOFF OPEN (28 checks pass; slack and electrical open).

The following table gives the targets against the measured results. Runs r10 to r17 use the frozen RTL of commit e7aef33, run r14 the flow of commit 49caf5d with `ROUTE_ITERATIONS=3`, and run r16 the flow of commit eb1c880, unchanged at commit d0e146a, where `make signoff` ran on it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, every run | pass | 12 of 12 runs pass (20 of 20 items) | `make signoff`, r16, d0e146a |
| Throughput, `bench_min_core_blocks_per_kcycle` | at least 995 | 999 | `make signoff`, r16, d0e146a |
| Coverage, lines and branches | at least 90% | 99.6% of lines, 99.5% of branches | `make signoff`, r16, d0e146a |
| Mutants | at least 85% of all, 70% of control | 90% of all (27 of 30), 100% of control (20 of 20) | `make signoff`, r16, d0e146a |
| Gate-level bench, synthesized and final netlists | pass from three random starts and all ones | 24 of 24 runs pass | `make signoff`, r16, d0e146a |
| Equivalence, RTL match, structure, crossings | pass | all four pass (with `test_se` and `test_mode` at 0) | `make signoff`, r16, d0e146a |
| Cells, synthesized | at most 100,000 planned, about 50,000 estimated | 72,468 and 13 macros | r10, e7aef33 |
| Setup and hold after the tree, estimated wires | met | O1 WNS -37.83 ps (the scan path into the mux's select flop, which sign-off does not time in O1), hold +11.69 ps; O0 +3.32 ps and +12.01 ps | r16, eb1c880 |
| Setup, routed, O1 and O0 at SS | met | -136.8 ps (66 endpoints in O1, 29 in O0, TNS -1.43 ns in O1), estimate; 29 on the packet reset release behind 13 hold buffers of the ECO stages, 37 below the core tree's quarter at 3/8 | `make signoff`, r16, d0e146a |
| Hold, routed, every mode at SS, TT and FF | met | +0.09 ps, estimate | `make signoff`, r16, d0e146a |
| Hold, routed, shift | met | passes at SS, TT and FF (r14: -140.5 ps) | `make signoff`, r16, d0e146a |
| Slew and capacitance, routed | within Liberty's limits | 123 pins over 320 ps at SS (worst 491 ps, the packet far group's delay buffer), 2 at TT and FF; no capacitance miss; the clock ports `clk_a`, `clk_b` and `scan_clk` have no buffer | `make signoff`, r16, d0e146a |
| Core clock skew, O1 and O0 | at most 80 ps | 143.8 ps at SS (registers 358.9 to 502.7 ps), 130.7 ps at FF | `make check-clock-tree`, r16, d0e146a |
| Core clock insertion, O1 and O0 | at most 350 ps | 502.7 ps in O1 and 503.5 ps in O0 at SS, 386.3 and 386.9 ps at FF (r14: 440.4 ps at SS); at the tree stage no design of runs r16 and r17 came below 426 ps | `make check-clock-tree`, r16, d0e146a; r17 |
| Port registers of `pkt_clk` and `odu_clk` | within 5% of the period of their mean | within 25.6 ps (`pkt_clk`, 64 ps allowed) and 15.9 ps (`odu_clk`, 78 ps allowed) at SS; clock slew at TT at most 56.5 ps against 60 ps | `make signoff`, r16, d0e146a |
| SLVT share of cells | at most 28% | 18.35% of 83,412 cells | `make check-vt-share`, r16, d0e146a |
| Start and final utilization | 52%, and at most 70% | 0.5202 at the start, 0.5631 final | `make check-utilization`, r16, d0e146a |
| Static IR drop | at most 3% per rail | VDD 2.94% (20.6 mV) at the east register file, VSS 1.78%, with 83.5 mW on the O1 workload at TT, estimate | `make signoff`, r16, d0e146a |
| Detailed routing | no violation | none after nine passes; no short, no open | `make signoff`, r16, d0e146a |
| DRC, LVS, antennas | clean | DRC none outside the stock rules on 108 of 540 windows; LVS no short or open; antennas pass | `make signoff`, r16, d0e146a |
| Mux switch simulation, both directions | no phase under 470.6 ps, no block lost or duplicated | shortest high and low phase 471 ps in both directions, bench passes, 8 seeds | `make signoff`, d0e146a |
| Mux select against its exception | select changes only at rest, never both branches open | pass, 8 seeds (each 12 changes to `clk_b` and 12 back, 4 of them by a core reset at rest); both negative cases fail; a core reset during a switch to `clk_b` can open both branches (design review, finding 27) | `make signoff`, d0e146a (counts from `make sim-mux-select`, 6824dae) |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built from run r16; the committed LEF and six models equal the rebuilt ones (`rebuilt`, 7 of 7) | `make signoff`, r16, d0e146a |
| Scan shift simulation | every chain | 8 chains, 12,602 flops, every bit, on the final database | `make signoff`, r16, d0e146a |
| Four-state reset simulation | no control output unknown | pass | `make signoff`, d0e146a |
| Early sign-off on the stitched database | PARTIAL with no failure | placement, sdc, constrained, exceptions pass | `.ci/run` at 3fe037d |

In run r14 the router stopped with 785 violations, and the ECO trial on its routes (r15) stalled at 77 on the double-width trunk rule. Run r16's second routing, with the trunk at the layers' own width, ended with none. Run r16's tree keeps every leaf tree one level deep below 24 taps, but the tap level costs what the leaf levels saved, and on the final routes the quarter at 3/8 drives its taps through 93 ps of M4, so its insertion is higher than r14's. Three more tree designs at the tree stage (r17) gained at most 4 ps.

Figures for paths through the macros rest on their typical-only views and are estimates. The run records in [runs/](runs/README.rst) give the reports behind each figure. The design is one flat level, so there is no hierarchy to time flat.

## RTL freeze

The RTL is frozen at commit e7aef33. At that commit synthesis gives 72,468 standard cells of 9,464.7 um2 (9,704.7 um2 in the floorplan database, whose measure of the same netlist is 2.5% larger) and 13 macros of 15,318.0 um2 (`build/prudhoe_map/reports/synth_stat.txt`). With 224.7 um2 of taps, 52% starting utilization at 4:1 with the long axis north-south gives a core of 110.16 x 440.64 um and a die of 114.48 x 444.96 um (a margin of 2.16 um for the pins), which `flow/scripts/floorplan.tcl` draws. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

## Tools

The project needs the `signoff` command installed on the machine (version 1.6d was used), which is the project's sign-off: only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, Python 3.11 with pytest, and GNU make.

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's tests, `signoff run signoff/prudhoe_map.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its stage checks, `signoff run --early` on that database, and the floorplan check together with its negative case.

| Target | Does |
|---|---|
| `make synth` | ORFS synthesis (`build/prudhoe_map/1_synth.v`) |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching, repair, detailed placement |
| `make report` | placed timing at SS in O1 (`build/prudhoe_map/reports/placed_o1_ss.rpt`) |
| `make cts` | clock trunk, quarters and taps, the domain, port and far group trees, then repair at SS and FF in O1 and O0 |
| `make route` | global routing with repair and antennas, then a first detailed routing of one pass (`ROUTE_ITERATIONS`, the last pass, 0 by default), whose wires serve the ECO's extraction |
| `make eco` | extraction of the first routes, repair of setup, hold and clock slew in `o1`, `shift` and `o0` on them, then detailed routing of every net again (`ECO_ROUTE_ITERATIONS`, the last pass, 12 by default); then the ECO on the final routes: clock port buffers and long clock nets in a run of their own, routed in one pass (`CLOCK_ROUTE_ITERATIONS`, 0) and extracted, then setup, slew and hold in `o1`, `o0` and `shift`, each on the extraction of the previous run's database with its changed nets not yet routed, and a last routing of every net again from its guide, as the second routing does (`ECO_ROUTE_ITERATIONS`, 12). Every routing runs on 12 threads whatever `NUM_CORES` says, since the router repeats exactly only at one thread count |
| `make gds` | filler, final database, netlists, SPEF and GDS |
| `make check-clock-tree check-vt-share check-utilization` | own layout measurements on the final database |
| `make sim-four-state sim-scan-shift sim-mux-switch sim-mux-select` | own simulations |
| `make checks-negative sim-negative` | each own check on its bad input, which must fail |
| `make image` | layout picture of the placed database |
| `make image-routed` | picture of the routing layers of the final GDS |
| `make image-units` | picture of the final layout with each unit's logic in its own colour, the macros and the core trunk |
| `make views` | hand-off views of the final database: GDS, netlists with and without supplies, SPEF, LEF abstract, Liberty models of `o1`, `o0` and `shift` at SS and FF, and each mode's SDC with the budgets as numbers (`build/prudhoe_map/views`) |
| `make reports` | routed timing of `o1`, `o0` and `shift` at SS, TT and FF, one session a corner (`build/prudhoe_map/reports/timing`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | every stage to GDS, the views, the whole `signoff run`, every own check and simulation, and the timing reports |

`make signoff` rebuilds every result from a clean checkout, through the ECO stages, and writes the command's figures to `runs/signoff.csv`. Run r16's `make signoff` at commit d0e146a took about 2 h 31 min of detailed routing on 12 threads (38.4 GB at its peak) and 66 minutes of `signoff run` on 12 cores. The committed files in `views/` are those of run r16, whose layout the flow of commit d0e146a builds. From commit 157c3be the flow goes on past that layout with the ECO on the final routes (run r18), so `make signoff` at a later commit builds run r18's layout, which has not yet been finished. A stage is redone when the content of its inputs changes, through hash stamps in `build/prudhoe_map/stamps`. The reference model writes the known-answer vectors with `python3 model/prudhoe_map_model.py vectors tests/cases`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/` | self-checking testbench, and the model of the two-clock 64x64 register file |
| `model/` | reference model of the mapping in Python |
| `tests/` | model tests, and test inputs in `tests/cases/` |
| `constraints/` | SDC of the modes `o1`, `o0` and `shift`, in ps and fF |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `views/` | LEF abstract and Liberty models of the layout of record, generated by `make views` |
| `runs/` | table of runs, run records and layout pictures |
