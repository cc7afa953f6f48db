#!/usr/bin/env python3
"""Die windows that an ECO changed: those holding a cell that it added or a
wire of a net whose routing differs from the start's, on the grid of square
windows that scripts/drc_window_coverage.py uses. Writes one window a line
(column row) and prints the counts."""

import argparse
import math
import pathlib
import re

FILL = re.compile(r"^(FILLER|DECAP)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section(text, "COMPONENTS"), re.M):
        cells[name] = (master, int(x), int(y))
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        routing = block[block.find("+ ROUTED"):] if "+ ROUTED" in block else ""
        nets[name] = routing
    return cells, nets, units


def route_paths(routing):
    """The paths of a net's routing, one a line, with '*' taken from the point before."""
    paths = []
    for line in routing.splitlines():
        last = None
        points = []
        for x, y in POINT.findall(line):
            if last is None and "*" in (x, y):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if points:
            paths.append(points)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells-out", help="also write the windows that hold an added cell to this file")
    args = parser.parse_args()

    start_cells, start_nets, units = read_def(args.start)
    final_cells, final_nets, _ = read_def(args.final)
    columns = math.ceil(args.die_width / args.pitch)
    rows = math.ceil(args.die_height / args.pitch)

    def window(x, y):
        return (min(int(x / units / (args.die_width / columns)), columns - 1),
                min(int(y / units / (args.die_height / rows)), rows - 1))

    added = [name for name, (master, _, _) in final_cells.items()
             if name not in start_cells and not FILL.match(master)]
    rerouted = [name for name, routing in final_nets.items() if routing and start_nets.get(name) != routing]
    cell_windows = {window(final_cells[name][1], final_cells[name][2]) for name in added}
    wire_windows = set()
    for name in rerouted:
        # A segment's windows are those between its two ends
        for points in route_paths(final_nets[name]):
            wire_windows.update(window(x, y) for x, y in points)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                (c0, r0), (c1, r1) = window(x0, y0), window(x1, y1)
                for column in range(min(c0, c1), max(c0, c1) + 1):
                    for row in range(min(r0, r1), max(r0, r1) + 1):
                        wire_windows.add((column, row))
    if not added or not rerouted:
        raise SystemExit(f"eco_windows: {len(added)} added cells and {len(rerouted)} rerouted nets; an ECO has both")
    windows = sorted(cell_windows | wire_windows)
    pathlib.Path(args.out).write_text("".join(f"{column} {row}\n" for column, row in windows))
    if args.cells_out:
        pathlib.Path(args.cells_out).write_text("".join(f"{column} {row}\n" for column, row in sorted(cell_windows)))
    print(f"eco_windows: {len(added)} added cells in {len(cell_windows)} windows, {len(rerouted)} nets rerouted "
          f"in {len(wire_windows)} windows, {len(windows)} of {columns * rows} windows changed")


if __name__ == "__main__":
    main()
