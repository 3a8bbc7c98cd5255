#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write a shift testbench for them."""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)[^_]*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)[^_]*_ASAP7")
KIT_FLAVOURS = ("R", "L", "SL")
STATEMENT_HEADS = ("module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1")


# NETLIST
def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def read_netlist(path, top):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.find("\nendmodule", start.start())
    body = text[start.start():end]

    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(\[\d+:\d+\]\s+)?([\w\s,]+?)\s*[;,)]"
    for direction, width, names in re.findall(declaration, body, re.M):
        size = 1
        if width:
            high, low = re.findall(r"\d+", width)
            size = abs(int(high) - int(low)) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)

    instances = []
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in STATEMENT_HEADS:
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                aliases[clean_net(left)] = clean_net(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, pins = match.groups()
        instances.append((cell, name, {pin: clean_net(net) for pin, net in pin_pattern.findall(pins)}))
    return ports, instances, aliases


# CHAIN TRACE
class Chains:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.root = {}
        for left, right in aliases.items():
            if self.find(left) != self.find(right):
                self.root[self.find(left)] = self.find(right)
        self.loads = {}
        for index, (_, _, pins) in enumerate(instances):
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((index, pin))
        self.on_chain = set()

    def find(self, net):
        while net in self.root and self.root[net] != net:
            net = self.root[net]
        return net

    def next_flops(self, net, end):
        """Scan flops whose SI net is reached from net through buffers and inverters, each with the
        count of inverters on the way, and that count for end where end is reached."""
        found = []
        end_inversions = None
        pending = [(self.find(net), 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                end_inversions = inversions
            for index, pin in self.loads.get(current, []):
                cell, _, pins = self.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((index, inversions))
                elif pin == "A" and "Y" in pins and BUFFER.match(cell):
                    pending.append((self.find(pins["Y"]), inversions))
                elif pin == "A" and "Y" in pins and INVERTER.match(cell):
                    pending.append((self.find(pins["Y"]), inversions + 1))
        return found, end_inversions

    def trace(self, chain):
        """Flops of one chain in shift order and the count of inversions from scan_in to scan_out."""
        net = f"scan_in[{chain}]"
        end = self.find(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        while True:
            found, end_inversions = self.next_flops(net, end)
            if end_inversions is not None and found:
                raise ValueError(f"chain {chain}: net {net} reaches scan_out[{chain}] and a further flop")
            if end_inversions is not None and not flops:
                raise ValueError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
            if end_inversions is not None:
                return flops, inversions + end_inversions
            if not found:
                raise ValueError(f"chain {chain}: broken after {len(flops)} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(self.instances[index][1] for index, _ in found[:3])
                raise ValueError(f"chain {chain}: net {net} feeds SI of {len(found)} flops ({names})")
            index, path_inversions = found[0]
            if index in self.on_chain:
                raise ValueError(f"chain {chain}: flop {self.instances[index][1]} is already on a chain")
            self.on_chain.add(index)
            flops.append(index)
            inversions += path_inversions + 1
            net = self.instances[index][2].get("QN")
            if net is None:
                raise ValueError(f"chain {chain}: flop {self.instances[index][1]} has no QN")


def trace_all(instances, aliases, chain_numbers):
    chains = Chains(instances, aliases)
    result = {}
    for chain in chain_numbers:
        flops, inversions = chains.trace(chain)
        result[chain] = (flops, inversions)
    scan_flops = {index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)}
    left_out = scan_flops - chains.on_chain
    return result, left_out


# CELL MODELS
def write_cells(kit_folder, path):
    """The kit's models in every flavour, with 10 ps from clock to output on flops and latches."""
    names = sorted(name for name in os.listdir(kit_folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if len(names) != 5:
        raise ValueError(f"{kit_folder}: {len(names)} cell model files, 5 expected")
    names.append("empty.v")
    with open(path, "w", encoding="utf-8") as output:
        for name in names:
            with open(os.path.join(kit_folder, name), encoding="utf-8") as handle:
                text = handle.read()
            text = re.sub(r"(?ms)^(module\s+(?!ICG)\w+.*?^endmodule)", delay_outputs, text)
            for flavour in KIT_FLAVOURS:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                output.write("\n")


def delay_outputs(match):
    # With zero-delay cells, a flop behind a deeper clock branch would capture its neighbour's new
    # value in the same time step, so every flop and latch output is delayed by 10 ps.
    module = match.group(1)
    if "altos_dff" not in module and "altos_latch" not in module:
        return module
    return re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #(0.01) (\2,", module, flags=re.M)


# BLACK BOXES
def write_stubs(sources, path):
    """Empty modules with the ports of each black box, so that its outputs float."""
    with open(path, "w", encoding="utf-8") as output:
        for source, module in sources:
            ports, _, _ = read_netlist(source, module)
            declarations = []
            for name, (direction, size) in ports.items():
                width = f"[{size - 1}:0] " if size > 1 else ""
                declarations.append(f"  {direction} wire {width}{name}")
            output.write(f"module {module} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n\n")


# TESTBENCH
def write_bench(path, top, ports, chains, clocking, margin):
    numbers = sorted(chains)
    lengths = [len(chains[chain][0]) for chain in numbers]
    inverts = [chains[chain][1] % 2 for chain in numbers]
    periods = max(lengths) + margin
    driven = {"scan_in", "scan_en", "test_mode"}
    if clocking == "tile":
        driven |= {"scan_clk_a", "scan_clk_b"}
    else:
        driven |= {"test_clk"}

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(numbers)};",
        f"  localparam int PERIODS = {periods};",
        "  localparam int NUMBER [CHAINS] = '{" + ", ".join(map(str, numbers)) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};",
    ]
    for name, (direction, size) in ports.items():
        width = f"[{size - 1}:0] " if size > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines += ["", "  bit sent [CHAINS][PERIODS];", "  int mismatches [CHAINS];", "  int errors;", "",
              f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines += ["  );", ""]

    lines += ["  // FIXED INPUTS", "  initial begin"]
    for name, (direction, size) in ports.items():
        if direction == "input" and name not in driven:
            lines.append(f"    {name} = '0;")
    lines += ["  end", ""]

    if clocking == "tile":
        pulses = [
            "      scan_clk_a = 1'b1;",
            "      scan_clk_b = 1'b0;",
            "      #2.5;",
            "      scan_clk_a = 1'b0;",
            "      scan_clk_b = 1'b1;",
            "      #1.5;",
            "      sample(period);",
            "      drive(period + 1);",
            "      #1.0;",
        ]
        start = ["    scan_clk_a = 1'b0;", "    scan_clk_b = 1'b0;"]
        finish = ["    scan_clk_b = 1'b0;"]
    else:
        # Four test_clk cycles make one period of every phase. Data changes and is sampled in the
        # low half after the scan_ph3 edge, where no phase rises.
        pulses = [
            "      repeat (3) begin",
            "        test_clk = 1'b1;",
            "        #0.625;",
            "        test_clk = 1'b0;",
            "        #0.625;",
            "      end",
            "      test_clk = 1'b1;",
            "      #0.625;",
            "      test_clk = 1'b0;",
            "      #0.3;",
            "      sample(period);",
            "      drive(period + 1);",
            "      #0.325;",
        ]
        start = ["    test_clk = 1'b0;"]
        finish = []

    lines += [
        "  // SHIFT",
        "  task automatic drive(int period);",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (period < PERIODS) begin",
        "        sent[k][period] = 1'($urandom_range(1, 0));",
        "        scan_in[NUMBER[k]] = sent[k][period];",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // The first bit reaches scan_out after LENGTH shifts, inverted once per inversion on the way.",
        "  task automatic sample(int period);",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      int first;",
        "      logic expected;",
        "      first = period - LENGTH[k] + 1;",
        "      if (first >= 0) begin",
        "        expected = sent[k][first] ^ INVERT[k];",
        "        if (scan_out[NUMBER[k]] !== expected) begin",
        "          mismatches[k]++;",
        "          errors++;",
        "          if (errors <= 20) begin",
        "            $display(\"scan shift: chain %0d period %0d: scan_out %b, expected %b (bit %0d of the pattern)\",",
        "                     NUMBER[k], period, scan_out[NUMBER[k]], expected, first);",
        "          end",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    errors = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      mismatches[k] = 0;",
        "    end",
        "    scan_in = '0;",
        "    scan_en = 1'b0;",
        "    test_mode = 1'b0;",
    ] + start + [
        "    #2.0;",
        "",
        "    // Test mode and shift enable change with every clock stopped.",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    #2.0;",
        "    drive(0);",
        "    #1.0;",
        "",
        "    for (int period = 0; period < PERIODS; period++) begin",
    ] + pulses + [
        "    end",
    ] + finish + [
        "",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"scan shift: chain %0d, %0d flops, %s, %0d mismatches in %0d bits\", NUMBER[k], LENGTH[k],",
        "               INVERT[k] ? \"inverted\" : \"true\", mismatches[k], PERIODS - LENGTH[k] + 1);",
        "    end",
        "    if (errors != 0) begin",
        "      $error(\"scan shift: FAIL, %0d mismatches in %0d periods\", errors, PERIODS);",
        "    end else begin",
        "      $display(\"scan shift: PASS, %0d chains, %0d periods\", CHAINS, PERIODS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as output:
        output.write("\n".join(lines) + "\n")


def chain_list(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="first-last chain number")
    parser.add_argument("--clocking", choices=("tile", "top"), required=True)
    parser.add_argument("--stub", action="append", default=[], help="MODULE=NETLIST of a black box")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--margin", type=int, default=32, help="periods shifted beyond the longest chain")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    try:
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        chains, left_out = trace_all(instances, aliases, chain_list(args.chains))
    except (OSError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    with open(os.path.join(args.output, "chains.tsv"), "w", encoding="utf-8") as output:
        output.write("chain\tflops\tinversions\tfirst\tlast\n")
        for chain, (flops, inversions) in sorted(chains.items()):
            output.write(f"{chain}\t{len(flops)}\t{inversions}\t{instances[flops[0]][1]}\t{instances[flops[-1]][1]}\n")
            print(f"chain {chain:3d}: {len(flops)} flops, {inversions} inversions")
    if left_out:
        names = ", ".join(sorted(instances[index][1] for index in left_out)[:3])
        print(f"scan shift: FAIL, {len(left_out)} scan flops on no chain ({names})")
        return 1

    cells = os.path.join(args.output, "cells.v")
    stubs = os.path.join(args.output, "stubs.v")
    bench = os.path.join(args.output, "scan_shift_tb.sv")
    try:
        write_cells(args.kit, cells)
        write_stubs([(path, module) for module, path in (item.split("=", 1) for item in args.stub)], stubs)
    except (OSError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    write_bench(bench, args.top, ports, chains, args.clocking, args.margin)
    with open(os.path.join(args.output, "files.f"), "w", encoding="utf-8") as output:
        output.write("\n".join([os.path.abspath(bench), os.path.abspath(args.netlist), os.path.abspath(stubs),
                                os.path.abspath(cells)]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
