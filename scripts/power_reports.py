#!/usr/bin/env python3
"""Idle and full-load power reports of the routed layout, with the clock network by branch."""

import argparse
import collections
import math
import pathlib
import sys
import tomllib

from window_activity import TESTBENCH, read_windows

TITLES = {"workload": "full load", "idle": "idle"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SRAM_BRANCH = "SRAM branch"


class Tree:
    def __init__(self):
        self.wires = ""
        self.ports = {}
        self.cells = {}
        self.sinks = {}
        self.nets = {}
        self.registers = None
        self.macros = None
        self.activity = {}
        self.annotated = {}
        self.groups = collections.defaultdict(dict)
        self.power = collections.defaultdict(dict)


def read_tree(path):
    tree = Tree()
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        kind = words[0]
        if kind == "wires":
            tree.wires = words[1]
        elif kind == "port":
            tree.ports[words[1]] = dict(net=words[2], x=float(words[3]), y=float(words[4]))
        elif kind == "cell":
            name, master, inputs, x, y, pin, net, output = words[1:]
            tree.cells[name] = dict(master=master, inputs=int(inputs), x=float(x), y=float(y), net=net, output=output)
        elif kind == "sink":
            name, master, sort, pin, net = words[1:]
            tree.sinks[name] = dict(master=master, kind=sort, net=net)
        elif kind == "net":
            name, driver, length, pin_cap, wire_cap, loads = words[1:]
            tree.nets[name] = dict(driver=driver, length=float(length), pin_cap=float(pin_cap),
                                   wire_cap=float(wire_cap), loads=int(loads))
        elif kind == "registers":
            tree.registers = int(words[1])
        elif kind == "macros":
            tree.macros = int(words[1])
        elif kind == "window":
            tree.activity[words[1]] = words[2]
        elif kind == "annotated":
            tree.annotated[words[1]] = int(words[2]) / int(words[3])
        elif kind == "group":
            tree.groups[words[1]][words[2]] = [1e3 * float(value) for value in words[3:7]]
        elif kind == "power":
            tree.power[words[1]][words[2]] = [1e3 * float(value) for value in words[3:6]]
    return tree


def branches(tree):
    """{tree cell: branch}. A cell belongs to the nearest clock gate above it,
    the gate itself included. Cells above every gate belong to their port's
    trunk, or to the SRAM branch when the SRAM clock pins are all they lead to;
    a port's tree without a gate is one branch."""
    children = collections.defaultdict(list)
    for name, cell in tree.cells.items():
        children[tree.nets[cell["net"]]["driver"]].append(name)
    sinks_on = collections.defaultdict(list)
    for sink in tree.sinks.values():
        sinks_on[sink["net"]].append(sink["kind"])

    # Kinds of sink below each cell
    below = {}

    def reach(name):
        if name not in below:
            kinds = set(sinks_on[tree.cells[name]["output"]])
            for child in children[name]:
                kinds |= reach(child)
            below[name] = kinds
        return below[name]

    branch = {}
    port_branch = {}
    for port in tree.ports:
        gated = False
        stack = [(child, None) for child in children[port]]
        found = []
        while stack:
            name, gate = stack.pop()
            if tree.cells[name]["inputs"] > 1:
                gate = name
                gated = True
            found.append((name, gate))
            stack += [(child, gate) for child in children[name]]
        # A port's own net counts in its trunk or tree
        port_branch[port] = f"{port} trunk" if gated else f"{port} tree"
        for name, gate in found:
            if gate:
                # The gate's wrapper names the branch
                branch[name] = gate.rsplit(".", 1)[0]
            elif reach(name) == {"macro"}:
                branch[name] = SRAM_BRANCH
            else:
                branch[name] = port_branch[port]
    untraced = set(tree.cells) - set(branch)
    if untraced:
        sys.exit(f"power_reports: {len(untraced)} tree cells under no port ({sorted(untraced)[0]}, ...)")
    return branch, port_branch


def order(names):
    trunks = sorted(name for name in names if name.endswith(" trunk"))
    trees = sorted(name for name in names if name.endswith(" tree"))
    gates = sorted(name for name in names if name not in trunks + trees and name != SRAM_BRANCH)
    return trunks + gates + ([SRAM_BRANCH] if SRAM_BRANCH in names else []) + trees


def trunk_roles(tree, branch, trunk, power):
    """The trunk's cells by what lies below them: a clock gate, only other cells, or registers."""
    children = collections.defaultdict(list)
    for name, cell in tree.cells.items():
        children[tree.nets[cell["net"]]["driver"]].append(name)
    registers = collections.Counter(sink["net"] for sink in tree.sinks.values() if sink["kind"] == "register")
    gated = {}

    def leads_to_gate(name):
        if name not in gated:
            gated[name] = any(tree.cells[child]["inputs"] > 1 or leads_to_gate(child) for child in children[name])
        return gated[name]

    roles = {role: dict(cells=collections.Counter(), length=0.0, power=[0.0, 0.0, 0.0], registers=0)
             for role in ("toward the clock gates", "above the register leaves", "register leaves")}
    for name, cell in tree.cells.items():
        if branch[name] != trunk:
            continue
        output = cell["output"]
        if leads_to_gate(name):
            role = "toward the clock gates"
        elif registers[output]:
            role = "register leaves"
        else:
            role = "above the register leaves"
        entry = roles[role]
        entry["cells"][size(cell["master"])] += 1
        entry["length"] += tree.nets[output]["length"]
        entry["power"] = [total + value for total, value in zip(entry["power"], power[name])]
        entry["registers"] += registers[output]
    return roles


def size(master):
    return master.split("_")[0]


def report(tree, window, bounds, branch, port_branch, sram_mw):
    """Lines of one window's report, and the branches' sum against the clock group (mW)."""
    groups = tree.groups[window]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit(f"power_reports: no {', '.join(missing)} group for {window}")
    power = tree.power[window]
    if tree.annotated.get(window, 0) < 0.95:
        sys.exit(f"power_reports: under 95% of the pins have activity in {window}")
    absent = [name for name in list(tree.cells) + list(tree.sinks) if name not in power]
    if absent:
        sys.exit(f"power_reports: no power for {len(absent)} cells in {window} ({absent[0]}, ...)")

    def owner(driver):
        if driver in branch:
            return branch[driver]
        if driver in port_branch:
            return port_branch[driver]
        sys.exit(f"power_reports: a clock net's driver {driver} is neither a tree cell nor a port")

    # Branches
    rows = collections.OrderedDict((name, dict(cells=collections.Counter(), gates=0, registers=0, srams=0,
                                                length=0.0, wire_cap=0.0, pin_cap=0.0, power=[0.0, 0.0, 0.0],
                                                own=[0.0, 0.0, 0.0]))
                                   for name in order(set(branch.values()) | set(port_branch.values())))
    for name, cell in tree.cells.items():
        row = rows[branch[name]]
        if cell["inputs"] > 1:
            row["gates"] += 1
        else:
            row["cells"][size(cell["master"])] += 1
        row["power"] = [total + value for total, value in zip(row["power"], power[name])]
    for name, net in tree.nets.items():
        row = rows[owner(net["driver"])]
        row["length"] += net["length"]
        row["wire_cap"] += net["wire_cap"]
        row["pin_cap"] += net["pin_cap"]
    for name, sink in tree.sinks.items():
        row = rows[owner(tree.nets[sink["net"]]["driver"])]
        row["srams" if sink["kind"] == "macro" else "registers"] += 1
        if sink["kind"] == "register":
            row["own"] = [total + value for total, value in zip(row["own"], power[name])]

    clock = groups["Clock"][3]
    summed = sum(sum(row["power"]) for row in rows.values())
    start, end = bounds
    cells = [total - macro - pad for total, macro, pad in zip(groups["Total"], groups["Macro"], groups["Pad"])]
    srams = sum(1 for sink in tree.sinks.values() if sink["kind"] == "macro")
    estimate = srams * sram_mw

    lines = [f"Power of the routed layout at TT, {TITLES.get(window, window)}",
             "",
             f"Window: {window}, {start:.1f} to {end:.1f} ns of the bench run {TESTBENCH} +test=last_workload",
             f"Activity: {tree.activity.get(window, '?')} (gate-level run of the routed netlist, "
             f"{100 * tree.annotated.get(window, 0):.1f}% of the pins annotated)",
             f"Wires: extracted ({tree.wires})",
             "Power: OpenROAD report_power and instance power, TT libraries",
             "",
             f"{'Group (mW)':<36}{'Internal':>10}{'Switching':>10}{'Leakage':>10}{'Total':>10}"]

    def line(label, values):
        return f"{label:<36}" + "".join(f"{value:>10.4f}" for value in values)

    lines.append(line("Standard cells", cells))
    lines.append(line("  sequential", groups["Sequential"]))
    lines.append(line("  combinational", groups["Combinational"]))
    lines.append(line("  clock network", groups["Clock"]))
    lines.append(line(f"SRAMs, Liberty model ({srams})", groups["Macro"]))
    lines.append(f"{f'SRAMs, estimate ({srams} x {sram_mw:g} mW)':<36}{'':>30}{estimate:>10.4f}")
    lines.append(f"{'Total, standard cells and estimate':<36}{'':>30}{cells[3] + estimate:>10.4f}")
    lines += ["",
              "The SRAMs' Liberty model charges its clock pin on every edge, and leakage, but has no read",
              f"or write energy. The total takes the stated {sram_mw:g} mW per SRAM at full access rate instead,",
              "an estimate, and an upper bound in idle.",
              "",
              "Clock network by branch. Each tree cell belongs to the nearest clock gate above it, the gate",
              "included; cells above every gate form the trunk, except those that lead to SRAM clock pins",
              "alone (the SRAM branch). A cell's switching power is that of the net it drives, wire and sink",
              "pins, so wires and register clock pins count in the branch of the cell that drives them. The",
              "registers' own power, their clock pins' internal power included, is in the sequential group",
              "and is listed apart, in the last column.",
              "",
              f"{'Branch (mW)':<36}{'Internal':>10}{'Switching':>10}{'Leakage':>10}{'Total':>10}{'Share':>8}"
              f"{'Registers':>11}"]
    for name, row in rows.items():
        share = 100 * sum(row["power"]) / clock if clock else 0.0
        lines.append(line(name, row["power"] + [sum(row["power"])]) + f"{share:>7.1f}%{sum(row['own']):>11.4f}")
    sums = [sum(row["power"][index] for row in rows.values()) for index in range(3)]
    lines.append(line("Sum of branches", sums + [summed]))
    lines.append(line("Clock network, report_power", groups["Clock"]))
    lines += ["",
              f"{'Branch':<36}{'Gates':>6}{'Buffers':>8}{'Registers':>10}{'SRAMs':>6}{'Wire um':>9}"
              f"{'Wire fF':>9}{'Pin fF':>9}  Buffers by size"]
    for name, row in rows.items():
        sizes = " ".join(f"{master}:{count}" for master, count in sorted(row["cells"].items()))
        lines.append(f"{name:<36}{row['gates']:>6}{sum(row['cells'].values()):>8}{row['registers']:>10}"
                     f"{row['srams']:>6}{row['length']:>9.0f}{row['wire_cap']:>9.0f}{row['pin_cap']:>9.0f}  {sizes}")

    # Where a trunk's power goes
    for port in tree.ports:
        trunk = f"{port} trunk"
        if trunk not in rows:
            continue
        lines += ["", f"{trunk + ' by role (mW)':<36}{'Cells':>6}{'Wire um':>9}{'Internal':>10}{'Switching':>10}"
                      f"{'Total':>10}{'Registers':>10}  Buffers by size"]
        for role, entry in trunk_roles(tree, branch, trunk, power).items():
            sizes = " ".join(f"{master}:{count}" for master, count in sorted(entry["cells"].items()))
            lines.append(f"{role:<36}{sum(entry['cells'].values()):>6}{entry['length']:>9.0f}"
                         f"{entry['power'][0]:>10.4f}{entry['power'][1]:>10.4f}{sum(entry['power']):>10.4f}"
                         f"{entry['registers']:>10}  {sizes}")

    # Where the gates stand
    root = next(iter(port for port in tree.ports if f"{port} trunk" in rows), None)
    if root:
        lines += ["", f"{'Clock gate':<36}{'x um':>9}{'y um':>9}{f'x+y to {root} um':>16}"]
        pin = tree.ports[root]
        for name, cell in sorted(tree.cells.items(), key=lambda item: branch[item[0]]):
            if cell["inputs"] > 1:
                distance = abs(cell["x"] - pin["x"]) + abs(cell["y"] - pin["y"])
                lines.append(f"{branch[name]:<36}{cell['x']:>9.1f}{cell['y']:>9.1f}{distance:>16.1f}")
    return lines, summed, clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="the clock trees' cells, nets and power, per window")
    parser.add_argument("--windows", required=True, help="the windows file of the activity")
    parser.add_argument("--limits", required=True, help="sign-off limits, for each SRAM's stated power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    windows = read_windows(args.windows)
    tree = read_tree(args.tree)
    macro_mw = tomllib.loads(pathlib.Path(args.limits).read_text())["power"]["macro_mw"]
    masters = {sink["master"] for sink in tree.sinks.values() if sink["kind"] == "macro"}
    unknown = masters - set(macro_mw)
    if unknown:
        sys.exit(f"power_reports: no stated power for {', '.join(sorted(unknown))}")
    sram_mw = max(macro_mw[master] for master in masters) if masters else 0.0
    if len({macro_mw[master] for master in masters}) > 1:
        sys.exit("power_reports: the SRAMs have different stated powers")

    failures = []
    if tree.registers is None or tree.macros is None:
        sys.exit(f"power_reports: no count of the design's registers and macros in {args.tree}")

    # Every register and macro of the design hangs on one of the traced trees
    registers = sum(1 for sink in tree.sinks.values() if sink["kind"] == "register")
    macros = sum(1 for sink in tree.sinks.values() if sink["kind"] == "macro")
    if registers + macros != tree.registers or macros != tree.macros:
        failures.append(f"the trees reach {registers} registers and {macros} macros, "
                        f"the design has {tree.registers - tree.macros} and {tree.macros}")

    branch, port_branch = branches(tree)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    texts = {}
    for window, bounds in windows.items():
        if window not in tree.groups:
            sys.exit(f"power_reports: no power for the {window} window in {args.tree}")
        lines, summed, clock = report(tree, window, bounds, branch, port_branch, sram_mw)
        difference = round(100 * (summed - clock) / clock, 2) + 0.0 if clock else math.inf
        verdict = "within" if abs(difference) <= args.tolerance_pct else "NOT within"
        lines += ["", f"Branches add up to {summed:.4f} mW against the clock network's {clock:.4f} mW "
                      f"({difference:+.2f}%, {verdict} {args.tolerance_pct:g}%)"]
        if verdict != "within":
            failures.append(f"the {window} branches add up to {summed:.4f} mW, the clock network is {clock:.4f} mW "
                            f"({difference:+.2f}%)")
        texts[window] = "\n".join(lines) + "\n"
        print(texts[window])
        print()

    if failures:
        sys.exit("power_reports: FAIL, " + "; ".join(failures))
    for window, text in texts.items():
        path = out / f"power_{TITLES.get(window, window).replace(' ', '_')}.txt"
        path.write_text(text)
        print(f"report: {path}")
    print("power_reports: PASS")


if __name__ == "__main__":
    main()
