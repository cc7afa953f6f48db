#!/usr/bin/env python3
"""The hand-off LEF abstract and Liberty views, read as the chip's top reads them."""

import argparse
import gzip
import hashlib
import re
import statistics
import sys
from pathlib import Path

import check_chain_budget

DBU = 1000
CORNERS = {"slow": "SS", "fast": "FF"}
PORT_KINDS = {"cin_": "chain", "cout_": "chain", "ch_": "channel", "h": "bus", "irq": "bus"}
LEFT_OUT = {"clk", "hclk", "rst_n", "scan_en", "test_mode"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def nm(value):
    return round(float(value) * DBU)


def um(value):
    return value / DBU


class Report:
    def __init__(self):
        self.failures = []

    def part(self, title):
        print(f"\n{title}")
        self.current = title.split(".")[0]

    def fail(self, message):
        self.failures.append(f"part {self.current}: {message}")
        print(f"  FAIL  {message}")


# LEF

class Macro:
    def __init__(self):
        self.name = ""
        self.width = self.height = 0
        self.pins = {}
        self.obstructions = []


def read_abstract(path):
    """Size, pins and obstructions of the one macro in a LEF abstract, in nm."""
    macro = Macro()
    pin = None
    pin_name = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro.name = words[1]
        elif key == "SIZE":
            macro.width, macro.height = nm(words[1]), nm(words[3])
        elif key == "ORIGIN" and (float(words[1]) or float(words[2])):
            sys.exit(f"check_views: {path}:{number}: a macro origin other than 0 0 is not supported")
        elif key == "PIN":
            pin_name = words[1]
            pin = macro.pins.setdefault(pin_name, {"direction": "", "use": "SIGNAL", "shapes": []})
            in_obstructions = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obstructions = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word not in ("MASK", ";")]
            if words[1] == "MASK":
                values = values[1:]
            rect = (layer, *(nm(value) for value in values[:4]))
            if in_obstructions:
                macro.obstructions.append(rect)
            elif pin is not None:
                pin["shapes"].append(rect)
        elif key in ("POLYGON", "PATH", "VIA") and (in_obstructions or pin is not None):
            sys.exit(f"check_views: {path}:{number}: {key} shapes are not supported")
        elif key == "END" and len(words) > 1 and words[1] == pin_name:
            pin = None
    if not macro.name or not macro.width:
        sys.exit(f"check_views: {path} holds no macro with a size")
    return macro


class Tech:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.grid = 1


def read_tech(path):
    """Layers in order with their type, direction, pitch and width; vias and their layers; grid."""
    tech = Tech()
    block = None
    name = None
    via_layer = None
    for line in open(path):
        line = line.split("#")[0]
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if line[0] not in " \t":
            if words[0] == "LAYER" and len(words) > 1:
                block, name = "layer", words[1]
                tech.layers[name] = {"type": "", "direction": "", "pitch": [], "width": 0}
                tech.order.append(name)
            elif words[0] == "VIA" and len(words) > 1:
                block, name = "via", words[1]
                tech.vias[name] = {}
            elif words[0] == "MANUFACTURINGGRID":
                tech.grid = nm(words[1])
            elif words[0] == "END":
                block = None
            continue
        if block == "layer":
            layer = tech.layers[name]
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH" and not layer["pitch"] and words[-1] == ";":
                layer["pitch"] = [nm(word) for word in words[1:-1]]
            elif words[0] == "WIDTH" and not layer["width"] and len(words) == 3:
                layer["width"] = nm(words[1])
        elif block == "via":
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                tech.vias[name].setdefault(via_layer, []).append(tuple(nm(word) for word in words[1:5]))
    return tech


# DEF

class Layout:
    def __init__(self):
        self.die = None
        self.rows = []
        self.tracks = {}
        self.pins = {}
        self.wires = {}
        self.special_wires = {}
        self.vias = {}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def placed(shape, at, orientation):
    layer, x1, y1, x2, y2 = shape
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(at[0] + x for x, _ in corners)
    ys = sorted(at[1] + y for _, y in corners)
    return (layer, xs[0], ys[0], xs[1], ys[1])


WIRE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW|\+\s*RECT|\+\s*POLYGON)\s+(\S+)")


def read_layout(path, tech):
    """Die, rows, tracks, pin shapes and the layers that carry wires or via landings, in DEF units."""
    layout = Layout()
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and int(words[3]) != DBU:
                sys.exit(f"check_views: {path} is in {words[3]} units a micron, not {DBU}")
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                layout.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for layer in words[8:words.index(";")]:
                    layout.tracks.setdefault((layer, axis), []).append((start, count, step))
            elif words[0] in ("VIAS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS":
            statement += words
            if ";" in words:
                text = " ".join(statement)
                name = statement[1]
                layers = set(re.findall(r"\+ RECT (\S+)", text))
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match:
                    layers |= set(match.groups())
                layout.vias[name] = layers
                statement = []
        elif section == "PINS":
            statement += words
            if ";" in words:
                read_pin(layout, statement)
                statement = []
        else:
            wires = layout.wires if section == "NETS" else layout.special_wires
            for match in WIRE_START.finditer(line):
                rest = line[match.end():]
                if "RECT" in match.group(0) or "POLYGON" in match.group(0) or rest.count("(") >= 2 or " RECT " in rest:
                    wires.setdefault(match.group(1), [0, 0])[0] += 1
            for word in words:
                if word in layout.vias or word in tech.vias:
                    for layer in layout.vias.get(word) or tech.vias[word]:
                        wires.setdefault(layer, [0, 0])[1] += 1
    if layout.die is None:
        sys.exit(f"check_views: {path} has no DIEAREA")
    return layout


def read_pin(layout, words):
    name = words[1]
    shapes = []
    at = None
    orientation = "N"
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            numbers = [int(word) for word in words[index + 2:index + 10] if word.lstrip("-").isdigit()]
            shapes.append((words[index + 1], *numbers[:4]))
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            at = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
        index += 1
    if at is not None:
        layout.pins[name] = [placed(shape, at, orientation) for shape in shapes]


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if token.strip() and token != "\\\n" and not token.startswith("/*")]
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return "simple", name, value
        if tokens[position] != "(":
            raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                kind, key, value = statement()
                if kind == "group":
                    group.groups.append(value)
                else:
                    group.attributes.setdefault(key, []).append(value)
            position += 1
            return "group", name, group
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return "complex", name, arguments

    kind, _, library = statement()
    if kind != "group":
        raise ValueError("no library group")
    return library


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table(group):
    """(index_1, index_2, rows) of a timing table; a scalar table has empty indices."""
    index_1 = numbers(",".join(group.attributes.get("index_1", [[""]])[0]))
    index_2 = numbers(",".join(group.attributes.get("index_2", [[""]])[0]))
    rows = [numbers(row) for row in group.attributes["values"][0]]
    return index_1, index_2, rows


