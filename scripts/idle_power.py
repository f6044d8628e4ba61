#!/usr/bin/env python3
"""Idle standard-cell power against full load, on the laid-out netlists"""

import argparse
import collections
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

from flat_timing import (SCRIPT_DIR, Failure, Reporter, add_layout_arguments, check_unchanged, design_inputs,
                         input_stamps, need, run_session)
from trunk_share import read_lef_pins

BENCH_TOP = "gsob_tb"
DUT = "dut"
WINDOWS = ("full", "idle")
LEAST_COVERAGE_PCT = 95.0
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def fill(template, **values):
    return shlex.split(template.format(**{key: str(value) for key, value in values.items()}))


def simulate(reporter, command, log, label):
    reporter.say(f"{label}: running, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    reporter.say(f"{label}: ended with status {status} after {time.time() - started:.0f} s")
    return status


def bench_verdict(log):
    """The bench's lines and its last verdict. The simulator's own warnings can follow the verdict."""
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if re.fullmatch(r"BENCH (PASS|FAIL)", line.strip())]
    if "BENCH FAIL" in verdicts:
        return lines, "BENCH FAIL"
    return lines, (verdicts[-1] if verdicts else "")


# SAIF reading and writing

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def saif_tree(path):
    """Nested lists of a SAIF file's parenthesized groups."""
    stack = [[]]
    for token in TOKEN.findall(Path(path).read_text(errors="replace")):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure(f"unparsed activity: an unmatched parenthesis in {path}")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["SAIFILE"]:
        raise Failure(f"unparsed activity: {path} is not one SAIFILE group")
    return stack[0][0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """Escape a name for SAIF. Dots and dollars stay bare, because sta matches no escaped ones."""
    return re.sub(r"([^A-Za-z0-9_.$])", r"\\\1", name)


def header_value(tree, key, path):
    for group in tree[1:]:
        if isinstance(group, list) and group[:1] == [key]:
            return group[1:]
    raise Failure(f"unparsed activity: no {key} in {path}")


def find_instance(group, names):
    for name in names:
        found = [child for child in group[1:] if isinstance(child, list) and child[:1] == ["INSTANCE"]
                 and plain(child[1]) == name]
        if not found:
            return None
        group = found[0]
    return group


def instance_nets(group):
    """The NET entries of an INSTANCE group as name: value groups."""
    nets = {}
    for child in group[2:]:
        if isinstance(child, list) and child[:1] == ["NET"]:
            for entry in child[1:]:
                nets[plain(entry[0])] = entry[1:]
    return nets


def write_group(group, handle):
    handle.write("(")
    for index, item in enumerate(group):
        if index:
            handle.write(" ")
        if isinstance(item, list):
            write_group(item, handle)
        else:
            handle.write(item)
    handle.write(")")


# Netlist reading

def netlist_module(path, masters, hierarchy):
    """Ports, cells and connections of the netlist's one module.

    A net's driver is the cell output pin on it, and its loads are every
    other scalar pin on it, those of the module instances included.
    """
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.MULTILINE)
    if not header:
        raise Failure(f"unparsed netlist: no module in {path}")
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.MULTILINE):
        ports.update(name.strip().lstrip("\\") for name in names.split(","))
    drivers = {}
    loads = {}
    children = {}
    cells = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text,
                                              re.MULTILINE | re.DOTALL):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        leaf = master not in hierarchy and master in masters
        if leaf:
            cells[instance] = (master, pins)
        else:
            children[instance] = master
        for pin, net in pins.items():
            if leaf and masters[master].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return {"name": header.group(1), "ports": ports, "drivers": drivers, "loads": loads, "children": children,
            "cells": cells}


def unknown(values):
    """Tell whether a net was unknown for the whole window."""
    times = {value[0]: value[1] for value in values if isinstance(value, list) and len(value) > 1}
    return times.get("T0", "0") == "0" and times.get("T1", "0") == "0"


