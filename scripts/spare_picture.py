#!/usr/bin/env python3
"""Picture of a routed layout with its spare clusters marked."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# Bounding box of each cluster's cells, in DEF units
def cluster_boxes(def_path):
    boxes = {}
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
            cluster = re.match(r"spare_clusters\[(\d+)\]\.", name)
            if cluster:
                x, y = int(match.group(3)), int(match.group(4))
                box = boxes.setdefault(int(cluster.group(1)), [x, y, x, y])
                box[0] = min(box[0], x)
                box[1] = min(box[1], y)
                box[2] = max(box[2], x)
                box[3] = max(box[3], y)
    return boxes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    boxes, units = cluster_boxes(arguments.def_path)
    if not boxes:
        print(f"spare picture: FAIL, no spare cluster in {arguments.def_path}")
        return 1
    print(f"spare picture: {len(boxes)} clusters in {arguments.def_path}")

    # Draw every cluster as a box on a layer of its own, a few microns wide
    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.top_cell()
    marker = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
    scale = layout.dbu * units
    margin = round(4.0 / layout.dbu)
    for box in boxes.values():
        x0, y0, x1, y1 = (round(value / scale) for value in box)
        top.shapes(marker).insert(db.Box(x0 - margin, y0 - margin, x1 + margin + round(20 / layout.dbu),
                                         y1 + margin + round(4 / layout.dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout(str(arguments.gds), True)
    view.active_cellview().layout().layer(db.LayerInfo(1000, 0, "spare clusters"))
    cell_view = view.cellview(index)
    cell_view_layout = cell_view.layout()
    cell_view_top = cell_view_layout.top_cell()
    target = cell_view_layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
    cell_view_top.shapes(target).insert(top.shapes(marker))
    view.add_missing_layers()
    view.max_hier()

    # Dim every layer but the markers
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer == 1000:
            properties.fill_color = 0xFF2020
            properties.frame_color = 0xFF2020
            properties.dither_pattern = 0
            properties.width = 2
        else:
            properties.transparent = True
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    height = round(arguments.width * cell_view_top.dbbox().height() / cell_view_top.dbbox().width())
    view.save_image(str(arguments.out), arguments.width, height)
    print(f"spare picture: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
