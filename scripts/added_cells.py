#!/usr/bin/env python3
"""Cells that the layout stages added to the synthesized netlist, by stage and by the net they buffer."""

import argparse
import collections
import json
import re
import sys

import cells_by_unit as units

BINS = ((64, "net of 64 or more loads"), (9, "net of 9 to 63 loads"), (1, "net of 1 to 8 loads"))


def outputs(design, library, name):
    cell = design.cells[name]
    pins = library[cell["type"]]["pins"]
    return [net for pin, nets in cell["pins"].items() if pins[pin] == "output" for net in nets]


def inputs(design, library, name):
    cell = design.cells[name]
    pins = library[cell["type"]]["pins"]
    return [net for pin, nets in cell["pins"].items() if pins[pin] != "output" for net in nets]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True, help="layout build folder with synth/ and each stage's netlist")
    parser.add_argument("--stages", nargs="+", required=True, help="layout stages in order; the last is counted")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="JSON of the figures")
    args = parser.parse_args()

    library = units.read_liberty(units.liberty_files(args.platform))
    for kind in ("TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5"):
        for vt in ("R", "L", "SL"):
            library.setdefault(f"{kind}_ASAP7_75t_{vt}", {"area": None, "pins": {}})
    synthesized = units.flatten(units.parse_netlist(f"{args.layout}/synth/dalby_svd.v"), "dalby_svd", library)
    design = units.flatten(units.parse_netlist(f"{args.layout}/{args.stages[-1]}.v"), "dalby_svd", library)

    added = {name for name, cell in design.cells.items()
             if name not in synthesized.cells and not units.PHYSICAL.match(cell["type"])}
    removed = {name for name in synthesized.cells if name not in design.cells}
    stage_of = {}
    for stage in args.stages:
        names = {name for name in units.flatten(units.parse_netlist(f"{args.layout}/{stage}.v"), "dalby_svd",
                                                library).cells}
        for name in added & names:
            stage_of.setdefault(name, stage)
    missing = added - set(stage_of)
    if missing:
        sys.exit(f"{len(missing)} added cells are in no stage's netlist, such as {sorted(missing)[:3]}")

    drivers, loads = units.connectivity(design, library)
    _, synthesized_loads = units.connectivity(synthesized, library)

    def root(name):
        while name in added:
            nets = inputs(design, library, name)
            driver = drivers.get(nets[0]) if len(nets) == 1 else None
            if driver is None:
                return ("cell", name)
            if driver[0] == "<port>":
                return ("port", driver[1])
            name = driver[0]
        return ("cell", name)

    def tree_loads(start, design, connections, inside):
        """Loads reached from a root through the cells in inside."""
        kind, name = start
        waiting = [name] if kind == "port" else outputs(design, library, name) if name in design.cells else []
        found, passed = set(), 0
        while waiting:
            net = waiting.pop()
            for load, pin, _ in connections.get(net, []):
                if load in inside:
                    passed += 1
                    waiting.extend(outputs(design, library, load))
                else:
                    found.add((load, pin))
        return found, passed

    # Each added cell belongs to the tree of the port or cell that drives it
    # through other added cells. A tree on a net that also lost synthesized
    # buffers rebuilds that net's buffering; the others count by their loads.
    trees = collections.defaultdict(list)
    for name in sorted(added):
        trees[root(name)].append(name)

    table = collections.defaultdict(lambda: collections.defaultdict(lambda: {"cells": 0, "nets": 0, "loads": 0}))
    dropped_on_trees = 0
    for start, cells in trees.items():
        kind, name = start
        sinks, _ = tree_loads(start, design, loads, added)
        _, dropped = tree_loads(start, synthesized, synthesized_loads, removed)
        if kind == "port":
            label = "port " + re.sub(r"\[\d+\]", "", name)
        elif design.cells[name]["type"].startswith("TIE"):
            label = "tie cell"
        elif dropped:
            label = "net whose synthesized buffers were taken out"
            dropped_on_trees += dropped
        else:
            label = next(text for least, text in BINS if len(sinks) >= least) if sinks else "net without loads"
        for stage in sorted({stage_of[cell] for cell in cells}):
            entry = table[stage][label]
            entry["cells"] += sum(1 for cell in cells if stage_of[cell] == stage)
            entry["nets"] += 1
            entry["loads"] += len(sinks)

    functions = collections.Counter(re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", design.cells[name]["type"]) for name in added)
    removed_kinds = collections.Counter(re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", synthesized.cells[name]["type"])
                                        for name in removed)
    results = {"stages": args.stages, "added": len(added), "removed": len(removed),
               "removed_on_rebuilt_nets": dropped_on_trees, "added_by_function": functions,
               "removed_by_function": removed_kinds, "by_stage": table}
    with open(args.out, "w") as handle:
        json.dump(results, handle, indent=1, default=dict)

    print(f"{len(synthesized.cells)} synthesized cells with the macros, {len(added)} added and {len(removed)} taken out by "
          f"{args.stages[-1]}, {len(synthesized.cells) + len(added) - len(removed)} left")
    print("| Stage | Net | Cells | Nets | Loads |")
    print("|---|---|---:|---:|---:|")
    for stage in args.stages:
        for label, entry in sorted(table.get(stage, {}).items(), key=lambda item: -item[1]["cells"]):
            print(f"| {stage} | {label} | {entry['cells']} | {entry['nets']} | {entry['loads']} |")
    print("added by function: " + ", ".join(f"{kind} {count}" for kind, count in functions.most_common()))
    print(f"taken out: " + ", ".join(f"{kind} {count}" for kind, count in removed_kinds.most_common()) +
          f"; {dropped_on_trees} of them on nets that the stages buffered anew")


if __name__ == "__main__":
    main()
