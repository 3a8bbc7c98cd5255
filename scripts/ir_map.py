#!/usr/bin/env python3
"""Map of the static VDD drop and VSS rise over the die, from the analyser's voltage files."""

import argparse
import csv
import os
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
SIZE_LIMIT = 100 * 1024

# LAYOUT OF THE PICTURE IN PIXELS
MAP_WIDTH = 560
MARGIN = 16
TITLE_HEIGHT = 34
HEADER_HEIGHT = 26
BAR_GAP = 14
BAR_WIDTH = 18
LABEL_WIDTH = 130
SCALE_STEPS = 4
BACKGROUND = (255, 255, 255)
EMPTY_BIN = (225, 225, 225)
FRAME = (90, 90, 90)
MARKER = (0, 0, 0)
FOOTER_HEIGHT = 18

# Blue for no drop through green and yellow to red at the worst bin
COLOUR_STOPS = [(0.0, (20, 30, 140)), (0.25, (0, 120, 230)), (0.5, (20, 190, 110)),
                (0.75, (250, 215, 0)), (1.0, (200, 20, 20))]


class InputError(Exception):
    pass


# VOLTAGE FILES

def read_voltages(path):
    """Points (x, y, volts) and instance names of one voltage file."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty file")
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)} in header {','.join(header)}")
        index = {name: header.index(name) for name in COLUMNS}
        points = []
        names = []
        for row in reader:
            if not row:
                continue
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(header)}")
            try:
                x = float(row[index["X location"]])
                y = float(row[index["Y location"]])
                volts = float(row[index["Voltage"]])
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: cannot parse {','.join(row)}") from None
            points.append((x, y, volts))
            names.append(row[index["Instance"]])
    if not points:
        raise InputError(f"{path}: header but no data")
    return points, names


# RASTER

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


def bin_worst(points, drops, die, columns, rows):
    """Worst drop of each bin, None where no point falls."""
    x0, y0, x1, y1 = die
    grid = [[None] * columns for _ in range(rows)]
    for (x, y, _), drop in zip(points, drops):
        column = min(max(int((x - x0) / (x1 - x0) * columns), 0), columns - 1)
        row = min(max(int((y - y0) / (y1 - y0) * rows), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, width, height, rgb):
        line = bytes(rgb) * width
        for y in range(top, top + height):
            start = (y * self.width + left) * 3
            self.pixels[start:start + width * 3] = line

    def frame(self, left, top, width, height, rgb):
        self.fill(left - 1, top - 1, width + 2, 1, rgb)
        self.fill(left - 1, top + height, width + 2, 1, rgb)
        self.fill(left - 1, top - 1, 1, height + 2, rgb)
        self.fill(left + width, top - 1, 1, height + 2, rgb)

    def write_png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# PICTURE

def net_panel(name, kind, points, names, supply, die, bins):
    if kind == "drop":
        drops = [supply - volts for _, _, volts in points]
    else:
        drops = [volts for _, _, volts in points]
    worst_index = max(range(len(drops)), key=drops.__getitem__)
    x0, y0, x1, y1 = die
    columns = bins
    rows = max(1, round(bins * (y1 - y0) / (x1 - x0)))
    return {
        "name": name,
        "kind": kind,
        "grid": bin_worst(points, drops, die, columns, rows),
        "columns": columns,
        "rows": rows,
        "worst": max(drops[worst_index], 0.0),
        "worst_at": (names[worst_index], points[worst_index][0], points[worst_index][1]),
    }


def draw(panels, supply, title, output, die, die_given):
    map_height = round(MAP_WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    panel_height = HEADER_HEIGHT + max(map_height, 120) + MARGIN
    width = MARGIN + MAP_WIDTH + BAR_GAP + BAR_WIDTH + LABEL_WIDTH
    height = TITLE_HEIGHT + len(panels) * panel_height + FOOTER_HEIGHT
    canvas = Canvas(width, height)
    text = []
    text.append((MARGIN, 24, 15, title))

    for number, panel in enumerate(panels):
        top = TITLE_HEIGHT + number * panel_height + HEADER_HEIGHT
        worst = panel["worst"]
        scale = worst if worst > 0 else 1e-6

        # Map, north up, each bin its worst drop
        rows = panel["rows"]
        columns = panel["columns"]
        for row in range(rows):
            y_top = top + map_height - round((row + 1) * map_height / rows)
            y_bottom = top + map_height - round(row * map_height / rows)
            for column in range(columns):
                x_left = MARGIN + round(column * MAP_WIDTH / columns)
                x_right = MARGIN + round((column + 1) * MAP_WIDTH / columns)
                value = panel["grid"][row][column]
                rgb = EMPTY_BIN if value is None else colour(value / scale)
                canvas.fill(x_left, y_top, x_right - x_left, y_bottom - y_top, rgb)
        canvas.frame(MARGIN, top, MAP_WIDTH, map_height, FRAME)

        # Cross on the worst instance
        instance, x_worst, y_worst = panel["worst_at"]
        x_pixel = MARGIN + min(max(round((x_worst - die[0]) / (die[2] - die[0]) * MAP_WIDTH), 5), MAP_WIDTH - 6)
        y_pixel = top + map_height - min(max(round((y_worst - die[1]) / (die[3] - die[1]) * map_height), 5), map_height - 6)
        canvas.fill(x_pixel - 5, y_pixel - 1, 11, 3, MARKER)
        canvas.fill(x_pixel - 1, y_pixel - 5, 3, 11, MARKER)

        # Colour scale from zero to the worst drop of this net
        bar_left = MARGIN + MAP_WIDTH + BAR_GAP
        bar_height = max(map_height, 120)
        for offset in range(bar_height):
            canvas.fill(bar_left, top + offset, BAR_WIDTH, 1, colour(1.0 - offset / (bar_height - 1)))
        canvas.frame(bar_left, top, BAR_WIDTH, bar_height, FRAME)
        for step in range(SCALE_STEPS + 1):
            fraction = step / SCALE_STEPS
            tick = top + round((1.0 - fraction) * (bar_height - 1))
            canvas.fill(bar_left + BAR_WIDTH, tick, 4, 1, FRAME)
            volts = worst * fraction
            text.append((bar_left + BAR_WIDTH + 7, tick + 4, 11,
                         f"{volts * 1000:.2f} mV  {volts / supply * 100:.2f}%"))

        label = "drop" if panel["kind"] == "drop" else "rise"
        text.append((MARGIN, top - 8, 13,
                     f"{panel['name']} {label}: worst {worst * 1000:.2f} mV, {worst / supply * 100:.2f}% of "
                     f"{supply:.2f} V, at {instance} ({x_worst:.1f}, {y_worst:.1f}) um"))

    bin_width = (die[2] - die[0]) / panels[0]["columns"]
    bin_height = (die[3] - die[1]) / panels[0]["rows"]
    text.append((MARGIN, height - 6, 11,
                 f"{'Die' if die_given else 'Instances over'} {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, bins of {bin_width:.1f} x "
                 f"{bin_height:.1f} um coloured by their worst instance, grey where none is placed"))

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "raster.png")
        canvas.write_png(raster)
        command = ["convert", raster, "-font", "DejaVu-Sans", "-fill", "black"]
        for x, y, size, string in text:
            command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", string]
        picture = os.path.join(folder, "picture.png")
        command += ["+dither", "-colors", "96", "-strip", f"PNG8:{picture}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise InputError(f"convert failed: {result.stderr.strip()}")
        size = os.path.getsize(picture)
        if size > SIZE_LIMIT:
            raise InputError(f"{output}: {size} bytes, over the limit of {SIZE_LIMIT}")
        shutil.copyfile(picture, output)
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="voltage file of VDD (CSV)")
    parser.add_argument("--vss", required=True, help="voltage file of VSS (CSV)")
    parser.add_argument("--supply", required=True, type=float, help="supply voltage in V")
    parser.add_argument("--title", required=True, help="title naming the level, mode and run")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--bins", type=int, default=112, help="bins across the die's width")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die corners in um; by default the extent of the points")
    args = parser.parse_args()

    # A failed run leaves no picture behind, not even an older one
    if os.path.exists(args.output):
        os.remove(args.output)

    try:
        if args.supply <= 0:
            raise InputError(f"supply of {args.supply} V")
        vdd_points, vdd_names = read_voltages(args.vdd)
        vss_points, vss_names = read_voltages(args.vss)

        # Swapped files would give a drop of about the whole supply
        if min(volts for _, _, volts in vdd_points) < args.supply / 2:
            raise InputError(f"{args.vdd}: VDD below half the supply, not a VDD file")
        if max(volts for _, _, volts in vss_points) > args.supply / 2:
            raise InputError(f"{args.vss}: VSS above half the supply, not a VSS file")

        if args.die:
            die = tuple(args.die)
        else:
            every = vdd_points + vss_points
            die = (min(p[0] for p in every), min(p[1] for p in every),
                   max(p[0] for p in every), max(p[1] for p in every))
        if die[2] <= die[0] or die[3] <= die[1]:
            raise InputError(f"die {die} has no area")

        panels = [net_panel("VDD", "drop", vdd_points, vdd_names, args.supply, die, args.bins),
                  net_panel("VSS", "rise", vss_points, vss_names, args.supply, die, args.bins)]
        size = draw(panels, args.supply, args.title, args.output, die, bool(args.die))
    except InputError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1

    for panel in panels:
        print(f"ir_map net={panel['name']} worst_mv={panel['worst'] * 1000:.2f} "
              f"worst_pct={panel['worst'] / args.supply * 100:.3f} at={panel['worst_at'][0]}")
    print(f"ir_map wrote {args.output} ({size} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
