#!/usr/bin/env python3
"""Write the file list of the four-state check: kit cells, the top's RTL with the loop-back PHY, the bench."""

import argparse
import glob
import os
import sys

KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_AO_RVT_*.v",
              "asap7sc7p5t_SIMPLE_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="the top's RTL, package first")
    parser.add_argument("--phy", default="tests/four_state_bond_phy.sv", help="stands in for rtl/bond_phy.sv")
    parser.add_argument("--bench", default="tests/four_state_tb.sv")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY: simulate COPY in place of FILE")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = list(args.sources)
    if "rtl/bond_phy.sv" not in sources:
        print("four state: FAIL, the sources hold no rtl/bond_phy.sv")
        return 1
    sources[sources.index("rtl/bond_phy.sv")] = args.phy

    for item in args.replace:
        original, copy = item.split("=", 1)
        if original not in sources:
            print(f"four state: FAIL, {original} is not among the sources")
            return 1
        sources[sources.index(original)] = copy

    models = []
    for pattern in KIT_MODELS:
        found = sorted(glob.glob(os.path.join(args.kit, pattern)))
        if len(found) != 1:
            print(f"four state: FAIL, {len(found)} kit models match {pattern} in {args.kit}")
            return 1
        models += found

    missing = [path for path in sources + [args.bench] if not os.path.isfile(path)]
    if missing:
        print(f"four state: FAIL, missing {' '.join(missing)}")
        return 1

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as output:
        for path in models + sources + [args.bench]:
            output.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
