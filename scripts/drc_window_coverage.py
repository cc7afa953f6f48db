#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws covered, over one or more runs.

Each run's drc/ folder holds one GDS per window it checked. The window is
placed on the die's grid of square windows by the centre of its bounding
box. Prints the windows of each run and of all runs together, and fails when
a folder holds no window or a window lies off the die.

With --targets FILE (one window a line, column and row, as
scripts/eco_windows.py writes them) it also counts the target windows covered,
and with --list-missed it prints those that no run covered.

Usage: drc_window_coverage.py --die-width W --die-height H --pitch P [--targets FILE [--list-missed]] RUN_DIR...
(run with the Python that has the klayout module, $PYTHON_EXE)
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def windows_of(run, width, height, pitch, columns, rows):
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"{run}: no window GDS under drc/")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # A window holds its clip of each layer, some layers reach out along
        # long wires, and one layer is the die's boundary. The median centre
        # of the layers that stay within two windows is the window's.
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty() or box.width() > 2 * pitch or box.height() > 2 * pitch:
                continue
            xs.append((box.left + box.right) / 2)
            ys.append((box.bottom + box.top) / 2)
        if not xs:
            sys.exit(f"{path}: no layer stays within a window")
        x = sorted(xs)[len(xs) // 2]
        y = sorted(ys)[len(ys) // 2]
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit(f"{path}: window centre ({x:.2f}, {y:.2f}) lies off the die")
        found.add((min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1)))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--targets", help="file of the windows that must be covered, column and row a line")
    parser.add_argument("--list-missed", action="store_true",
                        help="print the target windows that no run covered, and their count by column")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    columns = math.ceil(args.die_width / args.pitch)
    rows = math.ceil(args.die_height / args.pitch)
    total = columns * rows
    union = set()
    for run in args.runs:
        found, files = windows_of(run, args.die_width, args.die_height, args.pitch, columns, rows)
        print(f"{run}: {files} window files, {len(found)} distinct windows of {total}")
        union |= found
    print(f"all runs: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%)")
    if args.targets:
        targets = set()
        for line in open(args.targets):
            if line.strip():
                column, row = map(int, line.split())
                if not (0 <= column < columns and 0 <= row < rows):
                    sys.exit(f"{args.targets}: window {column} {row} lies off the grid")
                targets.add((column, row))
        if not targets:
            sys.exit(f"{args.targets}: no window")
        covered = targets & union
        print(f"targets: {len(covered)} of {len(targets)} windows covered ({100 * len(covered) / len(targets):.1f}%)")
        if args.list_missed:
            missed = sorted(targets - union)
            print("missed:", " ".join(f"{column},{row}" for column, row in missed))
            by_column = {}
            for column, _ in missed:
                by_column[column] = by_column.get(column, 0) + 1
            print("missed by column:", " ".join(f"{column}:{count}" for column, count in sorted(by_column.items())))


if __name__ == "__main__":
    main()
