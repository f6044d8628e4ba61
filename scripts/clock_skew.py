#!/usr/bin/env python3
"""Clock insertion delay and skew across the flat design"""

import argparse
import re
import sys
from pathlib import Path

from flat_timing import (SCRIPT_DIR, Failure, Reporter, add_layout_arguments, check_unchanged, design_inputs,
                         input_stamps, need, run_session)

# Ports whose paths have no budget against the clock: the clocks, the
# asynchronous resets and the scan ports, which shift at 100 MHz
SKIPPED_PORTS = "clk s_axi_aclk rst_n s_axi_aresetn scan_en scan_in* scan_out*"


def main():
    parser = argparse.ArgumentParser(description="Measure insertion delay and skew of each clock domain")
    add_layout_arguments(parser)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clocks", nargs="+", default=["clk", "s_axi_aclk"])
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--port-gap-ps", type=float, default=50.0)
    arguments = parser.parse_args()
    reporter = Reporter("clock-skew")

    try:
        inputs = design_inputs(reporter, arguments)
        stamps = input_stamps(inputs)
        sdc = need(Path(arguments.sdc.format(mode=arguments.mode)))
        reporter.say(f"arrivals in mode {arguments.mode} at the {arguments.corner} corner")
        log = arguments.work / f"arrivals_{arguments.mode}_{arguments.corner}.log"
        settings = dict(inputs, MEASURE_SDC=str(sdc), MEASURE_CORNER=arguments.corner,
                        MEASURE_CLOCKS=" ".join(arguments.clocks), MEASURE_SKIPPED_PORTS=SKIPPED_PORTS)
        lines = run_session(reporter, arguments, SCRIPT_DIR / "clock_skew.tcl", settings, log)

        check_unchanged(stamps)

        # Read the arrivals
        arrivals = {clock: [] for clock in arguments.clocks}
        unclocked = None
        for line in lines:
            if line.startswith("ARRIVAL "):
                found = re.fullmatch(r"ARRIVAL (\S+) (-?[\d.]+) (-?[\d.]+) (port|inner) (\S+)", line.strip())
                if not found or found.group(1) not in arrivals:
                    raise Failure(f"unparsed line in {log}: {line}")
                arrivals[found.group(1)].append((float(found.group(2)), float(found.group(3)),
                                                 found.group(4) == "port", found.group(5)))
            elif line.startswith("RESULT unclocked_registers "):
                unclocked = int(line.split()[2])
        if unclocked is None:
            raise Failure(f"unparsed report: no count of unclocked registers in {log}")

        # Measure each domain
        reporter.figure("clock_unclocked_registers", unclocked)
        reporter.check(unclocked == 0, f"registers without a rising clock arrival: {unclocked}")
        for clock, sinks in arrivals.items():
            if not sinks:
                raise Failure(f"no register arrival of {clock} in {log}")
            # Insertion delay and skew go by the late arrivals. The port
            # registers' gap stays on the midway arrivals, from which the port
            # budgets count.
            latest = max(sinks)
            earliest = min(sinks)
            midway = [time for _, time, _, _ in sinks]
            mean = sum(midway) / len(midway)
            port_sinks = [(abs(time - mean), name) for _, time, port, name in sinks if port]
            port_gap, port_pin = max(port_sinks) if port_sinks else (0.0, "none")
            reporter.say(f"{clock}: {len(sinks)} registers, {len(port_sinks)} on port paths, mean {mean:.1f} ps, "
                         f"late arrivals from {earliest[0]:.1f} ps at {earliest[3]} to {latest[0]:.1f} ps at {latest[3]}")
            reporter.figure(f"clock_insertion_{clock}_ps", f"{latest[0]:.1f}")
            reporter.figure(f"clock_skew_{clock}_ps", f"{latest[0] - earliest[0]:.1f}")
            reporter.figure(f"clock_mean_{clock}_ps", f"{mean:.1f}")
            reporter.figure(f"clock_latest_midway_{clock}_ps", f"{max(midway):.1f}")
            reporter.figure(f"clock_port_gap_{clock}_ps", f"{port_gap:.1f}")
            reporter.check(latest[0] <= arguments.insertion_ps,
                           f"insertion delay of {clock}: {latest[0]:.1f} ps (at most {arguments.insertion_ps:.0f} ps)")
            reporter.check(latest[0] - earliest[0] <= arguments.skew_ps,
                           f"skew of {clock}: {latest[0] - earliest[0]:.1f} ps (at most {arguments.skew_ps:.0f} ps)")
            reporter.check(port_gap <= arguments.port_gap_ps,
                           f"port register gap of {clock}: {port_gap:.1f} ps from the mean at {port_pin} "
                           f"(at most {arguments.port_gap_ps:.0f} ps)")
    except Failure as failure:
        reporter.say(f"FAIL {failure}")
        return 1
    return reporter.finish()


if __name__ == "__main__":
    sys.exit(main())
