#!/usr/bin/env python3
"""Job files and netlist copies for eqcheck proofs of a netlist against its RTL reference."""

import argparse
import re
import sys

# Findings of the reference after which an x of the RTL may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    kinds = set()
    if args.findings:
        with open(args.findings, encoding="utf-8") as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        print(f"reference findings hold 'stop': {args.findings}", file=sys.stderr)
        return 4

    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & DONT_CARE_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks need the control rule off: glitches and crossings are then left to sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.const:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def strip_netlist(args):
    """Copy of a layout netlist without the given output ports and without physical-only cells."""
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    head = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if head is None:
        print(f"module {args.top} not found in {args.netlist}", file=sys.stderr)
        return 1
    ports = [port.strip() for port in head.group(1).split(",")]
    kept = [port for port in ports if port not in args.remove_port]
    if len(kept) + len(args.remove_port) != len(ports):
        print(f"ports {args.remove_port} not all in the port list of {args.top}", file=sys.stderr)
        return 1
    text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]

    # The removed outputs stay as wires, so that whatever drove them still has a net.
    for port in args.remove_port:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            print(f"declaration of output {port} not found", file=sys.stderr)
            return 1

    # Taps and fillers have no Liberty function.
    physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\\?\S+\s*\([^;]*\);\s*\n", re.M)
    text, removed = physical.subn("", text)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{args.output}: removed ports {' '.join(args.remove_port)} and {removed} physical cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True, help="reference, relative to the job's folder")
    job.add_argument("--boxes", required=True, help="black-box ports of the reference")
    job.add_argument("--candidate", required=True, help="netlist, relative to the job's folder")
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--const", action="append", default=[], help="NAME=0|1, an input held in the proof")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--findings", help="findings of the reference")
    job.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    job.add_argument("--threads", type=int, default=8)
    job.add_argument("--output", required=True)

    strip = commands.add_parser("strip", help="copy a netlist without some output ports and physical cells")
    strip.add_argument("--top", required=True)
    strip.add_argument("--remove-port", action="append", required=True)
    strip.add_argument("--output", required=True)
    strip.add_argument("netlist")

    args = parser.parse_args()
    return write_job(args) if args.command == "job" else strip_netlist(args)


if __name__ == "__main__":
    sys.exit(main())
