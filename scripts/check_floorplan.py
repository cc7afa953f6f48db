#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import math
import re
import sys
from pathlib import Path

CORE_CHAINS = 8
BUS_CHAIN = 8
BALANCE = 0.10
ASPECT_MOST = 1.2
SIGNAL_TOP = 7
POWER_LAYERS = {"M8", "M9"}
CLOCK_GATES = 6  # five unit gates and the spare clock gate
GATE_REACH = 30.0
WEST = ["u_ing0", "u_wb0", "u_cq"]
EAST = ["u_ing1", "u_wb1", "u_vs"]
SIDES = {
    "top": ["ch_tdata", "ch_tvalid", "ch_tlast", "ch_tuser", "ch_tready"],
    "left": ["cin_data", "cin_valid", "cin_last", "cin_tag", "cin_exp", "cin_ready"],
    "right": ["cout_data", "cout_valid", "cout_last", "cout_tag", "cout_exp", "cout_ready"],
    "bottom": ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp", "irq",
               "clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in", "scan_out"],
}


class Cell:
    def __init__(self, width, height, outputs, kind):
        self.width, self.height, self.outputs, self.kind = width, height, outputs, kind


def read_lefs(paths):
    """Size, output pins and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            outputs = {pin for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1\b", body, re.S)
                       if re.search(r"DIRECTION OUTPUT", pin_body)}
            cells[name] = Cell(float(size[1]), float(size[2]), outputs, kind[1] if kind else "")
    return cells


def sections(text):
    """{SECTION: [statement words]} of a DEF file."""
    found = {}
    for name, body in re.findall(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        found[name] = [statement.split() for statement in body.split(";") if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)
    layout = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special": {}}
    for words in parts.get("COMPONENTS", []):
        at = words.index("(") if "(" in words else None
        status = words[at - 1] if at else "UNPLACED"
        x, y = (int(words[at + 1]) / units, int(words[at + 2]) / units) if at else (None, None)
        layout["components"][words[1]] = {"master": words[2], "status": status, "x": x, "y": y,
                                          "orient": words[at + 4] if at else None}
    for words in parts.get("PINS", []):
        pin = {"layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = int(words[index + 2]) / units, int(words[index + 3]) / units
        layout["pins"][words[1]] = pin
    for words in parts.get("NETS", []):
        # Members come before the first '+'; a routed DEF's wiring follows it
        members = []
        for index, word in enumerate(words):
            if word == "+":
                break
            if word == "(" and index + 2 < len(words):
                members.append((words[index + 1], words[index + 2]))
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
        layout["nets"][words[1]] = {"members": members, "layers": layers}
    for words in re.findall(r"^ROW .*", text, re.M):
        words = words.split()
        layout["rows"].append({"x": int(words[3]) / units, "y": int(words[4]) / units,
                               "sites": int(words[7]), "step": int(words[11]) / units})
    for words in parts.get("BLOCKAGES", []):
        numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        limit = [words[index + 1] for index, word in enumerate(words) if word in ("PARTIAL", "DENSITY")]
        density = limit[0] if limit else None
        layout["blockages"].append({"density": density, "box": numbers[-4:]})
    for words in parts.get("SPECIALNETS", []):
        layout["special"][words[1]] = {words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
    return layout


def read_settings(folder):
    values = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        for name, value in re.findall(r"^set (\w+) (.+)$", path.read_text(), re.M):
            values[name] = value.strip().strip("{}")
    return values


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        self.failed += not passed


def base(name):
    return re.sub(r"\\?\[.*", "", name)


def core_box(layout, settings):
    """The die less the flow's margins; every row must lie inside it."""
    die = layout["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    box = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    for row in layout["rows"]:
        if row["x"] < box[0] - 1e-6 or row["x"] + row["sites"] * row["step"] > box[2] + 1e-6 or row["y"] < box[1] - 1e-6 or row["y"] > box[3]:
            raise SystemExit(f"a row at ({row['x']}, {row['y']}) lies outside the core {box}")
    return box


def macros_of(layout, cells):
    return {name: comp for name, comp in layout["components"].items() if cells[comp["master"]].kind.startswith("BLOCK")}


def macro_named(macros, prefix):
    found = [name for name in macros if re.match(rf"{prefix}[./\\]", name)]
    return found[0] if len(found) == 1 else None


def check_outline(layout, cells, settings, report):
    llx, lly, urx, ury = core_box(layout, settings)
    width, height = urx - llx, ury - lly
    aspect = max(width, height) / min(width, height)
    die = layout["die"]
    die_aspect = max(die[2] - die[0], die[3] - die[1]) / min(die[2] - die[0], die[3] - die[1])
    stated = float(settings["core_aspect"])
    report.check("outline", aspect <= ASPECT_MOST and die_aspect <= ASPECT_MOST and stated <= ASPECT_MOST,
                 f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (die {die_aspect:.3f}, setting {stated}); at most {ASPECT_MOST}")

    area = 0.0
    for comp in layout["components"].values():
        cell = cells[comp["master"]]
        # Fill of a routed layout is no placed cell
        if cell.kind not in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP", "CORE SPACER"):
            area += cell.width * cell.height
    utilization = area / (width * height)
    target = float(settings["core_utilization"])
    # The outline was frozen from the starting utilization with release 1.0's
    # cells. Release 1.1 has fewer cells in the same outline, so only the
    # headroom that placement may use is bounded here.
    report.check("utilization", utilization <= target + 0.05,
                 f"cells and macros {100 * utilization:.1f}% of the core; the outline was frozen at {100 * target:.0f}% "
                 f"and placement may add up to 5 points")


def check_macros(layout, cells, settings, report):
    macros = macros_of(layout, cells)
    llx, lly, urx, ury = core_box(layout, settings)
    problems = []
    boxes = {}
    for column, orient, edge in ((WEST, "FN", "west"), (EAST, "N", "east")):
        heights = []
        for prefix in column:
            name = macro_named(macros, prefix)
            if not name:
                problems.append(f"no single macro {prefix}")
                continue
            comp, cell = macros[name], cells[macros[name]["master"]]
            box = (comp["x"], comp["y"], comp["x"] + cell.width, comp["y"] + cell.height)
            boxes[name] = box
            heights.append(comp["y"])
            if comp["orient"] != orient:
                problems.append(f"{name} is {comp['orient']}, not {orient}")
            if comp["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {comp['status']}")
            flush = box[0] - llx if edge == "west" else urx - box[2]
            if abs(flush) > 0.06:
                problems.append(f"{name} stands {flush:.3f} um off the {edge} core edge")
            if box[1] < lly - 1e-6 or box[3] > ury + 1e-6:
                problems.append(f"{name} leaves the core")
        if heights != sorted(heights, reverse=True):
            problems.append(f"{edge} column is not {', '.join(column)} from top to bottom")
    names = sorted(boxes)
    for first, second in ((a, b) for index, a in enumerate(names) for b in names[index + 1:]):
        a, b = boxes[first], boxes[second]
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            problems.append(f"{first} overlaps {second}")
    report.check("macros", not problems and len(boxes) == 6,
                 "; ".join(problems) or "west column MY and east column R0, flush with the core edges, in order")
    return boxes


def check_keepouts(layout, cells, settings, boxes, floorplan, report):
    halo = float(settings["macro_halo"])
    inside = []
    for name, comp in layout["components"].items():
        cell = cells[comp["master"]]
        if cell.kind.startswith("BLOCK") or comp["x"] is None:
            continue
        for box in boxes.values():
            if (comp["x"] < box[2] + halo - 1e-6 and comp["x"] + cell.width > box[0] - halo + 1e-6
                    and comp["y"] < box[3] + halo - 1e-6 and comp["y"] + cell.height > box[1] - halo + 1e-6):
                inside.append(name)
    report.check("keepouts", not inside, f"{len(inside)} cells within {halo} um of a macro" + (f", such as {inside[0]}" if inside else ""))
    if floorplan:
        dense = [block for block in floorplan["blockages"] if block["density"]]
        wanted = settings["crossbar_density"]
        report.check("crossbar", len(dense) == 1 and float(dense[0]["density"]) == float(wanted),
                     f"{len(dense)} density-limited region(s) in the floorplan, limit {dense[0]['density'] if dense else '-'}% (setting {wanted}%)")


def check_pins(layout, report):
    die = layout["die"]
    misplaced, layers = [], []
    for side, names in SIDES.items():
        for pin, data in layout["pins"].items():
            if base(pin) not in names or base(pin) in ("VDD", "VSS"):
                continue
            x, y = data["x"], data["y"]
            edge = {"left": abs(x - die[0]), "right": abs(x - die[2]), "bottom": abs(y - die[1]), "top": abs(y - die[3])}
            if min(edge, key=edge.get) != side or edge[side] > 0.5:
                misplaced.append(f"{pin} not on the {side} edge")
            if data["layer"] and int(data["layer"][1:]) > SIGNAL_TOP:
                layers.append(pin)
    known = {name for names in SIDES.values() for name in names}
    stray = [pin for pin in layout["pins"] if base(pin) not in known | {"VDD", "VSS"}]
    report.check("pin_sides", not misplaced and not stray and not layers,
                 "; ".join(misplaced[:5] + [f"{pin} belongs to no side" for pin in stray[:5]] + [f"{pin} above M{SIGNAL_TOP}" for pin in layers[:5]])
                 or "ch_* north, cin_* west, cout_* east, bus, clocks, resets and test south")
    unequal = []
    for pin, data in layout["pins"].items():
        if pin.startswith("cin_"):
            partner = layout["pins"].get("cout_" + pin[4:])
            if not partner or partner["y"] != data["y"] or partner["layer"] != data["layer"]:
                unequal.append(pin)
    count = sum(pin.startswith("cin_") for pin in layout["pins"])
    report.check("chain_pins", count == 271 and not unequal,
                 f"{count} cin_* pins, {len(unequal)} without a cout_* pin at the same height and layer" + (f" ({unequal[0]})" if unequal else ""))


class Netlist:
    def __init__(self, layout, cells):
        self.layout, self.cells = layout, cells
        self.pin_net = {}
        self.members = {}
        for net, data in layout["nets"].items():
            self.members[net] = data["members"]
            for member in data["members"]:
                self.pin_net[member] = net

    def driver(self, net):
        for inst, pin in self.members.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            comp = self.layout["components"].get(inst)
            if comp and pin in self.cells[comp["master"]].outputs:
                return (inst, pin)
        return None

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def through_buffers(self, net, loads):
        """The net that carries the chain on from this one: itself if it feeds a
        scan input, else the one net with scan inputs that buffers and inverters
        from it reach, or itself if there is none or more than one."""
        if loads[net]:
            return net
        reached, pending, seen = [], [net], {net}
        while pending and len(seen) < 512:
            current = pending.pop()
            for inst, pin in self.members.get(current, []):
                if inst == "PIN" or pin != "A" or not re.match(r"(BUF|HB|INV|CKINV)", self.master(inst)):
                    continue
                out = self.pin_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    (reached if loads[out] else pending).append(out)
        return reached[0] if len(reached) == 1 else net

    def clock_root(self, inst):
        for _ in range(64):
            net = self.pin_net.get((inst, "CLK")) or self.pin_net.get((inst, "A"))
            found = self.driver(net) if net else None
            if not found:
                return None
            if found[0] == "PIN":
                return found[1]
            inst = found[0]
        return None

    def first_stage(self, inst, clock):
        """The D cone, a few gates deep, starts at rst_n or at a flop of another clock."""
        pins = [(inst, "D")]
        for _ in range(4):
            following = []
            for pin in pins:
                net = self.pin_net.get(pin)
                found = self.driver(net) if net else None
                if not found:
                    continue
                if found[0] == "PIN":
                    if found[1] == "rst_n":
                        return True
                    continue
                if (found[0], "CLK") in self.pin_net:
                    if self.clock_root(found[0]) != clock:
                        return True
                    continue
                cell = self.cells[self.master(found[0])]
                following += [(found[0], name) for (owner, name) in self.pin_net if owner == found[0] and name not in cell.outputs]
            pins = following
        return False


def check_scan(layout, cells, report):
    netlist = Netlist(layout, cells)
    flops = {name for name, comp in layout["components"].items() if re.match(r"SDF", comp["master"])}
    plain = [name for name, comp in layout["components"].items() if re.match(r"(DFF|DHL|DLL|ASYNC)", comp["master"])]
    loads = collections.defaultdict(list)
    for (inst, pin), net in netlist.pin_net.items():
        if pin == "SI":
            loads[net].append(inst)
    chains, problems, seen = {}, [], set()
    for index in range(CORE_CHAINS + 1):
        net = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net:
            # Repair of a routed layout may leave buffers and inverters on the way to the next scan input
            net = netlist.through_buffers(net, loads)
            if len(loads[net]) != 1 or loads[net][0] in seen:
                break
            flop = loads[net][0]
            seen.add(flop)
            members.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
        # The last flop's output may also feed buffers of its own function,
        # so any of its buffers may be the one that drives the port.
        out_nets, pending = [], [net]
        while pending and len(out_nets) < 256:
            out_net = pending.pop()
            out_nets.append(out_net)
            ends = [inst for inst, pin in netlist.members.get(out_net, [])
                    if inst != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", netlist.master(inst))]
            pending += [found for found in (netlist.pin_net.get((end, "Y")) for end in ends) if found]
        if not any(("PIN", f"scan_out[{index}]") in netlist.members.get(out_net, []) for out_net in out_nets):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains[index] = members
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    lengths = [len(chains[index]) for index in range(CORE_CHAINS)]
    for index, members in chains.items():
        wanted = "hclk" if index == BUS_CHAIN else "clk"
        clocks = {netlist.clock_root(flop) for flop in members}
        if clocks != {wanted}:
            problems.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted} alone")
        if members and netlist.first_stage(members[-1], wanted):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {members[-1]}")
    if min(lengths) == 0 or max(lengths) > (1 + BALANCE) * min(lengths):
        problems.append(f"clk chains of {min(lengths)} to {max(lengths)} flops, more than {100 * BALANCE:.0f}% apart")
    report.check("scan_chains", not problems,
                 "; ".join(problems[:6]) or f"chains 0-7 on clk of {min(lengths)} to {max(lengths)} flops, chain 8 on hclk of {len(chains[BUS_CHAIN])}")


def check_layers(layout, settings, report):
    low, high = (int(layer[1:]) for layer in settings["signal_layers"].split("-"))
    routed = {layer for net in layout["nets"].values() for layer in net["layers"] if layer.startswith("M")}
    high_routed = sorted(layer for layer in routed if int(layer[1:]) > SIGNAL_TOP)
    supplies = {net: layers for net, layers in layout["special"].items() if net in ("VDD", "VSS")}
    mesh = all(POWER_LAYERS <= layers for layers in supplies.values()) and len(supplies) == 2
    pins = [data["layer"] for pin, data in layout["pins"].items() if base(pin) in ("VDD", "VSS")]
    report.check("layers", 1 <= low and high <= SIGNAL_TOP and not high_routed and mesh and pins and set(pins) <= {"M9"},
                 f"signal M{low}-M{high} (at most M{SIGNAL_TOP}), signal wires above it: {high_routed or 'none'}; "
                 f"VDD and VSS on {sorted(set().union(*supplies.values())) if supplies else 'nothing'}, supply pins on {sorted(set(pins)) or 'none'}")


def check_clock_gates(layout, report):
    """Every clock gate, the spare one too, stands within GATE_REACH um of the clk pin."""
    pin = layout["pins"].get("clk")
    gates = {name: comp for name, comp in layout["components"].items() if comp["master"].startswith("ICG")}
    if not pin or pin["x"] is None:
        report.check("clock_gates", False, "no placed clk pin")
        return
    far = []
    for name, comp in sorted(gates.items()):
        distance = abs(comp["x"] - pin["x"]) + abs(comp["y"] - pin["y"])
        if distance > GATE_REACH:
            far.append(f"{name} {distance:.1f} um")
    report.check("clock_gates", len(gates) == CLOCK_GATES and not far,
                 f"{len(gates)} of {CLOCK_GATES} gates, {len(far)} farther than {GATE_REACH:.0f} um from clk"
                 + (f" ({'; '.join(far[:3])})" if far else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default: floorplan.def beside the placed DEF)")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    args = parser.parse_args()

    lefs = glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + [f"{args.platform}/lef/fakeram7_64x256.lef"]
    cells = read_lefs(lefs)
    layout = read_def(args.placed)
    floorplan_path = Path(args.floorplan) if args.floorplan else Path(args.placed).with_name("floorplan.def")
    floorplan = read_def(floorplan_path) if floorplan_path.exists() else None
    settings = read_settings(args.settings)

    report = Report()
    check_outline(layout, cells, settings, report)
    boxes = check_macros(layout, cells, settings, report)
    check_keepouts(layout, cells, settings, boxes, floorplan, report)
    if floorplan is None:
        report.check("crossbar", False, f"no floorplan DEF at {floorplan_path}")
    check_pins(layout, report)
    check_scan(layout, cells, report)
    check_layers(layout, settings, report)
    check_clock_gates(layout, report)
    print(f"{'floorplan check failed' if report.failed else 'floorplan check passed'}: {report.failed} of the checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
