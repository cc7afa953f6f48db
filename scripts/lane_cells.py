#!/usr/bin/env python3
"""Cells of the four lanes in a synthesized netlist, by stage and by kind.

The flat netlist names only registers, so a logic cell is given to a lane by
its fan-out cone: the registers that it reaches before the next register. A
cell whose cone ends only in one lane's registers belongs to that lane, and
within the lane to the stage of those registers (multiplier array, final
adder, rounding and saturation, accumulator, controls). With --units, the
netlist of the synthesis that keeps the modules is matched cell for cell to
the flat one, and the lane module's own count is set beside the cone count,
so that cells that moved across the lane's boundary show apart. Writes JSON
with --out and prints the tables.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells_by_unit import (connectivity, flatten, liberty_files, parse_netlist,  # noqa: E402
                           read_liberty, sequential_cells, synthesis_units)

LANE_RE = re.compile(r"^u_datapath\.g_lane\[(\d)\]\.u_lane\.(\w+)")
STAGES = (
    ("multiplier array", re.compile(r"^(cxr|cxi|rr|ii|ri|ir)_(high|low)$")),
    ("final adder", re.compile(r"^z_(re|im)$")),
    ("rounding and saturation", re.compile(r"^result$")),
    ("accumulator", re.compile(r"^acc$")),
    ("controls", re.compile(r"^(valid|mac|first)_\d$")),
)
KINDS = (
    ("registers", re.compile(r"^(DFF|SDF)")),
    ("full adders", re.compile(r"^FA")),
    ("half adders", re.compile(r"^HA")),
    ("majority", re.compile(r"^MAJ")),
    ("XOR and XNOR", re.compile(r"^X(N)?OR")),
    ("inverters", re.compile(r"^INV")),
    ("buffers", re.compile(r"^BUF")),
    ("AND-OR and OR-AND", re.compile(r"^(AO|OA|AOI|OAI)\d")),
    ("simple gates", re.compile(r"^(AND|OR|NAND|NOR)\d")),
)


def stage_of(register):
    found = LANE_RE.match(register)
    if not found:
        return None
    lane, name = int(found.group(1)), found.group(2)
    for stage, pattern in STAGES:
        if pattern.match(name):
            return lane, stage
    raise ValueError(f"lane register {register} fits no stage")


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if pattern.match(cell_type):
            return kind
    return "other"


def drive_of(cell_type):
    found = re.search(r"x(\d+)(f)?_ASAP7", cell_type)
    return int(found.group(1)) if found else 0


def cone_labels(design, library, registers):
    """For every cell, the set of (lane, stage) labels, or 'other', of the
    registers, macros and ports that its outputs reach before a register."""
    drivers, loads = connectivity(design, library)
    labels = {}
    for name in registers:
        labels[name] = {stage_of(name) or "other"}

    outputs = collections.defaultdict(list)
    for name, cell in design.cells.items():
        pins = library[cell["type"]]["pins"]
        for pin, nets in cell["pins"].items():
            if pins[pin] == "output":
                outputs[name].extend(nets)

    def reach(name):
        found = set()
        for net in outputs[name]:
            for load, _, _ in loads.get(net, []):
                if load == "<port>" or load not in design.cells:
                    found.add("other")
                elif load in registers:
                    found |= labels[load]
                elif load in labels:
                    found |= labels[load]
                else:
                    return None, load
        return found, None

    pending = [name for name in design.cells if name not in registers]
    while pending:
        name = pending.pop()
        if name in labels:
            continue
        found, missing = reach(name)
        if found is None:
            pending.append(name)
            pending.append(missing)
            continue
        labels[name] = found
    return labels


def owner(label_set):
    """The lane and stage of a cell, from its cone labels, or ("outside", why)."""
    if "other" in label_set or not label_set:
        lanes = {label[0] for label in label_set if label != "other"}
        return ("outside", "reaches other registers" if lanes else None)
    lanes = {label[0] for label in label_set}
    if len(lanes) > 1:
        return ("outside", "reaches several lanes")
    stages = {label[1] for label in label_set}
    lane = lanes.pop()
    return (lane, stages.pop() if len(stages) == 1 else "shared by stages")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--units", help="netlist of make cells-by-unit, with the kept modules' paths in the names")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", help="JSON file for the figures")
    arguments = parser.parse_args()

    paths = liberty_files(arguments.platform)
    library = read_liberty(paths)
    sequential = sequential_cells(paths)
    design = flatten(parse_netlist(arguments.netlist), "dalby_svd", library)
    registers = {name for name, cell in design.cells.items() if cell["type"] in sequential or
                 not library[cell["type"]]["pins"] or cell["type"].startswith("fakeram")}
    labels = cone_labels(design, library, registers)

    lane_registers = collections.Counter()
    for name in registers:
        found = stage_of(name)
        if found:
            lane_registers[found[0]] += 1
    if sorted(lane_registers) != [0, 1, 2, 3]:
        sys.exit(f"lane registers found for lanes {sorted(lane_registers)}, expected 0 to 3")

    by_cone = {}
    for name in design.cells:
        if name in registers:
            found = stage_of(name)
            by_cone[name] = found if found else ("outside", None)
        else:
            by_cone[name] = owner(labels[name])

    results = {"netlist": os.path.abspath(arguments.netlist), "cells": len(design.cells),
               "lane_registers": {str(lane): lane_registers[lane] for lane in range(4)},
               "lanes": {}, "mix": {}, "boundary": {}}
    for lane in range(4):
        stages = collections.Counter(stage for name, (owner_lane, stage) in by_cone.items() if owner_lane == lane)
        results["lanes"][str(lane)] = dict(stages, total=sum(stages.values()))
        near = collections.Counter()
        for name, (owner_lane, why) in by_cone.items():
            if owner_lane == "outside" and why == "reaches other registers" and \
                    any(label != "other" and label[0] == lane for label in labels.get(name, ())):
                near[name] = 1
        results["lanes"][str(lane)]["cells that also reach other registers"] = len(near)

    # kinds, drive strengths and threshold voltage of lane 0 to 3 together, by stage
    mix = collections.defaultdict(collections.Counter)
    for name, (owner_lane, stage) in by_cone.items():
        if owner_lane == "outside":
            continue
        cell_type = design.cells[name]["type"]
        for key in (stage, "all stages"):
            mix[key][kind_of(cell_type)] += 1
            mix[key]["drive above x1" if drive_of(cell_type) > 1 else "drive x1"] += 1
            mix[key]["LVT" if cell_type.endswith("_L") else "RVT" if cell_type.endswith("_R") else "other Vt"] += 1
            mix[key]["area"] += library[cell_type]["area"] or 0.0
    results["mix"] = {key: dict(value) for key, value in mix.items()}

    if arguments.units:
        units = flatten(parse_netlist(arguments.units), "dalby_svd", library)
        unit_of, found = synthesis_units(design, units, library)
        if unit_of is None:
            sys.exit(f"the netlist of make cells-by-unit does not match the flat one: {found['unmatched']} cells unmatched")
        for lane in range(4):
            module = f"u_datapath.g_lane[{lane}].u_lane"
            in_module = {name for name in design.cells if unit_of[name] == module}
            in_cone = {name for name, (owner_lane, _) in by_cone.items() if owner_lane == lane}
            moved_out = collections.Counter(unit_of[name] or "top" for name in in_cone - in_module)
            moved_in = collections.Counter(by_cone[name][1] or "outside" for name in in_module - in_cone)
            results["boundary"][str(lane)] = {
                "module": len(in_module), "cone": len(in_cone), "both": len(in_module & in_cone),
                "cone only, by module": dict(moved_out), "module only, by cone": dict(moved_in),
                "named registers in module": sum(1 for name in in_module if name.startswith(module + ".")),
            }

    if arguments.out:
        with open(arguments.out, "w") as handle:
            json.dump(results, handle, indent=1, sort_keys=True)

    print(f"{arguments.netlist}: {len(design.cells)} cells")
    for lane in range(4):
        row = results["lanes"][str(lane)]
        print(f"lane {lane}: registers by name {lane_registers[lane]}, cone {row['total']}, "
              + ", ".join(f"{stage} {row.get(stage, 0)}" for stage, _ in STAGES)
              + f", shared by stages {row.get('shared by stages', 0)}"
              + f"; outside cells that also reach it {row['cells that also reach other registers']}")
        if arguments.units:
            edge = results["boundary"][str(lane)]
            print(f"  module {edge['module']}, both {edge['both']}, cone only {edge['cone only, by module']}, "
                  f"module only {edge['module only, by cone']}")
    for key in [stage for stage, _ in STAGES] + ["shared by stages", "all stages"]:
        if key in mix:
            print(f"{key}: " + ", ".join(f"{name} {value:.0f}" if name == "area" else f"{name} {value}"
                                         for name, value in sorted(mix[key].items())))


if __name__ == "__main__":
    main()
