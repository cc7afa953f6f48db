#!/usr/bin/env python3
"""Endpoint slacks of the flow's timing against sign-off's, and sign-off's own reports against our tables."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["endpoint", "corner", "path_delay", "slack_ps", "startpoint", "port", "role", "path_group"]
PORT_KINDS = {"-", "input", "output", "through"}
CHECKS = {
    "func": [("SS", "max"), ("SS", "min"), ("FF", "min")],
    "shift": [("SS", "min"), ("FF", "min")],
}
CHECK_NAMES = {"max": "setup", "min": "hold"}
WORST_COUNT = 200
PORT_LIMIT_PS = 20.0
LISTED = 10
REPORT_TOLERANCE_PS = 0.1


class TableError(Exception):
    pass


def read_table(path):
    """{(endpoint, corner, path_delay): row} of one endpoint_slacks.tcl table."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: no such table")
    lines = path.read_text().splitlines()
    if not lines:
        raise TableError(f"{path}: empty")
    if lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            row["slack_ps"] = float(row["slack_ps"])
            if row["corner"] not in ("SS", "FF") or row["path_delay"] not in ("max", "min"):
                raise ValueError("corner or path_delay")
            if row["port"] not in PORT_KINDS:
                raise ValueError(f"port {row['port']}")
        except ValueError as error:
            raise TableError(f"{path}:{number}: unparsed line ({error}): {line}")
        key = (row["endpoint"], row["corner"], row["path_delay"])
        if key in rows:
            raise TableError(f"{path}:{number}: {key[0]} {key[1]} {key[2]} listed twice")
        rows[key] = row
    if not rows:
        raise TableError(f"{path}: no endpoint rows")
    return rows


def read_tables(paths):
    rows = {}
    for path in paths:
        table = read_table(path)
        both = set(rows) & set(table)
        if both:
            raise TableError(f"{path}: {len(both)} rows already in another table, e.g. {' '.join(sorted(both)[0])}")
        rows.update(table)
    return rows


def match(flow, signoff, corner, side, flow_only_allowed):
    """The ends of one check in both tables, as (signoff row, flow row), sorted by sign-off slack."""
    ours = {key for key in signoff if key[1:] == (corner, side)}
    theirs = {key for key in flow if key[1:] == (corner, side)}
    if not ours:
        raise TableError(f"sign-off tables hold no {CHECK_NAMES[side]} ends at {corner}")
    missing = sorted(ours - theirs)
    if missing:
        names = ", ".join(key[0] for key in missing[:LISTED])
        raise TableError(f"{len(missing)} sign-off {CHECK_NAMES[side]} ends at {corner} are not in the flow's table: {names}")
    extra = sorted(key for key in theirs - ours
                   if not any(fnmatch.fnmatchcase(flow[key]["startpoint"], pattern) for pattern in flow_only_allowed))
    if extra:
        names = ", ".join(key[0] for key in extra[:LISTED])
        raise TableError(f"{len(extra)} flow {CHECK_NAMES[side]} ends at {corner} are not in sign-off's tables: {names}")
    pairs = [(signoff[key], flow[key]) for key in ours]
    pairs.sort(key=lambda pair: (pair[0]["slack_ps"], pair[0]["endpoint"]))
    return pairs, [flow[key] for key in theirs - ours]


def summary(pairs):
    differences = [flow["slack_ps"] - signoff["slack_ps"] for signoff, flow in pairs]
    if not differences:
        return "0 ends"
    mean = sum(differences) / len(differences)
    worst = max(differences, key=abs)
    return f"{len(differences)} ends, difference mean {mean:+.1f} ps, largest {worst:+.1f} ps"


