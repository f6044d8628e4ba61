#!/usr/bin/env python3
"""Idle standard-cell power against full load, on the laid-out netlists"""

import argparse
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
    """Ports, and the cell output pin that drives each net, of the netlist's one module."""
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.MULTILINE)
    if not header:
        raise Failure(f"unparsed netlist: no module in {path}")
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.MULTILINE):
        ports.update(name.strip().lstrip("\\") for name in names.split(","))
    drivers = {}
    children = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text,
                                              re.MULTILINE | re.DOTALL):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance.lstrip("\\")
        if master in hierarchy or master not in masters:
            children[instance] = master
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            if masters[master].get(pin) == "OUTPUT":
                drivers[net.strip().lstrip("\\")] = (instance, pin)
    return {"name": header.group(1), "ports": ports, "drivers": drivers, "children": children}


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
            settings = dict(inputs, MEASURE_SDC=str(sdc), MEASURE_CORNER=arguments.corner,
                            MEASURE_ACTIVITY=str(pins), MEASURE_SCOPE=f"{BENCH_TOP}/{DUT}")
            sessions[window] = settings
            written[window] = counts["written"]

        # Report each window's power
        reporter.say(f"power of both windows at the {arguments.corner} corner")
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
            outputs = {window: pool.submit(run_session, reporter, arguments, SCRIPT_DIR / "idle_power.tcl",
                                           sessions[window], work / f"{window}_power.log", None, f"{window}: ")
                       for window in WINDOWS}
        results = {window: outputs[window].result() for window in WINDOWS}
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

        check_unchanged(stamps)
        if powers["full"] <= 0:
            raise Failure("no standard-cell power under full load")
        ratio = 100.0 * powers["idle"] / powers["full"]
        reporter.figure("idle_power_pct", f"{ratio:.1f}")
        reporter.check(ratio <= arguments.most_pct,
                       f"idle standard-cell power: {ratio:.1f} % of full load (at most {arguments.most_pct:.0f} %)")
    except Failure as failure:
        reporter.say(f"FAIL {failure}")
        return 1
    return reporter.finish()


if __name__ == "__main__":
    sys.exit(main())