def interpolate(axis, values, at):
    """Linear between the points of an axis and beyond its ends."""
    if len(axis) < 2:
        return values[0]
    step = 1
    while step < len(axis) - 1 and axis[step] < at:
        step += 1
    share = (at - axis[step - 1]) / (axis[step] - axis[step - 1])
    return values[step - 1] + share * (values[step] - values[step - 1])


def look_up(entry, first, second=None):
    index_1, index_2, rows = entry
    if not index_1:
        return rows[0][0]
    if not index_2:
        return interpolate(index_1, rows[0] if len(rows) == 1 else [row[0] for row in rows], first)
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


class View:
    """Ports of a Liberty timing view, with their capacitance and timing groups."""

    def __init__(self, path):
        library = parse_liberty(Path(path).read_text())
        self.name = library.names[0]
        self.voltage = float(library.attributes.get("nom_voltage", ["0"])[0])
        self.temperature = float(library.attributes.get("nom_temperature", ["0"])[0])
        cells = library.find("cell")
        if len(cells) != 1:
            sys.exit(f"check_views: {path} holds {len(cells)} cells, not one")
        self.cell = cells[0].names[0]
        self.voltages = {entry[0]: float(entry[1]) for entry in library.attributes.get("voltage_map", [])}
        self.supplies = {pin.names[0]: {"type": pin.attributes.get("pg_type", [""])[0],
                                        "voltage": pin.attributes.get("voltage_name", [""])[0]}
                         for pin in cells[0].find("pg_pin")}
        self.pins = {}
        for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
            timings = []
            for timing in pin.find("timing"):
                timings.append({
                    "related": timing.attributes.get("related_pin", [""])[0],
                    "type": timing.attributes.get("timing_type", ["combinational"])[0],
                    "tables": {group.kind: table(group) for group in timing.groups},
                })
            self.pins[pin.names[0]] = {
                "direction": pin.attributes.get("direction", [""])[0],
                "capacitance": float(pin.attributes.get("capacitance", ["0"])[0]),
                "timings": timings,
            }

    def arc(self, pin, kind, related=None):
        for timing in self.pins[pin]["timings"]:
            if timing["type"] == kind and (related is None or timing["related"] == related):
                return timing
        return None


