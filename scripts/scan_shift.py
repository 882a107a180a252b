#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift testbench and bad inputs for scan chains
# ============================================================================

import argparse
import re
import sys

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
REPORT_RE = re.compile(r"^\s*(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+)\s+\.\.\s+(\S+)\s*$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def unescape(name):
    """Instance name as the layout tool writes it, without escapes."""
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_RE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unread line: {line.rstrip()}")
            index, port_in, port_out, root, length, first, last = match.groups()
            if port_in != port_out:
                raise Failure(f"{path}:{number}: scan_in[{port_in}] ends at scan_out[{port_out}]")
            chains.append({
                "bit": int(port_in),
                "root": root,
                "length": int(length),
                "first": unescape(first),
                "last": unescape(last),
            })
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def read_ports(path, top):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*(endmodule|wire|assign|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) \
                    and not PORT_RE.match(line):
                break
            match = PORT_RE.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
    if not ports:
        raise Failure(f"{path}: no module {top} with ports")
    return ports


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def clock_of(root):
    # The report gives the clock source and a trailing 1 where it is inverted
    if not re.match(r"^\w+[01]$", root):
        raise Failure(f"chain clocked from {root}, which is not a port")
    if root.endswith("1"):
        raise Failure(f"chain clocked on the falling edge of {root[:-1]}, which this bench does not shift")
    return root[:-1]


def bench(args):
    chains = {}
    clocks = set()
    for chain in read_report(args.chains):
        chains[chain["bit"]] = chain
        clocks.add(clock_of(chain["root"]))
    for path, first in args.partition:
        for chain in read_report(path):
            bit = int(first) + chain["bit"]
            if bit in chains:
                raise Failure(f"scan_in[{bit}] given twice ({path})")
            clock_of(chain["root"])
            chains[bit] = chain

    ports = read_ports(args.netlist, args.top)
    widths = {name: width for direction, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in widths:
            raise Failure(f"{args.top} has no port {name}")
    for clock in clocks:
        if clock not in widths:
            raise Failure(f"chains are clocked from {clock}, which is no port of {args.top}")
    width = widths["scan_in"]
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra or widths["scan_out"] != width:
        raise Failure(f"scan_in has {width} bits, scan_out {widths['scan_out']}; "
                      f"no chain on {missing[:8]}, chains beyond the port on {extra[:8]}")

    lengths = [chains[bit]["length"] for bit in range(width)]
    cycles = max(lengths) + args.margin

    # Active-low resets are held off and every other input low
    connections = []
    for direction, name, size in ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in clocks:
            value = "clock"
        elif direction != "input":
            value = ""
        elif name.endswith("_n") or name.endswith("resetn"):
            value = f"{{{size}{{1'b1}}}}" if size > 1 else "1'b1"
        else:
            value = f"{size}'b0"
        connections.append(f"    .{name}({value})")

    port_lines = ",\n".join(connections)
    length_lines = "\n".join(f"    length[{bit}] = {length};" for bit, length in enumerate(lengths))
    text = f"""// ============================================================================
// scan_shift_tb.sv : shift run of {args.top}, written by scan_shift.py
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer WIDTH  = {width};
  localparam integer CYCLES = {cycles};

  reg              clock = 1'b0;
  reg  [WIDTH-1:0] scan_in = {{WIDTH{{1'b0}}}};
  wire [WIDTH-1:0] scan_out;
  reg  [WIDTH-1:0] driven [0:CYCLES-1];
  integer          length [0:WIDTH-1];
  integer          wrong  [0:WIDTH-1];
  integer          cycle;
  integer          chain;
  integer          failed;
  reg              expected;

  {args.top} dut (
{port_lines}
  );

  always #5 clock = ~clock;

  initial begin
{length_lines}
  end

  // A bit driven before rising edge k leaves the last flop of a chain of
  // length L before edge k + L, inverted once per QN-only scan flop.
  initial begin
    for (chain = 0; chain < WIDTH; chain = chain + 1) wrong[chain] = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < WIDTH; chain = chain + 1) scan_in[chain] = $urandom & 1;
      driven[cycle] = scan_in;
      #3;
      for (chain = 0; chain < WIDTH; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = driven[cycle - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              $display("scan_shift: scan_out[%0d] (%0d flops) first wrong in cycle %0d: %b, expected %b",
                       chain, length[chain], cycle, scan_out[chain], expected);
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
      #6;
    end

    failed = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1) begin
      if (wrong[chain] != 0) begin
        failed = failed + 1;
        $display("scan_shift: scan_out[%0d] %0d of %0d bits wrong", chain, wrong[chain], CYCLES - length[chain]);
      end
    end
    $display("scan_shift: {args.top} %0d chains of %0d to %0d flops, %0d cycles, %0d chains failed",
             WIDTH, {min(lengths)}, {max(lengths)}, CYCLES, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
"""
    with open(args.out, "w") as out:
        out.write(text)
    print(f"scan_shift: {width} chains, {min(lengths)} to {max(lengths)} flops, {cycles} cycles")


# ----------------------------------------------------------------------------
# Bad input: two chains crossed
# ----------------------------------------------------------------------------
# The last flops of chains 0 and 1 swap their scan inputs. Both chains keep
# their lengths, so only the data shows the fault.
def swap(args):
    chains = read_report(args.chains)
    if len(chains) < 2:
        raise Failure(f"{args.chains}: fewer than two chains")
    targets = {chains[0]["last"]: None, chains[1]["last"]: None}

    with open(args.netlist) as netlist:
        lines = netlist.readlines()
    current = None
    for number, line in enumerate(lines):
        match = re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if match and unescape(match.group(1)) in targets:
            current = unescape(match.group(1))
        if current is not None and re.search(r"\.SI\(", line):
            targets[current] = number
            current = None
    absent = [name for name, number in targets.items() if number is None]
    if absent:
        raise Failure(f"{args.netlist}: no SI pin found for {absent}")

    first, second = targets.values()
    pattern = re.compile(r"\.SI\(([^()]*)\)")
    net_first = pattern.search(lines[first]).group(1)
    net_second = pattern.search(lines[second]).group(1)
    lines[first] = pattern.sub(f".SI({net_second})", lines[first], count=1)
    lines[second] = pattern.sub(f".SI({net_first})", lines[second], count=1)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"scan_shift: SI of {list(targets)} swapped ({net_first}, {net_second})")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench and bad inputs")
    commands = parser.add_subparsers(dest="command", required=True)

    make_bench = commands.add_parser("bench")
    make_bench.add_argument("--netlist", required=True)
    make_bench.add_argument("--top", required=True)
    make_bench.add_argument("--chains", required=True)
    make_bench.add_argument("--partition", nargs=2, action="append", default=[],
                            metavar=("REPORT", "FIRST_BIT"))
    make_bench.add_argument("--margin", type=int, default=64)
    make_bench.add_argument("--out", required=True)

    make_swap = commands.add_parser("swap")
    make_swap.add_argument("--netlist", required=True)
    make_swap.add_argument("--chains", required=True)
    make_swap.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"bench": bench, "swap": swap}[args.command](args)
    except (Failure, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
