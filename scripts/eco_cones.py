#!/usr/bin/env python3
"""Edits that take a functional change from a resynthesized netlist into a routed layout.

Synthesis gives no patch, and it restructures logic well away from a change,
so the change is found by simulation. Every sink of the new netlist (a
register's data input, a clock gate's enable, a macro input, an output port)
is evaluated on random values of the registers, macros and ports, which both
netlists name alike, and compared with the same sink of the start's
synthesized netlist. A sink that is new, or differs on any pattern, is
changed. A sink that is changed only in rare patterns would be missed, so
registers known to change that way are named in a file (--changed), and the
ECO's equivalence check, which proves every register, fails on any other. The union of the changed sinks' cones
is copied from the new netlist, its leaves joined to the layout's nets by
register and port name, and the changed sinks of the layout are moved onto
it. Gates of the layout that no longer reach a load are removed.

Writes a Tcl file of edits for the ECO's insert stage, a JSON summary, and
initial places for the new cells next to the cells that they connect.
"""

import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import pathlib
import re
import sys
import random
import threading

import netlist

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
FUNCTION = re.compile(r"(x\d+(p\d+)?|xp\d+)(f)?_ASAP7_75t_\w+$")
CLOCK_PINS = {"CLK", "clk"}
TIE = re.compile(r"^TIE(HI|LO)")


def read_functions(platform):
    """{master: {output pin: Python expression over its input pins}} from Liberty."""
    functions = {}
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    for path in sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def pattern(*key):
    return random.Random("/".join(map(str, key))).getrandbits(PATTERNS)


class Design:
    """A flat netlist with its drivers, loads and ports."""

    def __init__(self, path, lef):
        self.instances = netlist.read_netlist(path)
        self.inputs, self.outputs = read_ports(path)
        self.lef = lef
        self.driver = {}
        self.driver_bit = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if self.is_output(master, pin):
                        self.driver[net] = (name, pin)
                        self.driver_bit[net] = bit
                    else:
                        self.loads[net].append((name, pin))
        self.lef = lef
        self.values = {}

    def is_output(self, master, pin):
        # Bus pins of a macro are listed bit by bit in its LEF
        outputs = self.lef[master].outputs if master in self.lef else set()
        return pin in outputs or f"{pin}[0]" in outputs

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.master(name)))

    def input_pins(self, name):
        master, pins = self.instances[name]
        return sorted(pin for pin in pins if not self.is_output(master, pin))

    def value(self, net, functions):
        """The net's values on the random patterns."""
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'b1"):
            result = MASK if net == "1'b1" else 0
        elif net not in self.driver:
            result = pattern("port", net)
        else:
            name, pin = self.driver[net]
            master = self.master(name)
            if SEQUENTIAL.match(master):
                result = pattern("register", name, pin, self.driver_bit[net])
            else:
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise ValueError(f"no function for {master} pin {pin}")
                inputs = {input_pin: self.value(self.net(name, input_pin), functions)
                          for input_pin in self.input_pins(name)}
                result = eval(function, {}, inputs) & MASK
        self.values[net] = result
        return result

    def sinks(self):
        """{(instance or '', pin or port): net} of every data sink."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin in self.input_pins(name):
                if pin in CLOCK_PINS or pin in ("SI", "SE") and master.startswith("SDF"):
                    continue
                for bit, net in enumerate(pins.get(pin, [])):
                    found[(name, pin if len(pins[pin]) == 1 else f"{pin}[{bit}]")] = net
        for port in self.outputs:
            found[("", port)] = port
        return found

    def cone(self, net, cells):
        """Adds the combinational cells behind a net to cells."""
        pending = [net]
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in cells or self.sequential(name):
                continue
            cells.add(name)
            for pin in self.input_pins(name):
                pending.append(self.net(name, pin))

    def clock_source(self, name):
        """The clock port or clock gate behind a register's clock pin."""
        net = self.net(name, "CLK")
        while net in self.driver:
            driver, _ = self.driver[net]
            master = self.master(driver)
            if master.startswith("ICG"):
                return driver
            net = self.net(driver, "A")
        return net


