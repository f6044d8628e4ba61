#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys

# Targets of the specification, by level
TARGETS = {
    "gsob_slice": {
        "utilization": 0.52,
        "max_layer": "M6",
        "supply_layer": "M6",
    },
    "gsob_top": {
        "max_layer": "M7",
        "supply_layer": "M9",
        "channel": 12.0,
        "aspect": (1.6, 2.4),
    },
}
UTILIZATION_TOLERANCE = 0.015
SLICE_MASTER = "gsob_slice"
CLOCK_GATE_PREFIX = "ICG"
# Spare flops stay off the scan chains until a fix takes one into use
SPARE_PREFIX = "spare_"


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}", flush=True)


def read_settings(paths):
    """Read the `set NAME VALUE` lines of the flow's settings, later files winning."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            match = re.match(r"^set\s+(\w+)\s+(.*)$", lines[index].strip())
            index += 1
            if not match:
                continue
            name, value = match.groups()
            while value.count("{") > value.count("}") and index < len(lines):
                value += " " + lines[index].strip()
                index += 1
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value.strip()
    return settings


def tcl_words(value):
    """Split a flat Tcl list, keeping braced words whole."""
    words = []
    depth = 0
    word = ""
    for char in value:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lefs(paths):
    """Masters: size, class and pins (direction, shapes by layer)."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "pins": {}, "size": (0.0, 0.0)}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "", "shapes": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters


