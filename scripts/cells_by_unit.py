#!/usr/bin/env python3
"""Cells, area and flops of dalby_svd by unit, in the synthesized, placed and
routed netlists.

Flat synthesis names only the registers, clock gates and SRAMs by their
hierarchy; the logic cells are numbered (_012345_). So a second run of the
same synthesis writes the netlist with the path of each kept module (the
lanes) in its made-up names (the command is in tools/), and is matched cell by
cell to the flat netlist (registers, macros and ports by name, logic cells by
type and the matched cells that drive their inputs), and each cell must drive
the loads of its match. Named cells take the unit of their name, cells of a
kept module that module, and the other logic cells the common unit of the
named cells and ports that their output reaches (a lane's input pin counts as
the datapath). The placed and routed netlists
keep the names of the flat one. Cells that layout added are counted apart
when they come from a clock port or a clock gate (clock tree) or from scan_en
or test_mode (scan-enable buffers); the others take the unit of the cell that
drives the net they were put on, through chains of added cells, or with no
such driver (tie cells, input buffers) the common unit of their loads.

Run by make cells-by-unit. The synthesized netlist's SHA-256 must be the one
that the layout's stages list in their sums. It fails (exit 1) when the two
synthesized netlists do not match cell for cell, or when the placed and
routed totals differ from the layout's own summaries. A layout that has no
placed stage (an ECO's) is counted with --no-placed, and with --base when its
routed cells carry the names of another layout's synthesized netlist. Writes
OUT/cells_by_unit.json, OUT/cells_by_unit.md and OUT/cells_by_unit.rst.
"""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Liberty: area and pin directions

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
AREA_RE = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
DIR_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')


def liberty_files(platform):
    """The slow-corner files that flow/libraries.tcl reads: R, L and SL, each
    group's first by sorted name, and the SRAM."""
    files = []
    for vt in ("R", "L", "SL"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"no Liberty file for {group} {vt}VT SS under {platform}")
            files.append(found[0])
    files.append(f"{platform}/lib/NLDM/fakeram7_64x256.lib")
    return files


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = CELL_RE.match(line)
                if found:
                    cell = found.group(1)
                    cells.setdefault(cell, {"area": None, "pins": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = AREA_RE.match(line)
                if found and pin is None:
                    cells[cell]["area"] = float(found.group(1))
                    continue
                found = PIN_RE.match(line)
                if found:
                    pin = found.group(2)
                    continue
                found = DIR_RE.match(line)
                if found and pin is not None:
                    cells[cell]["pins"].setdefault(pin, found.group(1))
    return cells


def sequential_cells(liberty_paths):
    """Cells with a clock pin."""
    found = set()
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"^\s*clock\s*:\s*true", line):
                    found.add(cell)
    return found


# ----------------------------------------------------------------------------
# Structural Verilog

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN_RE.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}        # net -> (msb, lsb)
        self.directions = {}    # port -> input/output/inout
        self.instances = []     # (type, name, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)


def constant_bits(token):
    width, value = token.split("'")
    width = int(width)
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[1:] if value[0].lower() in "bhdo" else value[2:]
    digits = digits.replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        return ["1'bx"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    count = len(tokens)

    def expression(module, at):
        """Bits of an expression, msb first; returns (bits, next position)."""
        token = tokens[at]
        if token == "{":
            bits = []
            at += 1
            while tokens[at] != "}":
                if tokens[at] == ",":
                    at += 1
                    continue
                part, at = expression(module, at)
                bits.extend(part)
            return bits, at + 1
        if "'" in token:
            return constant_bits(token), at + 1
        name = name_of(token)
        at += 1
        if at < count and tokens[at] == "[":
            first = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                second = int(tokens[at + 3])
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)], at + 5
            return [f"{name}[{first}]"], at + 3
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], at
        return [name], at

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(name_of(tokens[position]))
                position += 1
            position += 1
        position += 1  # ;
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in KEYWORDS:
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        net = name_of(tokens[position])
                        if span:
                            module.ranges[net] = span
                        if word in ("input", "output", "inout"):
                            module.directions[net] = word
                    position += 1
                position += 1
            elif word == "assign":
                lhs, position = expression(module, position + 1)
                rhs, position = expression(module, position + 1)  # skip =
                module.assigns.append((lhs, rhs))
                position += 1
            else:
                kind = name_of(word)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    position += 1
                instance = name_of(tokens[position])
                position += 1
                pins = {}
                position += 1  # (
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"{path}: positional connection in {instance}")
                    pin = name_of(tokens[position + 1])
                    position += 3  # . pin (
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = expression(module, position)
                    position += 1  # )
                position += 2  # ) ;
                module.instances.append((kind, instance, pins))
        position += 1
    return modules


class Design:
    """A flat list of leaf cells with bit-level nets."""

    def __init__(self):
        self.cells = {}      # name -> {"type", "pins": {pin: [net]}, "module"}
        self.ports = {}      # top port bit -> direction
        self.parent = {}     # union-find of nets joined by assigns and ports

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second


