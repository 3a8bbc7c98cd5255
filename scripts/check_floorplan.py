#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUT_ORDER = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
LEFT_PORTS = ["clk", "rst_n", "scan_clk_a", "scan_clk_b", "test_mode", "scan_en",
              "scan_in*", "scan_out*", "cfg_*"]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))

    def count(self, check):
        return sum(1 for name, _ in self.items if name == check)


# SETTINGS

def read_settings(config):
    script = (
        f"source {{{config}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive tcl_patchLevel tcl_version"
        " tcl_library tcl_pkgPath tcl_platform auto_path auto_index errorInfo errorCode}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", value)]


# LEF

def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                    macros[name][kind].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# DEF

def statements(lines):
    text = " ".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement.split()


def def_sections(path):
    sections = {}
    header = []
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    current = words[0]
                    sections[current] = []
                else:
                    header.append(line)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
    return header, sections


def read_def(path):
    header, sections = def_sections(path)
    design = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {}, "nets": {},
              "special": []}
    for words in statements(header):
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            design["rows"].append((words[2], x, y, count_x, count_y, step_x))

    for words in statements(sections.get("COMPONENTS", [])):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        status = "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "status": status, "location": location}

    for words in statements(sections.get("PINS", [])):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "rect": None, "location": None, "status": "UNPLACED",
               "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["rect"] = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED"):
                pin["status"] = word
                pin["location"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["pins"][words[1]] = pin

    for words in statements(sections.get("NETS", [])):
        if words[0] != "-":
            continue
        connections = []
        wires = []
        index = 2
        while index < len(words):
            if words[index] == "(" and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                if index + 1 < len(words):
                    wires.append(words[index + 1])
                index += 2
            else:
                index += 1
        design["nets"][words[1]] = {"connections": connections, "layers": wires}

    for words in statements(sections.get("SPECIALNETS", [])):
        if words[0] != "-":
            continue
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[index + 1]
                width = int(words[index + 2])
                index += 3
                points = []
                vias = []
                while index < len(words) and words[index] not in ("NEW", "+", "-"):
                    if words[index] == "+" or words[index] == "SHAPE":
                        index += 2
                        continue
                    if words[index] == "(":
                        x = words[index + 1]
                        y = words[index + 2]
                        previous = points[-1] if points else (0, 0)
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        points.append(point)
                        index += 4
                        if index < len(words) and re.match(r"[A-Za-z]", words[index]) and words[index] != "NEW":
                            vias.append((words[index], point))
                            index += 1
                    else:
                        index += 1
                design["special"].append({"net": net, "layer": layer, "width": width,
                                          "points": points, "vias": vias})
            elif words[index] == "+" and index + 1 < len(words) and words[index + 1] == "SHAPE":
                index += 3
            else:
                index += 1

    design["vias"] = {}
    for words in statements(sections.get("VIAS", [])):
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word == "RECT":
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        design["vias"][words[1]] = layers
    return design


# GEOMETRY

def l_outline(width, height, inset):
    x_notch, y_notch = width / 2.0, height / 2.0
    return [(inset, inset), (width - inset, inset), (width - inset, y_notch - inset),
            (x_notch - inset, y_notch - inset), (x_notch - inset, height - inset), (inset, height - inset)]


def polygon_area(points):
    area = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def overlaps_notch(box, notch):
    """True when the open interior of the box meets the open interior of the notch."""
    x1, y1, x2, y2 = box
    return x1 < notch[2] and x2 > notch[0] and y1 < notch[3] and y2 > notch[1]


def component_box(component, macros, units):
    x, y, orient = component["location"]
    width, height = macros[component["master"]]["size"]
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
    if orient in ("E", "W", "FE", "FW"):
        lx, ly, ux, uy = ly, lx, uy, ux
    return (x + lx, y + ly, x + ux, y + uy)


def layer_index(layer):
    if layer in LAYER_ORDER:
        return LAYER_ORDER.index(layer) + 1
    if layer in CUT_ORDER:
        return CUT_ORDER.index(layer) + 1.5
    return 0


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# CHECKS

def check_settings(settings, failures):
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    ratio = width / height
    if not 1.3 <= ratio <= 1.5:
        failures.add("settings", f"W/H is {ratio:.3f}, not about 1.4")
    for value, grid, label in ((width / 2, site, "W/2"), (height / 2, row, "H/2"),
                               (float(settings["core_margin"]), row, "core margin")):
        steps = value / grid
        if abs(steps - round(steps)) > 1e-6:
            failures.add("settings", f"{label} = {value} is off the {grid} um grid")
    lanes = int(settings["bond_lanes"])
    horizontal = int(settings["horizontal_notch_lanes"])
    share = lanes * (width - width / 2) / ((width - width / 2) + (height - height / 2))
    if abs(horizontal - share) > 1.0:
        failures.add("settings", f"{horizontal} lanes on the horizontal notch edge, {share:.1f} by edge length")
    top = settings["top_routing_layer"]
    low, _, high = settings["signal_layers"].partition("-")
    clock_low, _, clock_high = settings["clock_layers"].partition("-")
    for layer, label in ((top, "top routing layer"), (high, "signal layers"), (clock_high, "clock layers"),
                         (settings["supply_pin_layer"], "supply pin layer"),
                         (settings["pin_layer_vertical"], "vertical pin layer"),
                         (settings["pin_layer_horizontal"], "horizontal pin layer")):
        if layer_index(layer) == 0 or layer_index(layer) > layer_index("M6"):
            failures.add("settings", f"{label} is {layer}, above M6")
    if top != "M6" or high != "M6":
        failures.add("settings", f"routing ends at {high} (top layer {top}), the tile's is M6")
    if layer_index(low) < 1 or layer_index(clock_low) < 1:
        failures.add("settings", "routing starts below M1")
    if int(settings["scan_chains_per_group"]) != 8:
        failures.add("settings", f"{settings['scan_chains_per_group']} chains a group, not 8")
    if abs(float(settings["utilization_target"]) - 52.0) > 1e-6:
        failures.add("settings", f"target {settings['utilization_target']} %, not 52 %")


def check_outline(design, settings, failures, units):
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    expected = {(round(x * units), round(y * units)) for x, y in l_outline(width, height, 0.0)}
    if len(design["die"]) != 6 or set(design["die"]) != expected:
        failures.add("outline", f"die {design['die']} is not the L of {width} x {height} um")


def check_utilization(design, settings, macros, failures, units):
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin = float(settings["core_margin"])
    core = polygon_area(l_outline(width, height, margin))
    rows = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        rows += count_x * count_y * float(settings["site_width"]) * float(settings["row_height"])
    if abs(rows - core) > 0.01 * core:
        failures.add("utilization", f"rows cover {rows:.1f} um2, the core L {core:.1f} um2")
    cells = 0.0
    taps = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            failures.add("utilization", f"no LEF for {component['master']}")
            continue
        area = macro["size"][0] * macro["size"][1]
        if "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"]:
            taps += area
        elif "SPACER" not in macro["class"]:
            cells += area
    utilization = 100.0 * cells / core
    # The outline was sized at the freeze target; rules added after the freeze fill it further
    target = float(settings.get("utilization_placed", settings["utilization_target"]))
    tolerance = float(settings["utilization_tolerance"])
    if abs(utilization - target) > tolerance:
        failures.add("utilization", f"cells {cells:.1f} um2 fill {utilization:.1f} % of the L ({core:.1f} um2), "
                                    f"target {target} +- {tolerance} %")
    return cells, taps, core, utilization