def read_def(path):
    """The parts of a DEF that the checks use."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "net_layers": set(), "rows": [], "units": 1000.0}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                design["die"] = tuple(number / design["units"] for number in numbers[:4])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
                pending = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                pending += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, pending.strip())
                    pending = ""
    units = design["units"]
    design["rows"] = [(x / units, y / units, end / units) for x, y, end in design["rows"]]
    return design


def parse_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        component = {"master": words[2], "placed": None}
        if status:
            units = design["units"]
            component["status"] = status.group(1)
            component["placed"] = (float(status.group(2)) / units, float(status.group(3)) / units)
            component["orient"] = status.group(4)
        design["components"][words[1]] = component
    elif section == "PINS" and words[0] == "-":
        pin = {"layers": [], "location": None}
        for layer, *numbers in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            pin["layers"].append((layer, tuple(float(number) / design["units"] for number in numbers)))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place:
            pin["location"] = (float(place.group(2)) / design["units"], float(place.group(3)) / design["units"])
        use = re.search(r"\+ USE (\w+)", text)
        pin["use"] = use.group(1) if use else "SIGNAL"
        pin["net"] = re.search(r"\+ NET (\S+)", text).group(1)
        design["pins"][words[1]] = pin
    elif section == "NETS" and words[0] == "-":
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][words[1]] = connections
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text))


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def master_box(component, master):
    """Placed box of a component, in microns."""
    x, y = component["placed"]
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(pin, die):
    x, y = pin["location"]
    distances = {"left": x - die[0], "bottom": y - die[1], "right": die[2] - x, "top": die[3] - y}
    return min(distances, key=distances.get)


def unescape(name):
    return name.replace("\\", "")


def check_utilization(checker, level, settings, design, masters):
    target = TARGETS[level].get("utilization")
    if target is None:
        checker.skip("utilization", f"the specification sets none for {level}")
        return
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("CORE SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    setting = float(settings.get("utilization", "0"))
    checker.result("utilization", abs(setting - target) < 1e-6,
                   f"the flow sizes the core for {setting:.3f}, the specification asks {target:.3f}")
    checker.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{100 * utilization:.2f} % placed (cells, taps and macros over a core of "
                   f"{core_area:.0f} um2), target {100 * target:.0f} % within {100 * UTILIZATION_TOLERANCE:.1f} points")


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def macros_of(design, masters):
    found = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["placed"]:
            found.append((name, component, master))
    return sorted(found, key=lambda item: natural_key(item[0]))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unescape(name))]


def check_keepouts(checker, settings, design, masters):
    halo_x = float(settings.get("macro_halo_x", "0"))
    halo_y = float(settings.get("macro_halo_y", "0"))
    checker.result("keep-outs", halo_x > 0 and halo_y > 0, f"macro halo {halo_x} x {halo_y} um")
    macros = macros_of(design, masters)
    zones = []
    for name, component, master in macros:
        box = master_box(component, master)
        zones.append((name, (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001,
                             box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["placed"] is None:
            continue
        box = master_box(component, master)
        for macro, zone in zones:
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruders.append(f"{unescape(name)} at {unescape(macro)}")
                break
    overlaps = []
    for index, (name, component, master) in enumerate(macros):
        first = master_box(component, master)
        for other, other_component, other_master in macros[index + 1:]:
            second = master_box(other_component, other_master)
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                overlaps.append(f"{unescape(name)} and {unescape(other)}")
    checker.result("keep-outs", not intruders,
                   f"{len(intruders)} cells inside a macro halo" + (f", first {intruders[0]}" if intruders else ""))
    checker.result("keep-outs", not overlaps, f"{len(overlaps)} overlapping macros")


def ports_matching(design, patterns):
    names = []
    for pattern in patterns:
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if expression.match(unescape(name)) and name not in names:
                names.append(name)
    return names


def check_pin_segment(checker, design, names, edge, label):
    die = design["die"]
    wrong = [unescape(name) for name in names if design["pins"][name]["location"] is None
             or pin_edge(design["pins"][name], die) != edge]
    checker.result("pin sides", not wrong and names,
                   f"{len(names)} {label} pins on the {edge} edge" + (f", {len(wrong)} elsewhere: {wrong[:4]}" if wrong else ""))
    if wrong or not names:
        return
    axis = 0 if edge in ("top", "bottom") else 1
    positions = [design["pins"][name]["location"][axis] for name in names]
    low, high = min(positions), max(positions)
    strangers = [unescape(name) for name, pin in design["pins"].items()
                 if name not in names and pin["location"] and pin["use"] not in ("POWER", "GROUND")
                 and pin_edge(pin, die) == edge and low < pin["location"][axis] < high]
    checker.result("pin sides", not strangers,
                   f"{label} pins stand on one segment from {low:.2f} to {high:.2f} um"
                   + (f", broken by {strangers[:4]}" if strangers else ""))


def check_slice_pins(checker, settings, design):
    outer = ports_matching(design, tcl_words(settings["outer_ports"]))
    inner = ports_matching(design, tcl_words(settings["inner_ports"]))
    check_pin_segment(checker, design, outer, "top", "shader core (outer)")
    check_pin_segment(checker, design, inner, "bottom", "inner")
    for name in ("clk", "rst", "scan_en"):
        if name in design["pins"] and name not in inner:
            checker.result("pin sides", False, f"{name} is not among the inner ports")
    others = [unescape(name) for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND") and name not in outer and name not in inner]
    checker.result("pin sides", not others, f"{len(others)} pins belong to no side" + (f": {others[:4]}" if others else ""))


def check_top_pins(checker, settings, design, masters):
    die = design["die"]
    slices = [(name, component) for name, component in design["components"].items()
              if component["master"] == SLICE_MASTER]
    slices.sort(key=lambda item: natural_key(item[0]))
    slice_master = masters.get(SLICE_MASTER)
    misplaced = []
    segments = {}
    for name, pin in design["pins"].items():
        match = re.match(r"^core(\d+)_(.+)$", unescape(name))
        if not match or pin["location"] is None:
            continue
        core = int(match.group(1))
        edge = "top" if core < 4 else "bottom"
        if pin_edge(pin, die) != edge:
            misplaced.append(f"{unescape(name)} not on the {edge} edge")
            continue
        slice_name, component = slices[core]
        lef_pin = slice_master["pins"].get(match.group(2)) if slice_master else None
        if lef_pin is None:
            misplaced.append(f"{unescape(name)} has no slice pin")
            continue
        layer, rect = lef_pin["shapes"][0]
        x = component["placed"][0] + (rect[0] + rect[2]) / 2
        if component["orient"] in ("FN", "S"):
            x = component["placed"][0] + slice_master["size"][0] - (rect[0] + rect[2]) / 2
        if abs(pin["location"][0] - x) > 0.002:
            misplaced.append(f"{unescape(name)} at x {pin['location'][0]:.3f}, its slice pin at {x:.3f}")
        segments.setdefault(core, []).append(pin["location"][0])
    checker.result("pin sides", not misplaced and len(segments) == 8,
                   f"core pins of {len(segments)} cores over their slices' outer pins"
                   + (f", {len(misplaced)} misplaced: {misplaced[:3]}" if misplaced else ""))
    crossings = []
    for core, positions in segments.items():
        for other, other_positions in segments.items():
            if other != core and (core < 4) == (other < 4):
                if any(min(positions) < x < max(positions) for x in other_positions):
                    crossings.append((core, other))
    checker.result("pin sides", not crossings, "each core's pins on a segment of their own"
                   + (f", mixed: {crossings[:3]}" if crossings else ""))
    east = ports_matching(design, tcl_words(settings["east_ports"]))
    west = ports_matching(design, tcl_words(settings["west_ports"]))
    check_pin_segment(checker, design, east, "right", "order and output (east)")
    check_pin_segment(checker, design, west, "left", "AXI, clock, reset and scan (west)")
    for name in ("clk", "rst_n", "s_axi_aclk", "s_axi_aresetn", "scan_en"):
        if name in design["pins"] and name not in west:
            checker.result("pin sides", False, f"{name} is not on the west edge")
    covered = set(east) | set(west)
    others = [unescape(name) for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND") and name not in covered
              and not re.match(r"^core\d+_", unescape(name))]
    checker.result("pin sides", not others, f"{len(others)} pins belong to no side" + (f": {others[:4]}" if others else ""))


def pin_side(orient):
    """Edge that a fakeram's pins face: they lie on its left edge in R0."""
    return "east" if orient in ("FN", "S") else "west"


