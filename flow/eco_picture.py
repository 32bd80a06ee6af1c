#!/usr/bin/env python3
# Picture of release 1.1 with the ECO's cells marked

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

# layer, fill colour, frame colour
STYLES = {
    "macro": (1, 0x3c6e3c, 0x5a9a5a),
    "cell": (2, 0x505050, 0x505050),
    "added": (3, 0xff3030, 0xff3030),
    "moved": (4, 0x30a0ff, 0x30a0ff),
    "outline": (5, 0x000000, 0xc0c0c0),
}


def sizes():
    found = {}
    for path in LEFS:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    if not found:
        raise SystemExit("eco picture: no cell sizes read from the kit's LEF")
    return found


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO layout with its added and moved cells marked")
    parser.add_argument("--def", dest="def_file", default="build/eco/flow/route.def")
    parser.add_argument("--cells", default="build/eco/flow/eco_cells.txt")
    parser.add_argument("--start", default="build/flow/route.def", help="routed DEF of release 1.0")
    parser.add_argument("--out", default="build/eco/flow/eco.png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    added = set()
    for line in open(args.cells):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])
    if not added:
        raise SystemExit(f"eco picture: no added cells in {args.cells}")

    def components(path):
        units = 1000
        cells = {}
        inside = False
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
        return cells, die

    cells, die = components(args.def_file)
    start, _ = components(args.start)
    moved = {name for name, cell in cells.items() if name in start and start[name][1:3] != cell[1:3]}
    size = sizes()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hdm")
    layers = {kind: layout.layer(number, 0) for kind, (number, fill, frame) in STYLES.items()}
    frame = db.Region(db.Box(int(die[0] / layout.dbu), int(die[1] / layout.dbu),
                             int(die[2] / layout.dbu), int(die[3] / layout.dbu)))
    top.shapes(layers["outline"]).insert(frame - frame.sized(int(-2 / layout.dbu)))
    counts = {"added": 0, "moved": 0}
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("sg13g2_fill_") or master not in size:
            continue
        width, height = size[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            kind = "macro"
        elif name in added:
            kind = "added"
        elif name in moved:
            kind = "moved"
        else:
            kind = "cell"
        if kind in counts:
            counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    # Mark the new cells by a halo, since one cell is below a pixel
    for kind in ("added", "moved"):
        region = db.Region(top.shapes(layers[kind])).sized(int(4 / layout.dbu))
        top.shapes(layers[kind]).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    for kind in ("outline", "macro", "cell", "moved", "added"):
        number, fill, frame = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco picture: {counts['added']} added and {counts['moved']} moved cells marked, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
