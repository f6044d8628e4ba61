#!/usr/bin/env python3
"""Trunk layer share of the clock trunks of both levels"""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The flow's own definition of the trunk and reader of routed lengths by layer
_spec = importlib.util.spec_from_file_location("flow_trunk_share", ROOT / "flow" / "lib" / "trunk_share.py")
flow_trunk_share = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(flow_trunk_share)
Failure = flow_trunk_share.Failure
read_lef_pins = flow_trunk_share.read_lef_pins


def say(message):
    print(f"trunk-share: {message}", flush=True)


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
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DESIGN", "DEF"),
                        help="design and its routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition abstracts")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--least", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()

    failed = False
    try:
        layers_by_level = trunk_layers_of(arguments.grade)
        masters = read_lef_pins(arguments.lef)
        worst_overall = 100.0

        # Find each level's trunk nets
        for design, def_path in arguments.level:
            if design not in layers_by_level:
                raise Failure(f"the grade names no trunk layers for {design}")
            layers = layers_by_level[design]
            say(f"{design}: reading {def_path}")
            components, port_nets, nets = flow_trunk_share.read_design(def_path)
            trunk = flow_trunk_share.find_trunk(design, components, port_nets, nets, masters)
            clocks = " ".join(flow_trunk_share.TRUNKS[design]["clocks"])
            say(f"{design}: {len(trunk)} trunk nets from {clocks}, trunk layers {'+'.join(layers)}")

            # Share each net's length out by layer
            shares = {}
            for net in trunk:
                shares[net] = flow_trunk_share.layer_share(nets[net]["lengths"], layers)[1]
                say(f"  {flow_trunk_share.describe(net, nets[net]['lengths'], layers)}")
            worst_net = min(trunk, key=shares.get)
            worst = shares[worst_net]
            short = sum(share < arguments.least for share in shares.values())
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
