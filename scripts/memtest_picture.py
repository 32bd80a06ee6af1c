#!/usr/bin/env python3
"""Picture of release 1.6's routed layout with the self-test's logic marked."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Marker layers: controller, collars' access registers and gates, the
# collars' compare logic
CONTROLLER = 1001
COLLAR = 1002
COMPARE = 1003
COLOURS = {CONTROLLER: 0xFFFF00, COLLAR: 0xFF2020, COMPARE: 0x20C0FF}

# Access registers and gate of a collar, which the floorplan fences beside
# the SRAM's control pins
ACCESS = re.compile(r"\.collar\.(gate|bist_|bit_|mask_bit_)")


# Places of the self-test's cells, in DEF units
def test_cells(def_path):
    cells = {CONTROLLER: [], COLLAR: [], COMPARE: []}
    units = 1000
    in_components = False
    for line in def_path.read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            place = (int(match.group(3)), int(match.group(4)))
            if name.startswith("memtest."):
                cells[CONTROLLER].append(place)
            elif ".collar." in name:
                cells[COLLAR if ACCESS.search(name) else COMPARE].append(place)
    return cells, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    cells, units = test_cells(arguments.def_path)
    for layer, label in ((CONTROLLER, "controller"), (COLLAR, "collar access"), (COMPARE, "collar compare")):
        if not cells[layer]:
            print(f"memtest picture: FAIL, no {label} cell in {arguments.def_path}")
            return 1
        print(f"memtest picture: {len(cells[layer])} {label} cells")

    # Mark each cell with a square a few microns wide
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout(str(arguments.gds), True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    scale = layout.dbu * units
    half = round(3.0 / layout.dbu)
    for layer, places in cells.items():
        target = layout.layer(db.LayerInfo(layer, 0))
        for x, y in places:
            cx, cy = round(x / scale), round(y / scale)
            top.shapes(target).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
    view.add_missing_layers()
    view.max_hier()

    # Dim every layer but the markers
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in COLOURS:
            properties.fill_color = COLOURS[properties.source_layer]
            properties.frame_color = COLOURS[properties.source_layer]
            properties.dither_pattern = 0
            properties.width = 1
        else:
            properties.transparent = True
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    height = round(arguments.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(str(arguments.out), arguments.width, height)
    print(f"memtest picture: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