def kit_cell(platform, corner, cell_name):
    """Timing tables of one cell of the kit's NLDM library at a corner."""
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell_name)
    if not flavour:
        sys.exit(f"check_views: {cell_name} is no standard cell of the kit")
    for group in LIBRARY_GROUPS:
        for path in sorted(Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour[1]]}_{corner}_nldm_*")):
            text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
            start = text.find(f"cell ({cell_name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            cell = parse_liberty(f"library (kit) {{ {text[start:end if end > 0 else len(text)]} }}").find("cell")[0]
            arcs = {}
            for pin in cell.find("pin"):
                for timing in pin.find("timing"):
                    arcs[(timing.attributes["related_pin"][0], pin.names[0])] = {group.kind: table(group) for group in timing.groups}
            return arcs
    sys.exit(f"check_views: no {corner} library of the kit holds {cell_name}")


# Geometry

def uncovered(box, rects):
    """Parts of a rectangle that no rectangle of a list covers, as a list of rectangles."""
    x1, y1, x2, y2 = box
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    inside = [rect for rect in inside if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({x1, x2, *(rect[0] for rect in inside), *(rect[2] for rect in inside)})
    gaps = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in inside if rect[0] <= left and rect[2] >= right)
        at = y1
        for bottom, top in spans:
            if bottom > at:
                gaps.append((left, at, right, bottom))
            at = max(at, top)
        if at < y2:
            gaps.append((left, at, right, y2))
    return gaps


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def on_track(value, tracks):
    """Whether a coordinate lies on one of a layer's track patterns."""
    return any(start <= value < start + count * step and (value - start) % step == 0 for start, count, step in tracks)


def track_offset(value, tracks):
    start, _, step = tracks[0]
    return (value - start) % step


# Part 0: the views belong to one layout

def part_views(report, macro, layout, views, holds, signoff_layout, def_path):
    report.part("0. The views and the layout")
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    print(f"  LEF {macro.name} {um(macro.width):g} x {um(macro.height):g} um, DEF die {um(die_width):g} x "
          f"{um(die_height):g} um, {len(macro.pins)} LEF pins, {len(layout.pins)} DEF pins")
    if (macro.width, macro.height) != (die_width, die_height) or layout.die[:2] != (0, 0):
        report.fail("the LEF size is not the DEF die")
    moved = [name for name, pin in macro.pins.items() if sorted(pin["shapes"]) != sorted(layout.pins.get(name, []))]
    if moved:
        report.fail(f"{len(moved)} LEF pins differ from the DEF's pins ({', '.join(moved[:4])})")
    else:
        print(f"  every LEF pin shape equals the DEF pin shape ({sum(len(pin['shapes']) for pin in macro.pins.values())} shapes)")

    signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(macro.pins) - set(signals)
    roles = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for corner, view in [(f"{corner} setup", view) for corner, view in views.items()] + \
            [(f"{corner} hold", view) for corner, view in holds.items()]:
        print(f"  {corner} view {view.name}: cell {view.cell}, {view.voltage:g} V, {view.temperature:g} C, "
              f"{len(view.pins)} pins, supplies " + ", ".join(
                  f"{name} {supply['type']} at {view.voltages.get(supply['voltage'], float('nan')):g} V"
                  for name, supply in sorted(view.supplies.items())))
        if view.cell != macro.name:
            report.fail(f"the {corner} view models {view.cell}, the LEF {macro.name}")
        # The chip's tools join the LEF's supply pins to the view's pg_pin groups
        listed = sorted(supplies & set(view.pins))
        if listed:
            report.fail(f"the {corner} view lists the supply pins {', '.join(listed)} as signal pins")
        for name in sorted(supplies | set(view.supplies)):
            supply = view.supplies.get(name)
            expected = roles.get(macro.pins[name]["use"]) if name in macro.pins else None
            voltage = view.voltages.get(supply["voltage"]) if supply else None
            wanted = view.voltage if expected == "primary_power" else 0.0
            if supply is None:
                report.fail(f"the {corner} view has no pg_pin {name} ({expected} at {wanted:g} V)")
            elif expected is None or supply["type"] != expected or voltage is None or abs(voltage - wanted) > 1e-6:
                report.fail(f"the {corner} view's pg_pin {name} is {supply['type']} at {voltage} V, where the LEF has "
                            f"{macro.pins[name]['use'] if name in macro.pins else 'no such pin'} at {wanted:g} V")
        only_view = sorted(set(view.pins) - set(signals) - supplies)
        only_lef = sorted(set(signals) - set(view.pins))
        if only_view or only_lef:
            report.fail(f"the {corner} view and the LEF differ in pins (view only: {only_view[:4]}, LEF only: {only_lef[:4]})")
        turned = [name for name in set(view.pins) & set(signals)
                  if view.pins[name]["direction"].upper() != signals[name]["direction"].upper()]
        if turned:
            report.fail(f"{len(turned)} pins have another direction in the {corner} view ({', '.join(sorted(turned)[:4])})")
    # A hold view differs from its setup view in its delays alone, which are no later
    for corner, view in views.items():
        hold = holds[corner]
        if hold.voltage != view.voltage or hold.temperature != view.temperature or set(hold.pins) != set(view.pins):
            report.fail(f"the {corner} hold view has other conditions or pins than the setup view")
            continue
        earlier = []
        for name, pin in view.pins.items():
            pairs = list(zip(pin["timings"], hold.pins[name]["timings"]))
            if len(pin["timings"]) != len(hold.pins[name]["timings"]) or pin["capacitance"] != hold.pins[name]["capacitance"]:
                report.fail(f"{name} has other arcs or load in the {corner} hold view")
                continue
            for late, early in pairs:
                if (late["related"], late["type"]) != (early["related"], early["type"]):
                    report.fail(f"{name} has other arcs in the {corner} hold view")
                elif late["type"] in ("rising_edge", "falling_edge", "combinational"):
                    for kind in ("cell_rise", "cell_fall"):
                        shift = [a - b for a, b in zip(sum(late["tables"][kind][2], []), sum(early["tables"][kind][2], []))]
                        if min(shift) < -0.01:
                            report.fail(f"{name} from {late['related']} is later in the {corner} hold view")
                        earlier.append(max(shift))
                elif late["tables"] != early["tables"]:
                    report.fail(f"the {late['type']} arc of {name} differs in the {corner} hold view")
        print(f"  {corner} hold view: the setup view's pins, loads and checks, {len(earlier)} delay tables "
              f"{min(earlier, default=0):.1f} to {max(earlier, default=0):.1f} ps earlier")
    if views["slow"].voltage >= views["fast"].voltage:
        report.fail(f"the slow view is at {views['slow'].voltage:g} V, the fast one at {views['fast'].voltage:g} V")

    if signoff_layout is not None:
        ours = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
        theirs = hashlib.sha256(Path(signoff_layout).read_bytes()).hexdigest()
        print(f"  layout {ours[:16]}, sign-off's layout {theirs[:16]}")
        if ours != theirs:
            report.fail("the sign-off output was made from another layout")


# Part 1: two nodes side by side

def part_abutment(report, macro, layout, tech):
    report.part("1. Two nodes side by side: the west node at x = 0, the east node at x = the block's width")
    width = macro.width
    print(f"  east node placed at x = {um(width):g} um")
    paired = set()
    for source, sink, bits in check_chain_budget.GROUPS:
        outward, inward = (source, sink) if source.startswith("cout_") else (sink, source)
        names = [(f"{outward}[{bit}]", f"{inward}[{bit}]") for bit in range(bits)] if bits else [(outward, inward)]
        misses = []
        layers, heights, depths, widths, off_track = set(), [], set(), set(), 0
        for west_name, east_name in names:
            west, east = macro.pins.get(west_name), macro.pins.get(east_name)
            if west is None or east is None:
                misses.append(f"{west_name if west is None else east_name} is missing")
                continue
            paired |= {west_name, east_name}
            if {west["direction"], east["direction"]} != {"INPUT", "OUTPUT"}:
                misses.append(f"{west_name} {west['direction']} meets {east_name} {east['direction']}")
            if len(west["shapes"]) != 1 or len(east["shapes"]) != 1:
                misses.append(f"{west_name} or {east_name} has more than one shape")
                continue
            layer, x1, y1, x2, y2 = west["shapes"][0]
            east_layer, ex1, ey1, ex2, ey2 = east["shapes"][0]
            ex1, ex2 = ex1 + width, ex2 + width
            if x2 != width:
                misses.append(f"{west_name} ends {um(width - x2):g} um short of the shared edge")
            if ex1 != width:
                misses.append(f"{east_name} starts {um(ex1 - width):g} um off the shared edge")
            if east_layer != layer:
                misses.append(f"{west_name} on {layer} meets {east_name} on {east_layer}")
            if (ey1, ey2) != (y1, y2):
                misses.append(f"{west_name} spans y {um(y1):g} to {um(y2):g} um, {east_name} {um(ey1):g} to {um(ey2):g} um")
            layers.add(layer)
            heights.append((y1 + y2) // 2)
            widths.add(y2 - y1)
            depths.add(x2 - x1)
            if tech.layers.get(layer, {}).get("direction") != "HORIZONTAL":
                misses.append(f"{west_name} is on {layer}, which does not run across the shared edge")
            if not on_track((y1 + y2) // 2, layout.tracks.get((layer, "Y"), [])):
                off_track += 1
        if not heights:
            report.fail(f"no pair of {outward}/{inward} could be placed: {'; '.join(misses[:4])}")
            continue
        steps = sorted({b - a for a, b in zip(sorted(heights), sorted(heights)[1:])})
        print(f"  {outward}/{inward}: {len(names)} pairs, "
              f"{', '.join(sorted(layers))}, y {um(min(heights)):g} to {um(max(heights)):g} um, "
              f"widths {', '.join(f'{um(value):g}' for value in sorted(widths))} um, "
              f"depths {', '.join(f'{um(value):g}' for value in sorted(depths))} um"
              + (f", steps {', '.join(f'{um(value):g}' for value in steps[:3])} um" if steps else "")
              + f", {len(heights) - off_track} of {len(heights)} centred on a track of the layout")
        for miss in misses[:8]:
            report.fail(miss)
        if len(misses) > 8:
            report.fail(f"{len(misses) - 8} more misses in {outward}/{inward}")
        if off_track:
            report.fail(f"{off_track} pins of {outward}/{inward} lie between the tracks")

    # The east node's pins across the north and south edges must stay on the tracks the west node's pins use
    shifted = {}
    for name, pin in macro.pins.items():
        for layer, x1, _, x2, _ in pin["shapes"]:
            tracks = layout.tracks.get((layer, "X"), [])
            if pin["use"] not in ("POWER", "GROUND") and tech.layers.get(layer, {}).get("direction") == "VERTICAL" \
                    and tracks and on_track((x1 + x2) // 2, tracks):
                shifted.setdefault(layer, [0, 0, track_offset((x1 + x2) // 2 + width, tracks)])[0] += 1
                if track_offset((x1 + x2) // 2 + width, tracks):
                    shifted[layer][1] += 1
    for layer, (count, off, offset) in sorted(shifted.items()):
        step = layout.tracks[(layer, "X")][0][2]
        print(f"  {layer}: the block's width is {width / step:g} track steps of {step} nm, so the east node's "
              f"{count} {layer} pins lie {offset} nm off the west node's tracks")
        if off:
            report.fail(f"{off} {layer} pins of the east node are off the {layer} tracks, because the block's width "
                        f"{um(width):g} um is no whole number of {step} nm steps")

    # Every pin on a side edge faces the neighbour, so it needs a partner
    alone = []
    for name, pin in macro.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        on_side = any(shape[1] == 0 or shape[3] == width for shape in pin["shapes"])
        if (name.startswith("cin_") or name.startswith("cout_") or on_side) and name not in paired:
            alone.append(name)
    if alone:
        report.fail(f"{len(alone)} pins on the west or east edge have no partner: {', '.join(sorted(alone)[:8])}")
    else:
        print(f"  every chain pin has its partner ({len(paired)} pins), and no other pin sits on the west or east edge")


# Part 2: supply pins

def part_supply(report, macro, layout, tech):
    report.part("2. Supply pins")
    rows_bottom = min(row[1] for row in layout.rows)
    ys = sorted({row[1] for row in layout.rows})
    rows_top = max(ys) + min(b - a for a, b in zip(ys, ys[1:]))
    top_layer = [name for name in tech.order if tech.layers[name]["type"] == "ROUTING"][-2]
    landing = tech.vias.get("VIA9Pad", {}).get(top_layer, [(0, 0, 0, 0)])[0]
    least_width = max(tech.layers[top_layer]["width"], landing[2] - landing[0])
    tracks = layout.tracks.get((top_layer, "X"), [])
    print(f"  Rule: VDD and VSS only on {top_layer}, the highest layer below {tech.order[-1]}, every shape across the rows "
          f"(y {um(rows_bottom):g} to {um(rows_top):g} um), so that a {tech.order[-1]} strap of the chip at any height "
          f"over the block crosses it, at least {um(least_width):g} um wide (the kit's {tech.order[-1]} to "
          f"{top_layer} via), on the {um(tech.grid):g} um grid, the two nets alternating at one pitch that is a whole "
          f"number of {top_layer} tracks")
    centres = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(net)
        if pin is None:
            report.fail(f"no {net} pin")
            continue
        if pin["use"] != use:
            report.fail(f"{net} is USE {pin['use']}, not {use}")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            where = f"{net} at x {um(x1):g} um"
            if layer != top_layer:
                report.fail(f"{where} is on {layer}")
            if y1 > rows_bottom or y2 < rows_top:
                report.fail(f"{where} spans y {um(y1):g} to {um(y2):g} um, short of the rows")
            if x2 - x1 < least_width:
                report.fail(f"{where} is {um(x2 - x1):g} um wide")
            if any(value % tech.grid for value in (x1, y1, x2, y2)):
                report.fail(f"{where} is off the {um(tech.grid):g} um grid")
            if x1 < 0 or x2 > macro.width or y1 < 0 or y2 > macro.height:
                report.fail(f"{where} reaches outside the block")
        centres[net] = sorted((x1 + x2) // 2 for _, x1, _, x2, _ in pin["shapes"])
        widths = sorted({x2 - x1 for _, x1, _, x2, _ in pin["shapes"]})
        spans = sorted({(y1, y2) for _, _, y1, _, y2 in pin["shapes"]})
        offsets = sorted({track_offset(centre, tracks) for centre in centres[net]}) if tracks else []
        print(f"  {net}: {len(centres[net])} shapes on {', '.join(sorted({shape[0] for shape in pin['shapes']}))}, "
              f"{', '.join(f'{um(value):g}' for value in widths)} um wide, y "
              + ", ".join(f"{um(a):g} to {um(b):g}" for a, b in spans) + " um, centres at x "
              + ", ".join(f"{um(value):g}" for value in centres[net]) + " um"
              + (f", {', '.join(f'{value}' for value in offsets)} nm right of a track" if offsets else ""))
    if len(centres) == 2 and centres["VDD"] and centres["VSS"]:
        ordered = sorted([(value, "VDD") for value in centres["VDD"]] + [(value, "VSS") for value in centres["VSS"]])
        if any(a[1] == b[1] for a, b in zip(ordered, ordered[1:])):
            report.fail("VDD and VSS shapes do not alternate")
        pitches = {b - a for values in centres.values() for a, b in zip(values, values[1:])}
        pitch_text = ", ".join(f"{um(value):g}" for value in sorted(pitches))
        track_pitch = tracks[0][2] if tracks else tech.layers[top_layer]["pitch"][0]
        east = [f"{track_offset(centres[net][0] + macro.width, tracks)} nm" for net in ("VDD", "VSS")] if tracks else []
        print(f"  pitch of each net {pitch_text} um, {track_pitch} nm tracks"
              + (f"; in the east node VDD and VSS lie {' and '.join(east)} right of a track" if east else ""))
        if len(pitches) > 1:
            report.fail(f"the supply shapes stand at pitches {pitch_text} um")
        elif pitches and next(iter(pitches)) % track_pitch:
            report.fail(f"the supply pitch {pitch_text} um is no whole number of {top_layer} tracks")


# Part 3: obstructions

def part_obstructions(report, macro, layout, tech, signal_top):
    report.part("3. Obstructions")
    routing = [name for name in tech.order if tech.layers[name]["type"] == "ROUTING"]
    top_layer = routing[-2]
    above = tech.order[tech.order.index(top_layer) + 1:]
    used = sorted(set(layout.wires) | set(layout.special_wires), key=tech.order.index)
    print("  metal of the layout: " + ", ".join(
        f"{layer} {layout.wires.get(layer, [0, 0])[0]}+{layout.special_wires.get(layer, [0, 0])[0]} wires, "
        f"{layout.wires.get(layer, [0, 0])[1]}+{layout.special_wires.get(layer, [0, 0])[1]} via shapes"
        for layer in used if layer in routing) + " (signal+supply)")
    print("  Rule: every routing layer that carries metal of the block is obstructed over the whole block, pin shapes "
          f"aside; no metal of the block above {top_layer}; no signal wire above {signal_top}; a pin that an "
          f"obstruction covers touches the block's edge that its layer crosses, or lies on {top_layer}")

    block = (0, 0, macro.width, macro.height)
    obstructions = {}
    for layer, *rect in macro.obstructions:
        obstructions.setdefault(layer, []).append(tuple(rect))
    pins = {}
    for name, pin in macro.pins.items():
        for layer, *rect in pin["shapes"]:
            pins.setdefault(layer, []).append((name, tuple(rect)))
    for layer in routing:
        if layer not in used:
            continue
        gaps = uncovered(block, obstructions.get(layer, []) + [rect for _, rect in pins.get(layer, [])])
        covered = 100 * (1 - area(uncovered(block, obstructions.get(layer, []))) / area([block]))
        print(f"  {layer}: {len(obstructions.get(layer, []))} obstruction shapes, {covered:.2f}% of the block, "
              f"{len(pins.get(layer, []))} pin shapes")
        if gaps:
            report.fail(f"{layer} carries metal but {um(um(area(gaps))):.1f} um2 of the block are open, "
                        f"first at x {um(gaps[0][0]):g}, y {um(gaps[0][1]):g} um")
    for layer in above:
        if layer in obstructions or layer in pins:
            report.fail(f"the abstract has shapes on {layer}")
        if layer in used:
            report.fail(f"the layout has metal on {layer}")
    highest = max((layer for layer in layout.wires if layer in routing), key=routing.index, default=None)
    print(f"  highest signal layer {highest}, highest supply layer "
          f"{max((layer for layer in layout.special_wires if layer in routing), key=routing.index, default=None)}")
    if highest and routing.index(highest) > routing.index(signal_top):
        report.fail(f"signal metal reaches {highest}, above {signal_top}")

    # Pin access: the abstract has no cut-outs, so a pin under the obstruction of its own layer is reached
    # along its layer from beyond the edge that layer crosses, or from the layer above the block
    from_side, from_above, buried = 0, 0, []
    for layer, shapes in pins.items():
        direction = tech.layers.get(layer, {}).get("direction")
        for name, (x1, y1, x2, y2) in shapes:
            if uncovered((x1, y1, x2, y2), obstructions.get(layer, [])):
                continue
            if direction == "HORIZONTAL" and (x1 == 0 or x2 == macro.width) or \
                    direction == "VERTICAL" and (y1 == 0 or y2 == macro.height):
                from_side += 1
            elif layer == top_layer:
                from_above += 1
            else:
                buried.append(name)
    print(f"  pin access: {from_side} pin shapes under an obstruction of their layer are reached across the block's "
          f"edge, {from_above} from above {top_layer}")
    if buried:
        report.fail(f"{len(buried)} pin shapes lie under an obstruction away from the edge their layer crosses: "
                    f"{', '.join(sorted(buried)[:6])}")


# Part 4: the chain between two nodes

def part_chain(report, views, holds, args):
    report.part("4. The chain between two nodes, from the views")
    late = 1 + args.derate_pct / 100
    early = 1 - args.derate_pct / 100
    setup_budget = args.period_ps - args.setup_uncertainty_ps - args.skew_ps
    hold_need = args.hold_uncertainty_ps + args.skew_ps
    print(f"  Setup: clock to output (derated {args.derate_pct:g}% late) plus setup at most {setup_budget:g} ps, from "
          f"the setup views; hold: clock to output (derated {args.derate_pct:g}% early) less hold at least "
          f"{hold_need:g} ps, from the hold views")
    print("  Each output drives its partner pin alone across the shared edge, so its load is its own pin "
          "capacitance and the partner's, as the view's table counts it")
    print(f"  {'corner':<6} {'group':<10} {'pins':>4} {'setup ps':>9} {'slack':>7} {'hold ps':>8} {'slack':>7}  "
          f"{'load fF':>8} {'sink only':>9}  worst setup pair")
    for corner, view in views.items():
        worst = {}
        for group, source, sink in check_chain_budget.pairs():
            if source not in view.pins or sink not in view.pins:
                report.fail(f"the {corner} view has no pin {source if source not in view.pins else sink}")
                continue
            clocked = view.arc(source, "rising_edge")
            clocked_early = holds[corner].arc(source, "rising_edge")
            setup = view.arc(sink, "setup_rising")
            hold = holds[corner].arc(sink, "hold_rising")
            if not (clocked and clocked_early and setup and hold):
                report.fail(f"{source} or {sink} lacks a clock-to-output, setup or hold arc in the {corner} view")
                continue
            load = view.pins[source]["capacitance"] + view.pins[sink]["capacitance"]
            # A rising output is a rising input at the next node
            setups, hold_values, sink_only = [], [], []
            for edge in ("rise", "fall"):
                delay = look_up(clocked["tables"][f"cell_{edge}"], load)
                setups.append(late * delay + look_up(setup["tables"][f"{edge}_constraint"], 0))
                early_delay = look_up(clocked_early["tables"][f"cell_{edge}"], load)
                hold_values.append(early * early_delay - look_up(hold["tables"][f"{edge}_constraint"], 0))
                sink_only.append(late * look_up(clocked["tables"][f"cell_{edge}"], view.pins[sink]["capacitance"])
                                 + look_up(setup["tables"][f"{edge}_constraint"], 0))
            entry = worst.setdefault(group, {"pins": 0, "setup": -1e9, "hold": 1e9, "pair": "", "load": 0, "sink_only": 0})
            entry["pins"] += 1
            if max(setups) > entry["setup"]:
                entry.update(setup=max(setups), pair=f"{source} to {sink}", load=load, sink_only=max(sink_only))
            entry["hold"] = min(entry["hold"], min(hold_values))
        for group, entry in worst.items():
            setup_slack = setup_budget - entry["setup"]
            hold_slack = entry["hold"] - hold_need
            print(f"  {corner:<6} {group:<10} {entry['pins']:>4} {entry['setup']:>9.1f} {setup_slack:>7.1f} "
                  f"{entry['hold']:>8.1f} {hold_slack:>7.1f}  {entry['load']:>8.2f} {entry['sink_only']:>9.1f}  {entry['pair']}")
            if setup_slack < 0:
                report.fail(f"{corner} {group} misses setup by {-setup_slack:.1f} ps")
            if hold_slack < 0:
                report.fail(f"{corner} {group} misses hold by {-hold_slack:.1f} ps")


# Part 5: the views against the block's own sign-off

class Signoff:
    """Constraints, reference arrivals, register latencies and slacks of one sign-off timing corner, in ps."""

    def __init__(self, folder, corner, handoff_sdc):
        base = Path(folder, "timing", "func", corner)
        self.corner = corner
        self.clocks = {}
        self.derate = {"early": 1.0, "late": 1.0}
        self.delays = {}
        self.loads = {}
        self.drives = {}
        self.references = {}
        self.sinks = {}
        self.slacks = []
        self.first = {}
        cells = {}
        for line in open(base / "sta.tsv"):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc":
                self.constraint(fields[1], fields[2:])
            elif kind == "reference":
                self.references[fields[1]] = {"pin": fields[2], "mean": 1000 * float(fields[3])}
            elif kind == "sink":
                self.sinks[fields[2]] = 1000 * float(fields[3])
            elif kind == "slack":
                self.slacks.append((fields[1], fields[2], 1000 * float(fields[4]), fields[5], fields[6]))
            elif kind == "port":
                self.first[fields[1]] = [field.split()[1].rsplit("/", 1)[0] for field in fields[6:] if field.startswith("buffer ")]
            elif kind == "cell":
                for instance in fields[3:]:
                    cells[instance] = fields[1]
        self.first = {port: [cells.get(instance, "") for instance in instances] for port, instances in self.first.items()}

        # Reference arrivals: a setup path starts and ends its port delays at the late arrival of the
        # reference register, a hold path at the early one; the record keeps their mean
        written = handoff_references(handoff_sdc)
        for clock, reference in self.references.items():
            late = arrivals(base / "setup.rpt", reference["pin"])
            early = arrivals(base / "hold.rpt", reference["pin"])
            reference["source"] = "sign-off's paths"
            if late is None and early is None:
                # Where no reported path shows the register, take the arrivals that the hand-off SDC
                # was written with, if their mean is sign-off's
                pin, early, late = written.get(clock, ("", None, None))
                if pin != reference["pin"] or abs((early + late) / 2 - reference["mean"]) > 0.01:
                    sys.exit(f"check_views: no path of the {corner} sign-off shows when {clock} reaches "
                             f"{reference['pin']}, and {handoff_sdc} gives {pin} at {early}/{late} ps")
                reference["source"] = f"the hand-off SDC, whose mean is sign-off's within 0.01 ps"
            reference["late"] = late if late is not None else 2 * reference["mean"] - early
            reference["early"] = early if early is not None else 2 * reference["mean"] - late

    def constraint(self, command, words):
        flags = {}
        values = []
        objects = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("-name", "-period", "-clock", "-reference_pin", "-lib_cell", "-pin",
                        "-input_transition_rise", "-input_transition_fall"):
                flags[word] = words[index + 1]
                index += 2
                continue
            if word.startswith("-"):
                flags[word] = True
            elif ":" in word:
                objects.append(word.split(":", 1)[1])
            elif word:
                try:
                    values.append(float(word))
                except ValueError:
                    objects.append(word)
            index += 1
        if command == "create_clock":
            self.clocks[flags["-name"]] = {"period": 1000 * float(flags["-period"]), "port": objects[0]}
        elif command == "set_clock_uncertainty":
            for clock in objects:
                self.clocks[clock]["setup" if "-setup" in flags else "hold"] = 1000 * values[0]
        elif command == "set_timing_derate" and not objects:
            self.derate["early" if "-early" in flags else "late"] = values[0]
        elif command in ("set_input_delay", "set_output_delay"):
            for port in objects:
                self.delays[(port, "max" if "-max" in flags else "min")] = {
                    "value": 1000 * values[0], "clock": flags["-clock"].split(":", 1)[-1]}
        elif command == "set_load":
            for port in objects:
                self.loads[port] = values[0]
        elif command == "set_driving_cell":
            for port in objects:
                self.drives[port] = (flags["-lib_cell"], flags.get("-pin", ""), 1000 * float(flags.get("-input_transition_rise", 0)))


def handoff_references(path):
    """{clock: (register pin, early, late)} from the comments of a hand-off SDC, in ps."""
    text = Path(path).read_text()
    found = {}
    for clock, pin, late, early in re.findall(
            r"# Port delays on (\w+): the register nearest its mean arrival at \w+ is\n# (\S+), reached ([-\d.]+) ps "
            r"late \(added\n# to -max\) and ([-\d.]+) ps early", text):
        found[clock] = (pin, float(early), float(late))
    if not found:
        sys.exit(f"check_views: {path} names no reference register")
    return found


def arrivals(path, pin):
    """The clock arrival at a register pin where a report's path hands over to a port delay, or None."""
    found = []
    previous = ""
    for line in open(path):
        if "external delay" in line:
            match = re.search(r"([-\d.]+)\s+\^\s+(\S+)\s+\(", previous)
            if match and match.group(2) == pin:
                found.append(1000 * float(match.group(1)))
        previous = line
    return max(found) if found else None


class Drive:
    """Delays that sign-off's driving cells add at a port, from the kit's tables at the view's corner."""

    def __init__(self, platform, corner):
        self.platform, self.corner = platform, corner
        self.cells = {}

    def arcs(self, name):
        if name not in self.cells:
            self.cells[name] = kit_cell(self.platform, self.corner, name)
        return self.cells[name]

    def port(self, cell, pin, transition, load, edge):
        """Load delay and slew of a driving cell, as the delay calculator counts them at an input port."""
        tables = next(arcs for (_, output), arcs in self.arcs(cell).items() if output == pin)
        delay = look_up(tables[f"cell_{edge}"], transition, load) - look_up(tables[f"cell_{edge}"], transition, 0.0)
        return delay, look_up(tables[f"{edge}_transition"], transition, load)

    def slew_effect(self, cells, slew, edge):
        """Extra delay of the cells behind a port for the slew the driving cell brings, against an ideal edge."""
        extra = []
        for cell in cells:
            for tables in self.arcs(cell).values():
                entry = tables[f"cell_{edge}"]
                lowest = entry[1][0] if entry[1] else 0.0
                extra.append(look_up(entry, slew, lowest) - look_up(entry, 0.0, lowest))
        return max(extra) if extra else 0.0


def port_kind(name):
    if name in LEFT_OUT or name.startswith("scan_"):
        return None
    return next((kind for prefix, kind in PORT_KINDS.items() if name.startswith(prefix)), None)


def compare_corner(signoff, view, hold_view, drive):
    """Rows (port, check, figure from sign-off, figure from the view the chip uses for it, both-sided) at one corner."""
    late, early = signoff.derate["late"], signoff.derate["early"]
    by_start = {}
    by_end = {}
    for analysis, kind, slack, end, start in signoff.slacks:
        if kind.startswith("output"):
            by_end.setdefault((analysis, end), []).append((slack, start))
        else:
            by_start.setdefault((analysis, start), []).append((slack, end))

    def clock_edge(clock):
        port = signoff.clocks[clock]["port"]
        cell, pin, transition = signoff.drives.get(port, (None, None, 0.0))
        if cell is None:
            return 0.0
        delay, slew = drive.port(cell, pin, transition, view.pins[port]["capacitance"], "rise")
        return delay + drive.slew_effect(signoff.first.get(port, [])[:1], slew, "rise")

    def data_edge(port):
        cell, pin, transition = signoff.drives.get(port, (None, None, 0.0))
        if cell is None:
            return 0.0
        total = []
        for edge in ("rise", "fall"):
            delay, slew = drive.port(cell, pin, transition, view.pins[port]["capacitance"], edge)
            total.append(delay + drive.slew_effect(signoff.first.get(port, []), slew, edge))
        return statistics.mean(total)

    def latency(register_pin, clock):
        return signoff.sinks.get(register_pin.rsplit("/", 1)[0] + "/CLK", signoff.references[clock]["mean"]) - clock_edge(clock)

    rows = []
    missing = []
    for name, pin in sorted(view.pins.items()):
        kind = port_kind(name)
        if kind is None:
            continue
        if pin["direction"] == "input":
            setup = view.arc(name, "setup_rising")
            hold = hold_view.arc(name, "hold_rising")
            if not setup:
                continue
            clock = next(clock for clock, data in signoff.clocks.items() if data["port"] == setup["related"])
            period = signoff.clocks[clock]["period"]
            reference = signoff.references[clock]
            both = kind != "bus"
            visible = by_start.get(("max", name))
            if visible:
                slack, end = min(visible)
                figure = period - signoff.clocks[clock]["setup"] - reference["late"] - signoff.delays[(name, "max")]["value"] - slack
                margin = max(look_up(setup["tables"][f"{edge}_constraint"], 0) for edge in ("rise", "fall"))
                internal = latency(end, clock)
                # The view leaves out the derates: its margin is data delay less clock latency, each underated
                equivalent = (margin + late * data_edge(name) - early * clock_edge(clock)
                              + (late - 1) * (margin + internal) + (1 - early) * internal)
                rows.append((name, kind, "setup", figure, equivalent, both))
            else:
                missing.append(f"{name} setup")
            visible = by_start.get(("min", name))
            if hold and visible:
                slack, end = min(visible)
                figure = reference["early"] + signoff.delays[(name, "min")]["value"] - signoff.clocks[clock]["hold"] - slack
                margin = max(look_up(hold["tables"][f"{edge}_constraint"], 0) for edge in ("rise", "fall"))
                internal = latency(end, clock)
                equivalent = (margin + late * clock_edge(clock) - early * data_edge(name)
                              + (late - 1) * internal + (1 - early) * (internal - margin))
                rows.append((name, kind, "hold", figure, equivalent, both))
            elif hold:
                missing.append(f"{name} hold")
        elif pin["direction"] == "output":
            load = pin["capacitance"] + signoff.loads.get(name, 0.0)
            for analysis, check, derate, used, pick in (("max", "clock to output, late", late, view, max),
                                                         ("min", "clock to output, early", early, hold_view, min)):
                visible = by_end.get((analysis, name))
                if not visible:
                    missing.append(f"{name} {analysis}")
                    continue
                slack, start = min(visible)
                clock = signoff.delays[(name, analysis)]["clock"]
                reference = signoff.references[clock]
                delay = signoff.delays[(name, analysis)]["value"]
                if start in view.pins:
                    # A path from an input port runs through the block
                    arc = used.arc(name, "combinational", start)
                    if arc is None:
                        missing.append(f"{start} to {name}")
                        continue
                    through = signoff.delays[(start, analysis)]["value"]
                    if analysis == "max":
                        figure = signoff.clocks[clock]["period"] - signoff.clocks[clock]["setup"] - delay - through - slack
                    else:
                        figure = slack + signoff.clocks[clock]["hold"] - delay - through
                    equivalent = derate * (data_edge(start) + pick(look_up(arc["tables"][f"cell_{edge}"], load)
                                                                   for edge in ("rise", "fall")))
                    rows.append((f"{start} to {name}", kind, check.replace("clock", "input"), figure, equivalent, True))
                    continue
                arc = used.arc(name, "rising_edge", signoff.clocks[clock]["port"])
                if arc is None:
                    missing.append(f"{name} {analysis}")
                    continue
                if analysis == "max":
                    figure = signoff.clocks[clock]["period"] + reference["late"] - signoff.clocks[clock]["setup"] - delay - slack
                else:
                    figure = slack + reference["early"] + signoff.clocks[clock]["hold"] - delay
                arrival = pick(look_up(arc["tables"][f"cell_{edge}"], load) for edge in ("rise", "fall"))
                rows.append((name, kind, check, figure, derate * (arrival + clock_edge(clock)), True))
    return rows, missing


def part_signoff(report, views, holds, signoffs, drives, tolerance):
    report.part("5. The views against the block's own sign-off timing")
    print(f"  Compared at each port, in ps: sign-off's figure, taken from its slack, its constraints and its reference "
          f"arrivals, against the arc of the view that the chip uses for the check (the setup view for setup and "
          f"late clock to output, the hold view for hold and early clock to output) under sign-off's conditions "
          f"(the port load added to the pin's own, "
          f"sign-off's driving cells from the kit's tables, its derates on the arc and on the data and clock "
          f"delays that a setup or hold margin lumps together). Tolerance {tolerance:g} ps; the view must match "
          f"at the chain, channel and bus outputs, and at the bus inputs, whose worst register sign-off may not "
          f"record, it must not be the more optimistic")
    for corner, view in views.items():
        signoff = signoffs[corner]
        print(f"  {signoff.corner}: derates {signoff.derate['early']:g}/{signoff.derate['late']:g}, " + ", ".join(
            f"{clock} reaches {reference['pin']} at {reference['early']:.1f}/{reference['mean']:.1f}/"
            f"{reference['late']:.1f} ps (early/mean/late, from {reference['source']})"
            for clock, reference in signoff.references.items()))
        rows, missing = compare_corner(signoff, view, holds[corner], drives[corner])
        groups = {}
        for name, kind, check, figure, equivalent, both in rows:
            groups.setdefault((kind, check), []).append((figure - equivalent, name, figure, equivalent, both))
        print(f"    {'ports':<8} {'check':<26} {'n':>4} {'median':>7} {'least':>7} {'most':>7}  largest difference")
        for (kind, check), entries in sorted(groups.items()):
            differences = [entry[0] for entry in entries]
            largest = max(entries, key=lambda entry: abs(entry[0]))
            print(f"    {kind:<8} {check:<26} {len(entries):>4} {statistics.median(differences):>7.1f} "
                  f"{min(differences):>7.1f} {max(differences):>7.1f}  {largest[0]:+.1f} at {largest[1]} "
                  f"(sign-off {largest[2]:.1f}, view {largest[3]:.1f})")
            # A bus input may reach registers that sign-off records under other start points
            outside = [entry for entry in entries if abs(entry[0]) > tolerance and (entry[4] or entry[0] > 0)]
            if outside:
                worst = max(outside, key=lambda entry: abs(entry[0]))
                report.fail(f"{signoff.corner} {kind} {check}: {len(outside)} ports beyond {tolerance:g} ps, "
                            f"worst {worst[1]} by {worst[0]:+.1f} ps")
        chain_missing = [entry for entry in missing if port_kind(entry.split()[0]) == "chain"]
        if missing:
            print(f"    not compared, for want of a sign-off path: {len(missing)} ({', '.join(missing[:6])})")
        if chain_missing:
            report.fail(f"{signoff.corner}: sign-off records no path for {len(chain_missing)} chain port checks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--slow", required=True, help="the block's setup view at the slow corner")
    parser.add_argument("--fast", required=True, help="the block's setup view at the fast corner")
    parser.add_argument("--slow-hold", required=True, help="the block's hold view at the slow corner")
    parser.add_argument("--fast-hold", required=True, help="the block's hold view at the fast corner")
    parser.add_argument("--slow-sdc", required=True, help="the hand-off SDC at the slow corner")
    parser.add_argument("--fast-sdc", required=True, help="the hand-off SDC at the fast corner")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout the views were written from")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--signoff", required=True, help="a sign-off output folder of the same layout")
    parser.add_argument("--signal-top", default="M7", help="the highest layer that signals may use")
    # The views are timed on the same extraction as sign-off, so what is left is this check's own
    # model of sign-off's derates and driving cells: up to 3.3 ps on clock to output and 6.3 ps on
    # the chain's setup and hold at SS (Makefile's hand-off run of the P11 layout). 8 ps keeps an arc
    # that is 20 ps off at least 13.7 ps from sign-off at any port, so it fails.
    parser.add_argument("--tolerance-ps", type=float, default=8.0)
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--setup-uncertainty-ps", type=float, default=30.0)
    parser.add_argument("--hold-uncertainty-ps", type=float, default=10.0)
    parser.add_argument("--skew-ps", type=float, default=50.0, help="clock skew allowed between the nodes' clock ports")
    parser.add_argument("--derate-pct", type=float, default=5.0)
    args = parser.parse_args()

    needed = [args.lef, args.slow, args.fast, args.slow_hold, args.fast_hold, args.slow_sdc, args.fast_sdc, args.layout]
    needed += [Path(args.signoff, "timing", "func", corner, name) for corner in CORNERS.values() for name in ("sta.tsv", "setup.rpt", "hold.rpt")]
    for path in needed:
        if not Path(path).exists():
            sys.exit(f"check_views: {path} does not exist")
    tech = read_tech(Path(args.platform, "lef", "asap7_tech_1x_201209.lef"))
    macro = read_abstract(args.lef)
    layout = read_layout(args.layout, tech)
    views = {"slow": View(args.slow), "fast": View(args.fast)}
    holds = {"slow": View(args.slow_hold), "fast": View(args.fast_hold)}
    signoff_layout = Path(args.signoff, "layout", "final.def")

    report = Report()
    part_views(report, macro, layout, views, holds, signoff_layout if signoff_layout.exists() else None, args.layout)
    if not signoff_layout.exists():
        report.fail(f"{signoff_layout} does not exist, so the sign-off output cannot be tied to the layout")
    part_abutment(report, macro, layout, tech)
    part_supply(report, macro, layout, tech)
    part_obstructions(report, macro, layout, tech, args.signal_top)
    part_chain(report, views, holds, args)
    sdcs = {"slow": args.slow_sdc, "fast": args.fast_sdc}
    signoffs = {corner: Signoff(args.signoff, name, sdcs[corner]) for corner, name in CORNERS.items()}
    drives = {corner: Drive(args.platform, name) for corner, name in CORNERS.items()}
    part_signoff(report, views, holds, signoffs, drives, args.tolerance_ps)

    if report.failures:
        print(f"\ncheck_views: FAIL, {len(report.failures)} misses")
        for failure in report.failures:
            print(f"  {failure}")
        sys.exit(1)
    print("\ncheck_views: PASS")


if __name__ == "__main__":
    main()
