#!/usr/bin/env python3
"""Setup and hold Liberty views of the block from the view and the arrivals of one timing session."""

import argparse
import re
import sys

# A chip reads a separate early view of a hard block for hold, as usual. The timer writes
# only the late clock-to-output delay in any session, so an early-only session would not give
# it; we move the late tables by the early-to-late difference that the same session measured,
# which keeps every setup and hold arc of the two views identical.

# The view's late delays must equal the session's late arrivals to this (ps)
AGREEMENT_PS = 0.01


def interpolate(axis, values, at):
    """Linear between the points of an axis and beyond its ends."""
    if len(axis) < 2:
        return values[0]
    step = 1
    while step < len(axis) - 1 and axis[step] < at:
        step += 1
    share = (at - axis[step - 1]) / (axis[step] - axis[step - 1])
    return values[step - 1] + share * (values[step] - values[step - 1])


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_arrivals(path):
    """Supply ports, and early and late arrivals by (port, related pin, clock edge, port edge)."""
    supplies = {}
    arrivals = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "port"]:
            sys.exit(f"early_view: {path} is no arrival table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "supply":
                supplies[fields[1]] = fields[2]
                continue
            kind, port, related, clock_edge, port_edge, early, late = fields
            if early == "---" or late == "---":
                arrivals[(port, related, clock_edge, port_edge)] = None
            else:
                arrivals[(port, related, clock_edge, port_edge)] = (float(early), float(late))
    return supplies, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the view as the timer wrote it")
    parser.add_argument("--arrivals", required=True, help="the session's early and late arrivals")
    parser.add_argument("--setup", required=True, help="setup view to write")
    parser.add_argument("--hold", required=True, help="hold view to write")
    args = parser.parse_args()

    supplies, arrivals = read_arrivals(args.arrivals)
    power = sorted(name for name, kind in supplies.items() if kind == "POWER")
    ground = sorted(name for name, kind in supplies.items() if kind == "GROUND")
    if len(power) != 1 or len(ground) != 1:
        sys.exit(f"early_view: one power and one ground port expected, the layout has {power} and {ground}")
    lines = open(args.view).read().split("\n")

    setup, hold = [], []
    misses = []
    used = set()
    shifts = []
    pin = direction = related = kind = table = opened = None
    capacitance = 0.0
    axis = []
    voltage = None
    library = None
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        words = line.strip()
        if match := re.match(r"library \((\S+)\)", words):
            library = match.group(1)
            setup.append(line)
            hold.append(line.replace(library, f"{library}_early", 1))
            continue
        if match := re.match(r"nom_voltage\s*:\s*([-0-9.]+);", words):
            voltage = float(match.group(1))
            maps = [line,
                    f"  voltage_map ({power[0]}, {voltage:g});",
                    f"  voltage_map ({ground[0]}, 0);"]
            setup.extend(maps)
            hold.extend(maps)
            continue

        # Supply ports become pg_pin groups with the library's voltages
        if (match := re.match(r'pin\("([^"]+)"\)\s*\{', words)) and match.group(1) in supplies:
            name = match.group(1)
            body = []
            while lines[index].strip() != "}":
                body.append(lines[index].strip())
                index += 1
            index += 1
            if any(not re.match(r"(direction\s*:\s*\w+|capacitance\s*:\s*0(\.0*)?);$", entry) for entry in body):
                misses.append(f"supply port {name} has more than a direction and no load: {body}")
            indent = line[:len(line) - len(line.lstrip())]
            role = "primary_power" if supplies[name] == "POWER" else "primary_ground"
            group = [f'{indent}pg_pin("{name}") {{', f"{indent}  voltage_name : {name};",
                     f"{indent}  pg_type : {role};", f"{indent}}}"]
            setup.extend(group)
            hold.extend(group)
            used.update(key for key in arrivals if key[0] == name)
            continue

        if match := re.match(r'(pin|bus)\("([^"]+)"\)\s*\{', words):
            opened = match.group(1)
            if opened == "pin":
                pin, related, kind = match.group(2), None, None
            setup.append(line)
            hold.append(line)
            continue
        if (match := re.match(r"direction\s*:\s*(\w+);", words)) and opened == "pin":
            direction = match.group(1)
            indent = line[:len(line) - len(line.lstrip())]
            related_supplies = [line, f'{indent}related_power_pin : "{power[0]}";',
                                f'{indent}related_ground_pin : "{ground[0]}";']
            setup.extend(related_supplies)
            hold.extend(related_supplies)
            continue
        if match := re.match(r"capacitance\s*:\s*([-0-9.]+);", words):
            capacitance = float(match.group(1))
        elif words.startswith("timing()"):
            related, kind = None, "combinational"
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)";', words):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+);", words):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\(\w*\)\s*\{", words):
            table, axis = match.group(1), []
        elif match := re.match(r'index_1\("([^"]*)"\);', words):
            axis = numbers(match.group(1))
        elif (match := re.match(r'values\("([^"]*)"\);', words)) and table in ("cell_rise", "cell_fall") \
                and direction == "output" and kind in ("rising_edge", "falling_edge", "combinational"):
            edge = "rise" if table == "cell_rise" else "fall"
            if kind != "rising_edge":
                misses.append(f"{pin} from {related}: {kind} arcs are not handled, only clock-to-output arcs "
                              f"from a rising clock edge")
                continue
            key = (pin, related, "rise", edge)
            found = arrivals.get(key)
            used.add(key)
            if found is None:
                misses.append(f"{pin} from {related}, {edge}: no early and late arrival in {args.arrivals}")
                continue
            early, late = found
            values = numbers(match.group(1))
            at_pin = interpolate(axis, values, capacitance) if axis else values[0]
            if abs(at_pin - late) > AGREEMENT_PS:
                misses.append(f"{pin} from {related}, {edge}: the view gives {at_pin:.3f} ps at its own load, "
                              f"the session's late arrival is {late:.3f} ps")
            if early > late + AGREEMENT_PS:
                misses.append(f"{pin} from {related}, {edge}: early arrival {early:.3f} ps after the late {late:.3f} ps")
            shifts.append((late - early, pin, related, edge))
            setup.append(line)
            earlier = ",".join(f"{value - (late - early):.5f}" for value in values)
            hold.append(line.replace(match.group(1), earlier))
            continue
        setup.append(line)
        hold.append(line)

    unused = sorted(key for key, found in arrivals.items() if key not in used and found is not None)
    if unused:
        misses.append(f"{len(unused)} arrivals have no arc in the view, first {unused[0]}")
    if voltage is None:
        misses.append("the view has no nom_voltage")
    if not shifts:
        misses.append("the view has no clock-to-output arc")
    if misses:
        for miss in misses[:20]:
            print(f"early_view: {miss}")
        sys.exit(f"early_view: {len(misses)} misses, no views written")

    with open(args.setup, "w") as view:
        view.write("\n".join(setup))
    with open(args.hold, "w") as view:
        view.write("\n".join(hold))
    largest = max(shifts)
    print(f"early_view: {args.hold}: {len(shifts)} delay tables taken early, by {min(shifts)[0]:.1f} to "
          f"{largest[0]:.1f} ps (most at {largest[1]} from {largest[2]}, {largest[3]}); "
          f"{', '.join(power + ground)} as pg_pin groups at {voltage:g} and 0 V")


if __name__ == "__main__":
    main()
