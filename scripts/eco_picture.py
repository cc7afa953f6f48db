#!/usr/bin/env python3
"""Picture of an ECO's layout: macros in grey, the cells that it added in red
and the gates that it removed in blue, written as a PPM image."""

import argparse
import pathlib
import re

FILL = re.compile(r"^(FILLER|DECAP)")


def components(path):
    """{name: (master, x, y)} of a DEF's placed components, and the die's size."""
    text = pathlib.Path(path).read_text()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        found[name.replace("\\", "")] = (master, int(x), int(y))
    return found, (int(die.group(3)), int(die.group(4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--size", type=int, default=480, help="pixels across")
    parser.add_argument("--out", required=True, help="PPM file")
    args = parser.parse_args()

    start, _ = components(args.start)
    final, (width, height) = components(args.final)
    scale = args.size / max(width, height)
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    image = [[(255, 255, 255)] * columns for _ in range(rows)]

    def dot(x, y, colour, radius):
        column, row = int(x * scale), rows - 1 - int(y * scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    image[row + dy][column + dx] = colour

    # Macros: the SRAM footprint, 33.25 by 46.8 um in its LEF
    for name, (master, x, y) in final.items():
        if master.startswith("fakeram"):
            for row in range(rows - 1 - int((y + 46800) * scale), rows - int(y * scale)):
                for column in range(int(x * scale), int((x + 33250) * scale)):
                    if 0 <= row < rows and 0 <= column < columns:
                        image[row][column] = (200, 200, 200)
    added = [name for name in final if name not in start and not FILL.match(final[name][0])]
    removed = [name for name in start if name not in final and not FILL.match(start[name][0])]
    for name in removed:
        dot(start[name][1], start[name][2], (40, 80, 220), 1)
    for name in added:
        dot(final[name][1], final[name][2], (220, 30, 30), 1)
    for column in range(columns):
        image[0][column] = image[rows - 1][column] = (0, 0, 0)
    for row in range(rows):
        image[row][0] = image[row][columns - 1] = (0, 0, 0)

    with open(args.out, "wb") as out:
        out.write(f"P6 {columns} {rows} 255\n".encode())
        out.write(bytes(value for line in image for pixel in line for value in pixel))
    print(f"eco_picture: {len(added)} added cells in red, {len(removed)} removed gates in blue, {args.out}")


if __name__ == "__main__":
    main()