def check_slice_macros(checker, design, masters):
    macros = macros_of(design, masters)
    checker.result("macro orientation", len(macros) == 8, f"{len(macros)} SRAMs")
    columns = {}
    for name, component, master in macros:
        columns.setdefault(round(component["placed"][0], 3), []).append((name, component, master))
    lefts = sorted(columns)
    checker.result("macro orientation", len(lefts) == 4 and all(len(columns[x]) == 2 for x in lefts),
                   f"{len(lefts)} columns of {[len(columns[x]) for x in lefts]}")
    if len(lefts) != 4:
        return
    sides = []
    for x in lefts:
        orients = {component["orient"] for _, component, _ in columns[x]}
        faces = {pin_side(orient) for orient in orients}
        sides.append(faces.pop() if len(faces) == 1 else "mixed")
    expected = ["east", "west", "east", "west"]
    checker.result("macro orientation", sides == expected,
                   f"pin edges of the columns face {sides}, mirrored pairs need {expected}")
    apart = []
    for index in range(0, len(macros), 2):
        (first, one, _), (second, other, _) = macros[index], macros[index + 1]
        column = lefts.index(round(one["placed"][0], 3))
        if (lefts.index(round(other["placed"][0], 3)) != column + 1 or column % 2
                or abs(one["placed"][1] - other["placed"][1]) > 0.001):
            apart.append(f"{unescape(first)} and {unescape(second)}")
    checker.result("macro orientation", not apart,
                   "each read pair faces itself across its channel at one height"
                   + (f", apart: {apart[:2]}" if apart else ""))


def check_top_macros(checker, settings, design, masters):
    die = design["die"]
    slices = [(name, component, masters.get(SLICE_MASTER)) for name, component in design["components"].items()
              if component["master"] == SLICE_MASTER]
    slices.sort(key=lambda item: natural_key(item[0]))
    checker.result("macro orientation", len(slices) == 8, f"{len(slices)} slices")
    if len(slices) != 8 or slices[0][2] is None:
        return
    gap = float(settings.get("outer_gap", "0"))
    faults = []
    for index, (name, component, master) in enumerate(slices):
        box = master_box(component, master)
        north = index < 4
        if component["orient"] != ("N" if north else "FS"):
            faults.append(f"{unescape(name)} is {component['orient']}")
        distance = die[3] - box[3] if north else box[1] - die[1]
        if distance < -0.001 or distance > gap + 0.001:
            faults.append(f"{unescape(name)} stands {distance:.3f} um from its die edge")
        if index % 4 and box[0] <= master_box(slices[index - 1][1], master)[0]:
            faults.append(f"{unescape(name)} is not east of the slice before it")
    checker.result("macro orientation", not faults,
                   "slices 0 to 3 north (R0) and 4 to 7 south (MX), west to east, "
                   f"outer edges within {gap} um of the die edge"
                   + (f": {faults[:3]}" if faults else ""))
    boxes = [master_box(component, master) for _, component, master in slices]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in (0, 1, 2, 4, 5, 6)]
    centre = min(boxes[i][1] for i in range(4)) - max(boxes[i][3] for i in range(4, 8))
    limit = TARGETS["gsob_top"]["channel"]
    checker.result("keep-outs", max(gaps) <= limit and centre <= limit,
                   f"channels between slices {min(gaps):.3f} to {max(gaps):.3f} um, centre channel {centre:.3f} um, "
                   f"limit {limit} um")
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = TARGETS["gsob_top"]["aspect"]
    checker.result("macro orientation", low <= width / height <= high,
                   f"die {width:.1f} x {height:.1f} um, {width / height:.2f} times as wide as tall")