def listing(pairs):
    ranked = sorted(pairs, key=lambda pair: (-abs(pair[1]["slack_ps"] - pair[0]["slack_ps"]), pair[0]["endpoint"]))
    lines = [f"    {'flow':>8} {'sign-off':>8} {'diff':>7}  endpoint  (sign-off's start; flow's start if other)"]
    for signoff, flow in ranked[:LISTED]:
        start = signoff["startpoint"]
        if flow["startpoint"] != start:
            start += f"; {flow['startpoint']}"
        lines.append(f"    {flow['slack_ps']:8.1f} {signoff['slack_ps']:8.1f} "
                     f"{flow['slack_ps'] - signoff['slack_ps']:+7.1f}  {signoff['endpoint']}  ({start})")
    return lines


def compare(arguments):
    flow = read_tables(arguments.flow)
    signoff = read_tables(arguments.signoff)
    lines = [f"{arguments.label}: {arguments.mode} mode, flow minus sign-off slack"]
    for corner, side in CHECKS[arguments.mode]:
        pairs, flow_only = match(flow, signoff, corner, side, arguments.flow_only_from)
        worst = pairs[:WORST_COUNT]
        ports = [pair for pair in pairs if pair[0]["port"] != "-" and pair[0]["slack_ps"] < PORT_LIMIT_PS]
        flow_worst = min(flow["slack_ps"] for signoff, flow in pairs)
        lines += [
            "",
            f"{CHECK_NAMES[side]} at {corner}: worst {flow_worst:.1f} ps in the flow, "
            f"{pairs[0][0]['slack_ps']:.1f} ps at sign-off",
            f"  every end: {summary(pairs)}",
            *([f"  ends that the flow alone times: {len(flow_only)}, worst "
               f"{min(row['slack_ps'] for row in flow_only):.1f} ps"] if flow_only else []),
            f"  {WORST_COUNT} worst at sign-off: {summary(worst)}",
            *listing(worst),
            f"  port ends under {PORT_LIMIT_PS:.0f} ps at sign-off: {summary(ports)}",
            *(listing(ports) if ports else []),
        ]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")


def report_paths(path):
    """[(endpoint pin, path group, slack ps)] of a full_clock_expanded report_checks file in ns."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: no such report")
    paths = []
    pin = endpoint = group = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("Startpoint:"):
            pin = endpoint = group = None
            continue
        if line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
            continue
        found = re.match(r"^\s+(?:-?[0-9.]+\s+)+[\^v] (\S+) \(", line)
        if found:
            pin = found.group(1)
            continue
        if line.rstrip().endswith("data arrival time") and endpoint is None:
            if pin is None:
                raise TableError(f"{path}:{number}: data arrival time without an endpoint pin ahead of it")
            endpoint = pin
            continue
        found = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if endpoint is None or group is None:
                raise TableError(f"{path}:{number}: slack without an endpoint or a path group")
            paths.append((endpoint, group, float(found.group(1)) * 1000))
    if not paths:
        raise TableError(f"{path}: no path with a slack")
    return paths


def signoff_facts(path):
    """{(pin, path_delay): worst slack ps} of the slack lines in a sign-off run's sta.tsv."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: no such file")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            side, slack, pin = fields[1], float(fields[4]) * 1000, fields[5]
            if side not in CHECK_NAMES:
                raise ValueError(side)
        except (IndexError, ValueError):
            raise TableError(f"{path}:{number}: unparsed slack line: {line}")
        slacks[pin, side] = min(slack, slacks.get((pin, side), slack))
    if not slacks:
        raise TableError(f"{path}: no slack lines")
    return slacks