def pin_activity(group, module, modules, counts):
    """Rewrite one INSTANCE group so that each net's entry stands on the cell pin that drives it.

    Instances that have a group of their own, the macros and the slices,
    keep it, and their output nets are left to it.
    """
    nets = instance_nets(group)
    grouped = {plain(child[1]) for child in group[2:] if isinstance(child, list) and child[:1] == ["INSTANCE"]}
    by_instance = {}
    port_nets = []
    for net, values in nets.items():
        driver = module["drivers"].get(net)
        if driver and driver[0] not in grouped:
            by_instance.setdefault(driver[0], []).append([escaped(driver[1])] + values)
        elif re.sub(r"\[\d+\]$", "", net) in module["ports"]:
            port_nets.append([escaped(net)] + values)
    counts["written"] += sum(len(entries) for entries in by_instance.values()) + len(port_nets)
    counts["found"] += sum(1 for net in module["drivers"] if net in nets)
    counts["unknown"] += sum(1 for net in module["drivers"] if net in nets and unknown(nets[net]))
    rewritten = ["INSTANCE", escaped(plain(group[1]))]
    if port_nets:
        rewritten.append(["NET"] + port_nets)
    for instance, entries in sorted(by_instance.items()):
        rewritten.append(["INSTANCE", escaped(instance), ["NET"] + entries])
    for child in group[2:]:
        if not (isinstance(child, list) and child[:1] == ["INSTANCE"]):
            continue
        name = plain(child[1])
        master = module["children"].get(name)
        if master in modules:
            rewritten.append(pin_activity(child, modules[master], modules, counts))
        else:
            rewritten.append(["INSTANCE", escaped(name)] + child[2:])
    return rewritten


def driven_nets(module, modules):
    """Count the cell-driven nets of a module and of every module instance below it."""
    return len(module["drivers"]) + sum(driven_nets(modules[master], modules)
                                        for master in module["children"].values() if master in modules)


def convert(path, scope, modules, top, output):
    """Write a SAIF with cell pins in place of nets, and return the share of driven nets it covers."""
    tree = saif_tree(path)
    dut = find_instance(tree, scope)
    if dut is None:
        raise Failure(f"unparsed activity: no instance {'/'.join(scope)} in {path}")
    counts = {"driven": driven_nets(modules[top], modules), "found": 0, "unknown": 0, "written": 0}
    rewritten = pin_activity(dut, modules[top], modules, counts)
    for name in reversed(scope[:-1]):
        rewritten = ["INSTANCE", escaped(name), rewritten]
    header = [group for group in tree[1:] if isinstance(group, list) and group[:1] != ["INSTANCE"]]
    with open(output, "w") as handle:
        write_group(["SAIFILE"] + header + [rewritten], handle)
        handle.write("\n")
    return counts


def window_ticks(tree, path):
    number, unit = header_value(tree, "TIMESCALE", path)[:2]
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}.get(unit)
    if scale is None:
        raise Failure(f"unparsed activity: time scale {number} {unit} in {path}")
    duration = float(header_value(tree, "DURATION", path)[0])
    return duration * float(number) * scale


# Power by unit

SLICE = "gsob_slice"
CLOCK_PORTS = ("clk", "s_axi_aclk")
ROOT_GATE = "u_clock_ctrl.u_root_gate.u_cell"
REPEATER_MASTERS = ("BUF", "HB", "INV", "CKINV")
GATE_MASTERS = ("ICG",)
SEQUENTIAL_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC_DFF")
REPORT_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
REST = "the rest"
CAPTURE_TREE = "side_root, its tree and gates"
CAPTURE_REGISTERS = "capture registers"
TOP_CLOCK_ROWS = ("clock trunk to the slices", "free-running clk tree", "free-running s_axi_aclk tree",
                  "top clock gates", "trees below the top gates")


def cell_kind(module, instance):
    if instance not in module["cells"]:
        return "module"
    master = module["cells"][instance][0]
    if master.startswith(GATE_MASTERS):
        return "gate"
    if master.startswith(REPEATER_MASTERS):
        return "repeater"
    return "cell"


def cell_nets(module, masters, instance, direction):
    master, pins = module["cells"][instance]
    return [net for pin, net in pins.items() if masters[master].get(pin) == direction]