def check_scan(checker, settings, design, masters):
    keep = tcl_words(settings.get("scan_keep", ""))
    scan = []
    plain = []
    synchronizers = []
    spares = []
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("SDF") and unescape(name).startswith(SPARE_PREFIX):
            spares.append(name)
        elif master.startswith("SDF"):
            scan.append(name)
        elif master.startswith("DFFASR") or any(re.match("^" + re.escape(p).replace(r"\*", ".*") + "$", unescape(name)) for p in keep):
            synchronizers.append(name)
        elif master.startswith("DFF"):
            plain.append(name)
    checker.result("scan flops", not plain and scan,
                   f"{len(scan)} scan flops, {len(synchronizers)} synchronizer flops kept, {len(plain)} plain flops, "
                   f"{len(spares)} spare flops left off the chains"
                   + (f", first {unescape(plain[0])}" if plain else ""))
    enable = settings.get("scan_enable", "scan_en")
    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets[connection] = net
    loose = [name for name in scan if source_port(design, masters, pin_nets, (name, "SE")) != enable]
    checker.result("scan flops", not loose, f"{len(scan) - len(loose)} of {len(scan)} scan enables reach {enable}"
                   + (f", first loose {unescape(loose[0])}" if loose else ""))
    gate_pin = settings.get("gate_test_pin", "SE")
    gates = [name for name, component in design["components"].items()
             if component["master"].startswith(CLOCK_GATE_PREFIX)]
    tied = [name for name in gates if source_port(design, masters, pin_nets, (name, gate_pin)) != enable]
    checker.result("clock gates", gates and not tied,
                   f"{len(gates) - len(tied)} of {len(gates)} clock gate test enables reach {enable}"
                   + (f", first tied off {unescape(tied[0])}" if tied else ""))
    stitched = [name for name in scan if (name, "SI") in pin_nets]
    if not stitched:
        checker.skip("scan chains", f"not stitched yet: the {len(scan)} scan inputs are open")
        return
    checker.result("scan chains", len(stitched) == len(scan),
                   f"{len(stitched)} of {len(scan)} scan inputs are on a chain")
    chains = [tcl_words(chain) for chain in tcl_words(settings.get("scan_chains", ""))]
    on_chains = 0
    for in_port, out_port in chains:
        length, end, gated = walk_chain(design, masters, pin_nets, enable, in_port, out_port)
        on_chains += length
        checker.result("scan chains", end == out_port,
                       f"{in_port} shifts through {length} flops to {end or 'no port'}, expected {out_port}")
        if end == out_port:
            checker.result("scan chains", all(gated),
                           f"{in_port} and {out_port} pass a gate of {enable}: "
                           f"input {'yes' if gated[0] else 'no'}, output {'yes' if gated[1] else 'no'}")
    checker.result("scan chains", on_chains == len(scan),
                   f"{len(chains)} chains hold {on_chains} of {len(scan)} scan flops")


def sinks(design, masters, pin_nets, enable, net):
    """Pins that a net reaches through buffers, inverters, latches and AND
    gates whose other input is the scan enable, each with whether it passed
    such a gate."""
    found = []
    queue = [(net, False)]
    seen = {net}
    while queue:
        current, gated = queue.pop()
        for instance, name in design["nets"].get(current, []):
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            direction = master["pins"].get(name, {}).get("direction") if master else None
            if instance != "PIN" and direction == "OUTPUT":
                continue
            through = False
            passed = gated
            output_pin = "Y"
            if component and re.match(r"^(BUF|INV|HB)", component["master"]):
                through = True
            elif component and re.match(r"^DLL", component["master"]) and name == "D":
                # A lock-up latch where the chain changes clock
                through = True
                output_pin = "Q"
            elif component and re.match(r"^AND2", component["master"]) and name in ("A", "B"):
                other = "B" if name == "A" else "A"
                if source_port(design, masters, pin_nets, (instance, other)) == enable:
                    through = True
                    passed = True
            if through:
                output = pin_nets.get((instance, output_pin))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, passed))
                continue
            found.append((instance, name, gated))
    return found


