#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# BLOCK
TILES = 8
TILE_CHAINS = range(0, 16)
TOP_CHAINS = range(128, 136)
GROUP_A_CHAINS = range(0, 8)        # on scan_clk_a
SHIFT_PERIOD_NS = 5.0               # phase period
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
LEVEL_MODULES = {"top": "sanidine_lrc", "tile": "lrc_tile"}

# INPUT FORMATS

CHAINS_HEADER = ["chain", "flops", "inversions", "first", "last"]
LOG_CHAIN = re.compile(r"scan shift: chain (\d+), (\d+) flops, (inverted|true), (\d+) mismatches in (\d+) bits")
LOG_PASS = re.compile(r"scan shift: PASS, (\d+) chains, (\d+) periods")
LOG_FAILURE = re.compile(r"scan shift: (FAIL\b|chain \d+ period \d+:)")
REGISTER_CELL = re.compile(r"^[ \t]*((?:SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
ARRIVAL_FIGURE = re.compile(r"clock_arrival_(\w+)_([^_]+)_([^_]+)_ns")
CLOCK_NAME = re.compile(r"-name\s+\{?(\w+)\}?")
CLOCK_PORT = re.compile(r"\[get_ports\s+\{?(\w+)\}?\]")
CLOCK_SOURCE = re.compile(r"-source\s+\[get_ports\s+\{?(\w+)\}?\]")


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"{self.prog}: {message}", file=sys.stderr)
        sys.exit(1)


# FORMATTING
def number(value):
    return f"{value:,}"


def listing(numbers):
    """Chain numbers as "0 to 6, 9", runs of three or more joined by "to"."""
    runs = []
    for value in sorted(numbers):
        if runs and value == runs[-1][-1] + 1:
            runs[-1].append(value)
        else:
            runs.append([value])
    parts = []
    for run in runs:
        if len(run) >= 3:
            parts.append(f"{run[0]} to {run[-1]}")
        else:
            parts.extend(str(value) for value in run)
    return ", ".join(parts)


def list_table(header, rows):
    # list-table of the notes
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def read_from(paths):
    named = [f"``{path}``" for path in paths]
    if len(named) > 1:
        named = [", ".join(named[:-1]) + " and " + named[-1]]
    return f"Read from {named[0]}."


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot be read ({error.strerror})") from None


# SCAN CHAINS
def read_chains(path, expected):
    """Flops and polarity of each chain, from the chains file of the scan-shift check."""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != CHAINS_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(CHAINS_HEADER)} (tab separated)")
    chains = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]) or not all(fields[3:]):
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
        chain, flops, inversions = (int(field) for field in fields[:3])
        if chain in chains:
            raise InputError(f"{path}:{line_number}: chain {chain} appears twice")
        if flops == 0:
            raise InputError(f"{path}:{line_number}: chain {chain} has no flops")
        chains[chain] = (flops, inversions % 2 == 1)
    # a file of the other level
    if sorted(chains) != list(expected):
        raise InputError(f"{path}: chains {listing(chains) or 'none'}, expected {listing(expected)}")
    return chains


def check_log(path, chains):
    """The check's log must end in PASS and agree with the chains file on every chain."""
    reported = {}
    passed = None
    for line_number, line in enumerate(read_lines(path), 1):
        if not line.startswith("scan shift: "):
            continue
        chain_line = LOG_CHAIN.fullmatch(line)
        pass_line = LOG_PASS.fullmatch(line)
        if chain_line:
            chain, flops, polarity, mismatches, _ = chain_line.groups()
            reported[int(chain)] = (int(flops), polarity == "inverted", int(mismatches), line_number)
        elif pass_line:
            passed = int(pass_line.group(1))
        elif LOG_FAILURE.match(line):
            raise InputError(f"{path}:{line_number}: the scan shift check failed: {line}")
        else:
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
    if passed is None:
        raise InputError(f"{path}: no 'scan shift: PASS' line, so the check did not finish")
    if passed != len(chains) or sorted(reported) != sorted(chains):
        raise InputError(f"{path}: the log covers chains {listing(reported) or 'none'}, the chains file "
                         f"{listing(chains)}")
    for chain, (flops, inverted) in chains.items():
        log_flops, log_inverted, mismatches, line_number = reported[chain]
        if (log_flops, log_inverted) != (flops, inverted) or mismatches:
            raise InputError(f"{path}:{line_number}: chain {chain} disagrees with the chains file "
                             f"({flops} flops, {'inverted' if inverted else 'true'}) or has mismatches")


