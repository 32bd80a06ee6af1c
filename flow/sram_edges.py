"""Global-route use along the SRAM pin edges."""

import argparse
import pathlib
import struct
import sys
import zlib

# Band in front of each pin edge, measured from the edge into the logic
BAND_UM = 21.6

# Control pins on the macro, measured from its pin edge's west end in R0
CONTROL_UM = (368.0, 416.0)


def read_gcells(path):
    grid = {"srams": [], "layers": [], "cells": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                grid["units"] = int(fields[1])
            elif kind == "die":
                grid["die"] = [int(value) for value in fields[1:5]]
            elif kind == "grid_x":
                grid["x"] = [int(value) for value in fields[1:]]
            elif kind == "grid_y":
                grid["y"] = [int(value) for value in fields[1:]]
            elif kind == "layer":
                grid["layers"].append((fields[1], fields[2]))
            elif kind == "sram":
                name = fields[1].replace("\\", "")
                grid["srams"].append((name, fields[2], [int(value) for value in fields[3:7]]))
            elif kind == "gcell":
                capacity = float(fields[4])
                usage = float(fields[5])
                grid["cells"][(fields[1], int(fields[2]), int(fields[3]))] = (capacity, usage)
    return grid


def bounds(lines, end):
    """Start and end of every gcell along one axis."""
    return [(lines[i], lines[i + 1] if i + 1 < len(lines) else end) for i in range(len(lines))]


def cells_in(spans, low, high):
    """Indices of the gcells whose centre lies in [low, high)."""
    return [i for i, (start, stop) in enumerate(spans) if low <= (start + stop) / 2 < high]


def cells_over(spans, low, high):
    """Indices of the gcells that overlap (low, high)."""
    return [i for i, (start, stop) in enumerate(spans) if start < high and stop > low]


def edge_band(grid, orient, box):
    """Rows and columns of the band in front of an SRAM's pin edge."""
    units = grid["units"]
    x0, y0, x1, y1 = box
    band = round(BAND_UM * units)
    rows_span = bounds(grid["y"], grid["die"][3])
    columns_span = bounds(grid["x"], grid["die"][2])

    # R0 faces its pins down, MX up
    # The gcell row that holds the pin edge lies partly over the SRAM, whose
    # blockage then takes some of its tracks.
    if orient == "MX":
        rows = cells_over(rows_span, y1, y1 + band)
    else:
        rows = cells_over(rows_span, y0 - band, y0)

    # Control pins lie mid-edge, and a mirror in x would move them
    if orient in ("MY", "R180"):
        control = (x1 - round(CONTROL_UM[1] * units), x1 - round(CONTROL_UM[0] * units))
    else:
        control = (x0 + round(CONTROL_UM[0] * units), x0 + round(CONTROL_UM[1] * units))
    columns = cells_in(columns_span, x0, x1)
    control_columns = cells_in(columns_span, control[0], control[1])
    return rows, columns, control_columns


def summary(grid, layer, rows, columns):
    overflow = 0.0
    overfull = 0
    worst = 0.0
    total = 0.0
    count = 0
    for row in rows:
        for column in columns:
            capacity, usage = grid["cells"].get((layer, column, row), (0.0, 0.0))
            if capacity <= 0:
                continue
            overflow += max(0.0, usage - capacity)
            if usage > capacity:
                overfull += 1
            share = usage / capacity
            worst = max(worst, share)
            total += share
            count += 1
    mean = total / count if count else 0.0
    return overflow, overfull, count, worst, mean


def write_png(path, width, height, pixels):
    """Write an 8-bit RGB PNG; pixels holds rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", header))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def colour(share):
    """Grey below 70%, yellow to orange up to 100%, dark red at 100%, magenta beyond."""
    if share > 1.0:
        return (255, 0, 255)
    if share >= 1.0:
        return (170, 20, 0)
    if share < 0.7:
        level = int(40 + 150 * share / 0.7)
        return (level, level, level)
    step = (share - 0.7) / 0.3
    return (255, int(230 - 150 * step), 0)


def picture(grid, path, scale=3):
    """Worst use over Metal2 to Metal5 in each gcell, the SRAMs in dark blue.

    A gcell that overflows on any layer, Metal1 included, gets a magenta spot.
    """
    columns = len(grid["x"])
    rows = len(grid["y"])
    layers = [name for name, _ in grid["layers"] if name in ("Metal2", "Metal3", "Metal4", "Metal5")]
    columns_span = bounds(grid["x"], grid["die"][2])
    rows_span = bounds(grid["y"], grid["die"][3])
    inside = set()
    for _, _, (x0, y0, x1, y1) in grid["srams"]:
        for column in cells_in(columns_span, x0, x1):
            for row in cells_in(rows_span, y0, y1):
                inside.add((column, row))
    image = [[(0, 0, 0)] * (columns * scale) for _ in range(rows * scale)]
    overflowing = []
    for row in range(rows):
        for column in range(columns):
            if (column, row) in inside:
                shade = (20, 30, 90)
            else:
                worst = 0.0
                for layer in layers:
                    capacity, usage = grid["cells"].get((layer, column, row), (0.0, 0.0))
                    if capacity > 0:
                        worst = max(worst, usage / capacity)
                shade = colour(worst)
            for layer, _ in grid["layers"]:
                capacity, usage = grid["cells"].get((layer, column, row), (0.0, 0.0))
                if usage > capacity:
                    overflowing.append((column, row))
            for dy in range(scale):
                line = image[(rows - 1 - row) * scale + dy]
                for dx in range(scale):
                    line[column * scale + dx] = shade

    # Mark each overflowing gcell with a larger spot, so that it shows at
    # the picture's size
    for column, row in overflowing:
        for dy in range(-scale, 2 * scale):
            for dx in range(-scale, 2 * scale):
                y = (rows - 1 - row) * scale + dy
                x = column * scale + dx
                if 0 <= y < rows * scale and 0 <= x < columns * scale:
                    image[y][x] = (255, 0, 255)
    write_png(path, columns * scale, rows * scale, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the global-route stage")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--label", default="", help="run named in the table's title")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    grid = read_gcells(folder / "gcells.txt")
    if not grid["srams"]:
        sys.exit("sram edges: no SRAM in gcells.txt")
    layers = [name for name, _ in grid["layers"]]
    every_row = range(len(grid["y"]))
    every_column = range(len(grid["x"]))

    lines = []
    title = "Global-route use along the SRAM pin edges"
    if args.label:
        title += f", {args.label}"
    lines.append(title)
    lines.append("")
    lines.append("Use is the share of a gcell's tracks that routes, blockages and the routing stage's")
    lines.append("reserve take; overflow counts the tracks beyond 100%. Each band runs along the whole")
    lines.append(f"pin edge and takes the gcell rows from the one that holds the edge to {BAND_UM:.1f} um in")
    lines.append("front of it, where the SRAM blocks part of the first row's lower layers. The control")
    lines.append(f"columns lie between {CONTROL_UM[0]:.0f} and {CONTROL_UM[1]:.0f} um along the edge. Over counts the gcells beyond")
    lines.append("100% of all gcells in the part.")
    lines.append("")

    header = f"{'SRAM':<48} {'part':<8} {'layer':<10} {'overflow':>8} {'over':>13} {'worst':>6} {'mean':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    edge_overflow = 0.0
    for name, orient, box in sorted(grid["srams"]):
        rows, columns, control_columns = edge_band(grid, orient, box)
        for part, part_columns in (("edge", columns), ("control", control_columns)):
            for layer in layers:
                overflow, overfull, count, worst, mean = summary(grid, layer, rows, part_columns)
                if part == "edge":
                    edge_overflow += overflow
                lines.append(f"{name:<48} {part:<8} {layer:<10} {overflow:>8.0f} {overfull:>6}/{count:<6} "
                             f"{100 * worst:>5.0f}% {100 * mean:>5.0f}%")
        lines.append("")

    lines.append("Whole block")
    lines.append("-" * len(header))
    block_overflow = 0.0
    for layer in layers:
        overflow, overfull, count, worst, mean = summary(grid, layer, every_row, every_column)
        block_overflow += overflow
        lines.append(f"{'block':<48} {'all':<8} {layer:<10} {overflow:>8.0f} {overfull:>6}/{count:<6} "
                     f"{100 * worst:>5.0f}% {100 * mean:>5.0f}%")
    lines.append("")
    lines.append(f"overflow along the pin edges: {edge_overflow:.0f} tracks")
    lines.append(f"overflow over the block: {block_overflow:.0f} tracks")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    picture(grid, folder / "use.png")
    print("\n".join(lines))
    print(f"sram edges: wrote {args.out} and {folder / 'use.png'}")


if __name__ == "__main__":
    main()