def walk_chain(design, masters, pin_nets, enable, in_port, out_port):
    """Follow a chain from its scan input: its length, the output port it ends
    on, and whether its input and output pass a gate of the scan enable."""
    pin = design["pins"].get(in_port)
    net = pin["net"] if pin else None
    length = 0
    visited = set()
    input_gated = False
    while net is not None:
        reached = sinks(design, masters, pin_nets, enable, net)
        flops = [(instance, gated) for instance, name, gated in reached if name == "SI" and instance not in visited]
        if not flops:
            ports = [(unescape(name), gated) for instance, name, gated in reached
                     if instance == "PIN" and unescape(name) != in_port]
            for port, gated in ports:
                if port == out_port:
                    return length, out_port, (input_gated, gated)
            if ports:
                return length, ports[0][0], (input_gated, False)
            cells = [f"{unescape(instance)}/{name}" for instance, name, _ in reached if instance != "PIN"]
            return length, f"no port (it stops at {cells[0]})" if cells else None, (input_gated, False)
        if length == 0:
            input_gated = flops[0][1]
        visited.add(flops[0][0])
        length += 1
        net = pin_nets.get((flops[0][0], "QN"))
    return length, None, (input_gated, False)


def source_port(design, masters, pin_nets, pin):
    """Port that drives a pin through buffers and pairs of inverters, or None."""
    inverted = False
    for _ in range(1000):
        net = pin_nets.get(pin)
        if net is None:
            return None
        driver = None
        for instance, name in design["nets"][net]:
            if instance == "PIN":
                driver = ("PIN", name)
                break
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            if master and master["pins"].get(name, {}).get("direction") == "OUTPUT":
                driver = (instance, name)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return None if inverted else unescape(driver[1])
        master = design["components"][driver[0]]["master"]
        if re.match(r"^INV", master):
            inverted = not inverted
        elif not re.match(r"^(BUF|HB)", master):
            return None
        pin = (driver[0], "A")
    return None


def check_layers(checker, level, settings, design):
    target = TARGETS[level]["max_layer"]
    supply = TARGETS[level]["supply_layer"]
    setting = settings.get("max_layer", "")
    checker.result("routing layers", setting == target,
                   f"the flow routes up to {setting or 'an unset layer'}, the specification allows {target}")
    signal = settings.get("signal_layers", "")
    top_signal = signal.split("-")[-1] if signal else ""
    checker.result("routing layers", bool(top_signal) and layer_number(top_signal) <= layer_number(target),
                   f"signal layers {signal}")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _ in pin["layers"]}
    high = [layer for layer in pin_layers if layer_number(layer) > layer_number(target)]
    checker.result("routing layers", not high, f"signal pins on {sorted(pin_layers)}")
    high = [layer for layer in design["net_layers"] if layer_number(layer) > layer_number(target)]
    checker.result("routing layers", not high, f"signal wires on {sorted(design['net_layers']) or 'no layer yet'}")
    high = [layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply)]
    checker.result("routing layers", not high,
                   f"supply wires on {sorted(design['special_layers'], key=layer_number)}, up to {supply} allowed")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files, separated by spaces")
    arguments = parser.parse_args()

    print(f"check_floorplan: {arguments.level} from {arguments.def_path}", flush=True)
    settings = read_settings(arguments.settings)
    masters = read_lefs(" ".join(arguments.lef).split())
    design = read_def(arguments.def_path)
    checker = Checker()

    check_utilization(checker, arguments.level, settings, design, masters)
    check_keepouts(checker, settings, design, masters)
    if arguments.level == "gsob_slice":
        check_slice_pins(checker, settings, design)
        check_slice_macros(checker, design, masters)
    else:
        check_top_pins(checker, settings, design, masters)
        check_top_macros(checker, settings, design, masters)
    check_scan(checker, settings, design, masters)
    check_layers(checker, arguments.level, settings, design)

    if checker.failures:
        print(f"check_floorplan: {checker.failures} checks failed", flush=True)
        return 1
    print("check_floorplan: every check passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
