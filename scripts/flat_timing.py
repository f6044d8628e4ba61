#!/usr/bin/env python3
"""Flat timing of the top and its slices"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "gsob_top"
SLICE = "gsob_slice"
SESSION_TIMEOUT_S = 3600
SCRIPT_DIR = Path(__file__).resolve().parent


class Failure(Exception):
    pass


class Reporter:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def figure(self, name, value, unit=""):
        print(f"FIGURE {name} {value}{unit}", flush=True)

    def check(self, ok, message):
        self.say(f"{'PASS' if ok else 'FAIL'} {message}")
        if not ok:
            self.failures.append(message)

    def finish(self):
        if self.failures:
            self.say(f"FAIL {len(self.failures)} of the checks above")
            return 1
        self.say("PASS")
        return 0


def add_layout_arguments(parser):
    """Arguments shared by the scripts that time the flat design."""
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--extractor", required=True,
                        help="command that runs a Tcl script of layout commands, for the extraction")
    parser.add_argument("--top", type=Path, required=True, help="folder of the top's netlist and DEF or SPEF")
    parser.add_argument("--slice", type=Path, required=True, help="folder of the slice's netlist and DEF or SPEF")
    parser.add_argument("--slice-lef", type=Path, required=True, help="abstract of the slice that the top was laid with")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--grade", type=Path, required=True)
    parser.add_argument("--sdc", default="constraints/gsob_top.{mode}.sdc", help="constraints, {mode} filled in")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once, which share the threads")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--parasitics", type=Path, required=True, help="folder for the parasitics that are extracted")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the parasitics of a level that has no routed wires")
    parser.add_argument("--signoff", type=Path,
                        help="sign-off's output folder of the top, whose clock arrivals the top's registers must meet")
    parser.add_argument("--arrival-tolerance", type=float, default=3.0,
                        help="ps by which a register of the top may stand from its clock arrival in sign-off")


def need(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path


def kit_files(arguments):
    return {
        "MEASURE_PLATFORM": str(arguments.platform),
        "MEASURE_SRAM_LEF": str(need(arguments.platform / "lef" / "fakeram_256x128.lef")),
        "MEASURE_SRAM_LIB": str(need(arguments.platform / "lib" / "NLDM" / "fakeram_256x128.lib")),
        "MEASURE_THREADS": str(arguments.threads),
    }


def run_session(reporter, arguments, script, settings, log, tool=None, label=""):
    """Run one timer session, echo its progress and return its output lines."""
    environment = dict(os.environ, **settings)
    command = shlex.split(tool or arguments.timer) + [str(script)]
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("measure: ") or line.startswith("FAIL "):
                reporter.say(f"  {label}{line.rstrip()}".replace("measure: ", ""))
            if time.time() - started > SESSION_TIMEOUT_S:
                process.kill()
                raise Failure(f"timed out after {SESSION_TIMEOUT_S} s, see {log}")
        status = process.wait()
    if status != 0:
        failed = [line for line in lines if line.startswith("FAIL ")]
        errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
        raise Failure((failed or errors or [f"exit status {status}"])[-1].removeprefix("FAIL ") + f", see {log}")
    reporter.say(f"  {label}session took {time.time() - started:.0f} s, log {log}")
    return lines


def has_routed_wires(def_path):
    with open(def_path, errors="replace") as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif inside and re.search(r"\+ (ROUTED|FIXED) ", line):
                return True
            elif inside and line.startswith("END NETS"):
                return False
    return False


def level_parasitics(reporter, arguments, folder, design, lefs):
    """Extract the level's parasitics from its DEF into the work folder, as sign-off does.

    A SPEF beside the level's DEF is the layout flow's, from the router's own
    extractor, and is not read: on the top's clock trunks it had 1.5 times
    sign-off's capacitance and a third to a half of its resistance.
    """
    def_path = need(folder / f"{design}.def")
    kind = "extract"
    if not has_routed_wires(def_path):
        if not arguments.estimate:
            raise Failure(f"missing input: {def_path} has no routed wires and {spef} is absent")
        kind = "estimate"
    arguments.parasitics.mkdir(parents=True, exist_ok=True)
    made = arguments.parasitics / f"{design}.spef"
    stamp = arguments.parasitics / f"{design}.spef.source"
    # The stamp holds the extractor and the script that drives it, so that a
    # SPEF made another way is made again
    recipe = hashlib.sha256((SCRIPT_DIR / "flat_timing.tcl").read_bytes()).hexdigest()[:16]
    source = (f"{def_path.resolve()} {def_path.stat().st_mtime_ns} {def_path.stat().st_size} {kind} "
              f"{arguments.extractor} {recipe}\n")
    if made.is_file() and stamp.is_file() and stamp.read_text() == source:
        reporter.say(f"{design}: parasitics from {made}, made earlier from {def_path}")
    else:
        reporter.say(f"{design}: {'estimating' if kind == 'estimate' else 'extracting'} parasitics from {def_path}")
        settings = dict(kit_files(arguments), MEASURE_STEP="extract", MEASURE_DEF=str(def_path),
                        MEASURE_SPEF=str(made), MEASURE_LEFS=" ".join(str(need(lef)) for lef in lefs),
                        MEASURE_PARASITICS=kind)
        run_session(reporter, arguments, SCRIPT_DIR / "flat_timing.tcl", settings,
                    arguments.parasitics / f"{design}.log", arguments.extractor)
        need(made)
        stamp.write_text(source)
    return made, "estimated from placement" if kind == "estimate" else "extracted"


def design_inputs(reporter, arguments):
    """Netlists and parasitics of both levels, as settings of a timer session."""
    arguments.work.mkdir(parents=True, exist_ok=True)
    top_netlist = need(arguments.top / f"{TOP}.v")
    slice_netlist = need(arguments.slice / f"{SLICE}.v")
    reporter.say(f"netlists {top_netlist} and {slice_netlist}")
    slice_spef, slice_kind = level_parasitics(reporter, arguments, arguments.slice, SLICE, [])
    top_spef, top_kind = level_parasitics(reporter, arguments, arguments.top, TOP, [arguments.slice_lef])
    for design, kind in ((TOP, top_kind), (SLICE, slice_kind)):
        if kind != "extracted":
            reporter.say(f"NOTE {design} parasitics are {kind}, so its figures are estimates")
    return dict(kit_files(arguments), MEASURE_STEP="time",
                MEASURE_THREADS=str(max(1, arguments.threads // arguments.jobs)), MEASURE_TOP_NETLIST=str(top_netlist),
                MEASURE_SLICE_NETLIST=str(slice_netlist), MEASURE_TOP_SPEF=str(top_spef),
                MEASURE_SLICE_SPEF=str(slice_spef), MEASURE_GRADE=str(need(arguments.grade)))


def input_stamps(inputs):
    """Modification times of a session's input files."""
    return {path: Path(path).stat().st_mtime_ns for key, path in inputs.items()
            if key.endswith(("_NETLIST", "_SPEF", "_SDC")) and Path(path).is_file()}


