#!/usr/bin/env python3
"""Give the tile's abstract obstructions that follow its outline, from the routed DEF."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="abstract LEF whose pins are kept")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the tile")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers that the tile uses")
    parser.add_argument("--clearance", type=float, default=0.096,
                        help="um kept free around each signal pin, so that the top reaches it")
    parser.add_argument("--supply-segment", type=float, default=0.0,
                        help="um; supply straps are listed as pieces this long (0 keeps them whole)")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_outline(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                sys.exit(f"tile_abstract: no DIEAREA in {def_file}")
    if units is None:
        sys.exit(f"tile_abstract: no UNITS in {def_file}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, db.Polygon([db.Point(x, y) for x, y in points])


# Pins of the abstract: {name: (use, [(layer, box)])}, boxes in DEF units
def read_pins(lef_file, units):
    pins = {}
    name = None
    layer = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = ["SIGNAL", []]
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] == "USE":
                pins[name][0] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                pins[name][1].append((layer, db.Box(x0, y0, x1, y1)))
    return pins


def obstructions(outline, pins, layers, clearance):
    found = {}
    for layer in layers:
        free = db.Region()
        for use, shapes in pins.values():
            for pin_layer, box in shapes:
                if pin_layer != layer:
                    continue
                # Supply straps are left bare, signal pins get room for the wire that meets them
                free.insert(box if use in ("POWER", "GROUND") else box.enlarged(clearance, clearance))
        blocked = db.Region(outline) - free
        found[layer] = [piece.bbox() for polygon in blocked.each()
                        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
    return found


# A supply strap listed as one rectangle is taken by an IR analysis at the top as drawing the
# tile's whole current at its centre. Listed in pieces, one for each of the tile's own strap
# pitches below it, the strap draws the current along its length, as the tile does.
def split_supply_straps(text, segment, units):
    lines = []
    use = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            use = None
        elif words[:1] == ["USE"]:
            use = words[1]
        if use in ("POWER", "GROUND") and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
            step = round(segment * units)
            indent = line[:len(line) - len(line.lstrip())]
            if x1 - x0 >= 2 * step:
                pieces = max(1, round((x1 - x0) / step))
                edges = [x0 + (x1 - x0) * index // pieces for index in range(pieces)] + [x1]
                for left, right in zip(edges, edges[1:]):
                    lines.append(f"{indent}RECT {left / units:.3f} {y0 / units:.3f} {right / units:.3f} {y1 / units:.3f} ;\n")
                continue
        lines.append(line)
    return "".join(lines)


def main():
    arguments = parse_arguments()
    units, outline = read_outline(arguments.def_file)
    pins = read_pins(arguments.pins, units)
    if not pins:
        sys.exit(f"tile_abstract: no pins in {arguments.pins}")
    clearance = round(arguments.clearance * units)
    blocked = obstructions(outline, pins, arguments.layers, clearance)

    with open(arguments.pins) as stream:
        text = stream.read()
    if arguments.supply_segment > 0:
        text = split_supply_straps(text, arguments.supply_segment, units)
    match = re.search(r"(?ms)^  OBS\n.*?^  END\n", text)
    if not match:
        sys.exit(f"tile_abstract: no OBS in {arguments.pins}")
    lines = ["  OBS\n"]
    for layer in arguments.layers:
        lines.append(f"    LAYER {layer} ;\n")
        for box in blocked[layer]:
            lines.append(f"      RECT {box.left / units:.3f} {box.bottom / units:.3f} "
                         f"{box.right / units:.3f} {box.top / units:.3f} ;\n")
    # The outline as an overlap obstruction, so that an overlap check can tell the notch from the tile
    corners = " ".join(f"{point.x / units:.3f} {point.y / units:.3f}" for point in outline.each_point_hull())
    lines.append("    LAYER OVERLAP ;\n")
    lines.append(f"      POLYGON {corners} ;\n")
    lines.append("  END\n")
    with open(arguments.output, "w") as stream:
        stream.write(text[:match.start()] + "".join(lines) + text[match.end():])

    area = outline.area() / units ** 2
    print(f"tile_abstract: {arguments.output}, {len(pins)} pins, outline of {outline.num_points()} "
          f"corners and {area:.1f} um2, " + ", ".join(f"{layer} {len(blocked[layer])} rects" for layer in arguments.layers))


if __name__ == "__main__":
    main()