def read_ports(path):
    text = pathlib.Path(path).read_text()
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for port in (word.strip() for word in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            (inputs if kind == "input" else outputs).update(bits)
    return inputs, outputs


def read_places(path):
    """{instance: (x, y)} in database units, from a DEF's components."""
    places = {}
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[name.replace("\\", "")] = (int(x), int(y))
    return places


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-synth", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start's routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start's routed layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--changed", help="file of register name patterns (fnmatch) that change, one a line, # comments")
    parser.add_argument("--scan-flop", default=r"^DFFHQNx([123])_ASAP7_75t_(\w+)$=SDFHx{0}_ASAP7_75t_{1}")
    parser.add_argument("--edits", required=True, help="Tcl file of edits")
    parser.add_argument("--summary", required=True, help="JSON summary")
    args = parser.parse_args()

    lef = netlist.read_lef(netlist.cell_lefs(args.platform))
    functions = read_functions(args.platform)
    start = Design(args.start_synth, lef)
    new = Design(args.new_synth, lef)
    layout = Design(args.layout, lef)
    places = read_places(args.def_file)
    problems = []

    # Changed sinks
    start_sinks = start.sinks()
    new_sinks = new.sinks()
    changed = {}
    for sink, net in sorted(new_sinks.items()):
        name, pin = sink
        if sink not in start_sinks:
            changed[sink] = "new"
        elif new.value(net, functions) != start.value(start_sinks[sink], functions):
            changed[sink] = "changed"
    named = []
    if args.changed:
        for line in pathlib.Path(args.changed).read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                named.append(line)
    for pattern_text in named:
        matched = [sink for sink in new_sinks if sink[0] and fnmatch.fnmatchcase(sink[0], pattern_text)]
        if not matched:
            problems.append(f"changed register pattern {pattern_text} matches no register")
        for sink in matched:
            changed.setdefault(sink, "named")
    gone = sorted(sink for sink in start_sinks if sink not in new_sinks)
    for name, pin in gone:
        if name and name in layout.instances:
            problems.append(f"sink {name}/{pin} of the start is not in the new netlist")
    new_registers = sorted({name for (name, pin), kind in changed.items() if kind == "new" and name})
    for name, pin in changed:
        if not name:
            problems.append(f"output port {pin} changes, which this script does not edit")
        elif name not in new_registers and name not in layout.instances:
            problems.append(f"changed sink {name}/{pin} is not in the layout")
        elif new.master(name).startswith(("ICG", "fakeram")):
            problems.append(f"changed sink {name}/{pin} is a clock gate or macro input, which this script does not edit")

    # Cells of the changed cones, copied under the prefix
    cells = set()
    for sink in changed:
        new.cone(new_sinks[sink], cells)
    prefix = args.prefix

    def new_name(name):
        return prefix + name.strip("_").replace(".", "_")

    def leaf_net(net):
        """The layout's net for a leaf of the copied cones."""
        if net in ("1'b0", "1'b1"):
            problems.append(f"constant {net} at a cone leaf")
            return None
        if net not in new.driver:
            if net not in new.inputs:
                problems.append(f"cone leaf {net} has no driver")
                return None
            loads = layout.loads.get(net, [])
            # An input port reaches the logic through its buffer
            if len(loads) == 1 and TRANSPARENT.match(layout.master(loads[0][0])):
                return layout.net(loads[0][0], "Y")
            return net
        name, pin = new.driver[net]
        if name in cells:
            return prefix + "net_" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "")
        if name in new_registers:
            return prefix + "net_" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "")
        if name not in layout.instances:
            problems.append(f"cone leaf {name}/{pin} is not in the layout")
            return None
        found = layout.net(name, pin)
        if found is None:
            problems.append(f"cone leaf {name}/{pin} drives no net in the layout")
        return found

    edits = []
    created_nets = set()

    used_nets = set()

    def use_net(net):
        layout_net = leaf_net(net)
        if layout_net:
            used_nets.add(layout_net)
        if layout_net and layout_net.startswith(prefix) and layout_net not in created_nets:
            created_nets.add(layout_net)
            edits.append(f"eco_net {tcl_word(layout_net)}")
        return layout_net


    # New cells and their nets
    new_places = {}
    for name in sorted(cells):
        master, pins = new.instances[name]
        edits.append(f"eco_cell {tcl_word(new_name(name))} {master}")
    for name in new_registers:
        master = new.master(name)
        pattern, template = args.scan_flop.split("=")
        match = re.match(pattern, master)
        if not match:
            problems.append(f"new register {name} is a {master}, which has no scan twin")
            continue
        scan_master = template.format(*match.groups())
        edits.append(f"eco_cell {tcl_word(name)} {scan_master}")
    for name in sorted(cells) + new_registers:
        master, pins = new.instances[name]
        cell = new_name(name) if name in cells else name
        for pin, nets in sorted(pins.items()):
            if pin in CLOCK_PINS and name in new_registers:
                continue
            net = nets[0]
            if pin in lef[master].outputs:
                layout_net = prefix + "net_" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "")
                if layout_net not in created_nets:
                    created_nets.add(layout_net)
                    edits.append(f"eco_net {tcl_word(layout_net)}")
            else:
                layout_net = use_net(net)
            if layout_net:
                edits.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(layout_net)}")

    # Changed sinks of the layout onto the new cones
    for (name, pin), kind in sorted(changed.items()):
        if kind == "new" or not name:
            continue
        layout_net = use_net(new_sinks[(name, pin)])
        if layout_net:
            edits.append(f"eco_reconnect {tcl_word(name)} {pin} {tcl_word(layout_net)}")

    # Dead gates: the layout's cones of the changed sinks, less what other loads
    # keep, the new cells' leaves included
    kept_nets = {net for net in used_nets}
    disconnected = []
    for (name, pin) in changed:
        if name in layout.instances:
            net = layout.net(name, pin)
            if net is not None:
                disconnected.append((name, pin, net))
    removed_loads = {(name, pin) for name, pin, _ in disconnected}
    dead = set()
    pending = [net for _, _, net in disconnected]
    while pending:
        net = pending.pop()
        if net not in layout.driver or net in layout.outputs:
            continue
        driver, _ = layout.driver[net]
        if driver in dead or layout.sequential(driver) or layout.master(driver).startswith(("TAP", "FILL", "DECAP")):
            continue
        master, pins = layout.instances[driver]
        live = False
        for pin in lef[master].outputs:
            for out in pins.get(pin, []):
                if out in layout.outputs:
                    live = True
                for load in layout.loads.get(out, []):
                    if load not in removed_loads and load[0] not in dead:
                        live = True
        if any(out in kept_nets for pin in lef[master].outputs for out in pins.get(pin, [])):
            live = True
        if live:
            continue
        dead.add(driver)
        for pin in layout.input_pins(driver):
            removed_loads.add((driver, pin))
            input_net = layout.net(driver, pin)
            if input_net is not None:
                pending.append(input_net)
    edits[0:0] = [f"eco_remove {tcl_word(name)}" for name in sorted(dead)]

    # Clocks of the new registers, by the clock port or gate that the new netlist gives them
    clocks = {}
    for name in new_registers:
        source = new.clock_source(name)
        if source in new.instances and source not in layout.instances:
            problems.append(f"clock gate {source} of {name} is not in the layout")
        clocks[name] = source
        edits.append(f"eco_clock {tcl_word(name)} {tcl_word(source)}")

    # Places: each new cell at the mean of the cells it connects, repeated so
    # that chains of new cells settle between their ends
    neighbours = collections.defaultdict(set)
    by_net = collections.defaultdict(set)
    copied = {new_name(name): name for name in sorted(cells)}
    copied.update({name: name for name in new_registers})
    for line in edits:
        words = line.split()
        if words[0] in ("eco_connect", "eco_reconnect"):
            cell, net = words[1].strip("{}"), words[3].strip("{}")
            by_net[net].add(cell)
    for net, members in by_net.items():
        fixed = set()
        if not net.startswith(prefix):
            if net in layout.driver:
                fixed.add(layout.driver[net][0])
        for member in members:
            neighbours[member].update(members - {member})
            neighbours[member].update(fixed)
    for name, pin, net in disconnected:
        neighbours.setdefault(name, set())
    positions = {}
    for cell in copied:
        anchors = [places[other] for other in sorted(neighbours[cell]) if other in places and other not in copied]
        positions[cell] = tuple(sum(value) / len(anchors) for value in zip(*anchors)) if anchors else None
    known = [p for p in positions.values() if p]
    centre = tuple(sum(value) / len(known) for value in zip(*known)) if known else (0, 0)
    for cell in positions:
        if positions[cell] is None:
            positions[cell] = centre
    # A new register behind a clock gate is also drawn to the start's registers
    # behind that gate, as strongly as to all its other neighbours together,
    # so that it lands among the gate's clock leaves and its clock wire stays short
    gate_sinks = collections.defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        if SEQUENTIAL.match(master) and "CLK" in pins and name in places and not master.startswith(("ICG", "fakeram")):
            source = layout.clock_source(name)
            if source in layout.instances:
                gate_sinks[source].append(places[name])
    anchors = {}
    for name in new_registers:
        sinks = gate_sinks.get(clocks[name], [])
        if sinks:
            anchors[name] = tuple(sum(value) / len(sinks) for value in zip(*sinks))
    for _ in range(30):
        for cell in copied:
            # In name order, so that the sums and the places do not follow the
            # interpreter's hash seed
            points = [positions.get(other) or places.get(other) for other in sorted(neighbours[cell])]
            points = [point for point in points if point]
            if cell in anchors:
                points += [anchors[cell]] * max(1, len(points))
            if points:
                positions[cell] = tuple(sum(value) / len(points) for value in zip(*points))
    for cell, (x, y) in sorted(positions.items()):
        edits.append(f"eco_place {tcl_word(cell)} {int(x)} {int(y)}")

    pathlib.Path(args.edits).write_text(
        "# Edits of the ECO, written by scripts/eco_cones.py; read by the ECO's insert stage\n"
        + "\n".join(edits) + "\n")
    summary = {
        "sinks_changed": sorted(f"{name}/{pin}" for (name, pin), kind in changed.items() if kind == "changed"),
        "sinks_named": sorted(f"{name}/{pin}" for (name, pin), kind in changed.items() if kind == "named"),
        "registers_new": new_registers,
        "cells_copied": len(cells),
        "cells_removed": sorted(dead),
        "nets_created": len(created_nets),
        "clocks": clocks,
        "problems": problems,
    }
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco_cones: {len(summary['sinks_changed'])} changed sinks, {len(new_registers)} new registers, "
          f"{len(cells)} cells copied, {len(dead)} cells removed, {len(created_nets)} nets created")
    for problem in problems[:20]:
        print(f"eco_cones: {problem}")
    if problems:
        print(f"eco_cones: {len(problems)} problems, no edits are valid")
        return 1
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    thread = threading.Thread(target=lambda: status.append(main()))
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
