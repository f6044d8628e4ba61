#!/usr/bin/env python3
"""Four-state reset check of the top RTL"""

import argparse
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path


def say(message):
    print(f"four-state: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the top from unknown state through reset and a few transfers")
    parser.add_argument("--sources", nargs="+", type=Path, required=True, help="RTL, models and the bench")
    parser.add_argument("--top", required=True, help="bench top module")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {seed} and {plusargs} in it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.monotonic()

    # Check the inputs
    missing = [str(path) for path in args.sources if not path.is_file()]
    if missing:
        for path in missing:
            say(f"FAIL missing input {path}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in args.sources))
    log_path = args.work / "sim.log"
    command = args.simulate.format(files=file_list.resolve(), top=args.top, seed=args.seed, plusargs="")
    say(f"running {args.top} on {len(args.sources)} sources, log in {log_path}")

    # Run the bench and pass its report lines on
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            say(f"FAIL simulator did not start: {error}")
            return 1
        expired = threading.Event()
        timer = threading.Timer(args.timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("FOUR-STATE"):
                say(line.strip().removeprefix("FOUR-STATE "))
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        say(f"FAIL simulation timeout after {args.timeout} s")
        return 1

    # Pass only on the bench's own verdict and a clean exit
    lines = log_path.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("FOUR-STATE PASS") or line.startswith("FOUR-STATE FAIL")]
    seconds = time.monotonic() - started
    if status != 0 or verdicts != ["FOUR-STATE PASS"]:
        if not verdicts:
            say(f"FAIL no verdict from the bench (status {status}), see {log_path}")
            for line in lines[-10:]:
                say(f"  {line}")
        say(f"FAILED in {seconds:.1f} s")
        return 1
    say(f"PASS in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
