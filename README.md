# Prudhoe-MAP

Prudhoe-MAP is a packet-to-fgOTN sub-slot mapper, one of the two mapper slices of the fine-grain OTN edge chip. It takes client packets from the packet switch over a 128-bit credit link, encapsulates them in GFP-F, buffers four 16-byte blocks per client, and sends them to the ODU framer in calendar sub-slot order with stuff and overhead blocks. It is built flat as the level `prudhoe_map` on ASAP7, with a core clock of 1.0625 GHz in O1 (`clk_a`) or 622.08 MHz in O0 (`clk_b`), scan shift on `scan_clk`, six asynchronous clocks, 13 SRAM macros and about 70,000 cells at `CLIENTS` = 192.

<img src="runs/images/r07_placed_small.png" alt="Placed layout, run r07" height="300">

The picture is the placed design of run r07 (macros grey, cells coloured by unit, north up). The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is complete at full size and passes every bench run. The design is placed with timing repair on an outline sized from synthesis. No clock tree, routing or GDS exists yet, so the block is **not signed off**. The placed timing below is that of run r07, at the release value `CLIENTS` = 192. Run r05 had placed the 256-client netlist at -35.6 ps.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, every run | pass | 12 of 12 runs pass (20 of 20 items) | `signoff --only bench`, ce2ebb0 |
| Throughput, `bench_min_core_blocks_per_kcycle` | at least 995 | 999 | `signoff --only bench`, ce2ebb0 |
| Coverage, lines and branches | at least 90% | pass (3 of 3 items) | `signoff --only coverage`, 83dc0ba |
| Mutants, all modules | at least 85% | 86.7% (26 of 30) | `signoff --only mutants`, ce2ebb0 |
| Mutants, control logic | at least 70% | 90% (18 of 20) | `signoff --only mutants`, ce2ebb0 |
| Cells, synthesized | at most 100,000 planned, about 50,000 estimated | 70,053 at 192 clients (80,265 at 256) | r04, d50ae5e and a 192-client build |
| Setup at SS in O1, placed, ideal clocks | within about 5% of 941 ps (-47 ps) | WNS -48.5 ps (5.2%), TNS -295.2 ps | r07, ce2ebb0 |
| Hold at SS in O1, placed | 0 | +14.8 ps | r07, ce2ebb0 |
| Setup and hold, O0 and shift, SS and FF, routed | 0 | not run | none |
| Core clock skew and insertion | 80 ps, 350 ps | not run (no tree) | none |
| SLVT share of cells | at most 28% | 20.5% after synthesis | r04, d50ae5e |
| Start utilization | 52% | 0.520 on 109.08 x 436.05 um | r07, ce2ebb0 |
| Static IR drop | at most 3% per rail | not run | none |
| DRC, LVS, antennas | clean | not run | none |
| Early sign-off on the placed database | PARTIAL with no failure | lock, placement, sdc, constrained, exceptions pass | `signoff --early`, 5b85226 |
| Crossings | every crossing listed with its scheme | 12 of 12 items pass | `signoff --only crossings` on the stitched database, 5b85226 |

Figures for paths through the macros rest on their typical-only views and are estimates. The run records in [runs/](runs/README.rst) give the reports behind each figure.

Closed: the full RTL with its specification, reference model and bench, the constraints of the three modes, and the flow through detailed placement with scan chains and timing repair. Open: the last 48.5 ps of the S3 loop, which crosses from client_buf into just_eng, the modes o0 and shift at placement, the clock tree, routing, GDS, the full sign-off in every mode and corner, and the project's own layout-stage scripts (clock skew and insertion, SLVT share, mux switch simulation, scan shift simulation, four-state reset simulation). The whole `signoff run` has not been made yet. The checks that need the routed database are listed in [signoff/pending](signoff/pending) as not run, and the project's own layout-stage scripts do not exist yet.

## Tools

The project needs the `signoff` command installed on the machine (version 1.6d was used), which is the project's sign-off: only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, Python 3.11 with pytest, and GNU make.

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's tests, `signoff run signoff/prudhoe_map.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching with its stage checks, `signoff run --early` on that database, and the floorplan check together with its negative case.

| Target | Does |
|---|---|
| `make synth` | ORFS synthesis (`build/prudhoe_map/1_synth.v`) |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching, repair, detailed placement |
| `make report` | placed timing at SS in O1 (`build/prudhoe_map/reports/placed_o1_ss.rpt`) |
| `make image` | layout picture of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | the whole `signoff run` |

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
