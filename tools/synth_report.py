#!/usr/bin/env python3
"""Cell counts, run time and slack of one gatesyn run, for report.txt beside its netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CLASSES = [
    ("flip-flops", ("DFF", "SDF")),
    ("latches", ("DHL", "DLL")),
    ("clock gates", ("ICG",)),
    ("buffers", ("BUF", "HB")),
    ("inverters", ("INV",)),
    ("ties", ("TIE",)),
]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def cell_class(base):
    for name, prefixes in CLASSES:
        if base.startswith(prefixes):
            return name
    return "other logic"


def unit_sizes(netlist_file, top):
    """Cells of each module below the top, flattened, with its number of instances."""
    with open(netlist_file, encoding="utf-8") as handle:
        text = handle.read()
    bodies = dict(re.findall(r"^module\s+\\?(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M))
    own = {}
    children = {}
    for module, body in bodies.items():
        cells = collections.Counter()
        flops = 0
        kids = collections.Counter()
        for cell, _ in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            if cell in bodies:
                kids[cell] += 1
            elif KIT_CELL.match(cell):
                cells[cell] += 1
                flops += cell.startswith(("DFF", "SDF"))
        own[module] = (sum(cells.values()), flops)
        children[module] = kids

    def flat(module):
        cells, flops = own[module]
        for kid, count in children[module].items():
            kid_cells, kid_flops = flat(kid)
            cells += count * kid_cells
            flops += count * kid_flops
        return cells, flops

    def grouped(parent, times):
        groups = collections.defaultdict(lambda: [0, 0, 0])
        for kid, count in children[parent].items():
            cells, flops = flat(kid)
            group = groups[re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", kid)]
            group[0] += count * times
            group[1] += count * times * cells
            group[2] += count * times * flops
            group.append(kid)
        return sorted(groups.items(), key=lambda item: item[1][1], reverse=True)

    if top not in bodies:
        raise SystemExit(f"module {top} not in {netlist_file}")
    # Variants of one module (m$1, m__hash) are counted together; the units of each unit follow it.
    rows = [(f"{top} (own cells)", 1, own[top][0], own[top][1])]
    for module, (count, cells, flops, *variants) in grouped(top, 1):
        rows.append((module, count, cells // count, flops // count))
        for inner, (inner_count, inner_cells, inner_flops, *_) in grouped(variants[0], count):
            rows.append((f"  {inner}", inner_count, inner_cells // inner_count, inner_flops // inner_count))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--time", required=True)
    parser.add_argument("--units", help="netlist of the run with every module kept")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        netlist = handle.read()
    classes = collections.Counter()
    vts = collections.Counter()
    vt_by_class = collections.defaultdict(collections.Counter)
    boxes = collections.Counter()
    async_cells = []
    for cell, name in INSTANCE.findall(netlist):
        if cell in KEYWORDS:
            continue
        match = KIT_CELL.match(cell)
        if match is None:
            boxes[cell] += 1
            continue
        base, vt = match.group(1), VT_NAMES[match.group(2)]
        kind = cell_class(base)
        classes[kind] += 1
        vts[vt] += 1
        vt_by_class[kind][vt] += 1
        if base.startswith("DFFASR"):
            async_cells.append(name.lstrip("\\"))
    kit_total = sum(classes.values())
    if kit_total == 0:
        print(f"no kit cells in {args.netlist}", file=sys.stderr)
        return 1

    with open(args.log, encoding="utf-8") as handle:
        log = handle.read()
    estimate = re.search(r"\[FLOW-040\] (.*)", log)
    if estimate is None:
        print(f"no FLOW-040 note in {args.log}", file=sys.stderr)
        return 1
    with open(args.results, encoding="utf-8") as handle:
        results = [line.rstrip() for line in handle if not line.startswith("#")]
    with open(args.time, encoding="utf-8") as handle:
        run_time = handle.read().strip()

    out = [f"Synthesis of {args.top}", ""]
    out.append(f"run time: {run_time}")
    out.append(f"estimate: {estimate.group(1)}")
    out += [f"results: {line}" for line in results if line]
    out.append("")

    logic = kit_total - classes["buffers"] - classes["ties"]
    out.append(f"{'class':<14}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}")
    for kind in [name for name, _ in CLASSES] + ["other logic"]:
        row = vt_by_class[kind]
        out.append(f"{kind:<14}{classes[kind]:>8}{row['LVT']:>8}{row['RVT']:>8}{row['SLVT']:>8}")
    out.append(f"{'all kit cells':<14}{kit_total:>8}{vts['LVT']:>8}{vts['RVT']:>8}{vts['SLVT']:>8}")
    out.append(f"logic cells (without buffers and ties): {logic}")
    out.append(f"SLVT share: {100.0 * vts['SLVT'] / kit_total:.1f}% of kit cells")
    out.append(f"black boxes: {', '.join(f'{name} x{count}' for name, count in sorted(boxes.items())) or 'none'}")
    out.append(f"cells with an asynchronous set or reset: {len(async_cells)}")
    out += [f"  {name}" for name in sorted(async_cells)]

    if args.units:
        out += ["", "Cells by unit (a run with every module kept, so the sums differ a little from the flat run):"]
        out.append(f"  {'module':<32}{'instances':>10}{'cells each':>12}{'cells':>10}{'flip-flops':>12}")
        for module, count, each, flops in unit_sizes(args.units, args.top):
            out.append(f"  {module:<32}{count:>10}{each:>12}{each * count:>10}{flops * count:>12}")

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
