#!/usr/bin/env python3
"""Hold buffers of a layout by the ends they serve, with each end's slack and skew before repair."""

import argparse
import collections
import json
import os
import re
import sys

import cells_by_unit as netlists

SCENES = ("slow", "fast")
MODES = ("func", "shift")

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*?)\s*$")
PIN = re.compile(r"^(\S+?)(?:/(\w+))? \((\S+)\)$")


# ----------------------------------------------------------------------------
# Hold paths, as report_checks -format full_clock_expanded writes them

def parse_path(block):
    """Figures of one path: its start, end pin, slack, the clock arrivals at
    launch and capture, their leaf buffers, and the terms of the check."""
    start = re.match(r"(\S+)", block).group(1)
    start_kind = "port" if "(input port" in block.split("\n")[0] else "cell"
    section = "data"
    data, required = [], []
    figures = {}
    for line in block.split("\n"):
        if line.strip().endswith("data arrival time") and section == "data":
            figures["arrival"] = float(line.split()[0])
            section = "required"
            continue
        if line.strip().endswith("data required time"):
            section = "done"
            continue
        found = re.search(r"^\s*(-?[\d.]+)\s+slack \(", line)
        if found:
            figures["slack"] = float(found.group(1))
            break
        found = LINE.match(line)
        if not found or section == "done":
            continue
        delay, time, text = float(found.group(1)), float(found.group(2)), found.group(3)
        for term, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                          ("library hold time", "hold"), ("output external delay", "hold")):
            if text == term and section == "required":
                figures[key] = delay
        pin = PIN.match(text)
        entry = (time, pin.group(1) if pin else None, pin.group(2) if pin else None, text)
        (data if section == "data" else required).append(entry)
    if "slack" not in figures or "arrival" not in figures:
        raise ValueError(f"path from {start}: no slack or arrival")

    # Launch: the start's clock pin, or for a port the reference pin ahead of
    # its external delay
    launch_at = None
    for at, (time, instance, pin, text) in enumerate(data):
        if start_kind == "cell" and instance == start:
            launch_at = at
            break
        if start_kind == "port" and text == "input external delay":
            launch_at = at - 1
            break
    if launch_at is None:
        raise ValueError(f"path from {start}: no launch clock pin")
    _, end_instance, end_pin, _ = data[-1]
    capture_at = max(at for at, entry in enumerate(required) if entry[1] is not None)
    launch, capture = data[launch_at][0], required[capture_at][0]
    crpr = figures.get("crpr", 0.0)
    return {
        "start": start,
        "start_kind": start_kind,
        "end": f"{end_instance}/{end_pin}" if end_pin else end_instance,
        "end_pin": end_pin or "",
        "slack": figures["slack"],
        "launch": launch,
        "capture": capture,
        "skew": capture + crpr - launch,
        "data": figures["arrival"] - launch,
        "hold": figures.get("hold", 0.0),
        "uncertainty": figures.get("uncertainty", 0.0),
        "same_leaf": leaf(data, launch_at) is not None and leaf(data, launch_at) == leaf(required, capture_at),
    }


def leaf(entries, at):
    """The clock buffer ahead of a clock pin."""
    return entries[at - 1][1] if at > 0 and entries[at - 1][2] else None


def read_paths(path):
    with open(path) as report:
        text = report.read()
    blocks = text.split("Startpoint: ")[1:]
    paths = [parse_path(block) for block in blocks]
    if not paths:
        sys.exit(f"{path}: no hold paths")
    return paths


def worst_paths(folder, views):
    """{end: path}, the worst path of each end over the views and corners."""
    ends = {}
    counts = {}
    for view in views:
        for scene in SCENES:
            paths = read_paths(f"{folder}/{view}.{scene}.txt")
            counts[f"{view}.{scene}"] = len(paths)
            for path in paths:
                path["scene"] = scene
                path["view"] = view
                if path["end"] not in ends or path["slack"] < ends[path["end"]]["slack"]:
                    ends[path["end"]] = path
    return ends, counts