def flatten(modules, top, library):
    """Leaf cells of top with hierarchical names joined by '.', each with the
    instance path of the module that holds it."""
    design = Design()
    module = modules[top]
    for port in module.ports:
        span = module.ranges.get(port)
        bits = [port] if span is None else [f"{port}[{i}]" for i in range(min(span), max(span) + 1)]
        for bit in bits:
            design.ports[bit] = module.directions[port]

    def local(prefix, net):
        return net if net.startswith("1'b") else prefix + net

    def walk(module, prefix, path, outer):
        def net_of(net):
            return outer.get(net) or local(prefix, net)

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                design.join(net_of(left), net_of(right))
        for kind, name, pins in module.instances:
            if kind in modules:
                child = modules[kind]
                mapping = {}
                for pin, bits in pins.items():
                    span = child.ranges.get(pin)
                    inner = [pin] if span is None else [f"{pin}[{i}]" for i in
                                                        range(span[0], span[1] + (-1 if span[0] >= span[1] else 1),
                                                              -1 if span[0] >= span[1] else 1)]
                    if len(inner) != len(bits):
                        raise ValueError(f"{kind} {name}: pin {pin} has {len(inner)} bits, connection {len(bits)}")
                    for inside, outside in zip(inner, bits):
                        mapping[inside] = net_of(outside)
                walk(child, prefix + name + ".", path + [name], mapping)
            else:
                if kind not in library:
                    raise ValueError(f"cell type {kind} has no Liberty or module")
                design.cells[prefix + name] = {
                    "type": kind,
                    "pins": {pin: [net_of(bit) for bit in bits] for pin, bits in pins.items()},
                    "module": ".".join(path),
                }

    walk(module, "", [], {})
    for cell in design.cells.values():
        for pin, nets in cell["pins"].items():
            cell["pins"][pin] = [design.find(net) for net in nets]
    return design


# ----------------------------------------------------------------------------
# Connectivity

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7")


