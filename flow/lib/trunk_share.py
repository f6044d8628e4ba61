# Trunk layer share of routed clock nets

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="net names, comma separated")
    parser.add_argument("--layers", required=True, help="trunk layers, comma separated")
    parser.add_argument("--least", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()

    # Read the units
    units = 1000
    with open(arguments.def_path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
                break

    # Measure the named nets
    wanted = {name.replace("\\", ""): name for name in arguments.nets.split(",")}
    trunk = set(arguments.layers.split(","))
    measured = {}
    for name, tokens in net_statements(arguments.def_path):
        plain = name.replace("\\", "")
        if plain in wanted:
            measured[plain] = layer_lengths(tokens, units)

    worst = 100.0
    for plain in wanted:
        if plain not in measured:
            print(f"FAIL {plain}: not in the DEF")
            worst = 0.0
            continue
        lengths = measured[plain]
        total = sum(lengths.values())
        on_trunk = sum(length for layer, length in lengths.items() if layer in trunk)
        share = 100.0 * on_trunk / total if total > 0 else 0.0
        worst = min(worst, share)
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        print(f"{plain}: {total:.1f} um, {share:.1f} % on {'+'.join(sorted(trunk))} ({layers})")
    verdict = "PASS" if worst >= arguments.least else "FAIL"
    print(f"{verdict} least trunk layer share {worst:.1f} % (at least {arguments.least:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
