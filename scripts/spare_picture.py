#!/usr/bin/env python3
"""Picture of a layout's spare cells: macros in grey, the spare groups' cells
in red, the spare clock gate and its enable flop in blue, the logic band's
edges in black, written as a PPM image."""

import argparse

from eco_picture import components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    parser.add_argument("--band", nargs=2, type=float, default=[37.422, 195.858], help="logic band's x range in um")
    parser.add_argument("--size", type=int, default=480, help="pixels across")
    parser.add_argument("--out", required=True, help="PPM file")
    args = parser.parse_args()

    cells, (width, height) = components(args.layout)
    scale = args.size / max(width, height)
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    image = [[(255, 255, 255)] * columns for _ in range(rows)]

    def dot(x, y, colour, radius):
        column, row = int(x * scale), rows - 1 - int(y * scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    image[row + dy][column + dx] = colour

    # SRAM footprint, 33.25 by 46.8 um in its LEF
    for name, (master, x, y) in cells.items():
        if master.startswith("fakeram"):
            for row in range(rows - 1 - int((y + 46800) * scale), rows - int(y * scale)):
                for column in range(int(x * scale), int((x + 33250) * scale)):
                    if 0 <= row < rows and 0 <= column < columns:
                        image[row][column] = (200, 200, 200)
    for edge in args.band:
        column = int(edge * 1000 * scale)
        for row in range(rows):
            if row % 4 < 2:
                image[row][column] = (0, 0, 0)
    spares = [name for name in cells if name.startswith("spare_") and not name.startswith("spare_clock")]
    branch = [name for name in cells if name.startswith("spare_clock")]
    for name in spares:
        dot(cells[name][1], cells[name][2], (220, 30, 30), 1)
    for name in branch:
        dot(cells[name][1], cells[name][2], (40, 80, 220), 2)
    for column in range(columns):
        image[0][column] = image[rows - 1][column] = (0, 0, 0)
    for row in range(rows):
        image[row][0] = image[row][columns - 1] = (0, 0, 0)

    with open(args.out, "wb") as out:
        out.write(f"P6 {columns} {rows} 255\n".encode())
        out.write(bytes(value for line in image for pixel in line for value in pixel))
    print(f"spare_picture: {len(spares)} spare cells in red, {len(branch)} cells of the spare branch's head in blue, {args.out}")


if __name__ == "__main__":
    main()