def clock_tree(module, masters, nets, through_gates):
    """The repeaters, and the gates where asked, that clock nets reach, and the pins where they end."""
    tree = set()
    ends = []
    queue = list(nets)
    while queue:
        net = queue.pop()
        for instance, pin in module["loads"].get(net, []):
            kind = cell_kind(module, instance)
            if kind == "repeater" or (kind == "gate" and through_gates and pin == "CLK"):
                if instance not in tree:
                    tree.add(instance)
                    queue.extend(cell_nets(module, masters, instance, "OUTPUT"))
            else:
                ends.append((instance, pin, net))
    return tree, ends


def repeaters_above(module, masters, net, stop):
    """The chain of repeaters that drives a net, up to the first that stop accepts."""
    chain = []
    while net in module["drivers"]:
        driver = module["drivers"][net][0]
        if cell_kind(module, driver) != "repeater" or stop(driver):
            break
        chain.append(driver)
        net = cell_nets(module, masters, driver, "INPUT")[0]
    return chain


def matching(label, names, pattern, where):
    """The names that a pattern matches, in which only * is a wildcard."""
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
    matched = {name for name in names if expression.fullmatch(name)}
    if not matched:
        raise Failure(f"power by unit: no instance for the {label} group ({pattern}) in {where}")
    return matched


def single(label, names, pattern, where):
    matched = matching(label, names, pattern, where)
    if len(matched) != 1:
        raise Failure(f"power by unit: {len(matched)} instances match {pattern} of the {label} group in {where}, "
                      f"one expected")
    return matched.pop()


def slice_groups(module, masters, where):
    names = set(module["cells"])
    port_buffer = matching("port clock buffer", names, "clock_port*", where)
    groups = [("port clock buffer", port_buffer),
              ("u_clock_ctrl and root gate", matching("u_clock_ctrl and root gate", names, "u_clock_ctrl.*", where))]

    # Split the capture branch at side_root
    side_root = single("capture branch", names, "side_root*", where)
    side_tree, side_ends = clock_tree(module, masters, cell_nets(module, masters, side_root, "OUTPUT"), True)
    side_input = cell_nets(module, masters, side_root, "INPUT")[0]
    side_delay = set(repeaters_above(module, masters, side_input, lambda name: name in port_buffer))
    # The flow can leave no delay above side_root, so that row may be absent
    if side_delay:
        groups.append(("side delay above side_root", side_delay))
    groups.append((CAPTURE_TREE, {side_root} | side_tree))

    # Take any other branch of the port's clock, such as a gate of its own
    # beside the root gate. It is absent from a slice without one.
    root_gate = single("clock tree below the root gate", names, ROOT_GATE, where)
    port_nets = [net for buffer in port_buffer for net in cell_nets(module, masters, buffer, "OUTPUT")]
    port_tree, port_ends = clock_tree(module, masters, port_nets, False)
    heads = {instance for instance, pin, net in port_ends
             if cell_kind(module, instance) == "gate" and pin == "CLK" and instance != root_gate}
    head_nets = [net for head in heads for net in cell_nets(module, masters, head, "OUTPUT")]
    branches = port_tree | heads | clock_tree(module, masters, head_nets, True)[0]
    branches -= side_delay | {side_root} | side_tree
    if branches:
        groups.append(("other branches of the port clock", branches))

    registers = (matching(CAPTURE_REGISTERS, names, "write_*_q*", where)
                 | matching(CAPTURE_REGISTERS, names, "count_*_q*", where))
    groups.append((CAPTURE_REGISTERS, registers))
    groups.append(("u_ingress", matching("u_ingress", names, "u_ingress.*", where)))
    groups.append(("u_count_store", matching("u_count_store", names, "u_count_store.*", where)))
    groups.append(("SRAMs", matching("SRAMs", names, "g_slot*.u_sram.*", where)))
    below = clock_tree(module, masters, cell_nets(module, masters, root_gate, "OUTPUT"), True)[0]
    groups.append(("clock tree below the root gate", below))

    # Tell what the side tree clocks besides the capture registers
    clocked = {instance for instance, pin, net in side_ends if cell_kind(module, instance) == "cell"}
    notes = [f"side_root ({side_root}) clocks {len(clocked & registers)} of the {len(registers)} capture registers"]
    others = sorted(clocked - registers)
    if others:
        notes.append(f"side_root also clocks {len(others)} other cells: {', '.join(others[:4])}"
                     + (" and more" if len(others) > 4 else ""))
    return groups, notes, bool(clocked & registers)


