#!/usr/bin/env python3
"""Holds the placed top (DEF) and the flow's settings to the top's floorplan and scan targets."""

import argparse
import re
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
MAX_CHANNEL_UM = 12.0
TOP_CHAINS = range(128, 136)
TOLERANCE_UM = 0.001


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))


# SETTINGS

def read_settings(config, environment):
    script = (
        f"source {{{config}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists $name]} continue\n"
        "  if {$name in {env argv argv0 argc errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False,
                            env=environment)
    if result.returncode != 0:
        sys.exit(f"check_top_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# DEF

def statements(path, sections):
    """Yields (section, words) for every statement of the named sections, and the header's."""
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in sections and len(words) > 1:
                section = words[0]
                continue
            if section is not None and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None and words[0] not in ("DIEAREA", "UNITS"):
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer[:-1]
                buffer = []


def read_def(path):
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}}
    for section, words in statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": "UNPLACED", "location": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"layer": None, "rect": None, "location": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["rect"] = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layers.add(words[index + 1])
                    index += 2
                else:
                    index += 1
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


# GEOMETRY

def box_of(component, sizes, units):
    x, y, orient = component["location"]
    width, height = sizes[component["master"]]
    width, height = round(width * units), round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_box(pin):
    x, y, orient = pin["location"]
    lx, ly, ux, uy = pin["rect"]
    if orient in ("S", "FS"):
        ly, uy = -uy, -ly
    if orient in ("S", "FN"):
        lx, ux = -ux, -lx
    return (x + lx, y + ly, x + ux, y + uy)


def layer_index(layer):
    return LAYERS.index(layer) + 1 if layer in LAYERS else 0


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def fabric_channel(name):
    bit = bit_index(name)
    if bit is None:
        return None
    if "_data[" in name:
        return bit // 224
    if "_cmd[" in name:
        return bit // 16
    return bit


# CHECKS

def check_settings(settings, failures):
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if layer_index(low) < 1 or layer_index(high) > layer_index(SIGNAL_TOP):
            failures.add("layers", f"{key} {settings[key]} leave M1..M7")
    if settings["top_routing_layer"] != SIGNAL_TOP:
        failures.add("layers", f"top routing layer {settings['top_routing_layer']}, not {SIGNAL_TOP}")
    if settings["supply_pin_layer"] != "M9":
        failures.add("layers", f"supply pins on {settings['supply_pin_layer']}, not M9")
    for key in ("pin_layer_vertical", "pin_layer_horizontal"):
        if layer_index(settings[key]) > layer_index(SIGNAL_TOP):
            failures.add("layers", f"{key} {settings[key]} is above {SIGNAL_TOP}")
    first = int(settings["scan_first_chain"])
    groups = settings["scan_groups"].split()
    count = int(settings["scan_chains_per_group"]) * len(groups)
    if first != TOP_CHAINS.start or count != len(TOP_CHAINS):
        failures.add("scan", f"{count} chains from {first}, not 8 from 128")


