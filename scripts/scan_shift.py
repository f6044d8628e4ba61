#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist"""

import argparse
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

# Bits shifted beyond the longest chain, all of which must match
COMPARED_BITS = 256
STIMULUS_SEED = 7
HOLD_CYCLES = 64


def say(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"] and len(words) == 5:
            chains.append({"number": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[4]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
    return chains


def port_bit(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    return int(match.group(1)) if match else None


def netlist_instances(text):
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.MULTILINE):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def defined_modules(paths):
    modules = set()
    for path in paths:
        modules.update(re.findall(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)", path.read_text(errors="replace"),
                                  re.MULTILINE))
    return modules


def hold_groups(level, width):
    # Map each checker label to its width, whether it must stay low, and a name for each bit
    groups = {
        "scan_out": (width, True, lambda bit: f"scan output {bit}"),
        "scan_in_gated": (2, True, lambda bit: f"scan_in_gated_{bit}"),
        "scan_in": (width, False, lambda bit: f"scan input {bit}"),
        "chain_end": (2, False, lambda bit: f"chain {bit} end"),
    }
    if level == "top":
        groups["slice_scan_out"] = (16, True, lambda bit: f"slice {bit // 2} scan output {bit % 2}")
        groups["slice_chain_end"] = (16, False, lambda bit: f"slice {bit // 2} chain {bit % 2} end")
    return groups


def check_hold(level, width, log_text, log_path):
    # Return the number of errors in the hold phases with scan_en low
    done = re.search(r"^SCAN HOLD DONE (\d+) checks", log_text, re.MULTILINE)
    if not done or int(done.group(1)) == 0:
        fail(f"missing hold phase: the bench reported no checks with scan_en low, see {log_path}")
        return 1
    total = int(done.group(1))
    errors = 0
    reports = {}
    for line in log_text.splitlines():
        if not line.startswith("SCAN HOLD BIT"):
            continue
        match = re.fullmatch(r"SCAN HOLD BIT (\w+) (\d+) checks (\d+) high (\d+) unknown (\d+) first (-?[\d.]+)",
                             line.strip())
        if not match:
            fail(f"unparsed hold report: {line.strip()}")
            errors += 1
            continue
        label, bit, checks, high, unknown = match.group(1), *(int(match.group(n)) for n in range(2, 6))
        reports[(label, bit)] = (checks, high, unknown, float(match.group(6)))

    # Hold each bit to the driver's count of checks and to its rule
    groups = hold_groups(level, width)
    expected = set()
    for label, (bits, must_stay_low, name) in groups.items():
        for bit in range(bits):
            expected.add((label, bit))
            if (label, bit) not in reports:
                fail(f"missing hold report of {label} bit {bit}, see {log_path}")
                errors += 1
                continue
            checks, high, unknown, first = reports[(label, bit)]
            if checks != total:
                fail(f"hold report of {label} bit {bit}: {checks} checks, {total} made by the driver")
                errors += 1
            elif must_stay_low and (high or unknown):
                fail(f"{name(bit)} while scan_en low: high in {high} and unknown in {unknown} of {checks} checks, "
                     f"first at {first:.1f} ns")
                errors += 1
            elif not must_stay_low and not high:
                fail(f"hold stimulus: {name(bit)} never high in {checks} checks with scan_en low, "
                     f"so the checks prove nothing for it")
                errors += 1
    for label, bit in sorted(set(reports) - expected):
        fail(f"hold report of {label} bit {bit}, which the {level} bench does not have")
        errors += 1
    if errors:
        return errors

    # Show how often the stimulus and the chain ends were high
    for label, (bits, must_stay_low, name) in groups.items():
        if must_stay_low:
            continue
        highs = [reports[(label, bit)][1] for bit in range(bits)]
        say(f"{level}: {label} high in {min(highs)} to {max(highs)} of {total} checks per bit")
    low = [label for label, (_, must_stay_low, _) in groups.items() if must_stay_low]
    say(f"{level}: {', '.join(low)} low at all {total} checks with scan_en low")
    return 0


def find_delay(response, source, first_delay, last_delay):
    # Return the delay and whether each stage inverts, or None
    inverted = source.translate(str.maketrans("01", "10"))
    for each_stage_inverts in (True, False):
        for delay in range(first_delay, last_delay + 1):
            # After d stages the bit sampled at cycle t entered at cycle t - d + 1
            shift = max(delay - 1, 0)
            flipped = (delay % 2 == 1) == each_stage_inverts
            expected = inverted if flipped else source
            if response[shift:] == expected[:len(response) - shift]:
                return delay, each_stage_inverts
    return None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain list written by the stitch")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", type=Path, required=True, help="bench sources")
    parser.add_argument("--top", required=True, help="bench top module")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in it")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.monotonic()

    # Check the inputs
    missing = [str(path) for path in [args.netlist, args.chains, *args.models, *args.bench] if not path.is_file()]
    if missing:
        for path in missing:
            fail(f"missing input {path}")
        return 1
    say(f"{args.level}: reading {args.netlist}")
    netlist = args.netlist.read_text()
    instances = netlist_instances(netlist)
    masters = set(instances.values())
    modelled = defined_modules(args.models + args.bench)
    unmodelled = sorted(masters - modelled)
    if unmodelled:
        fail(f"missing cell models for {len(unmodelled)} masters: {' '.join(unmodelled[:10])}")
        return 1
    say(f"{args.level}: every one of {len(masters)} masters has a model")

    # Read the chains that the stitch listed
    chains = read_chains(args.chains)
    if not chains:
        fail(f"missing chains: {args.chains} lists none")
        return 1

    # Hold the lists to the scan flops of the netlist
    errors = 0
    # Leave out the spare flops, which stay off the chains until a fix takes
    # one into use
    spare_flops = {name for name, master in instances.items() if master.startswith("SDF") and name.startswith("spare_")}
    scan_flops = {name for name, master in instances.items() if master.startswith("SDF")} - spare_flops
    listed = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    strangers = [name for name in listed if name not in scan_flops]
    unlisted = scan_flops - set(listed)
    if strangers:
        fail(f"chain list: {len(strangers)} listed flops are no scan flops of the netlist, such as {strangers[0]}")
        errors += 1
    if unlisted:
        fail(f"chain list: {len(unlisted)} scan flops of the netlist are on no chain, such as {min(unlisted)}")
        errors += 1
    if len(set(listed)) != len(listed):
        fail(f"chain list: {len(listed) - len(set(listed))} flops are listed twice")
        errors += 1
    say(f"{args.level}: {len(scan_flops)} scan flops in the netlist, {len(listed)} on the listed chains, "
        f"{len(spare_flops)} spare flops left off them")

    # Map each scan input to its chain and length
    expected = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['number']} list: {chain['length']} stated, {len(chain['flops'])} flops named")
            errors += 1
        in_bit = port_bit(chain["scan_in"])
        out_bit = port_bit(chain["scan_out"])
        if in_bit is None or in_bit != out_bit:
            fail(f"chain {chain['number']} ports: {chain['scan_in']} to {chain['scan_out']}")
            errors += 1
            continue
        expected[in_bit] = (chain["length"], f"chain {chain['number']}")
    width = 2
    if args.level == "top":
        width = 18
        # The slices' chains run through stand-ins of 2N + i + 1 stages
        for bit in range(16):
            if bit in expected:
                fail(f"chain on scan_in[{bit}] is listed at the top, where slice {bit // 2} owns it")
                errors += 1
            expected[bit] = (bit + 1, f"slice {bit // 2} chain {bit % 2}")
    for bit in range(width):
        if bit not in expected:
            fail(f"chain on scan_in[{bit}] is not listed")
            errors += 1
    for bit, (length, name) in sorted(expected.items()):
        say(f"{args.level}: {name} from scan_in[{bit}] to scan_out[{bit}], {length} stages expected")

    # Write a random stimulus long enough to flush the longest chain
    args.work.mkdir(parents=True, exist_ok=True)
    longest = max(length for length, _ in expected.values())
    cycles = longest + COMPARED_BITS
    generator = random.Random(STIMULUS_SEED)
    columns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
    stimulus = args.work / "stimulus.txt"
    response = args.work / "response.txt"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(columns[bit][cycle] for bit in reversed(range(width))) + "\n")
    response.unlink(missing_ok=True)
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in [*args.models, args.netlist, *args.bench]))

    # Run the simulation
    plusargs = (f"+stimulus={stimulus.resolve()} +response={response.resolve()} +cycles={cycles} "
                f"+load_cycles={longest} +hold_cycles={HOLD_CYCLES} +hold_seed={STIMULUS_SEED}")
    command = args.simulate.format(files=file_list.resolve(), top=args.top, plusargs=plusargs)
    log_path = args.work / "sim.log"
    say(f"{args.level}: shifting {cycles} cycles, then holding 3 loads for {HOLD_CYCLES} cycles each with scan_en low, "
        f"log in {log_path}")
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            fail(f"simulator did not start: {error}")
            return 1
        expired = threading.Event()
        timer = threading.Timer(args.timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("SCAN") and not line.startswith("SCAN HOLD BIT"):
                say(f"{args.level}: {line.strip()}")
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        fail(f"simulation timeout after {args.timeout} s")
        return 1
    log_text = log_path.read_text()
    if status != 0 or f"SCAN DONE {cycles} cycles" not in log_text or "SCAN HOLD DONE" not in log_text:
        fail(f"simulation ended with status {status} before the shift and the hold phases, see {log_path}")
        for line in log_text.splitlines()[-10:]:
            say(f"  {line}")
        return 1

    # Expect every scan output and gated scan input low while scan_en is low
    errors += check_hold(args.level, width, log_text, log_path)

    # Compare each output with its own input
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"missing response: {len(lines)} of {cycles} cycles in {response}")
        return 1
    outputs = ["".join(line[width - 1 - bit] for line in lines) for bit in range(width)]
    for bit, (length, name) in sorted(expected.items()):
        output = outputs[bit]
        last_delay = cycles - COMPARED_BITS
        found = find_delay(output, columns[bit], length, length)
        if found == (length, True):
            say(f"{args.level}: {name} passes, scan_out[{bit}] follows scan_in[{bit}] after {length} "
                f"inverting stages")
            continue
        errors += 1
        tail = output[max(length - 1, 0):]
        unknown = sum(1 for value in tail if value not in "01")
        found = find_delay(output, columns[bit], 0, last_delay)
        if found and found[1]:
            fail(f"{name} length: scan_out[{bit}] follows scan_in[{bit}] after {found[0]} stages, "
                 f"{length} expected")
        elif found:
            fail(f"{name} polarity: scan_out[{bit}] follows scan_in[{bit}] after {found[0]} stages, "
                 f"but not inverted at each stage")
        else:
            others = [(other, find_delay(output, columns[other], 0, last_delay))
                      for other in range(width) if other != bit]
            others = [(other, result) for other, result in others if result]
            if others:
                other, (delay, _) = others[0]
                fail(f"{name} wiring: scan_out[{bit}] carries scan_in[{other}] after {delay} stages")
            elif unknown:
                fail(f"{name} unknown: scan_out[{bit}] is unknown in {unknown} of {len(tail)} cycles "
                     f"after the flush")
            else:
                fail(f"{name} output: scan_out[{bit}] follows no scan input at any delay")

    seconds = time.monotonic() - started
    if errors:
        say(f"{args.level}: FAILED, {errors} errors, {seconds:.1f} s")
        return 1
    say(f"{args.level}: PASS, {len(expected)} chains in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
