#!/usr/bin/env python3
"""Spare cell inventory of a routed level"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(?P<region>.+)_(?P<index>\d+)_(?P<role>[a-z_]+\d?)$")
ROLES = {
    "flop0": "SDFHx1", "flop1": "SDFHx1", "nand": "NAND2x1", "nor": "NOR2x1", "and": "AND2x2",
    "or": "OR2x2", "inv0": "INVx1", "inv1": "INVx1", "mux": "AO22x1", "aoi": "AOI21x1",
    "oai": "OAI21x1", "xor": "XOR2x2", "buf0": "BUFx2", "buf1": "BUFx2", "tie_high": "TIEHIx1",
    "tie_low": "TIELOx1",
}
OUTPUTS = {"Y", "QN", "H", "L"}
INPUTS = {
    "SDFHx1": {"D", "SE", "SI", "CLK"}, "NAND2x1": {"A", "B"}, "NOR2x1": {"A", "B"}, "AND2x2": {"A", "B"},
    "OR2x2": {"A", "B"}, "XOR2x2": {"A", "B"}, "INVx1": {"A"}, "BUFx2": {"A"},
    "AO22x1": {"A1", "A2", "B1", "B2"}, "AOI21x1": {"A1", "A2", "B"}, "OAI21x1": {"A1", "A2", "B"},
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def say(message):
    print(f"spare-inventory: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, components and the pins of every net that touches a spare."""
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
                continue
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[unescape(name)] = (master, int(x), int(y))
                elif line.lstrip().startswith("-"):
                    raise Failure(f"unparsed component line: {line.strip()}")
            elif section == "nets":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    head = text.split("+", 1)[0]
                    words = head.split()
                    if len(words) < 2 or words[0] != "-":
                        raise Failure(f"unparsed net: {head[:80]}")
                    pins = [(unescape(inst), pin) for inst, pin in PIN.findall(head)]
                    if any(inst.startswith("spare_") for inst, _ in pins):
                        nets[unescape(words[1])] = pins
    if units is None:
        raise Failure(f"no UNITS line in {path}")
    if not components:
        raise Failure(f"no components in {path}")
    return units, components, nets


def inventory(level, path, groups_expected, report):
    units, components, nets = read_def(path)
    logic = sum(1 for master, _, _ in components.values()
                if not PHYSICAL.match(master) and not master.startswith(("fakeram", "gsob_slice")))
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match["region"], int(match["index"]), match["role"], master, x / units, y / units)
    faults = []
    groups = defaultdict(dict)
    for name, (region, index, role, master, _, _) in spares.items():
        groups[(region, index)][role] = master
        if role not in ROLES or not master.startswith(ROLES[role] + "_ASAP7_75t_"):
            faults.append(f"{name} is {master}, not a {ROLES.get(role, 'known role')}")
    for (region, index), members in sorted(groups.items()):
        missing = sorted(set(ROLES) - set(members))
        if missing:
            faults.append(f"group spare_{region}_{index} lacks {', '.join(missing)}")
    if len(groups) != groups_expected:
        faults.append(f"{len(groups)} groups, {groups_expected} expected")

    # Every output open, every input on the group's ties or, for a flop's
    # clock, on a clock net
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst][pin] = net
    for name, (region, index, role, master, _, _) in sorted(spares.items()):
        group = f"spare_{region}_{index}"
        for pin, net in pins_of[name].items():
            if pin in OUTPUTS:
                own_tie = (role == "tie_low" and net == f"{group}_low") or (role == "tie_high" and net == f"{group}_high")
                if not own_tie:
                    faults.append(f"{name} drives {net} from {pin}")
                elif role == "tie_low" and any(not inst.startswith(group + "_") for inst, _ in nets[net]):
                    faults.append(f"tie {net} reaches cells outside {group}")
            elif pin == "CLK":
                if any(inst.startswith("spare_") and pin_name != "CLK" for inst, pin_name in nets[net]):
                    faults.append(f"{name} clock net {net} reaches a spare's data pin")
            elif net != f"{group}_low":
                faults.append(f"{name} input {pin} is on {net}, not the group's low tie")
        base = master.split("_ASAP7_75t_")[0]
        missing = INPUTS.get(base, set()) - set(pins_of[name])
        if missing:
            faults.append(f"{name} leaves {', '.join(sorted(missing))} open")

    # Write the inventory and its summary
    report.parent.mkdir(parents=True, exist_ok=True)
    by_region = Counter(region for region, *_ in spares.values())
    by_cell = Counter(master for _, _, _, master, _, _ in spares.values())
    flavours = Counter(master.rsplit("_", 1)[1] for _, _, _, master, _, _ in spares.values())
    clock_nets = Counter(pins_of[name].get("CLK") for name, value in spares.items() if value[2].startswith("flop"))
    share = 100.0 * len(spares) / logic if logic else 0.0
    with open(report, "w") as handle:
        handle.write(f"# Spare cells of {level}, read from {path}\n")
        handle.write(f"# {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of {logic} placed "
                     f"standard cells (taps and fill left out)\n")
        handle.write(f"{'instance':40} {'cell':22} {'x_um':>9} {'y_um':>9} region\n")
        for name, (region, index, role, master, x, y) in sorted(spares.items()):
            handle.write(f"{name:40} {master:22} {x:9.3f} {y:9.3f} {region}\n")
        handle.write("\n# By region\n")
        for region, count in sorted(by_region.items()):
            handle.write(f"{region:24} {count:4d} cells, {count // len(ROLES)} groups\n")
        handle.write("\n# By cell\n")
        for cell, count in sorted(by_cell.items()):
            handle.write(f"{cell:24} {count:4d}\n")
        handle.write("\n# Flops by clock net\n")
        for net, count in sorted(clock_nets.items(), key=lambda item: str(item[0])):
            handle.write(f"{str(net):40} {count:4d}\n")
    say(f"{level}: {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of {logic} standard cells")
    say(f"{level}: flavours {dict(sorted(flavours.items()))}, regions {len(by_region)}")
    say(f"{level}: wrote {report}")
    for fault in faults:
        say(f"FAIL {level}: {fault}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    try:
        passed = inventory(args.level, args.def_path, args.groups, args.report)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say("passed" if passed else "failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
