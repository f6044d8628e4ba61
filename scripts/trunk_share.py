#!/usr/bin/env python3
"""Trunk layer share of the clock trunks of both levels"""

import argparse
import fnmatch
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# The flow's own reader of routed lengths by layer
_spec = importlib.util.spec_from_file_location("flow_trunk_share", ROOT / "flow" / "lib" / "trunk_share.py")
flow_trunk_share = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(flow_trunk_share)


class Failure(Exception):
    pass


def say(message):
    print(f"trunk-share: {message}", flush=True)


def read_lef_pins(paths):
    """Pin directions of each master."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    master[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        master = None
    return masters


def read_design(path):
    """Units, component masters, port nets, and each net's connections and routed lengths by layer."""
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    units = None
    components = {}
    port_nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "NETS":
                continue
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "COMPONENTS" and statement[0] == "-":
                        components[statement[1].replace("\\", "")] = statement[2]
                    elif section == "PINS" and statement[0] == "-" and "NET" in statement:
                        port_nets[statement[1].replace("\\", "")] = \
                            statement[statement.index("NET") + 1].replace("\\", "")
                    statement = []
    if units is None:
        raise Failure(f"unparsed DEF: no UNITS DISTANCE MICRONS line in {path}")
    if not components:
        raise Failure(f"unparsed DEF: no COMPONENTS section in {path}")

    nets = {}
    for name, tokens in flow_trunk_share.net_statements(path):
        connections = []
        index = 0
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        nets[name.replace("\\", "")] = {"connections": connections,
                                         "lengths": flow_trunk_share.layer_lengths(tokens, units)}
    if not nets:
        raise Failure(f"unparsed DEF: no NETS section in {path}")
    return components, port_nets, nets


def trunk_nets(components, port_nets, nets, masters, clock_ports, partitions, gate_patterns, first_branch):
    """Nets from each clock port through repeaters to partition clock pins and the named clock gates' inputs.

    With first_branch, the trunk goes on from each named gate's output through
    single repeaters to the first net that branches.
    """
    pin_nets = {}
    for net, data in nets.items():
        for connection in data["connections"]:
            pin_nets[connection] = net

    def loads(net):
        found = []
        for instance, pin in nets[net]["connections"]:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise Failure(f"unparsed DEF: net {net} names the unknown instance {instance}")
            direction = masters.get(master, {}).get(pin)
            if direction is None:
                raise Failure(f"no LEF pin {pin} on {master}, which {instance} is")
            if direction == "INPUT":
                found.append((instance, master))
        return found

    def output_nets(instance, master):
        return [pin_nets[(instance, pin)] for pin, kind in masters[master].items()
                if kind == "OUTPUT" and (instance, pin) in pin_nets]

    def ends_trunk(instance, master):
        if master in partitions:
            return True
        return bool(CLOCK_GATE.match(master)) and instance in gates

    def reaches_target(net, path, found):
        target = False
        for instance, master in loads(net):
            if ends_trunk(instance, master):
                target = True
            elif REPEATER.match(master):
                for onward in output_nets(instance, master):
                    if onward not in path and reaches_target(onward, path | {onward}, found):
                        target = True
        if target:
            found.add(net)
        return target

    gates = {instance for instance, master in components.items() if CLOCK_GATE.match(master)
             and any(fnmatch.fnmatchcase(instance, pattern) for pattern in gate_patterns)}
    if gate_patterns and not gates:
        raise Failure(f"no clock gate matches {' '.join(gate_patterns)}")
    found = set()
    for port in clock_ports:
        net = port_nets.get(port)
        if net is None or net not in nets:
            raise Failure(f"no net on the clock port {port}")
        reaches_target(net, {net}, found)

    # Follow each gate to its first branch
    for gate in sorted(gates) if first_branch else []:
        master = components[gate]
        onward = output_nets(gate, master)
        while onward:
            net = onward[0]
            found.add(net)
            following = loads(net)
            if len(following) != 1 or not REPEATER.match(following[0][1]):
                break
            onward = output_nets(*following[0])
    return sorted(found)


def trunk_layers_of(grade):
    """The trunk layers of each level, as the grade gives them to the clock tree stage."""
    text = Path(grade).read_text()
    found = re.search(r"variable trunk_layers \[dict create ([^\]]*)\]", text)
    if not found:
        raise Failure(f"unparsed grade: no trunk_layers in {grade}")
    return {name: layers.split() for name, layers in re.findall(r"(\w+) \{([^}]*)\}", found.group(1))}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Measure the share of each clock trunk net on its trunk layers")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DESIGN", "DEF", "CLOCKS"),
                        help="design, routed DEF and comma-separated clock ports")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition abstracts")
    parser.add_argument("--partitions", nargs="*", default=["gsob_slice"])
    parser.add_argument("--gates", nargs=2, action="append", default=[], metavar=("DESIGN", "PATTERN"),
                        help="clock gates of the level whose inputs end a trunk, by instance name")
    parser.add_argument("--first-branch", nargs="*", default=[], metavar="DESIGN",
                        help="levels whose trunks go on from each gate to the first branch")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--least", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()

    failed = False
    try:
        layers_by_level = trunk_layers_of(arguments.grade)
        masters = read_lef_pins(arguments.lef)
        worst_overall = 100.0

        # Find each level's trunk nets
        for design, def_path, clocks in arguments.level:
            if design not in layers_by_level:
                raise Failure(f"the grade names no trunk layers for {design}")
            layers = layers_by_level[design]
            say(f"{design}: reading {def_path}")
            components, port_nets, nets = read_design(def_path)
            patterns = [pattern for level, pattern in arguments.gates if level == design]
            trunk = trunk_nets(components, port_nets, nets, masters, clocks.split(","), set(arguments.partitions),
                               patterns, design in arguments.first_branch)
            if not trunk:
                raise Failure(f"{design}: no trunk net from {clocks} to a partition or a clock gate")
            say(f"{design}: {len(trunk)} trunk nets, trunk layers {'+'.join(layers)}")

            # Share each net's length out by layer
            worst = 100.0
            worst_net = ""
            short = 0
            for net in sorted(trunk, key=lambda name: -sum(nets[name]["lengths"].values())):
                lengths = nets[net]["lengths"]
                total = sum(lengths.values())
                if total <= 0:
                    say(f"  {net}: not routed")
                    worst, worst_net = 0.0, net
                    short += 1
                    continue
                share = 100.0 * sum(length for layer, length in lengths.items() if layer in layers) / total
                if share < worst:
                    worst, worst_net = share, net
                if share < arguments.least:
                    short += 1
                if share < arguments.least or len(trunk) <= 20:
                    by_layer = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
                    say(f"  {net}: {total:.1f} um, {share:.1f} % on trunk layers ({by_layer})")
            say(f"{design}: {short} of {len(trunk)} trunk nets below {arguments.least:.0f} %")
            print(f"FIGURE trunk_share_{design}_pct {worst:.1f}", flush=True)
            ok = worst >= arguments.least
            failed |= not ok
            say(f"{'PASS' if ok else 'FAIL'} trunk layer share of {design}: {worst:.1f} % at {worst_net} "
                f"(at least {arguments.least:.0f} %)")
            worst_overall = min(worst_overall, worst)
        print(f"FIGURE trunk_share_pct {worst_overall:.1f}", flush=True)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
