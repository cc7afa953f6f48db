#!/usr/bin/env python3
"""Fails unless two Liberty views of the block have the same pins, supplies, arcs and values."""

import argparse
import re
import sys


def arcs(path):
    """Library name and {(pin, related pin, timing type, table): values}; supplies under their pg_type."""
    found = {}
    library = None
    pin = related = kind = table = None
    with open(path) as view:
        for line in view:
            if match := re.match(r"\s*library\s*\((\S+)\)", line):
                library = match.group(1)
            elif match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin, related, kind = match.group(1), None, None
                found[(pin, None, None, None)] = ()
            elif match := re.match(r'\s*pg_pin\("([^"]+)"\)', line):
                pin, related, kind = match.group(1), None, None
            elif match := re.match(r"\s*pg_type\s*:\s*(\w+)", line):
                found[(pin, None, None, match.group(1))] = ()
            elif match := re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)", line):
                found[("voltage_map", match.group(1), None, None)] = (float(match.group(2)),)
            elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
                related = match.group(1)
            elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
                kind = match.group(1)
            elif (match := re.match(r"\s*capacitance\s*:\s*([-0-9.]+)", line)) and related is None:
                found[(pin, None, None, "capacitance")] = (float(match.group(1)),)
            elif match := re.match(r"\s*(\w+)\s*\(\s*(?:\w+\s*)?\)\s*\{", line):
                table = match.group(1)
            elif match := re.search(r'values\("([^"]*)"\)', line):
                values = tuple(float(value) for value in match.group(1).split(","))
                found[(pin, related, kind, table)] = values
    if library is None or len(found) < 2:
        sys.exit(f"{path}: not a Liberty view")
    return library, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference of a value (ps, fF)")
    parser.add_argument("--summary", help="file for one line of figures")
    args = parser.parse_args()

    reference_name, reference = arcs(args.reference)
    other_name, other = arcs(args.other)
    differences = []
    for key in sorted(reference.keys() ^ other.keys(), key=str):
        differences.append(f"only in {args.reference if key in reference else args.other}: {key}")
    for key in sorted(reference.keys() & other.keys(), key=str):
        before, after = reference[key], other[key]
        if len(before) != len(after) or any(abs(a - b) > args.tolerance for a, b in zip(before, after)):
            differences.append(f"{key}: {before} against {after}")

    pins = sum(1 for key in reference if key[1:] == (None, None, None))
    tables = len(reference) - pins
    summary = (f"{other_name} against {reference_name}: {pins} pins and {tables} tables, "
               f"{len(differences)} differences over {args.tolerance}")
    print(summary)
    if differences:
        for difference in differences[:20]:
            print("  " + difference)
        sys.exit(1)
    if args.summary:
        with open(args.summary, "a") as result:
            result.write(summary + "\n")


if __name__ == "__main__":
    main()