def check_unchanged(stamps):
    """Fail when an input changed while the script ran, since its figures then mix two layouts."""
    for path, stamp in stamps.items():
        if not Path(path).is_file() or Path(path).stat().st_mtime_ns != stamp:
            raise Failure(f"inputs changed during the run: {path}")


def netlist_instances(path):
    """The instances of a netlist as (master, name) pairs, which sign-off's export keeps."""
    found = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+(\\?\S+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.add(match.groups())
    return found


def signoff_arrivals(reporter, arguments, mode, corner):
    """Sign-off's clock arrival (ps) at each register clock pin of the top, or None where it timed another netlist."""
    if arguments.signoff is None:
        return None
    flavour = {"slow": "SS", "fast": "FF", "typical": "TT"}[corner]
    record = arguments.signoff / "timing" / mode / flavour / "sta.tsv"
    netlist = arguments.signoff / "layout" / "final.v"
    if not record.is_file() or not netlist.is_file():
        reporter.say(f"NOTE no sign-off record {record}, so the clock arrivals are not compared")
        return None
    if netlist_instances(netlist) != netlist_instances(arguments.top / f"{TOP}.v"):
        reporter.say(f"NOTE sign-off timed another netlist than {arguments.top / f'{TOP}.v'}, so the clock arrivals "
                     f"are not compared")
        return None
    found = {}
    with open(record) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink" and len(words) == 4:
                found[(words[1], words[2])] = float(words[3]) * 1000.0
    return found


def compare_arrivals(reporter, arguments, label, theirs, arrivals_file):
    """Check the flat session's clock arrivals at the top's registers against sign-off's."""
    ours = {}
    with open(arrivals_file) as handle:
        for line in handle:
            clock, pin, time = line.split()
            ours[(clock, pin)] = float(time)
    shared = sorted(set(ours) & set(theirs))
    if not shared:
        raise Failure(f"no register of the top in both {arrivals_file} and sign-off's record")
    gaps = sorted(((ours[key] - theirs[key], key) for key in shared), key=lambda item: -abs(item[0]))
    worst, (clock, pin) = gaps[0]
    reporter.figure(f"flat_arrival_gap_{label}_ps", round(worst, 1))
    reporter.check(abs(worst) <= arguments.arrival_tolerance,
                   f"clock arrivals against sign-off's in {label}: {worst:+.1f} ps at {pin} ({clock}) of {len(shared)} "
                   f"registers (at most {arguments.arrival_tolerance} ps)")


def result_value(lines, pattern, what, log):
    for line in lines:
        found = re.fullmatch(pattern, line.strip())
        if found:
            return float(found.group(1))
    raise Failure(f"unparsed report: no {what} in {log}")


def main():
    parser = argparse.ArgumentParser(description="Time the top and its slices flat")
    add_layout_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--parasitics-only", action="store_true", help="only extract the parasitics")
    arguments = parser.parse_args()
    reporter = Reporter("flat-timing")

    try:
        inputs = design_inputs(reporter, arguments)
        stamps = input_stamps(inputs)
        if arguments.parasitics_only:
            reporter.say("PASS parasitics ready")
            return 0

        # Time each mode at each corner
        sessions = []
        theirs = {}
        for mode in arguments.modes:
            sdc = need(Path(arguments.sdc.format(mode=mode)))
            for corner in arguments.corners:
                label = f"{mode}_{corner}"
                settings = dict(inputs, MEASURE_SDC=str(sdc), MEASURE_CORNER=corner,
                                MEASURE_REPORT=str(arguments.work / f"{label}_paths.rpt"),
                                MEASURE_ARRIVALS=str(arguments.work / f"{label}_arrivals.txt"))
                sessions.append((label, settings, arguments.work / f"{label}.log"))
                theirs[label] = signoff_arrivals(reporter, arguments, mode, corner)
        reporter.say(f"timing {len(sessions)} sessions, {arguments.jobs} at once")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            outputs = {label: pool.submit(run_session, reporter, arguments, SCRIPT_DIR / "flat_timing.tcl", settings,
                                          log, None, f"{label}: ")
                       for label, settings, log in sessions}

        # Read each session's slacks
        worst_setup = None
        worst_hold = None
        for label, settings, log in sessions:
            lines = outputs[label].result()
            unannotated = result_value(lines, r"RESULT unannotated_drivers (\d+)", "annotation count", log)
            setup_wns = result_value(lines, r"wns max (-?[\d.]+)", "setup WNS", log)
            setup_tns = result_value(lines, r"tns max (-?[\d.]+)", "setup TNS", log)
            hold_wns = result_value(lines, r"wns min (-?[\d.]+)", "hold WNS", log)
            reporter.figure(f"flat_setup_wns_{label}_ps", setup_wns)
            reporter.figure(f"flat_setup_tns_{label}_ps", setup_tns)
            reporter.figure(f"flat_hold_wns_{label}_ps", hold_wns)
            reporter.check(unannotated == 0, f"drivers without parasitics in {label}: {unannotated:.0f}")
            if theirs[label] is not None:
                compare_arrivals(reporter, arguments, label, theirs[label], Path(settings["MEASURE_ARRIVALS"]))
            worst_setup = setup_wns if worst_setup is None else min(worst_setup, setup_wns)
            worst_hold = hold_wns if worst_hold is None else min(worst_hold, hold_wns)
        check_unchanged(stamps)
        reporter.figure("flat_setup_wns_ps", worst_setup)
        reporter.figure("flat_hold_wns_ps", worst_hold)
        reporter.check(worst_setup >= 0, f"setup WNS over every mode and corner: {worst_setup} ps (at least 0 ps)")
        reporter.check(worst_hold >= 0, f"hold WNS over every mode and corner: {worst_hold} ps (at least 0 ps)")
    except Failure as failure:
        reporter.say(f"FAIL {failure}")
        return 1
    return reporter.finish()


if __name__ == "__main__":
    sys.exit(main())