def top_groups(module, masters, slices, where):
    for port in CLOCK_PORTS:
        if port not in module["ports"]:
            raise Failure(f"power by unit: no clock port {port} in {where}")

    # Find both domains' trees up to their first gates
    free = {}
    gates = set()
    slice_nets = {}
    for port in CLOCK_PORTS:
        free[port], ends = clock_tree(module, masters, [port], False)
        for instance, pin, net in ends:
            if cell_kind(module, instance) == "gate" and pin == "CLK":
                gates.add(instance)
            elif port == "clk" and instance in slices and pin == "clk":
                slice_nets[instance] = net
    missing = sorted(set(slices) - set(slice_nets))
    if missing:
        raise Failure(f"power by unit: the clk tree in {where} reaches no clock pin of {', '.join(missing)}")
    trunk = set()
    for net in slice_nets.values():
        trunk.update(repeaters_above(module, masters, net, lambda name: name not in free["clk"]))
    gated = [net for gate in gates for net in cell_nets(module, masters, gate, "OUTPUT")]
    below = clock_tree(module, masters, gated, True)[0]

    names = set(module["cells"])
    groups = list(zip(TOP_CLOCK_ROWS, (trunk, free["clk"] - trunk, free["s_axi_aclk"], gates, below)))
    for label in ("u_clock_reset", "u_axi_regs"):
        groups.append((label, matching(label, names, f"{label}.*", where)))
    groups.append(("u_merge*", matching("u_merge*", names, "u_merge*", where)))
    return groups


def assign(groups, names, where):
    """Give each name the first group that holds it, and the rest to the last group."""
    owner = {}
    for label, members in groups:
        fresh = [name for name in members if name not in owner]
        if not fresh:
            raise Failure(f"power by unit: the {label} group in {where} holds no instance of its own")
        owner.update((name, label) for name in fresh)
    owner.update((name, REST) for name in names if name not in owner)
    return owner


