#!/usr/bin/env python3
"""Clock gating, threshold mix, utilization and channels of the laid-out levels"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import UTILIZATION_TOLERANCE, core_box, master_box, natural_key, read_def, read_lefs

FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SLICE = "gsob_slice"
SLICE_COUNT = 8


class Failure(Exception):
    pass


class Reporter:
    def __init__(self):
        self.failed = 0

    def say(self, message):
        print(f"targets: {message}", flush=True)

    def figure(self, name, value):
        print(f"FIGURE {name} {value}", flush=True)

    def check(self, ok, message):
        self.say(f"{'PASS' if ok else 'FAIL'} {message}")
        self.failed += not ok


def load(path, masters):
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    design = read_def(path)
    if not design["components"]:
        raise Failure(f"unparsed DEF: no components in {path}")
    if not design["rows"]:
        raise Failure(f"unparsed DEF: no rows in {path}")
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        raise Failure(f"no LEF for {', '.join(sorted(unknown)[:5])} in {path}")
    return design


def clock_gating(design, masters):
    """Count the flops and those whose clock comes through repeaters from a clock gate."""
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            component = design["components"].get(instance)
            if component and masters[component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, component["master"])
    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets[connection] = net

    flops = 0
    gated = 0
    for name, component in design["components"].items():
        if not FLOP.match(component["master"]):
            continue
        flops += 1
        net = pin_nets.get((name, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            instance, master = driver
            if CLOCK_GATE.match(master):
                gated += 1
                break
            if not REPEATER.match(master):
                break
            net = pin_nets.get((instance, "A"))
    return flops, gated


def cell_mix(design, masters):
    """Count the standard cells, without fill, decap and taps, and the SLVT ones among them."""
    cells = 0
    slvt = 0
    for component in design["components"].values():
        kind = masters[component["master"]]["class"]
        if not kind.startswith("CORE") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        cells += 1
        slvt += bool(SLVT.search(component["master"]))
    return cells, slvt


def utilization(design, masters):
    """Cells, taps and macros over the core, as the sign-off counts it."""
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    return used / core_area, core_area


def channels(design, masters):
    """Widths of the channels between the slices of each row, and of the centre channel."""
    slices = sorted(((name, component) for name, component in design["components"].items()
                     if component["master"] == SLICE and component["placed"]), key=lambda item: natural_key(item[0]))
    if len(slices) != SLICE_COUNT:
        raise Failure(f"{len(slices)} placed slices in the top, where {SLICE_COUNT} are expected")
    boxes = [master_box(component, masters[SLICE]) for _, component in slices]
    north = sorted(boxes[:4])
    south = sorted(boxes[4:])
    gaps = {}
    for row_name, row in (("north", north), ("south", south)):
        for index in range(3):
            gaps[f"{row_name} {index}-{index + 1}"] = row[index + 1][0] - row[index][2]
    gaps["centre"] = min(box[1] for box in north) - max(box[3] for box in south)
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Measure the layout targets of both levels")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice abstracts")
    parser.add_argument("--gated-least", type=float, default=90.0)
    parser.add_argument("--slvt-most", type=float, default=32.0)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--channel-most", type=float, default=12.0)
    arguments = parser.parse_args()
    reporter = Reporter()

    try:
        for lef in arguments.lef:
            if not Path(lef).is_file():
                raise Failure(f"missing input {lef}")
        masters = read_lefs(arguments.lef)
        if SLICE not in masters:
            raise Failure(f"no abstract of {SLICE} among the LEFs")
        reporter.say(f"reading {arguments.slice_def}")
        slice_design = load(arguments.slice_def, masters)
        reporter.say(f"reading {arguments.top_def}")
        top_design = load(arguments.top_def, masters)

        # Clock gating
        counts = {}
        for level, design in (("slice", slice_design), ("top", top_design)):
            flops, gated = clock_gating(design, masters)
            if not flops:
                raise Failure(f"no flops in the {level}")
            counts[level] = (flops, gated)
            reporter.say(f"{level}: {gated} of {flops} flops behind a clock gate")
            reporter.figure(f"gated_flops_{level}_pct", f"{100.0 * gated / flops:.1f}")
        flops = counts["top"][0] + SLICE_COUNT * counts["slice"][0]
        gated = counts["top"][1] + SLICE_COUNT * counts["slice"][1]
        share = 100.0 * gated / flops
        reporter.figure("gated_flops_pct", f"{share:.1f}")
        for level, (level_flops, level_gated) in counts.items():
            level_share = 100.0 * level_gated / level_flops
            reporter.check(level_share >= arguments.gated_least,
                           f"clock-gated flops in the {level}: {level_share:.1f} % "
                           f"(at least {arguments.gated_least:.0f} %)")
        reporter.check(share >= arguments.gated_least,
                       f"clock-gated flops in the whole design: {share:.1f} % of {flops} "
                       f"(at least {arguments.gated_least:.0f} %)")

        # Threshold voltage mix
        mixes = {}
        for level, design in (("slice", slice_design), ("top", top_design)):
            cells, slvt = cell_mix(design, masters)
            mixes[level] = (cells, slvt)
            reporter.say(f"{level}: {slvt} of {cells} cells are SLVT")
            reporter.figure(f"slvt_{level}_pct", f"{100.0 * slvt / cells:.1f}")
        cells = mixes["top"][0] + SLICE_COUNT * mixes["slice"][0]
        slvt = mixes["top"][1] + SLICE_COUNT * mixes["slice"][1]
        share = 100.0 * slvt / cells
        reporter.figure("slvt_pct", f"{share:.1f}")
        for level, (level_cells, level_slvt) in mixes.items():
            level_share = 100.0 * level_slvt / level_cells
            reporter.check(level_share <= arguments.slvt_most,
                           f"SLVT share in the {level}: {level_share:.1f} % (at most {arguments.slvt_most:.0f} %)")
        reporter.check(share <= arguments.slvt_most,
                       f"SLVT share in the whole design: {share:.1f} % of {cells} cells "
                       f"(at most {arguments.slvt_most:.0f} %)")

        # Slice utilization
        used, core_area = utilization(slice_design, masters)
        reporter.figure("utilization_slice_pct", f"{100.0 * used:.2f}")
        tolerance = 100.0 * UTILIZATION_TOLERANCE
        reporter.check(abs(100.0 * used - arguments.utilization) <= tolerance,
                       f"slice utilization: {100.0 * used:.2f} % of a {core_area:.0f} um2 core "
                       f"({arguments.utilization:.0f} % within {tolerance:.1f} points)")

        # Channels
        gaps = channels(top_design, masters)
        for name, width in gaps.items():
            reporter.say(f"channel {name}: {width:.3f} um")
        widest = max(gaps, key=gaps.get)
        reporter.figure("channel_width_um", f"{gaps[widest]:.3f}")
        reporter.check(gaps[widest] <= arguments.channel_most,
                       f"channel width: {gaps[widest]:.3f} um at the {widest} channel "
                       f"(at most {arguments.channel_most:.0f} um)")
    except Failure as failure:
        reporter.say(f"FAIL {failure}")
        return 1
    reporter.say("FAIL" if reporter.failed else "PASS")
    return 1 if reporter.failed else 0


if __name__ == "__main__":
    sys.exit(main())