def find_macros(design, sizes, units, failures):
    tiles, phys = {}, {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_(tile|phy)(\d)", name)
        if not match:
            continue
        if component["location"] is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            failures.add("macros", f"{name} is not placed")
            continue
        entry = (box_of(component, sizes, units), component["location"][2])
        (tiles if match.group(1) == "tile" else phys)[int(match.group(2))] = entry
    for kind, found in (("tiles", tiles), ("PHYs", phys)):
        if sorted(found) != list(range(8)):
            failures.add("macros", f"{kind} placed: {sorted(found)}, not 0..7")
    return tiles, phys


def check_rows_and_channels(tiles, units, failures):
    if sorted(tiles) != list(range(8)):
        return
    for tile, (box, orient) in tiles.items():
        expected = "N" if tile < 4 else "FS"
        if orient != expected:
            failures.add("orientation", f"u_tile{tile} is {orient}, not {expected} ({'R0' if tile < 4 else 'MX'})")
    for row in (0, 1):
        members = [tiles[4 * row + column][0] for column in range(4)]
        if len({box[1] for box in members}) != 1:
            failures.add("rows", f"tiles of row {row} are not level")
        for column in range(1, 4):
            gap = (members[column][0] - members[column - 1][2]) / units
            if not 0.0 < gap <= MAX_CHANNEL_UM + TOLERANCE_UM:
                failures.add("channels", f"u_tile{4 * row + column - 1} to u_tile{4 * row + column}: {gap:.3f} um")
    for column in range(4):
        lower, upper = tiles[column][0], tiles[column + 4][0]
        if lower[0] != upper[0]:
            failures.add("rows", f"u_tile{column} and u_tile{column + 4} are not in one column")
        gap = (upper[1] - lower[3]) / units
        if not 0.0 < gap <= MAX_CHANNEL_UM + TOLERANCE_UM:
            failures.add("channels", f"u_tile{column} to u_tile{column + 4} (rows): {gap:.3f} um")


def check_notches(tiles, phys, settings, units, failures):
    clearance = round(float(settings["phy_clearance"]) * units)
    for tile in sorted(set(tiles) & set(phys)):
        (x1, y1, x2, y2), orient = tiles[tile]
        box, phy_orient = phys[tile]
        middle_x = (x1 + x2) // 2
        middle_y = (y1 + y2) // 2
        if orient == "FS":
            notch = (middle_x, y1, x2, middle_y)
            expected = (middle_x + clearance, middle_y - clearance - (box[3] - box[1]))
        else:
            notch = (middle_x, middle_y, x2, y2)
            expected = (middle_x + clearance, middle_y + clearance)
        inside = notch[0] <= box[0] and box[2] <= notch[2] and notch[1] <= box[1] and box[3] <= notch[3]
        if not inside:
            failures.add("notch", f"u_phy{tile} leaves the notch of u_tile{tile}")
        if abs(box[0] - expected[0]) > 1 or abs(box[1] - expected[1]) > 1:
            failures.add("notch", f"u_phy{tile} at ({box[0] / units:.3f}, {box[1] / units:.3f}), not "
                                  f"{clearance / units} um from both notch edges at "
                                  f"({expected[0] / units:.3f}, {expected[1] / units:.3f})")
        if phy_orient != orient:
            failures.add("orientation", f"u_phy{tile} is {phy_orient}, its tile {orient}")


def check_keepouts(design, tiles, phys, sizes, units, settings, failures):
    halo = round(float(settings["macro_halo"]) * units)
    boxes = [(name, box) for name, (box, _) in
             [(f"u_tile{t}", v) for t, v in tiles.items()] + [(f"u_phy{t}", v) for t, v in phys.items()]]
    channels = []
    if sorted(tiles) == list(range(8)):
        for row in (0, 1):
            for column in range(1, 4):
                left, right = tiles[4 * row + column - 1][0], tiles[4 * row + column][0]
                channels.append((left[2], left[1], right[0], left[3]))
    inside_macro = 0
    logic_in_channels = []
    for name, component in design["components"].items():
        if component["location"] is None or component["master"] not in sizes:
            continue
        if re.fullmatch(r"u_(tile|phy)\d", name):
            continue
        box = box_of(component, sizes, units)
        for macro, (x1, y1, x2, y2) in boxes:
            if box[0] < x2 + halo and box[2] > x1 - halo and box[1] < y2 + halo and box[3] > y1 - halo:
                inside_macro += 1
                break
        else:
            for x1, y1, x2, y2 in channels:
                if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
                    if not re.match(r"(BUF|INV|HB|TAP)", component["master"]):
                        logic_in_channels.append(name)
                    break
    if inside_macro:
        failures.add("keep-outs", f"{inside_macro} cells within a macro or its {halo / units} um halo")
    if logic_in_channels:
        failures.add("keep-outs", f"{len(logic_in_channels)} logic cells in the channels, "
                                  f"first {logic_in_channels[0]}")


def check_pins(design, tiles, units, failures):
    die = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["location"] is None or pin["rect"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        if layer_index(pin["layer"]) > layer_index(SIGNAL_TOP) and not name.startswith(("VDD", "VSS")):
            failures.add("layers", f"pin {name} on {pin['layer']}")
        x1, y1, x2, y2 = pin_box(pin)
        if name.startswith("fab_"):
            channel = fabric_channel(name)
            if channel is None or channel > 7:
                failures.add("pins", f"{name} belongs to no channel")
                continue
            edge_ok = y1 <= die[1] if channel < 4 else y2 >= die[3]
            span = tiles.get(channel % 4, tiles.get(channel))
            span_ok = span is not None and span[0][0] <= x1 and x2 <= span[0][2]
            if not (edge_ok and span_ok):
                misplaced.append(name)
        elif not name.startswith(("VDD", "VSS")) and x1 > die[0]:
            misplaced.append(name)
    if misplaced:
        failures.add("pins", f"{len(misplaced)} ports off their edge or span, first {misplaced[0]}")


def check_wiring(design, failures):
    high = [name for name, net in design["nets"].items()
            if any(layer_index(layer) > layer_index(SIGNAL_TOP) for layer in net["layers"])]
    if high:
        failures.add("layers", f"{len(high)} signal nets above {SIGNAL_TOP}, first {high[0]}")


def check_chains(design, failures):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    output_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if pin in ("QN", "Y"):
                output_net[instance] = name

    # A step of a chain goes from a QN (or the chain's input) to the one SI or scan_out that it
    # reaches, through the buffers and inverters that repair puts on the net. Functional loads
    # on the same net are left aside.
    def next_stops(net):
        stops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in design["nets"][current]["connections"]:
                if instance == "PIN" and pin.startswith("scan_out["):
                    stops.append(("port", pin))
                elif pin == "SI" and instance in scan_flops:
                    stops.append(("flop", instance))
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[instance]["master"]) \
                        and instance in output_net:
                    pending.append(output_net[instance])
        return stops

    port_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_net.setdefault(pin, set()).add(name)
    stitched = set()
    for chain in TOP_CHAINS:
        group = (chain - 128) // 2
        own = {2 * group, 2 * group + 1}
        nets = port_net.get(f"scan_in[{chain}]", set())
        if len(nets) != 1:
            failures.add("scan", f"scan_in[{chain}] is on no net")
            continue
        net = next(iter(nets))
        members = []
        while True:
            stops = next_stops(net)
            if stops == [("port", f"scan_out[{chain}]")]:
                break
            if len(stops) != 1 or stops[0][0] != "flop":
                failures.add("scan", f"chain {chain} forks or ends after {len(members)} flops (net {net}: {stops[:3]})")
                members = None
                break
            flop = stops[0][1]
            if flop in stitched or flop not in output_net:
                failures.add("scan", f"chain {chain} loops or leaves the scan flops at {flop}")
                members = None
                break
            stitched.add(flop)
            members.append(flop)
            net = output_net[flop]
        if not members:
            if members is not None:
                failures.add("scan", f"chain {chain} is empty")
            continue
        strangers = []
        for flop in members:
            match = re.match(r"u_(?:skid_(?:wr|rd)|cfg_pipe)(\d)\.", flop)
            if match and int(match.group(1)) not in own:
                strangers.append(flop)
            elif not match and group != 0:
                strangers.append(flop)
        if strangers:
            failures.add("scan", f"chain {chain} (group {group}) holds {len(strangers)} flops of another group, "
                                 f"first {strangers[0]}")
        print(f"chain {chain}: group {group}, {len(members)} flops")
    left = scan_flops - stitched
    if left:
        failures.add("scan", f"{len(left)} scan flops in no top chain, first {sorted(left)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    import os
    settings = read_settings(arguments.config, dict(os.environ))
    lef_files = settings["cell_lefs"].split()
    sizes = lef_sizes(lef_files)
    design = read_def(arguments.def_file)
    units = design["units"]
    failures = Failures()

    check_settings(settings, failures)
    tiles, phys = find_macros(design, sizes, units, failures)
    check_rows_and_channels(tiles, units, failures)
    check_notches(tiles, phys, settings, units, failures)
    check_keepouts(design, tiles, phys, sizes, units, settings, failures)
    check_pins(design, tiles, units, failures)
    check_wiring(design, failures)
    check_chains(design, failures)

    die = design["die"]
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(design['components'])} components")
    for tile in sorted(tiles):
        box, orient = tiles[tile]
        print(f"u_tile{tile} {orient} at ({box[0] / units:.3f}, {box[1] / units:.3f})"
              + (f", u_phy{tile} {phys[tile][1]} at ({phys[tile][0][0] / units:.3f}, "
                 f"{phys[tile][0][1] / units:.3f})" if tile in phys else ""))
    if failures.items:
        for check, message in failures.items:
            print(f"FAIL {check}: {message}")
        print(f"check_top_floorplan: {len(failures.items)} failures")
        return 1
    print("check_top_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
