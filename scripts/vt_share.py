#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist or DEF, against the project's limit of 28% of cells."""

import argparse
import re
import sys

KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(SL|L|R|SRAM))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(text):
    """Cell names of the instances in a structural Verilog netlist."""
    instance = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?\S+\s*\(", re.M)
    return instance.findall(text)


def def_cells(text):
    """Cell names of the components in a DEF file."""
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
    return component.findall(text[start:end])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.design, encoding="utf-8") as handle:
        text = handle.read()
    try:
        cells = def_cells(text) if args.design.endswith(".def") else netlist_cells(text)
    except ValueError as error:
        print(f"FAIL {args.design}: {error}")
        return 1

    # Taps, fillers and decaps are left out, as are macros and black boxes.
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for cell in cells:
        match = KIT_CELL.fullmatch(cell)
        if match is None or PHYSICAL.match(cell):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.design}: no kit cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} {args.design}: SLVT {counts['SL']} of {total} cells, {share:.1f}% "
          f"(LVT {counts['L']}, RVT {counts['R']}), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