def read_registers(path, module):
    """Instance names of the flip-flops of one module of a netlist."""
    text = "\n".join(read_lines(path))
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise InputError(f"{path}: no module {module}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        raise InputError(f"{path}: module {module} has no endmodule")
    return [(cell, name.lstrip("\\")) for cell, name in REGISTER_CELL.findall(text, start.start(), end)]


def owner(name):
    return name.split("$", 1)[0].rpartition(".")[0] or name


def chain_figures(level, chains, netlist):
    flops = sum(length for length, _ in chains.values())
    longest = max(length for length, _ in chains.values())
    at_longest = [chain for chain, (length, _) in chains.items() if length == longest]
    figures = [f"{level}: {len(chains)} chains, {number(flops)} registers on chains, longest chain "
               f"{number(longest)} flops (chain{'s' * (len(at_longest) > 1)} {listing(at_longest)})"]
    if netlist:
        registers = read_registers(netlist, LEVEL_MODULES[level])
        scan = [name for cell, name in registers if cell.startswith("SDF")]
        if len(scan) != flops:
            raise InputError(f"{netlist}: {number(len(scan))} scan flops, but the chains file holds "
                             f"{number(flops)} (another netlist?)")
        off = sorted(name for cell, name in registers if not cell.startswith("SDF"))
        if off:
            owners = {}
            for name in off:
                owners[owner(name)] = owners.get(owner(name), 0) + 1
            named = ", ".join(f"{unit} {count}" for unit, count in sorted(owners.items()))
            figures.append(f"{level}: {number(len(registers))} registers in the netlist, "
                           f"{number(len(off))} on no chain ({named})")
        else:
            figures.append(f"{level}: {number(len(registers))} registers in the netlist, every one on a chain")
    return figures, flops


def chain_rows(chains, with_group):
    groups = {}
    for chain in sorted(chains):
        length, inverted = chains[chain]
        key = (("A" if chain in GROUP_A_CHAINS else "B") if with_group else "", length, inverted)
        groups.setdefault(key, []).append(chain)
    rows = []
    for (group, length, inverted), members in sorted(groups.items(), key=lambda item: min(item[1])):
        row = [listing(members)] + ([group] if with_group else []) + [number(length), "yes" if inverted else "no"]
        rows.append(row)
    return rows


def chains_command(args):
    out = []
    figures = []
    levels = {}
    if args.tile:
        tile = read_chains(args.tile[0], TILE_CHAINS)
        check_log(args.tile[1], tile)
        levels["tile"] = tile
        out += list_table(["Tile chain k", "Group", "Flops", "Inverted"], chain_rows(tile, True))
        out += ["", read_from(args.tile), ""]
        lines, tile_flops = chain_figures("tile", tile, args.tile_netlist)
        figures += lines
    if args.top:
        top = read_chains(args.top[0], TOP_CHAINS)
        check_log(args.top[1], top)
        levels["top"] = top
        out += list_table(["Top chain", "Flops", "Inverted"], chain_rows(top, False))
        out += ["", read_from(args.top), ""]
        lines, top_flops = chain_figures("top", top, args.top_netlist)
        figures += lines
    if "tile" in levels:
        tile_longest = max(length for length, _ in levels["tile"].values())
        figures.append(f"tile chains alone: {number(tile_longest)} shift periods "
                       f"({tile_longest * SHIFT_PERIOD_NS / 1000:.4g} us)")
    if len(levels) == 2:
        longest = max(length for chains in levels.values() for length, _ in chains.values())
        setters = [f"{level} chain {chain}" for level, chains in levels.items()
                   for chain, (length, _) in sorted(chains.items()) if length == longest]
        figures.append(f"block: {number(TILES * tile_flops + top_flops)} registers on chains "
                       f"({TILES} tiles and the top)")
        figures.append(f"full load: {number(longest)} shift periods of {SHIFT_PERIOD_NS:g} ns, "
                       f"{longest * SHIFT_PERIOD_NS / 1000:.4g} us, set by {', '.join(setters)}")
    else:
        figures.append("full load: needs the chains of both levels")
    netlists = [path for path in (args.tile_netlist, args.top_netlist) if path]
    out += ["Figures for the text" + (f" (registers counted in {', '.join(netlists)})" if netlists else "") + ":", ""]
    out += [f"* {line}" for line in figures]
    return out


# CLOCK ARRIVAL
def read_clock_sources(path):
    """Each clock of an SDC file with its port, or the port that a generated clock is divided from."""
    sources = {}
    statements = []
    for line_number, line in enumerate(read_lines(path), 1):
        if statements and statements[-1][1].endswith("\\"):
            statements[-1] = (statements[-1][0], statements[-1][1][:-1] + " " + line.strip())
        else:
            statements.append((line_number, line.strip()))
    for line_number, statement in statements:
        words = statement.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        name = CLOCK_NAME.search(statement)
        if words[0] == "create_clock":
            port = CLOCK_PORT.search(statement)
            if not name or not port:
                raise InputError(f"{path}:{line_number}: unparsed line: {statement!r}")
            sources[name.group(1)] = (port.group(1), False)
        else:
            source = CLOCK_SOURCE.search(statement)
            if not name or not source:
                raise InputError(f"{path}:{line_number}: unparsed line: {statement!r}")
            sources[name.group(1)] = (source.group(1), True)
    if not sources:
        raise InputError(f"{path}: no create_clock")
    return sources


def read_arrivals(path, level):
    """Mean clock arrival in ps by clock, mode and corner, from the figures of a sign-off report."""
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: cannot be read ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{path}: no figures section")
    if report.get("top") != LEVEL_MODULES[level]:
        raise InputError(f"{path}: report of {report.get('top')}, expected {LEVEL_MODULES[level]}")
    if report.get("early"):
        raise InputError(f"{path}: an early run, before routing")
    arrivals = {}
    for name, value in report["figures"].items():
        if not name.startswith("clock_arrival_"):
            continue
        match = ARRIVAL_FIGURE.fullmatch(name)
        if not match or isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: unparsed figure {name}: {value!r}")
        clock, mode, corner = match.groups()
        arrivals.setdefault(clock, {}).setdefault(mode, {})[corner] = 1000 * value
    if not arrivals:
        raise InputError(f"{path}: no clock_arrival figures (verdict {report.get('verdict')}, "
                         f"not run: {', '.join(report.get('not_run') or []) or 'nothing'})")
    return arrivals, report.get("verdict")


def arrival_rows(level, arrivals, sources, sdc):
    rows = []
    unknown = sorted(set(arrivals) - set(sources))
    if unknown:
        raise InputError(f"{sdc}: no clock {', '.join(unknown)}, which the report times")
    for clock in sources:
        if clock not in arrivals:
            continue
        port, generated = sources[clock]
        label = f"``{clock}``" if generated else f"``{port}``"
        where = f"{level}, from ``{port}``" if generated else level
        extra = sorted({corner for values in arrivals[clock].values() for corner in values} - set(CORNERS))
        if extra:
            raise InputError(f"clock {clock}: corners {', '.join(extra)} beyond {', '.join(CORNERS)}")
        # one row unless the modes differ
        shown = {mode: tuple(f"{values[corner]:.1f}" if corner in values else "not timed" for corner in CORNERS)
                 for mode, values in arrivals[clock].items()}
        if len(set(shown.values())) == 1:
            rows.append([label, where, *next(iter(shown.values()))])
        else:
            order = {mode: index for index, mode in enumerate(MODES)}
            for mode, cells in sorted(shown.items(), key=lambda item: (order.get(item[0], len(MODES)), item[0])):
                rows.append([label, f"{where}, {mode}", *cells])
    return rows


def clocks_command(args):
    rows = []
    inputs = []
    verdicts = []
    # top first, as in the notes
    for level, given in (("top", args.top), ("tile", args.tile)):
        if not given:
            continue
        report, sdc = given
        sources = read_clock_sources(sdc)
        arrivals, verdict = read_arrivals(report, level)
        rows += arrival_rows(level, arrivals, sources, sdc)
        inputs += [sdc, report]
        verdicts.append(f"{report}: {verdict}")
    out = list_table(["Clock", "Level", "SS (ps)", "TT (ps)", "FF (ps)"], rows)
    out += ["", read_from(inputs), "", "Verdicts of the reports read:", ""]
    out += [f"* {line}" for line in verdicts]
    return out


def main():
    parser = Parser()
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    chains = commands.add_parser("chains", help="tile and top chain tables and the figures of a full load")
    chains.add_argument("--tile", nargs=2, metavar=("CHAINS", "LOG"), help="scan_tile/chains.tsv and sim.log")
    chains.add_argument("--top", nargs=2, metavar=("CHAINS", "LOG"), help="scan_top/chains.tsv and sim.log")
    chains.add_argument("--tile-netlist", help="netlist of the tile, for the registers on no chain")
    chains.add_argument("--top-netlist", help="netlist of the top, for the registers on no chain")
    clocks = commands.add_parser("clocks", help="mean clock arrival at the registers")
    clocks.add_argument("--tile", nargs=2, metavar=("REPORT", "SDC"), help="tile report.json and its SDC")
    clocks.add_argument("--top", nargs=2, metavar=("REPORT", "SDC"), help="top report.json and its SDC")
    args = parser.parse_args()

    if not args.tile and not args.top:
        parser.error(f"{args.command}: give --tile, --top or both")
    if args.command == "chains" and ((args.tile_netlist and not args.tile) or (args.top_netlist and not args.top)):
        parser.error("chains: a netlist needs the chains file of its level")
    try:
        out = chains_command(args) if args.command == "chains" else clocks_command(args)
    except InputError as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
