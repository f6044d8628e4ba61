# Trunk layer share of routed clock nets

import argparse
import fnmatch
import re
import sys
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Trunk of each level. It runs from the clock ports through repeaters to its
# ends: the partitions' clock pins, the named clock gates and the trunk's own
# named buffers, through which it goes on. In the slice it also goes on from
# the root gate through single repeaters to the first net that branches.
# The AXI clock's last tap drives only the delay buffer beside it in front of
# its root, so the tap's output net reaches no end and is not trunk.
TRUNKS = {
    "gsob_slice": {
        "clocks": ["clk"],
        "partitions": [],
        "gates": ["u_clock_ctrl.u_root_gate.u_cell"],
        "buffers": [],
        "first_branch": True,
    },
    "gsob_top": {
        "clocks": ["clk", "s_axi_aclk"],
        "partitions": ["gsob_slice"],
        "gates": ["u_clock_reset.*"],
        "buffers": ["clk_trunk_*", "s_axi_aclk_trunk_*"],
        "first_branch": False,
    },
}


class Failure(Exception):
    pass


def net_statements(path):
    """Yield the name and the tokens of each statement in the NETS section."""
    inside = False
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "NETS":
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    yield statement[1], statement[2:-1]
                statement = []


def layer_lengths(tokens, units):
    """Sum the wire length of each layer in microns."""
    lengths = {}
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "+":
            layer = None
            index += 1
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            end = tokens.index(")", index)
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None:
                length = (abs(x - point[0]) + abs(y - point[1])) / units
                lengths[layer] = lengths.get(layer, 0.0) + length
            point = (x, y)
            index = end + 1
            continue
        index += 1
    return lengths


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
    """Component masters, port nets, and each net's connections and routed lengths by layer."""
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
    for name, tokens in net_statements(path):
        connections = []
        index = 0
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        nets[name.replace("\\", "")] = {"connections": connections, "lengths": layer_lengths(tokens, units)}
    if not nets:
        raise Failure(f"unparsed DEF: no NETS section in {path}")
    return components, port_nets, nets


def find_trunk(design, components, port_nets, nets, masters):
    """List the level's trunk nets, as TRUNKS defines them."""
    if design not in TRUNKS:
        raise Failure(f"no trunk is defined for {design}")
    trunk = TRUNKS[design]
    partitions = set(trunk["partitions"])

    def named(patterns, kind):
        found = set()
        for pattern in patterns:
            matched = {instance for instance, master in components.items()
                       if kind.match(master) and fnmatch.fnmatchcase(instance, pattern)}
            if not matched:
                raise Failure(f"{design}: no {'clock gate' if kind is CLOCK_GATE else 'repeater'} matches {pattern}")
            found |= matched
        return found

    gates = named(trunk["gates"], CLOCK_GATE)
    buffers = named(trunk["buffers"], REPEATER)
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

    def reaches_end(net, path, found):
        end = False
        for instance, master in loads(net):
            if master in partitions or instance in gates:
                end = True
            elif REPEATER.match(master):
                if instance in buffers:
                    end = True
                for onward in output_nets(instance, master):
                    if onward not in path and reaches_end(onward, path | {onward}, found):
                        end = True
        if end:
            found.add(net)
        return end

    found = set()
    for port in trunk["clocks"]:
        net = port_nets.get(port)
        if net is None or net not in nets:
            raise Failure(f"{design}: no net on the clock port {port}")
        if not reaches_end(net, {net}, found):
            raise Failure(f"{design}: the clock port {port} reaches no end of the trunk")

    # Follow each gate to its first branch
    for gate in sorted(gates) if trunk["first_branch"] else []:
        onward = output_nets(gate, components[gate])
        while onward:
            net = onward[0]
            found.add(net)
            following = loads(net)
            if len(following) != 1 or not REPEATER.match(following[0][1]):
                break
            onward = output_nets(*following[0])
    return sorted(found)


def layer_share(lengths, layers):
    """Total routed length and the percentage of it on the layers."""
    total = sum(lengths.values())
    if total <= 0:
        return 0.0, 0.0
    return total, 100.0 * sum(length for layer, length in lengths.items() if layer in layers) / total


def describe(net, lengths, layers):
    total, share = layer_share(lengths, layers)
    if total <= 0:
        return f"{net}: not routed"
    by_layer = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
    return f"{net}: {total:.1f} um, {share:.1f} % on {'+'.join(layers)} ({by_layer})"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Report the share of each trunk net of a level on its trunk layers")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True, choices=sorted(TRUNKS))
    parser.add_argument("--layers", required=True, help="trunk layers, comma separated")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition abstracts")
    parser.add_argument("--least", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()
    layers = arguments.layers.split(",")

    try:
        masters = read_lef_pins(arguments.lef)
        components, port_nets, nets = read_design(arguments.def_path)
        trunk = find_trunk(arguments.design, components, port_nets, nets, masters)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # Share each net's length out by layer
    print(f"{arguments.design}: {len(trunk)} trunk nets from {' '.join(TRUNKS[arguments.design]['clocks'])}")
    shares = {}
    for net in trunk:
        print(describe(net, nets[net]["lengths"], layers))
        shares[net] = layer_share(nets[net]["lengths"], layers)[1]
    worst_net = min(trunk, key=shares.get)
    worst = shares[worst_net]
    verdict = "PASS" if worst >= arguments.least else "FAIL"
    print(f"{verdict} least trunk layer share {worst:.1f} % at {worst_net} (at least {arguments.least:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
