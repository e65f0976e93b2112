#!/usr/bin/env python3
# =============================================================================
# netlist.py : state references and cell model bench for four_state
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
FLOP_NAME = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?\$")
MACROS = ("fakeram", "fakeregfile")


def fail(message):
    print(f"netlist: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_netlist(path):
    """Instances of each module, as (type, name) in file order."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = plain(line.split()[1].split("(")[0])
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                    modules[current].append((plain(match.group(1)), plain(match.group(2))))
    if not modules:
        fail(f"no module in {path}")
    return modules


def read_models(paths):
    """Outputs and inputs of every cell model, in port order."""
    cells = {}
    for path in paths:
        sequential = "_seq_" in Path(path).name
        text = Path(path).read_text()
        for body in re.findall(r"^module\s+(.*?)^endmodule", text, re.M | re.S):
            header = re.match(r"(\w+)\s*\(([^)]*)\)", body)
            if not header:
                continue
            ports = [p.strip() for p in header.group(2).split(",") if p.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                names = re.sub(r"^(reg|wire|logic)\s+|\[[^\]]*\]", "", names.strip())
                for name in names.split(","):
                    direction[name.strip()] = kind
            cells[header.group(1)] = {
                "outputs": [p for p in ports if direction.get(p) == "output"],
                "inputs": [p for p in ports if direction.get(p) == "input"],
                "sequential": sequential,
            }
    return cells


# -----------------------------------------------------------------------------
# State references
# -----------------------------------------------------------------------------

# A register of the RTL is found in the netlist by the names of its flops,
# which synthesis gives as NAME[BIT]$TYPE. The nets after them are mostly
# renamed, so each bit is taken at the flop's output pin; an inverted output
# is unknown exactly when the register bit is.
def state_lines(modules, cells, top, names):
    lines = []
    report = []
    for entry in names:
        *path, register = entry.split(".")
        module = top
        instance_path = ["dut"]
        for instance in path:
            children = dict((n, t) for t, n in modules.get(module, []))
            if instance not in children:
                module = None
                break
            module = children[instance]
            instance_path.append(escaped(instance))
        bits = []
        if module is not None:
            for cell_type, name in modules.get(module, []):
                match = FLOP_NAME.match(name)
                model = cells.get(cell_type)
                if match and match.group(1) == register and model and model["sequential"] \
                        and not cell_type.startswith("ICG"):
                    bit = int(match.group(2) or 0)
                    pin = model["outputs"][0]
                    bits.append((bit, ".".join(instance_path + [escaped(name), pin])))
        label = "dut." + entry
        if not bits:
            report.append(f"note: {label:42} no flop of this name in the netlist, unchecked")
            continue
        bits.sort(reverse=True)
        lines.append(f"`KNOWN_AS({{{', '.join(ref for _, ref in bits)}}}, \"{label}\")")
        report.append(f"note: {label:42} {len(bits)} flops")
    return lines, report


def command_state(arguments):
    names = [line.split("#")[0].strip() for line in Path(arguments.names).read_text().splitlines()]
    names = [name for name in names if name]
    if arguments.rtl:
        lines = [f"`KNOWN_AS(dut.{name}, \"dut.{name}\")" for name in names]
        report = [f"note: state names checked in the RTL: {len(names)}"]
    else:
        modules = read_netlist(arguments.netlist)
        cells = read_models(arguments.models)
        lines, report = state_lines(modules, cells, arguments.top, names)
        if not lines:
            fail("no state register of the list found in the netlist")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(report))


# -----------------------------------------------------------------------------
# Cell model bench
# -----------------------------------------------------------------------------

# Each family of sequential cells gets the cases in which a real cell's
# output is unknown. The clock and data levels are given per family.
FLOP_CASES = """
    // {cell}
    cell_name = "{cell}";
    {clock} = {idle}; {data} = 1'b0;{extra} #1;
    {clock} = ~{idle}; #1; {clock} = {idle}; #1;
    expect_known({out}, "loads a known D");
    {data} = 1'bx; #1; {clock} = ~{idle}; #1;
    expect_unknown({out}, "unknown D at the active edge");
    {clock} = {idle}; {data} = 1'b0; #1; {clock} = ~{idle}; #1; {clock} = {idle}; #1;
    {data} = 1'b1; #1; {clock} = 1'bx; #1;
    expect_unknown({out}, "clock from idle to unknown with D unlike Q");
    {clock} = {idle}; #1;
    expect_unknown({out}, "clock back to idle after an unknown level");
    {data} = 1'b0; #1; {clock} = ~{idle}; #1; {clock} = {idle}; #1; {clock} = ~{idle}; #1;
    {data} = 1'b1; #1; {clock} = 1'bx; #1; {clock} = ~{idle}; #1;
    expect_unknown({out}, "clock from active through unknown and back with D unlike Q");
    {clock} = {idle}; {data} = 1'b0; #1; {clock} = ~{idle}; #1; {clock} = {idle}; #1;
    {clock} = 1'bx; #1; {data} = 1'b1; #1;
    expect_unknown({out}, "D changes while the clock is unknown");
    {clock} = {idle}; #1;
"""

LATCH_CASES = """
    // {cell}
    cell_name = "{cell}";
    {clock} = {open}; {data} = 1'b0; #1;
    expect_known({out}, "passes a known D");
    {data} = 1'bx; #1;
    expect_unknown({out}, "unknown D while transparent");
    {data} = 1'b0; #1; {clock} = ~{open}; #1;
    {data} = 1'b1; #1; {clock} = 1'bx; #1;
    expect_unknown({out}, "unknown enable with D unlike Q");
    {clock} = ~{open}; #1;
"""

GATE_CASES = """
    // {cell}
    cell_name = "{cell}";
    {clock} = 1'b0; {se} = 1'b0; {enable} = 1'b1; #1; {clock} = 1'b1; #1;
    expect_known({out}, "passes the clock when enabled");
    {clock} = 1'b0; {enable} = 1'bx; #1; {clock} = 1'b1; #1;
    expect_unknown({out}, "unknown enable");
    {clock} = 1'b0; {enable} = 1'b0; {se} = 1'bx; #1; {clock} = 1'b1; #1;
    expect_unknown({out}, "unknown test enable");
    {clock} = 1'b0; {se} = 1'b0; {enable} = 1'b1; #1; {clock} = 1'bx; #1;
    expect_unknown({out}, "unknown clock while enabled");
    {clock} = 1'b0; #1;
"""


def sequential_cases(cell, ports, index):
    signals = {p: f"s{index}_{p}" for p in ports["inputs"] + ports["outputs"]}
    out = signals[ports["outputs"][0]]
    declarations = [f"  reg {signals[p]};" for p in ports["inputs"]]
    declarations += [f"  wire {signals[p]};" for p in ports["outputs"]]
    pins = ", ".join(f".{p}({signals[p]})" for p in ports["inputs"] + ports["outputs"])
    declarations.append(f"  {cell} u_sequential_{index} ({pins});")
    inputs = set(ports["inputs"])
    if cell.startswith("DFF") and {"D", "CLK"} <= inputs:
        extra = "".join(f" {signals[p]} = 1'b1;" for p in ("RESETN", "SETN") if p in inputs)
        idle = "1'b1" if cell.startswith("DFFL") else "1'b0"
        body = FLOP_CASES.format(cell=cell, clock=signals["CLK"], data=signals["D"], out=out,
                                 idle=idle, extra=extra)
    elif cell.startswith(("DHL", "DLL")) and {"D", "CLK"} <= inputs:
        body = LATCH_CASES.format(cell=cell, clock=signals["CLK"], data=signals["D"], out=out,
                                  open="1'b0" if cell.startswith("DLL") else "1'b1")
    elif cell.startswith("ICG") and {"ENA", "SE", "CLK"} <= inputs:
        body = GATE_CASES.format(cell=cell, clock=signals["CLK"], enable=signals["ENA"],
                                 se=signals["SE"], out=out)
    else:
        fail(f"no four-state cases for the sequential cell {cell}")
    return declarations, body


def command_cells(arguments):
    modules = read_netlist(arguments.netlist)
    cells = read_models(arguments.models)
    used = sorted({t for instances in modules.values() for t, _ in instances if t in cells})
    unmodelled = sorted({t for instances in modules.values() for t, _ in instances
                         if t not in cells and t not in modules and not t.startswith(MACROS)})
    if unmodelled:
        fail("cells without a model: " + " ".join(unmodelled))
    combinational = [c for c in used if not cells[c]["sequential"]]
    sequential = [c for c in used if cells[c]["sequential"]]
    if max((len(cells[c]["inputs"]) for c in combinational), default=0) > 6:
        fail("a combinational cell with more than 6 inputs")

    declarations = ["  reg [5:0] stim;"]
    for index, cell in enumerate(combinational):
        ports = cells[cell]
        pins = [f".{p}(stim[{i}])" for i, p in enumerate(ports["inputs"])]
        pins += [f".{p}(out_{index}[{i}])" for i, p in enumerate(ports["outputs"])]
        declarations.append(f"  wire [1:0] out_{index};")
        if len(ports["outputs"]) == 1:
            declarations.append(f"  assign out_{index}[1] = 1'b0;")
        declarations.append(f"  {cell} u_combinational_{index} ({', '.join(pins)});")
    select = [f"      {i}: outputs = out_{i};" for i in range(len(combinational))]
    table = [f"    names[{i}] = \"{c}\"; widths[{i}] = {len(cells[c]['inputs'])};"
             for i, c in enumerate(combinational)]
    bodies = []
    for index, cell in enumerate(sequential):
        cell_declarations, body = sequential_cases(cell, cells[cell], index)
        declarations += cell_declarations
        bodies.append(body)

    count = len(combinational)
    bench = CELL_BENCH.format(
        declarations="\n".join(declarations),
        count=max(count, 1),
        select="\n".join(select) or "      default: outputs = 2'b00;",
        table="\n".join(table),
        combinational=count,
        sequential="".join(bodies),
        sequential_count=len(sequential),
    )
    Path(arguments.out).write_text(bench)
    print(f"note: cell bench for {count} combinational and {len(sequential)} sequential cell types")


CELL_BENCH = """// =============================================================================
// cell_models_tb.sv : four-state behaviour of the cells in the netlist
// =============================================================================

`timescale 1ns / 10ps

module cell_models_tb;

  integer errors = 0;
  integer pessimistic = 0;
  string  cell_name;

  task expect_unknown(input logic value, input string what);
    if (value !== 1'bx) begin
      errors = errors + 1;
      $display("CELLS FAIL: %s: %s gives %b, unknown expected", cell_name, what, value);
    end
  endtask

  task expect_known(input logic value, input string what);
    if (value === 1'bx || value === 1'bz) begin
      errors = errors + 1;
      $display("CELLS FAIL: %s: %s gives %b, known expected", cell_name, what, value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

{declarations}

  // ---------------------------------------------------------------------------
  // Combinational cells against every completion of their unknown inputs
  // ---------------------------------------------------------------------------

  string  names  [0:{count}-1];
  integer widths [0:{count}-1];

  function [1:0] outputs(input integer index);
    case (index)
{select}
      default: outputs = 2'bxx;
    endcase
  endfunction

  // An output that is known while two completions of the inputs give
  // different values hides an unknown. The reverse is pessimism only, and
  // is counted.
  task check_combinational(input integer index);
    integer vector, completion, position, digit, unknowns, wrong;
    reg [5:0] pattern;
    reg [5:0] unknown;
    reg [1:0] first, seen, model;
    reg [1:0] varies;
    wrong = 0;
    for (vector = 0; vector < 3 ** widths[index]; vector = vector + 1) begin
      digit = vector;
      pattern = 6'd0;
      unknown = 6'd0;
      unknowns = 0;
      for (position = 0; position < widths[index]; position = position + 1) begin
        pattern[position] = (digit % 3) == 1;
        unknown[position] = (digit % 3) == 2;
        unknowns = unknowns + unknown[position];
        digit = digit / 3;
      end
      varies = 2'b00;
      for (completion = 0; completion < 2 ** unknowns; completion = completion + 1) begin
        digit = 0;
        for (position = 0; position < widths[index]; position = position + 1) begin
          stim[position] = pattern[position];
          if (unknown[position]) begin
            stim[position] = (completion >> digit) & 1;
            digit = digit + 1;
          end
        end
        #1;
        seen = outputs(index);
        if (completion == 0)
          first = seen;
        varies = varies | (seen ^ first);
      end
      for (position = 0; position < 6; position = position + 1)
        stim[position] = unknown[position] ? 1'bx : pattern[position];
      #1;
      model = outputs(index);
      for (position = 0; position < 2; position = position + 1) begin
        if (varies[position] && model[position] !== 1'bx) begin
          wrong = wrong + 1;
          if (wrong <= 4)
            $display("CELLS FAIL: %s: output %0d is %b for inputs %b, unknown expected",
                     names[index], position, model[position], stim);
        end else if (!varies[position] && model[position] !== first[position]) begin
          if (model[position] === 1'bx)
            pessimistic = pessimistic + 1;
          else begin
            wrong = wrong + 1;
            if (wrong <= 4)
              $display("CELLS FAIL: %s: output %0d is %b for inputs %b, %b expected",
                       names[index], position, model[position], stim, first[position]);
          end
        end
      end
    end
    errors = errors + wrong;
  endtask

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  reg          ram_clk = 1'b0;
  reg          ram_ce = 1'b0;
  reg          ram_we = 1'b0;
  reg  [7:0]   ram_addr = 8'd0;
  reg  [127:0] ram_wdata = 128'd0;
  wire [127:0] ram_rdata;

  fakeram_256x128 u_ram (.clk(ram_clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
                         .wd_in(ram_wdata), .rd_out(ram_rdata));

  reg          file_wclk = 1'b0;
  reg          file_rclk = 1'b0;
  reg          file_wen = 1'b0;
  reg          file_ren = 1'b0;
  reg  [5:0]   file_waddr = 6'd0;
  reg  [5:0]   file_raddr = 6'd0;
  reg  [63:0]  file_wdata = 64'd0;
  wire [63:0]  file_rdata;

  fakeregfile_64x64 u_file (.wclk(file_wclk), .rclk(file_rclk), .wen_in(file_wen), .ren_in(file_ren),
                            .waddr_in(file_waddr), .raddr_in(file_raddr), .wdata_in(file_wdata),
                            .wmask_in({{64{{1'b1}}}}), .rdata_out(file_rdata));

  task ram_cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] wdata);
    ram_ce = ce; ram_we = we; ram_addr = addr; ram_wdata = wdata;
    #1; ram_clk = 1'b1; #1; ram_clk = 1'b0; #1;
  endtask

  task file_write(input logic wen, input logic [5:0] addr, input logic [63:0] wdata);
    file_wen = wen; file_waddr = addr; file_wdata = wdata;
    #1; file_wclk = 1'b1; #1; file_wclk = 1'b0; file_wen = 1'b0; #1;
  endtask

  task file_read(input logic ren, input logic [5:0] addr);
    file_ren = ren; file_raddr = addr;
    #1; file_rclk = 1'b1; #1; file_rclk = 1'b0; file_ren = 1'b0; #1;
  endtask

  // Enables and addresses must give unknown read data. The models take an
  // unknown clock level as an edge and skip a write whose enable or address
  // is unknown, which only notes report.
  task check_macros();
    cell_name = "fakeram_256x128";
    ram_cycle(1'b1, 1'b1, 8'd3, {{128{{1'b0}}}});
    ram_cycle(1'b1, 1'b1, 8'd5, {{128{{1'b1}}}});
    ram_cycle(1'b1, 1'b0, 8'd3, 128'd0);
    expect_known(^ram_rdata, "reads a written word");
    ram_cycle(1'bx, 1'b0, 8'd3, 128'd0);
    expect_unknown(^ram_rdata, "unknown chip enable");
    ram_cycle(1'b1, 1'b0, 8'd3, 128'd0);
    ram_addr = 8'd5; #1; ram_clk = 1'bx; #1;
    if (^ram_rdata !== 1'bx)
      $display("note: fakeram_256x128 reads at a clock from 0 to unknown");
    ram_clk = 1'b0; #1;
    ram_cycle(1'b1, 1'b0, 8'bx, 128'd0);
    expect_unknown(^ram_rdata, "unknown read address");
    ram_cycle(1'b1, 1'b0, 8'd3, 128'd0);
    if (^ram_rdata === 1'bx)
      $display("note: fakeram_256x128 loses every word on a read whose address is unknown");

    cell_name = "fakeregfile_64x64";
    file_write(1'b1, 6'd1, 64'd0);
    file_read(1'b1, 6'd1);
    expect_known(^file_rdata, "reads a written word");
    file_read(1'bx, 6'd1);
    expect_unknown(^file_rdata, "unknown read enable");
    file_read(1'b1, 6'bx);
    expect_unknown(^file_rdata, "unknown read address");
    file_write(1'bx, 6'd1, {{64{{1'b1}}}});
    file_read(1'b1, 6'd1);
    if (^file_rdata !== 1'bx)
      $display("note: fakeregfile_64x64 skips a write whose enable is unknown");
    file_write(1'b1, 6'bx, {{64{{1'b1}}}});
    file_read(1'b1, 6'd1);
    if (^file_rdata !== 1'bx)
      $display("note: fakeregfile_64x64 skips a write whose address is unknown");
  endtask

  initial begin
{table}
    for (int i = 0; i < {combinational}; i++)
      check_combinational(i);
    $display("note: %0d combinational cell types, %0d input patterns with a pessimistic unknown",
             {combinational}, pessimistic);
    #10;
{sequential}
    $display("note: %0d sequential cell types", {sequential_count});
    check_macros();
    if (errors == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
"""


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="register list and cell model bench of the four-state check")
    commands = parser.add_subparsers(dest="command", required=True)

    state = commands.add_parser("state", help="state references of the bench")
    state.add_argument("--names", required=True)
    state.add_argument("--out", required=True)
    state.add_argument("--netlist")
    state.add_argument("--models", nargs="*", default=[])
    state.add_argument("--top", default="prudhoe_map")
    state.add_argument("--rtl", action="store_true")

    cells = commands.add_parser("cells", help="cell model bench of a netlist")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--models", nargs="+", required=True)
    cells.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "state":
        if not arguments.rtl and not (arguments.netlist and arguments.models):
            parser.error("state needs --rtl, or --netlist and --models")
        command_state(arguments)
    else:
        command_cells(arguments)


if __name__ == "__main__":
    main()
