#!/usr/bin/env python3
"""Cells of one unit by groups of its registers, in the synthesized and placed netlists."""

import argparse
import collections
import json
import re
import sys

import cells_by_unit as units


def stem(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def split(design, library, cell_units, unit, groups, rest, sequential):
    """{cell: group} for the cells of the unit, and the count of logic cells
    whose registers fall in several groups. A register goes by its name within
    the unit, without bits and synthesis suffix (root_a_12, u_rsqrt_a.y_2). An
    inner instance whose path matches a group goes to it whole. Logic goes to
    the first group, in the order given, of the registers it reaches."""
    _, loads = units.connectivity(design, library)
    prefix = unit + "."
    members = [name for name, cell in design.cells.items()
               if (cell_units.get(name) or "") == unit or (cell_units.get(name) or "").startswith(prefix)]

    def group_of(relative):
        for label, pattern in groups:
            if pattern.search(relative):
                return label
        return None

    found = {}
    for name in members:
        inner = cell_units[name][len(unit) + 1:] if cell_units[name] != unit else ""
        if inner and group_of(inner + "."):
            found[name] = group_of(inner + ".")
        elif design.cells[name]["type"] in sequential:
            found[name] = group_of(stem(name[len(prefix):])) or rest

    # Logic by the registers it reaches, first group in the given order
    order = {label: at for at, (label, _) in enumerate(groups)}
    order[rest] = len(groups)
    memo = {}

    def logic_loads(name):
        cell = design.cells[name]
        pins = library[cell["type"]]["pins"]
        return [load for pin, nets in cell["pins"].items() if pins[pin] == "output"
                for net in nets for load, _, _ in loads.get(net, []) if load != "<port>"]

    def reached(root):
        stack = [(root, False)]
        on_path = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if expanded:
                labels = set()
                for load in logic_loads(name):
                    if design.cells[load]["type"] in sequential:
                        if load in found:
                            labels.add(found[load])
                    else:
                        labels |= memo.get(load, set())
                memo[name] = labels
                on_path.discard(name)
                continue
            on_path.add(name)
            stack.append((name, True))
            for load in logic_loads(name):
                if design.cells[load]["type"] not in sequential and load not in memo and load not in on_path:
                    stack.append((load, False))
        return memo[root]

    shared = 0
    for name in members:
        if name in found:
            continue
        labels = reached(name)
        if len(labels) > 1:
            shared += 1
        found[name] = min(labels, key=lambda label: order.get(label, len(order))) if labels else "drives other units only"
    return found, shared


def tally(design, library, found, unit, sequential):
    table = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "flops": 0, "registers": collections.Counter()})
    for name, label in found.items():
        kind = design.cells[name]["type"]
        entry = table[label]
        entry["cells"] += 1
        entry["area"] += library[kind]["area"] or 0.0
        if kind in sequential:
            entry["flops"] += 1
            entry["registers"][stem(name[len(unit) + 1:])] += 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True, help="layout build folder: synth/, synth_units/ and the placed netlist")
    parser.add_argument("--unit", required=True, help="instance path of the unit")
    parser.add_argument("--group", action="append", required=True, metavar="LABEL=PATTERN",
                        help="a group of registers, by a pattern on their names within the unit; in order")
    parser.add_argument("--rest", default="other registers", help="label of the registers in no group")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="JSON of the figures")
    args = parser.parse_args()
    groups = []
    for entry in args.group:
        label, _, pattern = entry.partition("=")
        groups.append((label, re.compile(pattern)))

    library = units.read_liberty(units.liberty_files(args.platform))
    for kind in ("TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5"):
        for vt in ("R", "L", "SL"):
            library.setdefault(f"{kind}_ASAP7_75t_{vt}", {"area": None, "pins": {}})
    sequential = units.sequential_cells(units.liberty_files(args.platform))

    flat = units.flatten(units.parse_netlist(f"{args.layout}/synth/dalby_svd.v"), "dalby_svd", library)
    hier = units.flatten(units.parse_netlist(f"{args.layout}/synth_units/dalby_svd.v"), "dalby_svd", library)
    synth_units, found = units.synthesis_units(flat, hier, library)
    if synth_units is None:
        sys.exit(f"{found['unmatched']} cells of the flat netlist have no match in the one of make cells-by-unit")

    results = {"unit": args.unit, "groups": [label for label, _ in groups] + [args.rest], "stages": {}}
    placed = units.flatten(units.parse_netlist(f"{args.layout}/detailed_place.v"), "dalby_svd", library)
    placed_units, _, _ = units.placed_units(placed, library, synth_units)
    for stage, design, cell_units in (("synthesized", flat, synth_units), ("placed", placed, placed_units)):
        found, shared = split(design, library, cell_units, args.unit, groups, args.rest, sequential)
        table = tally(design, library, found, args.unit, sequential)
        results["stages"][stage] = {"groups": table, "cells": len(found), "shared_logic": shared}
        print(f"{stage}: {len(found)} cells in {args.unit}, {shared} logic cells reach registers of several groups")

    with open(args.out, "w") as handle:
        json.dump(results, handle, indent=1, default=dict)
    labels = results["groups"] + sorted(set(results["stages"]["placed"]["groups"]) - set(results["groups"]))
    synthesized, placed = results["stages"]["synthesized"], results["stages"]["placed"]
    print(f"| Group | Synthesized cells | Flops | Area um2 | Placed cells | Area um2 |")
    print("|---|---:|---:|---:|---:|---:|")
    for label in labels:
        first, second = synthesized["groups"].get(label, {}), placed["groups"].get(label, {})
        print(f"| {label} | {first.get('cells', 0)} | {first.get('flops', 0)} | {first.get('area', 0.0):.1f} |"
              f" {second.get('cells', 0)} | {second.get('area', 0.0):.1f} |")
    print(f"| Total | {synthesized['cells']} | | | {placed['cells']} | |")
    print(f"Largest registers of {args.rest}: " + ", ".join(
        f"{name} {count}" for name, count in synthesized["groups"][args.rest]["registers"].most_common(10)))


if __name__ == "__main__":
    main()