def check_reports(arguments):
    table = read_tables(arguments.tables)
    failures = []
    other_group = []
    checked = 0

    # Worst paths of the reports
    # A report lists an end's worst path in each path group. Our table keeps
    # the worst over the groups, so an end listed in another group than ours
    # can only be checked to be no better than ours.
    for corner in arguments.corners:
        for side, name in CHECK_NAMES.items():
            report = Path(arguments.run) / "timing" / arguments.mode / corner / f"{name}.rpt"
            for pin, group, slack in report_paths(report):
                checked += 1
                row = table.get((pin, corner, side))
                if row is None:
                    failures.append(f"{corner} {name}: {pin} is not in our table ({report.name} {slack:.1f} ps)")
                    continue
                print(f"{arguments.mode} {corner} {name:5} {slack:7.1f} ours {row['slack_ps']:9.3f}  {pin} ({group})")
                if group != row["path_group"]:
                    other_group.append(f"{corner} {name}: {pin} {report.name} {slack:.1f} ps in {group}, "
                                       f"ours {row['slack_ps']:.3f} ps in {row['path_group']}")
                    if row["slack_ps"] > slack + REPORT_TOLERANCE_PS:
                        failures.append(other_group[-1] + ", ours is the better")
                elif abs(row["slack_ps"] - slack) > REPORT_TOLERANCE_PS:
                    failures.append(f"{corner} {name}: {pin} {report.name} {slack:.1f} ps, ours {row['slack_ps']:.3f} ps")

    # Every end of the run's slack lines, both ways
    for corner in arguments.corners if arguments.all_ends else []:
        facts_file = Path(arguments.run) / "timing" / arguments.mode / corner / "sta.tsv"
        facts = signoff_facts(facts_file)
        for (pin, side), slack in facts.items():
            checked += 1
            row = table.get((pin, corner, side))
            if row is None:
                failures.append(f"{corner} {CHECK_NAMES[side]}: {pin} is not in our table ({facts_file.name} {slack:.3f} ps)")
            elif abs(row["slack_ps"] - slack) > REPORT_TOLERANCE_PS:
                failures.append(f"{corner} {CHECK_NAMES[side]}: {pin} {facts_file.name} {slack:.3f} ps, "
                                f"ours {row['slack_ps']:.3f} ps")
        extra = sorted(key for key in table if key[1] == corner and (key[0], key[2]) not in facts)
        failures += [f"{corner} {CHECK_NAMES[side]}: {pin} is in our table, not in {facts_file.name}"
                     for pin, _, side in extra]
        print(f"{arguments.mode} {corner}: {len(facts)} ends in {facts_file.name}")

    for line in other_group:
        print(f"OTHER GROUP {arguments.mode} {line}")
    for failure in failures[:50]:
        print(f"MISMATCH {arguments.mode} {failure}")
    print(f"{arguments.mode}: {checked} ends compared, {len(failures)} off by more than {REPORT_TOLERANCE_PS} ps or missing")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    table_pair = commands.add_parser("compare", help="flow against sign-off at the same ends")
    table_pair.add_argument("--mode", choices=sorted(CHECKS), required=True)
    table_pair.add_argument("--flow", nargs="+", required=True, help="tables of the flow's loading")
    table_pair.add_argument("--signoff", nargs="+", required=True, help="tables of sign-off's loading, a corner each")
    table_pair.add_argument("--flow-only-from", action="append", default=[], metavar="GLOB",
                            help="start points of paths that only the flow's constraints time")
    table_pair.add_argument("--label", default="flow against sign-off")
    table_pair.add_argument("--out")
    table_pair.set_defaults(handler=compare)

    reports = commands.add_parser("reports", help="our sign-off tables against a sign-off run's own reports")
    reports.add_argument("--mode", choices=sorted(CHECKS), required=True)
    reports.add_argument("--run", required=True, help="sign-off run folder")
    reports.add_argument("--corners", nargs="+", default=["SS", "FF"])
    reports.add_argument("--tables", nargs="+", required=True)
    reports.add_argument("--all-ends", action="store_true", help="also every end of the run's sta.tsv slack lines")
    reports.set_defaults(handler=check_reports)

    arguments = parser.parse_args()
    try:
        arguments.handler(arguments)
    except TableError as error:
        sys.exit(f"timing_correlation: {error}")


if __name__ == "__main__":
    main()
