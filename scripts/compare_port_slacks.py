#!/usr/bin/env python3
"""Port slacks under the hand-off SDC against those under the source SDC."""

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "direction", "setup_ps", "hold_ps"]:
            sys.exit(f"{path}: not a port slack table")
        for line in table:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (direction, float(setup), float(hold))
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="port slacks under the source SDC")
    parser.add_argument("--handoff", required=True, help="port slacks under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference (ps)")
    parser.add_argument("--label", required=True, help="mode and corner, for the summary")
    parser.add_argument("--summary", required=True, help="one line of figures, for the manifest")
    args = parser.parse_args()

    source = read_slacks(args.source)
    handoff = read_slacks(args.handoff)
    failures = []
    if source.keys() != handoff.keys():
        failures.append(f"ports differ: {sorted(source.keys() ^ handoff.keys())[:10]}")

    # Both infinite (no path) counts as equal; one infinite is a failure.
    # The worst slack is that of the data ports, since a clock port takes
    # every path of its clock.
    largest = {"setup": 0.0, "hold": 0.0}
    timed = {"setup": 0, "hold": 0}
    worst = {"setup": math.inf, "hold": math.inf}
    clocks = []
    for port in sorted(source.keys() & handoff.keys()):
        if source[port][0] == "clock":
            clocks.append(f"{port} {handoff[port][1]:.1f}/{handoff[port][2]:.1f} ps")
        for index, check in ((1, "setup"), (2, "hold")):
            before = source[port][index]
            after = handoff[port][index]
            if math.isinf(before) and math.isinf(after):
                continue
            if math.isinf(before) or math.isinf(after):
                failures.append(f"{port} {check}: {before} under the source, {after} under the hand-off SDC")
                continue
            timed[check] += 1
            difference = abs(after - before)
            largest[check] = max(largest[check], difference)
            if source[port][0] != "clock":
                worst[check] = min(worst[check], after)
            if difference > args.tolerance:
                failures.append(f"{port} {check}: {before:.3f} ps under the source, {after:.3f} ps under the hand-off SDC")
    if not timed["setup"] or not timed["hold"]:
        failures.append("no port has a timed path")

    summary = (f"{args.label}: {len(source)} ports, {timed['setup']} with setup and {timed['hold']} with hold paths; "
               f"largest difference {largest['setup']:.3f} ps setup, {largest['hold']:.3f} ps hold; "
               f"worst data port slack {worst['setup']:.1f} ps setup, {worst['hold']:.1f} ps hold; "
               f"clock ports (setup/hold) {', '.join(clocks)}")
    print(summary)
    if failures:
        print(f"{len(failures)} port slacks differ by more than {args.tolerance} ps or are missing:")
        for failure in failures[:40]:
            print("  " + failure)
        sys.exit(1)
    with open(args.summary, "w") as result:
        result.write(summary + "\n")


if __name__ == "__main__":
    main()