def check_keepout(design, settings, macros, failures, units):
    width = round(float(settings["die_width"]) * units)
    height = round(float(settings["die_height"]) * units)
    notch = (width // 2, height // 2, width, height)
    for name, component in design["components"].items():
        if component["location"] is None:
            failures.add("placement", f"{name} is not placed")
            continue
        if component["master"] in macros and overlaps_notch(component_box(component, macros, units), notch):
            failures.add("keepout", f"cell {name} lies in the notch")
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        row_box = (x, y, x + count_x * step_x, y + round(float(settings["row_height"]) * units))
        if overlaps_notch(row_box, notch):
            failures.add("keepout", f"a row at ({x}, {y}) reaches into the notch")
    for wire in design["special"]:
        half = wire["width"] // 2
        xs = [p[0] for p in wire["points"]]
        ys = [p[1] for p in wire["points"]]
        if xs and len(wire["points"]) > 1 and overlaps_notch((min(xs) - half, min(ys) - half,
                                                              max(xs) + half, max(ys) + half), notch):
            failures.add("keepout", f"{wire['net']} wire on {wire['layer']} runs into the notch")
        for via, point in wire["vias"]:
            if overlaps_notch((point[0], point[1], point[0] + 1, point[1] + 1), notch):
                failures.add("keepout", f"{wire['net']} via {via} in the notch")
    for name, pin in design["pins"].items():
        if pin["location"] and overlaps_notch(pin_box(pin), notch):
            failures.add("keepout", f"pin {name} lies in the notch")


def edge_of(box, width, height):
    """The die edge that a pin shape touches."""
    x1, y1, x2, y2 = box
    edges = []
    if x1 == 0:
        edges.append("left")
    if y1 == 0:
        edges.append("bottom")
    if y2 == height // 2 and x1 >= width // 2:
        edges.append("notch_horizontal")
    if x2 == width // 2 and y1 >= height // 2:
        edges.append("notch_vertical")
    if x2 == width and y2 <= height // 2:
        edges.append("right")
    if y2 == height and x2 <= width // 2:
        edges.append("top")
    return edges


def check_pins(design, settings, failures, units):
    width = round(float(settings["die_width"]) * units)
    height = round(float(settings["die_height"]) * units)
    vertical_layer = settings["pin_layer_vertical"]
    horizontal_layer = settings["pin_layer_horizontal"]
    horizontal_lanes = int(settings["horizontal_notch_lanes"])
    lanes = int(settings["bond_lanes"])
    boxes = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        box = pin_box(pin)
        edges = edge_of(box, width, height)
        if len(edges) != 1:
            failures.add("pins", f"{name} at {box} is on no single die edge ({edges})")
            continue
        edge = edges[0]
        layer = vertical_layer if edge in ("bottom", "top", "notch_horizontal") else horizontal_layer
        if pin["layer"] != layer:
            failures.add("pins", f"{name} on {edge} edge is on {pin['layer']}, not {layer}")
        boxes[name] = (edge, box)

    # Bond lanes, from the outer corner along both notch edges
    walk = []
    for lane in range(lanes):
        expected = "notch_horizontal" if lane < horizontal_lanes else "notch_vertical"
        for bus in ("bond_tx", "bond_rx"):
            for bit in (2 * lane, 2 * lane + 1):
                name = f"{bus}[{bit}]"
                if name not in boxes:
                    failures.add("pins", f"{name} missing")
                    continue
                edge, box = boxes[name]
                if edge != expected:
                    failures.add("pins", f"{name} of lane {lane} on {edge}, not {expected}")
                    continue
                centre_x = (box[0] + box[2]) / 2
                centre_y = (box[1] + box[3]) / 2
                distance = (width - centre_x) if edge == "notch_horizontal" else \
                    (width - width // 2) + (centre_y - height // 2)
                walk.append((distance, lane, name))
    walk.sort()
    for (distance_a, lane_a, name_a), (distance_b, lane_b, name_b) in zip(walk, walk[1:]):
        if lane_b < lane_a:
            failures.add("pins", f"{name_b} (lane {lane_b}) follows {name_a} (lane {lane_a}) along the notch")
    # Fabric on the bottom, write stream left of read stream
    write_right = max((box[2] for name, (edge, box) in boxes.items() if name.startswith("fab_wr_")), default=None)
    read_left = min((box[0] for name, (edge, box) in boxes.items() if name.startswith("fab_rd_")), default=None)
    for name, (edge, box) in boxes.items():
        if name.startswith("fab_") and edge != "bottom":
            failures.add("pins", f"{name} on {edge} edge, not bottom")
    if write_right is None or read_left is None:
        failures.add("pins", "fabric ports missing")
    elif write_right >= read_left:
        failures.add("pins", "write and read stream pins overlap on the bottom edge")

    for name, (edge, box) in boxes.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in LEFT_PORTS) and edge != "left":
            failures.add("pins", f"{name} on {edge} edge, not left")
        known = name.startswith(("bond_", "fab_")) or any(fnmatch.fnmatchcase(name, p) for p in LEFT_PORTS)
        if not known:
            failures.add("pins", f"{name} has no side in the floorplan")
    for supply in ("VDD", "VSS"):
        pin = design["pins"].get(supply)
        if pin is None or pin["layer"] != settings["supply_pin_layer"]:
            failures.add("pins", f"supply pin {supply} is not on {settings['supply_pin_layer']}")


def check_layers(design, failures):
    highest = layer_index("M6")
    for name, pin in design["pins"].items():
        if pin["layer"] and layer_index(pin["layer"]) > highest:
            failures.add("layers", f"pin {name} on {pin['layer']}")
    for wire in design["special"]:
        if layer_index(wire["layer"]) > highest:
            failures.add("layers", f"{wire['net']} wire on {wire['layer']}")
        for via, _ in wire["vias"]:
            if any(layer_index(layer) > highest for layer in design["vias"].get(via, ())):
                failures.add("layers", f"{wire['net']} via {via} reaches above M6")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer_index(layer) > highest:
                failures.add("layers", f"net {name} routed on {layer}")
                break


def check_scan(design, settings, macros, failures):
    components = design["components"]
    nets = design["nets"]
    driver_of = {}
    loads_of = {}
    net_of_pin = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of_pin[(inst, pin)] = net_name
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is not None and port["direction"] == "OUTPUT":
                    loads_of.setdefault(net_name, []).append((inst, pin))
                else:
                    driver_of[net_name] = (inst, pin)
                continue
            master = macros.get(components.get(inst, {}).get("master", ""), None)
            if master and pin in master["outputs"]:
                driver_of[net_name] = (inst, pin)
            else:
                loads_of.setdefault(net_name, []).append((inst, pin))

    def master_name(inst):
        return components[inst]["master"]

    def is_buffer(inst):
        return re.match(r"(BUF|INV|CKINV|HB)[^_]*_ASAP7", master_name(inst)) is not None

    def back_through_buffers(net_name):
        """The port or the non-buffer cell pin that drives a net through buffers and inverters."""
        for _ in range(256):
            driver = driver_of.get(net_name)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN" or not is_buffer(inst):
                return driver
            net_name = net_of_pin.get((inst, "A"))
            if net_name is None:
                return None
        return None

    mux_patterns = tcl_list(settings["scan_mux_patterns"])
    mux_patterns = dict(zip(mux_patterns[0::2], mux_patterns[1::2]))
    clock_ports = tcl_list(settings["scan_clock_ports"])
    clock_ports = dict(zip(clock_ports[0::2], clock_ports[1::2]))
    group_cache = {}

    def clock_group(net_name):
        seen = []
        group = None
        for _ in range(256):
            if net_name in group_cache:
                group = group_cache[net_name]
                break
            seen.append(net_name)
            driver = driver_of.get(net_name)
            if driver is None or driver[0] == "PIN":
                break
            inst, pin = driver
            master = master_name(inst)
            if master.startswith("ICG"):
                net_name = net_of_pin.get((inst, "CLK"))
            elif is_buffer(inst):
                net_name = net_of_pin.get((inst, "A"))
            else:
                plain = inst.replace("\\", "")
                for candidate, pattern in mux_patterns.items():
                    if fnmatch.fnmatchcase(plain, pattern):
                        group = candidate
                if group is None:
                    found = set()
                    for input_pin in macros[master]["inputs"]:
                        input_net = net_of_pin.get((inst, input_pin))
                        source = back_through_buffers(input_net) if input_net else None
                        if source and source[0] == "PIN":
                            for candidate, port in clock_ports.items():
                                if source[1] == port:
                                    found.add(candidate)
                    if len(found) == 1:
                        group = found.pop()
                break
            if net_name is None:
                break
        for name in seen:
            group_cache[name] = group
        return group

    scan_flops = [name for name, c in components.items() if c["master"].startswith("SDF")]
    exclude = settings["scan_exclude_pattern"]
    for name, component in components.items():
        master = macros.get(component["master"])
        if master and "CLK" in master["inputs"] and component["master"].startswith(("DFF", "DHL", "DLL")):
            if not fnmatch.fnmatch(name.replace("\\", "").lower(), exclude.lower()):
                failures.add("scan", f"{name} ({component['master']}) is not a scan flop and not a synchronizer")

    for flop in scan_flops:
        enable = net_of_pin.get((flop, "SE"))
        source = back_through_buffers(enable) if enable else None
        if source != ("PIN", "scan_en"):
            failures.add("scan", f"SE of {flop} is not driven from scan_en")

    visited = {}
    chain_count = 2 * int(settings["scan_chains_per_group"])
    for chain in range(chain_count):
        net_name = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        groups = set()
        length = 0
        ended = False
        while net_name is not None and length <= len(scan_flops):
            followers = []
            frontier = [net_name]
            while frontier:
                current = frontier.pop()
                for inst, pin in loads_of.get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        ended = True
                    elif inst != "PIN" and master_name(inst).startswith("SDF") and pin == "SI":
                        followers.append(inst)
                    elif inst != "PIN" and is_buffer(inst) and pin == "A":
                        output = net_of_pin.get((inst, "Y"))
                        if output:
                            frontier.append(output)
            if ended and not followers:
                break
            if len(followers) != 1:
                failures.add("scan", f"chain {chain} forks or breaks after {length} flops ({len(followers)} next)")
                break
            flop = followers[0]
            if flop in visited:
                failures.add("scan", f"{flop} sits in chains {visited[flop]} and {chain}")
                break
            visited[flop] = chain
            groups.add(clock_group(net_of_pin.get((flop, "CLK"))))
            length += 1
            net_name = net_of_pin.get((flop, "QN"))
            ended = False
        if not ended:
            failures.add("scan", f"chain {chain} does not reach scan_out[{chain}]")
        expected = "A" if chain < chain_count // 2 else "B"
        if groups != {expected}:
            failures.add("scan", f"chain {chain} ({length} flops) spans clock groups {sorted(map(str, groups))}, "
                                 f"expected {expected} only")
        yield chain, length, sorted(map(str, groups))
    for flop in scan_flops:
        if flop not in visited:
            failures.add("scan", f"{flop} is in no chain")
            break
    missed = sum(1 for flop in scan_flops if flop not in visited)
    if missed:
        failures.add("scan", f"{missed} scan flops are in no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed tile")
    parser.add_argument("def_file", help="placed tile DEF")
    parser.add_argument("--config", default="flow/tile/config.tcl")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    settings = read_settings(arguments.config)
    lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"])
    macros = read_macros(lefs)
    design = read_def(arguments.def_file)
    units = design["units"]
    failures = Failures()

    check_settings(settings, failures)
    check_outline(design, settings, failures, units)
    cells, taps, core, utilization = check_utilization(design, settings, macros, failures, units)
    check_keepout(design, settings, macros, failures, units)
    check_pins(design, settings, failures, units)
    check_layers(design, failures)
    chains = list(check_scan(design, settings, macros, failures))

    print(f"die: L of {settings['die_width']} x {settings['die_height']} um, notch from "
          f"({float(settings['die_width']) / 2}, {float(settings['die_height']) / 2})")
    print(f"utilization of the L: {utilization:.1f} % ({cells:.1f} um2 of cells, {taps:.1f} um2 of taps, "
          f"core L {core:.1f} um2)")
    for chain, length, groups in chains:
        print(f"chain {chain:2d}: {length} flops, group {''.join(groups)}")
    checks = ["settings", "outline", "utilization", "keepout", "placement", "pins", "layers", "scan"]
    for check in checks:
        print(f"{check:12s} {'FAIL' if failures.count(check) else 'pass'}")
    shown = {}
    for check, message in failures.items:
        shown[check] = shown.get(check, 0) + 1
        if shown[check] <= 10:
            print(f"FAIL {check}: {message}")
        elif shown[check] == 11:
            print(f"FAIL {check}: ... {failures.count(check) - 10} more")
    if failures.items:
        print(f"check_floorplan: FAIL ({len(failures.items)} faults)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