# ----------------------------------------------------------------------------
# Ends and their classes

def register_stem(instance):
    """A register's RTL name without bits and the synthesis suffix."""
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def bus_of(port):
    return re.sub(r"\[\d+\]", "", port)


def unit_of(instance, depth=2):
    parts = [part for part in re.sub(r"\[\d+\]", "", instance).split(".")[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(parts[:depth]) or "top"


def end_class(end, path, macros):
    """(class, group) of an end: its pin for the scan pins, else the kind of
    start of its worst path before repair."""
    instance, _, pin = end.rpartition("/")
    if not instance:
        return "output port", bus_of(end)
    if pin == "SI":
        return "scan input", unit_of(instance)
    if pin == "SE":
        return "scan enable", "scan_en tree"
    if path is None:
        return "other", f"{pin} of {register_stem(instance)}, no path under the limit"
    start = path["start"]
    if path["start_kind"] == "cell" and start in macros:
        return "SRAM output", register_stem(instance)
    if path["start_kind"] == "port" and start.startswith("cin_"):
        return "chain input", bus_of(start)
    if path["start_kind"] == "port":
        return "other", f"{pin} from port {bus_of(start)}"
    return "other", f"{pin} of {register_stem(instance)}"


# ----------------------------------------------------------------------------
# Hold buffers and the ends they feed

def instance_names(path):
    """Instance names of a netlist, read without building it."""
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def buffer_ends(design, library, sequential, buffers):
    """The data pins of registers and macros, and the output ports, that each
    buffer reaches through combinational cells."""
    _, loads = netlists.connectivity(design, library)

    def outputs(name):
        cell = design.cells[name]
        pins = library[cell["type"]]["pins"]
        return [net for pin, nets in cell["pins"].items() if pins[pin] == "output" for net in nets]

    found = {}
    for buffer in buffers:
        ends, seen, waiting = set(), set(), [buffer]
        while waiting:
            name = waiting.pop()
            if name in seen:
                continue
            seen.add(name)
            for net in outputs(name):
                for load, pin, _ in loads.get(net, []):
                    if load == "<port>":
                        ends.add(pin)
                    elif design.cells[load]["type"] in sequential:
                        ends.add(f"{load}/{pin}")
                    else:
                        waiting.append(load)
        found[buffer] = ends
    return found


# ----------------------------------------------------------------------------
# Tables

def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    return f"{values[0]:.1f} / {values[len(values) // 2]:.1f} / {values[-1]:.1f}"


def median(values):
    return f"{sorted(values)[len(values) // 2]:.1f}" if values else "-"


def derates(sdc):
    """The early and late derates of an SDC's global set_timing_derate lines."""
    found = {}
    with open(sdc) as text:
        for line in text:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        sys.exit(f"{sdc}: no global early and late derates")
    return found["early"], found["late"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--paths", required=True,
                        help="hold reports before each stage's repair, as STAGE/VIEW.SCENE.txt")
    parser.add_argument("--layout", required=True, help="layout build folder with each stage's netlist")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="stages from the first that repairs hold on, in order; the first has func and shift reports")
    parser.add_argument("--final", default="final", help="stage whose netlist is counted")
    parser.add_argument("--buffer-name", default=r"hold\d+", help="name pattern of the hold buffers")
    parser.add_argument("--margin", type=float, required=True, help="slack that repair aims at (ps)")
    parser.add_argument("--sdc", required=True, help="SDC whose derates the nominal skew takes out")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="folder for hold_classes.json and hold_classes.md")
    args = parser.parse_args()
    early, late = derates(args.sdc)

    # Worst path of each end before any repair, in the two modes, and before
    # each stage's own repair in the view that it repairs
    first = args.stages[0]
    signoff, counts = worst_paths(f"{args.paths}/{first}", MODES)
    before, _ = worst_paths(f"{args.paths}/{first}", ("repair",))
    at_stage = {}
    for stage in args.stages:
        if os.path.exists(f"{args.paths}/{stage}/repair.slow.txt"):
            at_stage[stage], found = worst_paths(f"{args.paths}/{stage}", ("repair",))
            counts.update({f"{stage} {key}": value for key, value in found.items()})
    print("paths per report: " + ", ".join(f"{key} {value}" for key, value in counts.items()))

    liberty = netlists.liberty_files(args.platform)
    library = netlists.read_liberty(liberty)
    for kind in ("TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5"):
        for vt in ("R", "L", "SL"):
            library.setdefault(f"{kind}_ASAP7_75t_{vt}", {"area": None, "pins": {}})
    sequential = netlists.sequential_cells(liberty)
    design = netlists.flatten(netlists.parse_netlist(f"{args.layout}/{args.final}.v"), "dalby_svd", library)
    macros = {name for name, cell in design.cells.items() if cell["type"].startswith("fakeram")}

    # Hold buffers of the final layout, each by the stage that added it
    pattern = re.compile(args.buffer_name)
    unrepaired = instance_names(f"{args.paths}/{first}/before_repair.v")
    buffers = sorted(name for name in design.cells if pattern.fullmatch(name) and name not in unrepaired)
    stage_of = {}
    for stage in args.stages:
        for name in instance_names(f"{args.layout}/{stage}.v"):
            if pattern.fullmatch(name) and name not in unrepaired:
                stage_of.setdefault(name, stage)
    missing = [name for name in buffers if name not in stage_of]
    if missing:
        sys.exit(f"{len(missing)} hold buffers are in no stage's netlist, such as {missing[:3]}")
    reached = buffer_ends(design, library, sequential, buffers)

    # The path that tells an end's class and figures: the worst in the two
    # modes, or in the repair view for the scan enables, which no mode times
    def path_of(end):
        if end.endswith("/SE"):
            return before.get(end)
        return signoff.get(end) or before.get(end)

    classes = {}
    for found in reached.values():
        for end in found:
            if end not in classes:
                path = path_of(end)
                if path is None:
                    for stage in args.stages:
                        path = path or at_stage.get(stage, {}).get(end)
                classes[end] = end_class(end, path, macros)

    # Each buffer takes the class of most of its ends
    table = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    group_ends = collections.defaultdict(set)
    served = collections.defaultdict(set)
    padding = collections.defaultdict(collections.Counter)
    mixed = 0
    for buffer in buffers:
        kinds = collections.Counter(classes[end] for end in reached[buffer])
        if not kinds:
            sys.exit(f"{buffer} reaches no register or port")
        (kind, group), _ = min(kinds.items(), key=lambda item: (-item[1], item[0]))
        mixed += len({found[0] for found in kinds}) > 1
        stage = stage_of[buffer]
        table[kind][stage] += 1
        groups[kind][group][stage] += 1
        group_ends[(kind, group)].update(end for end in reached[buffer] if classes[end] == (kind, group))
        served[kind].update(end for end in reached[buffer] if classes[end][0] == kind)
        # A buffer none of whose ends was under the margin when its stage's repair began
        paths = at_stage.get(stage, {})
        if stage in at_stage and all(end not in paths or paths[end]["slack"] >= args.margin for end in reached[buffer]):
            padding[kind][stage] += 1

    def group_row(kind, group, stages):
        records = [path_of(end) for end in group_ends[(kind, group)] if path_of(end)]
        return {"group": group, "buffers": dict(stages), "ends": len(group_ends[(kind, group)]),
                "ends_under_margin": sum(1 for record in records if record["slack"] < args.margin),
                "slack": median([record["slack"] for record in records]),
                "skew": median([record["skew"] for record in records])}

    rows = []
    for kind in sorted(table, key=lambda kind: -sum(table[kind].values())):
        records = [path_of(end) for end in served[kind] if path_of(end)]
        under = [record for record in records if record["slack"] < args.margin]
        rows.append({
            "class": kind,
            "buffers": dict(table[kind]),
            "buffers_total": sum(table[kind].values()),
            "padding": dict(padding[kind]),
            "ends": len(served[kind]),
            "ends_over_report_limit": len(served[kind]) - len(records),
            "ends_under_margin": len(under),
            "ends_under_margin_at_slow": sum(1 for record in under if record["scene"] == "slow"),
            "slack": spread([record["slack"] for record in records]),
            "skew": median([record["skew"] for record in under]),
            "nominal_skew": median([record["capture"] / late - record["launch"] / early for record in under]),
            "data": median([record["data"] for record in under]),
            "hold_and_uncertainty": median([record["hold"] + record["uncertainty"] for record in under]),
            "same_leaf": sum(1 for record in under if record["same_leaf"]),
            "under_margin_at_zero_skew": sum(1 for record in under
                                             if record["slack"] + max(record["skew"], 0.0) < args.margin),
            "groups": [group_row(kind, group, stages) for group, stages in
                       sorted(groups[kind].items(), key=lambda item: -sum(item[1].values()))[:12]],
        })

    # Ends under the margin before each stage's repair
    under = collections.Counter()
    for stage, paths in at_stage.items():
        for end, path in paths.items():
            if path["slack"] < args.margin:
                under[(stage, end_class(end, path_of(end) or path, macros)[0])] += 1
    for end, path in signoff.items():
        if path["slack"] < args.margin:
            under[("func and shift", end_class(end, path, macros)[0])] += 1

    results = {"reports": counts, "buffers": len(buffers), "mixed": mixed, "margin": args.margin,
               "derates": [early, late], "stages": args.stages, "classes": rows,
               "ends_under_margin": {f"{key} {kind}": value for (key, kind), value in sorted(under.items())}}
    with open(f"{args.out}/hold_classes.json", "w") as handle:
        json.dump(results, handle, indent=1)

    stages = [stage for stage in args.stages if any(stage in row["buffers"] for row in rows)]
    lines = ["| Class | " + " | ".join(stages) + " | Buffers | Ends | Ends under margin (at slow) |"
             " Slack before repair (min / median / max) | Skew | Nominal skew | Data path | Hold + uncertainty |"
             " Same leaf | Under margin at zero skew |",
             "|---|" + "---:|" * (len(stages) + 10)]
    for row in rows:
        lines.append(f"| {row['class']} | " + " | ".join(str(row["buffers"].get(stage, 0)) for stage in stages) +
                     f" | {row['buffers_total']} | {row['ends']} |"
                     f" {row['ends_under_margin']} ({row['ends_under_margin_at_slow']}) | {row['slack']} |"
                     f" {row['skew']} | {row['nominal_skew']} | {row['data']} | {row['hold_and_uncertainty']} |"
                     f" {row['same_leaf']} | {row['under_margin_at_zero_skew']} |")
    lines.append("| Total | " + " | ".join(str(sum(row["buffers"].get(stage, 0) for row in rows)) for stage in stages) +
                 f" | {len(buffers)} | | | | | | | | | |")
    lines += ["", "Buffers none of whose ends was under the margin when their stage's repair began:"]
    lines += [f"  {row['class']}: " + ", ".join(f"{stage} {row['padding'].get(stage, 0)}" for stage in at_stage)
              for row in rows]
    lines += ["", f"Buffers whose ends fall in several classes (counted in the class of most): {mixed}", ""]
    lines.append("Largest groups: buffers by stage, ends (under the margin before repair), median slack and skew")
    for row in rows:
        lines.append(f"  {row['class']}")
        for group in row["groups"]:
            lines.append(f"    {group['group']}: " + "/".join(str(group["buffers"].get(stage, 0)) for stage in stages) +
                         f", {group['ends']} ({group['ends_under_margin']}), {group['slack']}, {group['skew']}")
    lines += ["", "Ends under the margin before repair:"]
    lines += [f"  {key}: {value}" for key, value in results["ends_under_margin"].items()]
    with open(f"{args.out}/hold_classes.md", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
