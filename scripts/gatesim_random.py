#!/usr/bin/env python3
"""Gate-level idle reset of the slice from random state"""

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

# Edges for which the core reset synchronizer keeps its output high after a short reset pulse
SYNCHRONIZER_EDGES = 2


def say(message):
    print(f"gatesim-slice-random: {message}", flush=True)


def netlist_masters(text):
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.MULTILINE):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.add(match.group(1))
    return masters


def defined_modules(paths):
    modules = set()
    for path in paths:
        modules.update(re.findall(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)", path.read_text(errors="replace"),
                                  re.MULTILINE))
    return modules


def run_seed(args, file_list, seed, reset_cycles):
    log_path = args.work / f"seed-{seed}.log"
    command = args.simulate.format(files=file_list.resolve(), top=args.top, seed=seed, module=args.module,
                                   plusargs=f"+reset_cycles={reset_cycles}")
    started = time.monotonic()
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            say(f"FAIL simulator did not start: {error}")
            return False
        expired = threading.Event()
        timer = threading.Timer(args.timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("RESET"):
                say(f"seed {seed}: {line.strip().removeprefix('RESET ')}")
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        say(f"FAIL seed {seed}: simulation timeout after {args.timeout} s")
        return False
    lines = log_path.read_text().splitlines()

    # Require a random start, so that a run from all zeros or unknowns cannot pass
    start = [line for line in lines if line.startswith("RESET START")]
    match = re.match(r"RESET START (\d+) of (\d+) output bits high, (\d+) unknown", start[0]) if start else None
    if not match:
        say(f"FAIL seed {seed}: start_state not reported, see {log_path}")
        return False
    high, total, unknown = (int(value) for value in match.groups())
    if unknown or high == 0 or high == total:
        say(f"FAIL seed {seed}: start_state is not random ({high} of {total} high, {unknown} unknown)")
        return False

    verdicts = [line for line in lines if line.startswith("RESET PASS") or line.startswith("RESET FAIL")]
    if status != 0 or not verdicts or verdicts[-1] != "RESET PASS":
        if not verdicts:
            say(f"FAIL seed {seed}: no verdict from the bench (status {status}), see {log_path}")
            for line in lines[-10:]:
                say(f"  {line}")
        say(f"seed {seed}: FAILED in {time.monotonic() - started:.1f} s")
        return False
    say(f"seed {seed}: passed in {time.monotonic() - started:.1f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description="Reset the slice netlist from random state and run one wave")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", type=Path, required=True, help="bench sources")
    parser.add_argument("--top", required=True, help="bench top module")
    parser.add_argument("--module", required=True, help="module that starts from random state")
    parser.add_argument("--reset-rtl", type=Path, required=True, help="RTL that sets the slice reset length")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {seed}, {module} and {plusargs} in it")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each seed")
    args = parser.parse_args()
    started = time.monotonic()

    # Check the inputs
    missing = [str(path) for path in [args.netlist, args.reset_rtl, *args.models, *args.bench] if not path.is_file()]
    if missing:
        for path in missing:
            say(f"FAIL missing input {path}")
        return 1
    masters = netlist_masters(args.netlist.read_text())
    unmodelled = sorted(masters - defined_modules(args.models + args.bench))
    if unmodelled:
        say(f"FAIL missing cell models for {len(unmodelled)} masters: {' '.join(unmodelled[:10])}")
        return 1
    say(f"every one of {len(masters)} masters in {args.netlist} has a model")

    # Hold the reset as long as the top does at the least
    match = re.search(r"localparam\s+int\s+HOLD_CYCLES\s*=\s*(\d+)\s*;", args.reset_rtl.read_text())
    if not match:
        say(f"FAIL missing HOLD_CYCLES in {args.reset_rtl}")
        return 1
    reset_cycles = int(match.group(1)) + SYNCHRONIZER_EDGES
    say(f"holding rst for {reset_cycles} cycles: {match.group(1)} of the top's hold and "
        f"{SYNCHRONIZER_EDGES} of its synchronizer")

    # Run each seed
    args.work.mkdir(parents=True, exist_ok=True)
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in [*args.models, args.netlist, *args.bench]))
    failed = [seed for seed in args.seeds if not run_seed(args, file_list, seed, reset_cycles)]
    seconds = time.monotonic() - started
    if failed:
        say(f"FAILED for seeds {' '.join(str(seed) for seed in failed)} of {len(args.seeds)}, {seconds:.1f} s")
        return 1
    say(f"PASS for {len(args.seeds)} seeds in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