def instance_power(path, names):
    """Power of every instance from the timer's listing, checked against the netlists' instances."""
    power = {}
    for number, line in enumerate(need(path).read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        try:
            values = tuple(float(value) for value in fields[4:])
        except ValueError:
            values = ()
        if len(fields) != 8 or len(values) != 4:
            raise Failure(f"unparsed report: line {number} of {path}")
        power[fields[0]] = (fields[1], fields[2] == "1", fields[3] == "1") + values
    absent = sorted(names - set(power))
    extra = sorted(set(power) - names)
    if absent or extra:
        raise Failure(f"power by unit: {len(absent)} netlist instances have no power in {path} "
                      f"({', '.join(absent[:3])}) and {len(extra)} of its instances are in no netlist "
                      f"({', '.join(extra[:3])})")
    return power


def power_class(master, clock, memory):
    if memory:
        return "macro"
    if clock:
        return "clock"
    if master.startswith(SEQUENTIAL_MASTERS):
        return "sequential"
    return "combinational"


def unit_sums(owner, power, prefix=""):
    sums = {}
    for name, label in owner.items():
        master, clock, memory, internal, switching, leakage, total = power[prefix + name]
        entry = sums.setdefault(label, dict(cells=0, total=0.0, leakage=0.0, clock=0.0, sequential=0.0,
                                             combinational=0.0, macro=0.0))
        entry["cells"] += 1
        entry["total"] += total
        entry["leakage"] += leakage
        entry[power_class(master, clock, memory)] += total
    return sums


def check_classes(power, groups, log):
    """Compare the instances' sums by class with the timer's own report, to catch a class taken wrongly."""
    sums = dict.fromkeys(REPORT_GROUPS, 0.0)
    for master, clock, memory, internal, switching, leakage, total in power.values():
        sums[power_class(master, clock, memory)] += total
    for name, group in REPORT_GROUPS.items():
        reported = float(groups[group]["total"])
        if abs(sums[name] - reported) > max(1e-6, 1e-3 * reported):
            raise Failure(f"power by unit: the instances' {name} power adds to {1000 * sums[name]:.4f} mW, "
                          f"the report in {log} gives {1000 * reported:.4f} mW")


def mean_sums(per_slice):
    mean = {}
    for sums in per_slice.values():
        for label, entry in sums.items():
            target = mean.setdefault(label, dict.fromkeys(entry, 0.0))
            for key, value in entry.items():
                target[key] += value / len(per_slice)
    return mean


def unit_table(title, labels, sums):
    """Lines of a table of the units' power in both windows, in mW."""
    idle_total = sum(entry["total"] for entry in sums["idle"].values())
    lines = [title,
             f"{'unit':<32} {'cells':>6} {'idle':>8} {'leakage':>8} {'clock':>8} {'clock%':>6} {'share%':>6} "
             f"{'full':>8} {'clock':>8} {'clock%':>6}"]
    for label in labels + ["total"]:
        if label == "total":
            rows = {window: {key: sum(entry[key] for entry in sums[window].values())
                             for key in ("cells", "total", "leakage", "clock")} for window in WINDOWS}
        elif label in sums["idle"]:
            rows = {window: sums[window][label] for window in WINDOWS}
        else:
            continue
        idle, full = rows["idle"], rows["full"]
        lines.append(f"{label:<32} {idle['cells']:>6.0f} {1000 * idle['total']:>8.3f} {1000 * idle['leakage']:>8.3f} "
                     f"{1000 * idle['clock']:>8.3f} {100 * idle['clock'] / max(idle['total'], 1e-12):>6.1f} "
                     f"{100 * idle['total'] / max(idle_total, 1e-12):>6.1f} {1000 * full['total']:>8.3f} "
                     f"{1000 * full['clock']:>8.3f} {100 * full['clock'] / max(full['total'], 1e-12):>6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measure idle against full-load standard-cell power")
    add_layout_arguments(parser)
    parser.add_argument("--run", required=True, help="simulator command of a run: {files} {top} {plusargs} {threads}")
    parser.add_argument("--activity", required=True,
                        help="simulator command of a run that writes the activity of a window: also {activity} "
                             "{scope} {start_ps} {end_ps}")
    parser.add_argument("--bench", nargs="+", type=Path, required=True, help="bench sources")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="cell and macro models")
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="cell and macro abstracts")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=1")
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--most-pct", type=float, default=15.0)
    parser.add_argument("--activity-saif", nargs=2, type=Path, metavar=("FULL", "IDLE"),
                        help="take these activity files of the two windows instead of simulating")
    arguments = parser.parse_args()
    reporter = Reporter("idle-power")

    try:
        inputs = design_inputs(reporter, arguments)
        stamps = input_stamps(inputs)
        sdc = need(Path(arguments.sdc.format(mode=arguments.mode)))
        for path in arguments.bench + arguments.models + arguments.lef:
            need(path)
        masters = read_lef_pins([str(path) for path in arguments.lef])
        modules = {}
        for key in ("MEASURE_TOP_NETLIST", "MEASURE_SLICE_NETLIST"):
            module = netlist_module(inputs[key], masters, {"gsob_slice"})
            modules[module["name"]] = module
            reporter.say(f"{inputs[key]}: {len(module['drivers'])} nets driven by cells")
        top = "gsob_top"
        if top not in modules:
            raise Failure(f"no module {top} in {inputs['MEASURE_TOP_NETLIST']}")
        if SLICE not in modules:
            raise Failure(f"no module {SLICE} in {inputs['MEASURE_SLICE_NETLIST']}")

        # Group the instances of both levels by unit, before the long runs
        slices = sorted(name for name, master in modules[top]["children"].items() if master == SLICE)
        if not slices:
            raise Failure(f"power by unit: no instance of {SLICE} in {inputs['MEASURE_TOP_NETLIST']}")
        slice_cells = set(modules[SLICE]["cells"])
        units, notes, side_captures = slice_groups(modules[SLICE], masters, inputs["MEASURE_SLICE_NETLIST"])
        slice_owner = assign(units, slice_cells, inputs["MEASURE_SLICE_NETLIST"])
        slice_labels = [label for label, members in units] + [REST]
        units = [(name, {f"{name}/{cell}" for cell in slice_cells}) for name in slices]
        units += top_groups(modules[top], masters, slices, inputs["MEASURE_TOP_NETLIST"])
        flat_names = set(modules[top]["cells"]).union(*(members for label, members in units[:len(slices)]))
        top_owner = assign(units, flat_names, inputs["MEASURE_TOP_NETLIST"])
        top_labels = [label for label, members in units] + [REST]
        counts = collections.Counter(slice_owner.values())
        reporter.say("slice groups: " + ", ".join(f"{label} {counts[label]}" for label in slice_labels))
        counts = collections.Counter(top_owner.values())
        reporter.say("top groups: " + ", ".join(f"{label} {counts[label]}" for label in top_labels[len(slices):]))
        for note in notes:
            reporter.say(note)

        work = arguments.work
        saifs = {}
        if arguments.activity_saif:
            saifs = dict(zip(WINDOWS, arguments.activity_saif))
            for path in saifs.values():
                need(path)
            reporter.say("taking the activity files given")
            windows = None
        else:
            # Run the workload on the netlists for its windows, with no activity of an earlier run left
            for window in WINDOWS:
                (work / f"{window}.saif").unlink(missing_ok=True)
            files = work / "files.f"
            files.write_text("".join(f"{path.resolve()}\n" for path in arguments.models + [
                Path(inputs["MEASURE_SLICE_NETLIST"]), Path(inputs["MEASURE_TOP_NETLIST"])] + arguments.bench))
            values = dict(files=files, top=BENCH_TOP, plusargs=arguments.plusargs, threads=arguments.threads)
            log = work / "workload.log"
            status = simulate(reporter, fill(arguments.run, **values), log, "workload on the netlists")
            lines, verdict = bench_verdict(log)
            if status != 0 or verdict != "BENCH PASS":
                raise Failure(f"the workload on the netlists ends with '{verdict or 'no verdict'}', see {log}")
            figures = {}
            for line in lines:
                found = re.fullmatch(r"FIGURE (\w+)_ns (\d+)", line.strip())
                if found:
                    figures[found.group(1)] = int(found.group(2))
            windows = {}
            for window in WINDOWS:
                for edge in ("start", "end"):
                    if f"{window}_{edge}" not in figures:
                        raise Failure(f"missing figure {window}_{edge}_ns in {log}")
                windows[window] = (figures[f"{window}_start"], figures[f"{window}_end"])
                if windows[window][1] <= windows[window][0]:
                    raise Failure(f"empty {window} window {windows[window]} ns in {log}")
                reporter.say(f"{window} window {windows[window][0]} to {windows[window][1]} ns")

            # Record each window's activity, both runs at once on half the threads each
            values["threads"] = max(1, arguments.threads // 2)
            threads = []
            statuses = {}
            for window in WINDOWS:
                saifs[window] = work / f"{window}.saif"
                saifs[window].unlink(missing_ok=True)
                start, end = windows[window]
                command = fill(arguments.activity, **values, activity=saifs[window],
                               scope=f"{BENCH_TOP}.{DUT}", start_ps=start * 1000, end_ps=end * 1000)
                thread = threading.Thread(target=lambda window=window, command=command: statuses.__setitem__(
                    window, simulate(reporter, command, work / f"{window}_activity.log", f"{window} window")))
                thread.start()
                threads.append(thread)
            for thread in threads:
                thread.join()
            for window in WINDOWS:
                log = work / f"{window}_activity.log"
                failed = [line for line in log.read_text(errors="replace").splitlines()
                          if re.match(r"(BENCH FAIL|ERROR|Error|%Error)", line)]
                if failed:
                    raise Failure(f"the {window} window's run failed: {failed[0]}, see {log}")
                need(saifs[window])

        # Move each net's activity onto its driving cell pin
        powers = {}
        sessions = {}
        written = {}
        for window in WINDOWS:
            tree_duration = window_ticks(saif_tree(saifs[window]), saifs[window])
            if windows is not None:
                expected = windows[window][1] - windows[window][0]
                if abs(tree_duration - expected) > 0.5:
                    raise Failure(f"the {window} activity lasts {tree_duration:.1f} ns, its window {expected} ns")
            pins = work / f"{window}_pins.saif"
            counts = convert(saifs[window], [BENCH_TOP, DUT], modules, top, pins)
            coverage = 100.0 * counts["found"] / counts["driven"] if counts["driven"] else 0.0
            reporter.say(f"{window}: {counts['found']} of {counts['driven']} driven nets have activity "
                         f"({coverage:.1f} %), {counts['unknown']} of them unknown for the whole window, "
                         f"{tree_duration:.0f} ns")
            reporter.figure(f"activity_coverage_{window}_pct", f"{coverage:.1f}")
            reporter.check(coverage >= LEAST_COVERAGE_PCT,
                           f"activity coverage of the {window} window: {coverage:.1f} % (at least {LEAST_COVERAGE_PCT:.0f} %)")
            listing = work / f"{window}_instances.tsv"
            listing.unlink(missing_ok=True)
            settings = dict(inputs, MEASURE_SDC=str(sdc), MEASURE_CORNER=arguments.corner,
                            MEASURE_ACTIVITY=str(pins), MEASURE_SCOPE=f"{BENCH_TOP}/{DUT}",
                            MEASURE_INSTANCE_POWER=str(listing))
            sessions[window] = settings
            written[window] = counts["written"]

        # Report each window's power
        reporter.say(f"power of both windows at the {arguments.corner} corner")
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
            outputs = {window: pool.submit(run_session, reporter, arguments, SCRIPT_DIR / "idle_power.tcl",
                                           sessions[window], work / f"{window}_power.log", None, f"{window}: ")
                       for window in WINDOWS}
        results = {window: outputs[window].result() for window in WINDOWS}
        top_sums = {}
        slice_sums = {}
        root_gates = {}
        for window in WINDOWS:
            lines = results[window]
            log = work / f"{window}_power.log"

            # Check that the timer took the parasitics and the activity
            unannotated = [line for line in lines if line.startswith("RESULT unannotated_drivers ")]
            annotated = [re.fullmatch(r"Annotated (\d+) pin activities\.", line.strip()) for line in lines]
            annotated = [int(found.group(1)) for found in annotated if found]
            if not unannotated or not annotated:
                raise Failure(f"unparsed report: no annotation counts in {log}")
            drivers = int(unannotated[-1].split()[2])
            reporter.check(drivers == 0, f"drivers without parasitics in the {window} window: {drivers}")
            share = 100.0 * min(1.0, annotated[-1] / max(1, written[window]))
            reporter.figure(f"activity_annotated_{window}_pct", f"{share:.1f}")
            reporter.check(share >= LEAST_COVERAGE_PCT,
                           f"activity taken by the timer in the {window} window: {annotated[-1]} of "
                           f"{written[window]} pins ({share:.1f} %, at least {LEAST_COVERAGE_PCT:.0f} %)")

            report = [line for line in lines if line.startswith("POWER ")]
            if not report:
                raise Failure(f"unparsed report: no power report in {work / f'{window}_power.log'}")
            try:
                groups = json.loads(report[-1][len("POWER "):])
                powers[window] = sum(float(groups[group]["total"]) for group in STANDARD_CELL_GROUPS)
                macro = float(groups["Macro"]["total"])
            except (ValueError, KeyError) as error:
                raise Failure(f"unparsed report: {error} in {work / f'{window}_power.log'}")
            reporter.say(f"{window}: standard cells {1000 * powers[window]:.3f} mW, macros {1000 * macro:.3f} mW")
            reporter.figure(f"{window}_cell_power_mw", f"{1000 * powers[window]:.3f}")

            # Sum each unit's instances
            power = instance_power(work / f"{window}_instances.tsv", flat_names)
            check_classes(power, groups, log)
            top_sums[window] = unit_sums(top_owner, power)
            slice_sums[window] = {name: unit_sums(slice_owner, power, f"{name}/") for name in slices}
            root_gates[window] = sum(power[f"{name}/{ROOT_GATE}"][6] - power[f"{name}/{ROOT_GATE}"][5]
                                     for name in slices) / len(slices)

        check_unchanged(stamps)
        if powers["full"] <= 0:
            raise Failure("no standard-cell power under full load")
        ratio = 100.0 * powers["idle"] / powers["full"]
        reporter.figure("idle_power_pct", f"{ratio:.1f}")
        reporter.check(ratio <= arguments.most_pct,
                       f"idle standard-cell power: {ratio:.1f} % of full load (at most {arguments.most_pct:.0f} %)")

        # Tabulate the power by unit at both levels
        slice_means = {window: mean_sums(slice_sums[window]) for window in WINDOWS}
        lines = [f"Power by unit at the {arguments.corner} corner, from {saifs['full']} and {saifs['idle']} "
                 f"on {inputs['MEASURE_TOP_NETLIST']} and {inputs['MEASURE_SLICE_NETLIST']}",
                 "Clock is the power of the clock network's own cells (the timer's Clock group). The registers' "
                 "clock pins count with the registers.",
                 "Clock repeaters and gates of the top count in its clock rows even where their names lie under "
                 "u_clock_reset. Cells that synthesis left unnamed count in the rest.", ""]
        lines += unit_table("Top, share of the design's idle power", top_labels, top_sums)
        lines += [""] + unit_table(f"One slice, mean of the {len(slices)} slices, share of the slice's idle power",
                                   slice_labels, slice_means)

        # Estimate a gate at the head of side_root's tree, which keeps the leakage and adds one gate
        idle = slice_means["idle"]
        capture = sum(idle[label]["total"] - idle[label]["leakage"] for label in (CAPTURE_TREE, CAPTURE_REGISTERS))
        saving = len(slices) * (capture - root_gates["idle"])
        gated = 100.0 * (powers["idle"] - saving) / powers["full"]
        lines.append("")
        if side_captures:
            lines += [f"Capture branch of one slice in the idle window: {1000 * capture:.3f} mW switched "
                      f"({CAPTURE_TREE} and {CAPTURE_REGISTERS}), and {1e6 * root_gates['idle']:.2f} uW "
                      f"for the closed root gate, taken as the new gate's own",
                      f"A gate at the head of side_root's tree would save about {1000 * saving:.3f} mW over "
                      f"{len(slices)} slices, so the idle standard-cell power would fall from {ratio:.1f} % to "
                      f"{gated:.1f} % of full load, with the full load taken as unchanged"]
        else:
            lines.append("side_root clocks none of the capture registers, so no gate on its tree is estimated")
        top_idle = top_sums["idle"]
        top_clock = sum(top_idle[label]["total"] for label in TOP_CLOCK_ROWS)
        free_running = sum(top_idle[label]["total"] for label in TOP_CLOCK_ROWS[1:4])
        lines += [f"Clock rows of the top in the idle window: {1000 * top_clock:.3f} mW, of which the trunk to "
                  f"the slices is {1000 * top_idle[TOP_CLOCK_ROWS[0]]['total']:.3f} mW and the free-running trees "
                  f"and top gates {1000 * free_running:.3f} mW "
                  f"({100 * free_running / powers['idle']:.1f} % of the idle standard-cell power)"]
        for line in lines:
            reporter.say(line)
        table = work / "power_by_unit.txt"
        table.write_text("\n".join(lines) + "\n")
        (work / "power_by_unit.json").write_text(json.dumps(
            {"corner": arguments.corner, "activity": {window: str(saifs[window]) for window in WINDOWS},
             "top": top_sums, "slice_mean": slice_means, "slices": slice_sums,
             "root_gate_idle_dynamic": root_gates["idle"], "idle_power_pct": ratio,
             "capture_gate_saving": saving if side_captures else None,
             "idle_power_pct_capture_gate": gated if side_captures else None}, indent=1) + "\n")
        reporter.say(f"wrote the power by unit to {table} and {work / 'power_by_unit.json'}")
        if side_captures:
            reporter.figure("idle_capture_branch_mw", f"{1000 * len(slices) * capture:.3f}")
        reporter.figure("idle_top_clock_trunk_mw", f"{1000 * top_idle[TOP_CLOCK_ROWS[0]]['total']:.3f}")
        reporter.figure("idle_top_free_clock_mw", f"{1000 * free_running:.3f}")
    except Failure as failure:
        reporter.say(f"FAIL {failure}")
        return 1
    return reporter.finish()


if __name__ == "__main__":
    sys.exit(main())
