# Prudhoe-MAP

Prudhoe-MAP is a packet-to-fgOTN sub-slot mapper, one of the two mapper slices of the fine-grain OTN edge chip. It takes client packets from the packet switch over a 128-bit credit link, encapsulates them in GFP-F, buffers four 16-byte blocks per client, and sends them to the ODU framer in calendar sub-slot order with stuff and overhead blocks. It is built flat as the level `prudhoe_map` on ASAP7, with a core clock of 1.0625 GHz in O1 (`clk_a`) or 622.08 MHz in O0 (`clk_b`), scan shift on `scan_clk`, six asynchronous clocks, 13 SRAM macros and about 70,000 cells at `CLIENTS` = 192.

<img src="runs/images/r13_placed.png" alt="Placed layout, run r13" height="300">

The picture is the placed design of run r13 on the outline of the RTL freeze (macros grey, cells coloured by unit, north up). No routed layout exists yet, and `make image-routed` draws one from the final GDS once it does. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (see below). Run r12 reached the second pass of detailed routing, and run r13, the rebuild with the committed flow, reached the third pass of detailed routing, so no routed database or GDS exists and the whole `signoff run` has not been made on any layout. The block is **not signed off**: the misses and the checks not yet run stand in [signoff/pending](signoff/pending) with their figures, and the table below gives each target against the measured result.

The following table gives the targets against the measured results. Runs r10 to r13 use the frozen RTL of commit e7aef33, and run r13 the flow of commit 917c0fa.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, every run | pass | 12 of 12 runs pass (20 of 20 items) | `signoff --only bench`, CI run at 1b7fdec |
| Throughput, `bench_min_core_blocks_per_kcycle` | at least 995 | 999 | `signoff --only bench`, CI run at 1b7fdec |
| Coverage, lines and branches | at least 90% | 99.6% of lines, 99.3% of branches | `signoff --only coverage`, CI run at 1b7fdec |
| Mutants, all modules | at least 85% | 86.7% (26 of 30) | `signoff --only mutants`, CI run at 1b7fdec |
| Mutants, control logic | at least 70% | 90% (18 of 20) | `signoff --only mutants`, CI run at 1b7fdec |
| Cells, synthesized | at most 100,000 planned, about 50,000 estimated | 72,468 and 13 macros | r10, e7aef33 |
| Setup at SS in O1, placed, ideal clocks | met | WNS -23.0 ps, one endpoint (+0.65 ps on the first outline, r10) | r11, e7aef33 |
| Setup and hold after the tree, estimated wires | met | O1 WNS -13.60 ps, hold +9.87 ps at FF; O0 +1.36 ps and +12.00 ps | r13, e7aef33 (flow 917c0fa) |
| Setup and hold at global route, O1, SS (hold FF) | met | WNS -19.25 ps, TNS -19.42 ps, hold +0.19 ps, estimate (r12: -71.11 ps) | r13, e7aef33 (flow 917c0fa) |
| Setup and hold, O1, O0 and shift, SS and FF, routed | met | not run (no routed layout) | none |
| Core clock skew, O1, SS | at most 80 ps | registers 356 to 418 ps after the tree (estimated wires), 96 ps between the flops of the worst path at global route, missed | r13, e7aef33 (flow 917c0fa) |
| Core clock insertion, O1, SS | at most 350 ps | 418 ps at the registers, 404 ps at the macros, after the tree (estimated wires), missed | r13, e7aef33 (flow 917c0fa) |
| Core clock skew and insertion, O0, and at FF | 80 ps, 350 ps | not run (needs the routed SPEF) | none |
| SLVT share of cells | at most 28% | 18.91% of 78,245 cells | r10, e7aef33 |
| Start utilization | 52% | 0.531 on the first outline, 0.520 on 110.16 x 440.64 um | r10 and r11, e7aef33 |
| Static IR drop | at most 3% per rail | not run | none |
| DRC, LVS, antennas | clean | not run | none |
| Mux switch simulation, both directions | no phase under 470.6 ps, no block lost or duplicated | shortest phase 471 ps, bench passes, 8 seeds | `make sim-mux-switch` in the r12 session, e7aef33 |
| Scan shift simulation | every chain | 8 chains, 12,602 flops, every bit | r10 database after the tree, e7aef33 |
| Four-state reset simulation | no control output unknown | pass (it first found IRQ_STATUS unknown after a two-cycle register-port reset, fixed in f1546b1) | `make sim-four-state` in the r12 session, e7aef33 |
| Early sign-off on the stitched database | PARTIAL with no failure | placement, sdc, constrained, exceptions pass | `signoff --early`, CI run at 1b7fdec |

Open: the routed layout. Run r12 found calendar 1's pins off the M4 tracks, which stopped detailed routing (DRT-0255), and after a one-off move of the macro the router needed about 33 minutes a pass and left 30,537 violations after its second pass, when it was stopped. Run r13 rebuilt the layout with the floorplan fixed and half of M2 kept back at global routing; its router left 19,669 violations after the second pass (r12: 30,537), three quarters of them in the east channel around the scheduler hub, and was stopped in the third pass when this release was made. The whole `signoff run`, the routed timing of every mode and corner, IR drop, DRC, LVS and antennas, and the own clock script on the routed SPEF have not been run on this RTL. At global route the worst setup path misses by 19 ps (r13), with 96 ps of skew between two taps of the core tree against it, and the core insertion reaches 418 ps after the tree, so timing and the core tree targets are expected misses of the routed run until the taps are balanced. The packet switch's port registers now spread from 227 to 346 ps (estimated wires), still beyond 5% of the `pkt_clk` period around their mean.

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
| `make cts` | clock trunk, taps and trees, then repair at SS and FF in O1 and O0 |
| `make route` | global routing with repair and antennas, then detailed routing (`ROUTE_ITERATIONS`) |
| `make gds` | filler, final database, netlists, SPEF and GDS |
| `make check-clock-tree check-vt-share check-utilization` | own layout measurements on the final database |
| `make sim-four-state sim-scan-shift sim-mux-switch` | own simulations |
| `make checks-negative sim-negative` | each own check on its bad input, which must fail |
| `make image` | layout picture of the placed database |
| `make image-routed` | picture of the routing layers of the final GDS |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | every stage to GDS, the whole `signoff run`, and every own check and simulation |

A stage is redone when the content of its inputs changes, through hash stamps in `build/prudhoe_map/stamps`. The reference model writes the known-answer vectors with `python3 model/prudhoe_map_model.py vectors tests/cases`.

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
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, run records and layout pictures |