def connectivity(design, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in design.cells.items():
        pins = library.get(cell["type"], {"pins": {}})["pins"]
        for pin, nets in cell["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                raise ValueError(f"{cell['type']} has no pin {pin} in Liberty")
            for index, net in enumerate(nets):
                if direction == "output":
                    drivers[net] = (name, pin, index)
                else:
                    loads[net].append((name, pin, index))
    for port, direction in design.ports.items():
        if direction == "input":
            drivers[port] = ("<port>", port, 0)
        else:
            loads[port].append(("<port>", port, 0))
    return drivers, loads


def is_anchor(name):
    """Cells whose name carries the hierarchy (registers, clock gates, SRAMs)."""
    return not re.fullmatch(r"_\d+_", name.split(".")[-1])


def match(hier, flat, library):
    """Map each cell of the flat netlist to the cell of the kept-hierarchy
    netlist with the same type and the same matched drivers on the same pins.
    Returns {flat cell: hier cell} and the names left unmatched."""

    def signatures(design):
        drivers, _ = connectivity(design, library)
        memo = {}

        def key_of(net):
            if net.startswith("1'b"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return "<undriven>"
            cell, pin, index = driver
            if cell == "<port>":
                return f"port:{pin}"
            return (signature(cell), pin, index)

        def depends(name):
            if is_anchor(name):
                return []
            cell = design.cells[name]
            pins = library[cell["type"]]["pins"]
            found = []
            for pin, nets in cell["pins"].items():
                if pins[pin] == "output":
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver[0] != "<port>":
                        found.append(driver[0])
            return found

        def compute(name):
            if is_anchor(name):
                return ("anchor", name)
            cell = design.cells[name]
            pins = library[cell["type"]]["pins"]
            parts = []
            for pin in sorted(cell["pins"]):
                if pins[pin] == "output":
                    continue
                parts.append((pin, tuple(key_of(net) for net in cell["pins"][pin])))
            return hashlib.sha1(repr((cell["type"], parts)).encode()).hexdigest()

        def signature(name):
            if name in memo:
                return memo[name]
            on_path = {name}
            stack = [(name, iter(depends(name)))]
            while stack:
                current, pending = stack[-1]
                for other in pending:
                    if other in memo:
                        continue
                    if other in on_path:
                        raise ValueError(f"combinational loop through {other}")
                    on_path.add(other)
                    stack.append((other, iter(depends(other))))
                    break
                else:
                    memo[current] = compute(current)
                    on_path.discard(current)
                    stack.pop()
            return memo[name]

        groups = collections.defaultdict(list)
        for name in design.cells:
            groups[signature(name)].append(name)
        return groups

    hier_groups = signatures(hier)
    flat_groups = signatures(flat)
    mapping = {}
    unmatched = []
    alike = collections.Counter()
    for key, names in flat_groups.items():
        others = hier_groups.get(key, [])
        if len(others) != len(names):
            unmatched.extend(names)
            continue
        if len(names) > 1:
            alike["cells"] += len(names)
            if len({hier.cells[other]["module"] for other in others}) > 1:
                alike["cells in groups that span units"] += len(names)
        for flat_name, hier_name in zip(sorted(names), sorted(others)):
            mapping[flat_name] = hier_name
    return mapping, unmatched, alike


# ----------------------------------------------------------------------------
# Units

def common_unit(units):
    """The deepest unit that contains all of them ('' is the top module)."""
    units = [unit.split(".") if unit else [] for unit in units]
    if not units:
        return ""
    common = []
    for parts in zip(*units):
        if all(part == parts[0] for part in parts):
            common.append(parts[0])
        else:
            break
    return ".".join(common)


CLOCK_TREE = "<clock tree>"
SCAN_ENABLE = "<scan enable>"


def placed_units(design, library, base_units):
    """Unit of every cell of a layout netlist. A cell of the synthesized
    netlist keeps its unit by name. A cell that layout added is traced back
    through added buffers and inverters: from a clock port or a clock gate's
    output it is a clock-tree cell, from scan_en or test_mode a scan-enable
    buffer. Other added cells take the common unit of the cells that drive
    their inputs (through chains of added cells), or, driven by a port or by
    nothing (tie cells, input buffers), the common unit of their loads."""
    drivers, loads = connectivity(design, library)
    units = {}
    how = collections.Counter()
    classes = {}
    for name, cell in design.cells.items():
        if PHYSICAL.match(cell["type"]):
            units[name] = "<physical>"
        elif name in base_units:
            units[name] = base_units[name]
            how["same name as in synthesis"] += 1

    def pins_of(name, output):
        cell = design.cells[name]
        pins = library[cell["type"]]["pins"]
        return [net for pin, nets in cell["pins"].items()
                if (pins[pin] == "output") == output for net in nets]

    def source(name):
        """Follow added one-input cells back to the first other driver."""
        seen = set()
        while name not in base_units and name not in seen:
            seen.add(name)
            nets = pins_of(name, False)
            if len(nets) != 1:
                return ("cell", name)
            driver = drivers.get(nets[0])
            if driver is None:
                return ("none", None)
            if driver[0] == "<port>":
                return ("port", driver[1])
            name = driver[0]
        return ("cell", name)

    def by_driver(name, seen):
        if name in units:
            return units[name]
        if name in seen:
            return None
        seen.add(name)
        found = []
        for net in pins_of(name, False):
            driver = drivers.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            unit = by_driver(driver[0], seen)
            if unit is not None:
                found.append(unit)
        return common_unit(found) if found else None

    def by_loads(name, seen):
        if name in units:
            return units[name]
        if name in seen:
            return None
        seen.add(name)
        found = []
        for net in pins_of(name, True):
            for load, pin, index in loads.get(net, []):
                if load == "<port>":
                    found.append("")
                    continue
                unit = by_loads(load, seen)
                if unit is not None:
                    found.append(unit)
        return common_unit(found) if found else None

    pending = [name for name in design.cells if name not in units]
    for name in pending:
        kind, origin = source(name)
        if kind == "port" and origin in ("clk", "hclk"):
            units[name] = CLOCK_TREE
            how["added, clock tree"] += 1
            classes[name] = "added, clock tree"
        elif kind == "cell" and design.cells[origin]["type"].startswith("ICG"):
            units[name] = CLOCK_TREE
            how["added, clock tree"] += 1
            classes[name] = "added, clock tree"
        elif kind == "port" and origin in ("scan_en", "test_mode"):
            units[name] = SCAN_ENABLE
            how["added, scan enable"] += 1
            classes[name] = "added, scan enable"
    sys.setrecursionlimit(100000)
    for name in pending:
        if name in units:
            continue
        unit = by_driver(name, set())
        if unit is not None:
            units[name] = unit
            how["added, unit of its drivers"] += 1
            classes[name] = "added, unit of its drivers"
    for name in pending:
        if name in units:
            continue
        unit = by_loads(name, set())
        units[name] = unit if unit is not None else ""
        how["added, unit of its loads"] += 1
        classes[name] = "added, unit of its loads"
    return units, how, classes


def fanout_units(design, library, known_units, known=None):
    """Each numbered logic cell outside known (by default the named cells)
    gets the common unit of the known cells and ports that its output reaches
    through other logic cells, or None if it reaches none."""
    if known is None:
        known = {name for name in design.cells if is_anchor(name)}
    _, loads = connectivity(design, library)
    memo = {}

    def outputs(name):
        cell = design.cells[name]
        pins = library[cell["type"]]["pins"]
        return [net for pin, nets in cell["pins"].items() if pins[pin] == "output" for net in nets]

    def unit_of(root):
        stack = [root]
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            waiting = []
            found = []
            for net in outputs(name):
                for load, pin, index in loads.get(net, []):
                    if load == "<port>":
                        found.append("")
                    elif load in known:
                        found.append(known_units[load])
                    elif load in memo:
                        found.append(memo[load])
                    else:
                        waiting.append(load)
            if waiting:
                stack.extend(waiting)
                continue
            memo[name] = common_unit([unit for unit in found if unit is not None]) if found else None
            stack.pop()
        return memo[root]

    return {name: unit_of(name) for name in design.cells if name not in known}


def unit_of_name(name):
    """Instance path in a cell's name ('' at the top)."""
    return name.rsplit(".", 1)[0] if "." in name else ""


def synthesis_units(flat, named, library):
    """Unit of every cell of the flat netlist. named is the same synthesis
    written with the paths of its kept modules in the made-up names; the two
    must match cell for cell. Named cells take the unit of their name, cells
    of a kept module that module, and the other numbered cells the common unit
    of the named cells and ports that their output reaches. A load inside a
    kept module counts as the module's parent, because the cell that drives it
    lies outside the module's border."""
    mapping, unmatched, alike = match(named, flat, library)
    if len(flat.cells) != len(named.cells) or unmatched:
        return None, {"flat": len(flat.cells), "named": len(named.cells), "unmatched": len(unmatched),
                      "examples": sorted(unmatched)[:3]}
    # identical cells (same type and drivers) were paired by name; pair them
    # by their loads instead, since a cell of one lane has a twin in each other
    _, flat_loads = connectivity(flat, library)
    _, named_loads = connectivity(named, library)

    def loads_of(design, loads, name, rename):
        pins = library[design.cells[name]["type"]]["pins"]
        return tuple(sorted((rename(load), pin) for output, nets in design.cells[name]["pins"].items()
                            if pins[output] == "output" for net in nets for load, pin, _ in loads.get(net, [])))

    own = {name: loads_of(named, named_loads, name, lambda load: load) for name in named.cells}
    swapped = [name for name in flat.cells
               if loads_of(flat, flat_loads, name, lambda load: mapping.get(load, load)) != own[mapping[name]]]
    spare = collections.defaultdict(list)
    for name in swapped:
        spare[(flat.cells[name]["type"], own[mapping[name]])].append(mapping[name])
    repaired = {}
    for name in swapped:
        twins = spare.get((flat.cells[name]["type"], loads_of(flat, flat_loads, name, lambda load: mapping.get(load, load))))
        if twins:
            repaired[name] = twins.pop()
    mapping.update(repaired)
    alike["paired by their loads"] = len(repaired)
    differ = [name for name in swapped if name not in repaired] + \
        [name for name in flat.cells if flat.cells[name]["type"] != named.cells[mapping[name]]["type"]]
    if differ:
        return None, {"flat": len(flat.cells), "named": len(named.cells), "unmatched": len(differ),
                      "examples": differ[:3]}

    kept_modules = {unit_of_name(mapping[name]) for name in flat.cells
                    if not is_anchor(name) and not is_anchor(mapping[name]) and "." in mapping[name]}
    units = {}
    for name in flat.cells:
        if is_anchor(name):
            units[name] = unit_of_name(name)
        elif "." in mapping[name]:
            units[name] = unit_of_name(mapping[name])

    def kept_module(unit):
        for module in kept_modules:
            if unit == module or unit.startswith(module + "."):
                return module
        return None

    # loads seen from outside: a cell in a kept module stands for the module's parent
    outside = {}
    for name, unit in units.items():
        module = kept_module(unit)
        outside[name] = unit_of_name(module) if module else unit
    by_fanout = fanout_units(flat, library, outside, known=set(units))
    for name, unit in by_fanout.items():
        units[name] = unit or ""
    stats = {"matched": len(mapping), "identical_cells": alike, "kept_modules": sorted(kept_modules),
             "named": sum(1 for name in flat.cells if is_anchor(name)),
             "in_kept_modules": sum(1 for name in flat.cells if not is_anchor(name) and "." in mapping[name]),
             "by_fanout": sum(1 for name in flat.cells if not is_anchor(name) and "." not in mapping[name]),
             "by_fanout_reaching_nothing": sum(1 for unit in by_fanout.values() if unit is None)}
    return units, stats


# ----------------------------------------------------------------------------
# Tables

LABELS = {
    "": "dalby_svd, top-level logic",
    CLOCK_TREE: "Clock tree (added at CTS)",
    SCAN_ENABLE: "Scan-enable buffers (added in layout)",
}


def unit_rows(units):
    """Rows of the table: the top-level instances, and inside the datapath,
    the sequencer and the ingest buffer their own instances. A row holds the
    cells of its unit less those of the rows below it. The instances come
    from the units' paths, where an indexed level (g_lane[0]) is a generate
    block and the instance lies one level further down."""
    def instance(parts, depth):
        taken = parts[:depth]
        while len(taken) < len(parts) and re.search(r"\[\d+\]$", taken[-1]):
            taken = parts[:len(taken) + 1]
        return ".".join(taken)

    rows = set()
    for unit in set(units):
        if not unit or unit.startswith("<"):
            continue
        parts = unit.split(".")
        rows.add(instance(parts, 1))
        if parts[0] in ("u_datapath", "u_sequencer", "u_ingest") and len(parts) > 1:
            rows.add(instance(parts, 2))
    return sorted(rows)


def row_of(unit, rows):
    if unit.startswith("<"):
        return unit
    best = ""
    for row in rows:
        if (unit == row or unit.startswith(row + ".")) and len(row) > len(best):
            best = row
    return best


def tally(design, units, library, rows, base_names):
    table = collections.defaultdict(collections.Counter)
    for name, cell in design.cells.items():
        kind = cell["type"]
        row = row_of(units[name], rows)
        entry = table[row]
        if row == "<physical>":
            entry["cells"] += 1
            continue
        area = library[kind]["area"]
        if area is None:
            raise ValueError(f"{kind} has no area in Liberty")
        if kind.startswith("fakeram7"):
            entry["macros"] += 1
            entry["macro_area"] += area
            continue
        entry["cells"] += 1
        entry["area"] += area
        if name not in base_names:
            entry["added"] += 1
        if re.match(r"(DFF|SDF)", kind):
            entry["flops"] += 1
        if kind.startswith("ICG"):
            entry["clock_gates"] += 1
    return table


def ordered(rows):
    """Datapath first, then the sequencer, the interfaces, the SRAM
    wrappers, the top level and what layout added."""
    def rank(row):
        for position, prefix in enumerate(("u_datapath.g_lane", "u_datapath.u_rotation", "u_datapath.u_crossbar",
                                           "u_datapath.u_coef", "u_datapath.u_write_back", "u_datapath.u_reduce",
                                           "u_datapath.u_read", "u_datapath.", "u_datapath", "u_datapath_gate",
                                           "u_sequencer.", "u_sequencer", "u_ingest", "u_chain_rx", "u_chain_tx",
                                           "u_ahb_regs", "u_reg_bridge", "u_core_reset", "u_ing", "u_wb", "u_cq",
                                           "u_vs")):
            if row.startswith(prefix):
                return (position, row)
        return (99, {"": 0, CLOCK_TREE: 1, SCAN_ENABLE: 2}.get(row, 3), row)
    return sorted(rows, key=rank)


GROUPS = [
    ("Lane 0", ["u_datapath.g_lane[0].u_lane"]),
    ("Lane 1", ["u_datapath.g_lane[1].u_lane"]),
    ("Lane 2", ["u_datapath.g_lane[2].u_lane"]),
    ("Lane 3", ["u_datapath.g_lane[3].u_lane"]),
    ("Rotation-parameter unit", ["u_datapath.u_rotation"]),
    ("Coefficient files", ["u_datapath.u_coef"]),
    ("Operand crossbar", ["u_datapath.u_crossbar"]),
    ("Write-back register", ["u_datapath.u_write_back"]),
    ("Reduction tree", ["u_datapath.u_reduce", "u_datapath.u_reduce_strobe", "u_datapath.u_reduce_tag"]),
    ("Read ports", ["u_datapath.u_read_a", "u_datapath.u_read_b"]),
    ("Stage delay lines", ["u_datapath.u_xbar_fields", "u_datapath.u_xbar_strobes", "u_datapath.u_result_fields",
                           "u_datapath.u_result_strobes", "u_datapath.u_write_fields",
                           "u_datapath.u_write_strobes"]),
    ("Datapath, other", ["u_datapath", "u_datapath_gate"]),
    ("QR job", ["u_sequencer.u_qr"]),
    ("Merge job", ["u_sequencer.u_merge"]),
    ("SVD job", ["u_sequencer.u_svd"]),
    ("Send job", ["u_sequencer.u_send"]),
    ("Sequencer, other", ["u_sequencer", "u_sequencer.u_jobs_gate"]),
    ("Ingest buffer", ["u_ingest", "u_ingest.u_receiver"]),
    ("Chain receiver", ["u_chain_rx"]),
    ("Chain transmitter", ["u_chain_tx"]),
    ("AHB registers and bridge", ["u_ahb_regs", "u_reg_bridge"]),
    ("Reset synchronizers", ["u_core_reset", "u_core_reset_bus"]),
    ("SRAM wrappers (logic at the macro pins)", ["u_ing0", "u_ing1", "u_wb0", "u_wb1", "u_cq", "u_vs"]),
    ("Top level (shared and port logic)", [""]),
    ("Scan-enable buffers", [SCAN_ENABLE]),
    ("Clock tree", [CLOCK_TREE]),
]


def write_rst(results, path):
    stages = results["stages"]
    covered = {row for _, members in GROUPS for row in members}
    for stage, table in stages.items():
        left = [row for row in table if row not in covered and row != "<physical>"]
        if left:
            raise ValueError(f"rows of {stage} in no group: {left}")

    def total(stage, members, field):
        return sum(stages[stage].get(row, {}).get(field, 0) for row in members)

    layout = "placed" if "placed" in stages else "routed"
    title = layout.capitalize()
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Unit", "     - Synthesized cells", f"     - {title} cells", f"     - {title} area (um2)",
             "     - Flip-flops", f"     - Share of {layout} cells"]
    layout_total = results["totals"][layout]["cells"]
    for label, members in GROUPS:
        synthesized = total("synthesized", members, "cells")
        laid = total(layout, members, "cells")
        if synthesized == 0 and laid == 0:
            continue
        lines += [f"   * - {label}", f"     - {synthesized:,}", f"     - {laid:,}",
                  f"     - {total(layout, members, 'area'):,.1f}", f"     - {total(layout, members, 'flops'):,}",
                  f"     - {100.0 * laid / layout_total:.1f}%"]
    totals = results["totals"]
    lines += ["   * - Total", f"     - {totals['synthesized']['cells']:,}", f"     - {totals[layout]['cells']:,}",
              f"     - {totals[layout]['area']:,.1f}", f"     - {totals[layout]['flops']:,}", "     - 100%"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compute_totals(results):
    results["totals"] = {
        stage: {"cells": sum(e.get("cells", 0) for r, e in table.items() if r != "<physical>"),
                "area": sum(e.get("area", 0.0) for r, e in table.items() if r != "<physical>"),
                "flops": sum(e.get("flops", 0) for e in table.values()),
                "macro_area": sum(e.get("macro_area", 0.0) for e in table.values())}
        for stage, table in results["stages"].items()}


def write_tables(results, path):
    stages = results["stages"]
    rows = set()
    for table in stages.values():
        rows.update(row for row in table if row != "<physical>")
    rows = ordered(rows)
    totals = results["totals"]
    layouts = [stage for stage in ("placed", "routed") if stage in stages]
    share = layouts[0]

    def get(stage, row, field, default=0):
        return stages[stage].get(row, {}).get(field, default)

    header = "| Unit (instance) | Synth cells | Synth area um2 |"
    for stage in layouts:
        header += f" {stage.capitalize()} cells | of them added | {stage.capitalize()} area um2 |"
    header += f" Flops | Share of synth cells | Share of {share} cells |"
    lines = [header, "|---|" + "---:|" * (2 + 3 * len(layouts) + 3)]
    for row in rows + ["<total>"]:
        if row == "<total>":
            line = f"| Total standard cells | {totals['synthesized']['cells']} | {totals['synthesized']['area']:.1f} |"
            for stage in layouts:
                line += (f" {totals[stage]['cells']} | {sum(get(stage, r, 'added') for r in rows)} |"
                         f" {totals[stage]['area']:.1f} |")
            line += f" {totals[share]['flops']} | 100% | 100% |"
        else:
            line = (f"| {LABELS.get(row, row)} | {get('synthesized', row, 'cells')} |"
                    f" {get('synthesized', row, 'area', 0.0):.1f} |")
            for stage in layouts:
                line += f" {get(stage, row, 'cells')} | {get(stage, row, 'added')} | {get(stage, row, 'area', 0.0):.1f} |"
            line += (f" {get(share, row, 'flops')} |"
                     f" {100.0 * get('synthesized', row, 'cells') / totals['synthesized']['cells']:.2f}% |"
                     f" {100.0 * get(share, row, 'cells') / totals[share]['cells']:.2f}% |")
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def recorded_netlist(netlist, layout):
    """SHA-256 of the synthesized netlist, which the sums of the layout's
    stages must list with that same value."""
    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    recorded = []
    for sums in sorted(glob.glob(f"{layout}/*.sums")):
        with open(sums) as handle:
            for line in handle:
                value, listed = line.split()
                if os.path.realpath(listed) == os.path.realpath(netlist):
                    recorded.append((os.path.basename(sums), value))
    if not recorded:
        sys.exit(f"no stage of the layout in {layout} lists {netlist} in its sums")
    for sums, value in recorded:
        if value != digest:
            sys.exit(f"{netlist} ({digest[:12]}) is not the netlist that {layout}/{sums} lists ({value[:12]})")
    print(f"synthesized netlist {digest[:12]} as {', '.join(sums for sums, _ in recorded)} of {layout} list it")
    return digest


def units_of_netlist(netlist, variant, rtl_list, layout, arguments, library):
    digest = recorded_netlist(netlist, layout)
    if not os.path.exists(f"{variant}/dalby_svd.v"):
        os.makedirs(variant, exist_ok=True)
        environment = dict(os.environ, PLATFORM_DIR=arguments.platform, RTL_LIST=os.path.abspath(rtl_list),
                           FLOW_THREADS=arguments.threads)
        print(f"synthesis naming the kept modules into {variant}")
        subprocess.run(arguments.synthesize_units.split() + [variant], env=environment, check=True)
    flat = flatten(parse_netlist(netlist), "dalby_svd", library)
    named = flatten(parse_netlist(f"{variant}/dalby_svd.v"), "dalby_svd", library)
    print(f"flat netlist {len(flat.cells)} cells, netlist with module paths {len(named.cells)} cells")
    units, stats = synthesis_units(flat, named, library)
    if units is None:
        sys.exit(f"{variant}/dalby_svd.v does not match {netlist} cell for cell: {stats['flat']} against "
                 f"{stats['named']} cells, {stats['unmatched']} unmatched or of another type, such as "
                 f"{stats['examples']}")
    print(f"matched {stats['matched']} cells: {stats['named']} named, {stats['in_kept_modules']} in the kept "
          f"modules {stats['kept_modules']}, {stats['by_fanout']} by fan-out "
          f"({stats['by_fanout_reaching_nothing']} reaching no named cell or port)")
    return flat, units, stats, digest


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True, help="layout build folder: *.sums, the placed and routed netlists")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--rtl-list", required=True, help="file list of the RTL")
    parser.add_argument("--synthesize-units", required=True,
                        help="command that synthesizes the RTL naming the cells of kept modules, given the output folder")
    parser.add_argument("--variant", required=True, help="output folder of that synthesis")
    parser.add_argument("--no-placed", action="store_true", help="the layout has no placed stage of its own")
    parser.add_argument("--base", help="layout build folder whose synthesized netlist (synth/dalby_svd.v, rtl.list, "
                        "synth_units/) named the routed cells, where it is not the layout's own")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True, help="folder for the figures (JSON) and the tables")
    arguments = parser.parse_args()

    layout = os.path.abspath(arguments.layout)
    os.makedirs(arguments.out, exist_ok=True)
    library = read_liberty(liberty_files(arguments.platform))
    # physical-only cells: no Liberty view, no area counted
    for kind in ("TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5"):
        for vt in ("R", "L", "SL"):
            library.setdefault(f"{kind}_ASAP7_75t_{vt}", {"area": None, "pins": {}})

    flat, synth_units, synth_stats, digest = units_of_netlist(
        os.path.abspath(arguments.netlist), os.path.abspath(arguments.variant), arguments.rtl_list, layout,
        arguments, library)
    if arguments.base:
        base = os.path.abspath(arguments.base)
        print(f"routed cells named after the synthesized netlist of {base}")
        base_flat, base_units, _, base_digest = units_of_netlist(
            f"{base}/synth/dalby_svd.v", f"{base}/synth_units", f"{base}/rtl.list", base, arguments, library)
    else:
        base_flat, base_units, base_digest = flat, synth_units, digest

    def row_units(design, units):
        return [units[name] for name in design.cells if is_anchor(name)] + \
               [units[name] for name in design.cells if not is_anchor(name) and units[name] in synth_stats["kept_modules"]]
    rows = unit_rows(row_units(flat, synth_units) + row_units(base_flat, base_units))

    results = {"netlist_sha256": digest, "base_netlist_sha256": base_digest, "rows": rows,
               "synthesis": synth_stats, "stages": {}}
    results["stages"]["synthesized"] = tally(flat, synth_units, library, rows, set(flat.cells))
    # what the top level holds: cells whose loads lie in several top-level
    # units, or that reach a top-level port
    drivers, loads = connectivity(flat, library)
    top_kinds = collections.Counter()
    for name, unit in synth_units.items():
        if unit != "" or flat.cells[name]["type"].startswith("fakeram7"):
            continue
        pins = library[flat.cells[name]["type"]]["pins"]
        reached = set()
        for pin, nets in flat.cells[name]["pins"].items():
            if pins[pin] != "output":
                continue
            for net in nets:
                for load, _, _ in loads.get(net, []):
                    reached.add("<port>" if load == "<port>" else synth_units[load].split(".")[0])
        if "<port>" in reached:
            top_kinds["drives a top-level output port"] += 1
        elif len(reached - {""}) > 1:
            top_kinds["loads in two or more top-level units"] += 1
        else:
            top_kinds["other"] += 1
        if flat.cells[name]["type"].startswith("INV"):
            top_kinds["of all, inverters"] += 1
    results["top_level"] = top_kinds
    print(f"top-level cells: {dict(top_kinds)}")

    stages = [("routed", "final.v", "final.summary.txt")]
    if not arguments.no_placed:
        stages.insert(0, ("placed", "detailed_place.v", "detailed_place.summary.txt"))
    known = set(base_units.values())
    for stage, file, _ in stages:
        design = flatten(parse_netlist(f"{layout}/{file}"), "dalby_svd", library)
        # registers that the layout gained (an ECO's) take the unit of their name
        reference = dict(base_units)
        gained = [name for name, cell in design.cells.items()
                  if name not in base_units and is_anchor(name) and re.match(r"(DFF|SDF|ICG)", cell["type"])
                  and unit_of_name(name) in known]
        for name in gained:
            reference[name] = unit_of_name(name)
        units, how, classes = placed_units(design, library, reference)
        if gained:
            how["same name as in synthesis"] -= len(gained)
            how["added register, unit of its name"] += len(gained)
            for name in gained:
                classes[name] = "added register, unit of its name"
        results["stages"][stage] = tally(design, units, library, rows, set(base_flat.cells))
        results[f"{stage}_how"] = how
        results[f"{stage}_kept"] = sum(1 for name in design.cells if name in base_units)
        results[f"{stage}_removed"] = sum(1 for name in base_units if name not in design.cells)
        retyped = collections.Counter()
        for name, cell in design.cells.items():
            if name not in base_units or cell["type"] == base_flat.cells[name]["type"]:
                continue
            before, after = base_flat.cells[name]["type"], cell["type"]
            if before.startswith("DFF") and after.startswith("SDF"):
                retyped["flop to scan flop"] += 1
            elif before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0]:
                retyped["same cell, other threshold voltage"] += 1
            else:
                retyped["other size or function"] += 1
        results[f"{stage}_retyped"] = sum(retyped.values())
        results[f"{stage}_retyped_kinds"] = retyped
        added = collections.Counter()
        for name, cell in design.cells.items():
            if name not in base_units and not PHYSICAL.match(cell["type"]):
                prefix = re.sub(r"\d+", "#", name.split(".")[-1])
                prefix = "<tie cell named after its load>" if cell["type"].startswith("TIE") else \
                    re.sub(r"[#_]*$", "", re.split(r"[_#]", prefix)[0]) or prefix
                added[f"{prefix} / {classes[name]}"] += 1
        results[f"{stage}_added_by_name"] = added
        results[f"{stage}_added_by_function"] = collections.Counter(
            re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", cell["type"]) for name, cell in design.cells.items()
            if name not in base_units and not PHYSICAL.match(cell["type"]))
        results[f"{stage}_physical"] = collections.Counter(cell["type"] for cell in design.cells.values()
                                                           if PHYSICAL.match(cell["type"]))
        print(f"{stage}: {len(design.cells)} instances, kept {results[stage + '_kept']}, "
              f"removed {results[stage + '_removed']}, retyped {results[stage + '_retyped']}, {dict(how)}")

    compute_totals(results)

    # totals against the figures that the layout stages wrote themselves
    for stage, _, summary in stages:
        with open(f"{layout}/{summary}") as handle:
            figures = dict(line.split() for line in handle if line.strip())
        counted = results["totals"][stage]["cells"]
        if int(figures["cells"]) != counted:
            sys.exit(f"{stage}: {counted} cells counted, the layout's {summary} says {figures['cells']}")
        if "cell_area_um2" in figures and abs(float(figures["cell_area_um2"]) - results["totals"][stage]["area"]) > 0.1:
            sys.exit(f"{stage}: area {results['totals'][stage]['area']:.1f} counted, {summary} says "
                     f"{figures['cell_area_um2']}")
        print(f"{stage}: {counted} cells, as {summary} says")

    # one lane's share
    lanes = [row for row in rows if ".g_lane[" in row]
    share = {}
    for stage in results["stages"]:
        cells = [results["stages"][stage][row]["cells"] for row in lanes]
        areas = [results["stages"][stage][row]["area"] for row in lanes]
        share[stage] = {"lane_cells": cells, "total_cells": results["totals"][stage]["cells"],
                        "cell_share_pct": [round(100.0 * c / results["totals"][stage]["cells"], 2) for c in cells],
                        "area_share_pct": [round(100.0 * a / results["totals"][stage]["area"], 2) for a in areas],
                        "area_share_with_sram_pct": [round(100.0 * a / (results["totals"][stage]["area"] +
                                                                         results["totals"][stage]["macro_area"]), 2)
                                                     for a in areas]}
        print(f"{stage}: one lane {min(cells)}..{max(cells)} of {results['totals'][stage]['cells']} cells, "
              f"{min(share[stage]['cell_share_pct'])}..{max(share[stage]['cell_share_pct'])}%")
    results["lane_share"] = share

    write_tables(results, f"{arguments.out}/cells_by_unit.md")
    write_rst(results, f"{arguments.out}/cells_by_unit.rst")
    with open(f"{arguments.out}/cells_by_unit.json", "w") as handle:
        json.dump(results, handle, indent=1, default=dict)
    print(f"figures: {arguments.out}/cells_by_unit.json, tables: {arguments.out}/cells_by_unit.md and .rst")


if __name__ == "__main__":
    main()
