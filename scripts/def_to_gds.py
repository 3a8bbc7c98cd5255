#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts placed as instances."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--abstract", action="append", default=[],
                        help="black box that has no layout and is drawn from its LEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses every via with a warning only. The LEFs are given here in full.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # The reader takes each macro's layout from these libraries in place of its LEF view.
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CHECKS
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        sys.exit(f"def_to_gds: expected one top cell {arguments.top}, found {[cell.name for cell in tops]}")
    known = {cell.name for library in libraries for cell in library.each_cell()}
    top = tops[0]
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted(name for name in placed
                     if name not in known and name not in arguments.abstract and not name.startswith("VIA"))
    if missing:
        sys.exit(f"def_to_gds: {len(missing)} placed cells have no layout, first {missing[:5]}")
    cells = sum(1 for name in placed if name in known)

    written = db.SaveLayoutOptions()
    written.format = "GDS2"
    layout.write(arguments.output, written)
    print(f"def_to_gds: {arguments.output}, top {arguments.top}, {top.child_instances()} instances "
          f"of {len(placed)} cells ({cells} from the kit's GDS), dbu {layout.dbu}")


if __name__ == "__main__":
    main()
