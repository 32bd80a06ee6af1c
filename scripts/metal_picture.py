#!/usr/bin/env python3
"""Picture of release 1.5's routed layout with its change marked."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
WIRES = db.LayerInfo(1000, 0, "new wires")
SPARES = db.LayerInfo(1001, 0, "used spares")
WIRE_COLOUR = 0xFF2020
SPARE_COLOUR = 0x20E0FF
# Rows, macros and power straps in dim colours, every other layer hidden
BACKGROUND = {(8, 0): 0x383838, (25, 0): 0x2C4A2C, (126, 0): 0x2A2A50}
VIA_SIZE = 0.4
SPARE_MARGIN = 6.0
SPARE_RING = 1.0
ZOOM_MARGIN = 20.0


def unescape(name):
    return name.replace("\\", "")


# Spare cells that the change uses, either as a moved pin or as a reference
def used_spares(spares_path):
    cells = set()
    for line in spares_path.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) != 4:
            continue
        for cell in (fields[0], fields[2]):
            if cell.startswith("spare_clusters["):
                cells.add(cell)
    return cells


def changed_nets(changed_path):
    nets = []
    for line in changed_path.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields:
            nets.append(fields[0])
    return nets


# Sizes of the kit's cells and widths of its routing layers, in microns
def lef_sizes(paths):
    sizes = {}
    widths = {}
    for path in paths:
        macro = None
        layer = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "LAYER" and len(fields) == 2 and macro is None:
                layer = fields[1]
            elif fields[0] == "WIDTH" and layer and layer not in widths and len(fields) >= 2:
                widths[layer] = float(fields[1])
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
                layer = None
    return sizes, widths


# Placed boxes of the used spare cells, in DEF units
def spare_boxes(def_text, cells, sizes, units):
    boxes = {}
    body = def_text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    for line in body.splitlines():
        match = COMPONENT.match(line)
        if not match or unescape(match.group(1)) not in cells:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        boxes[unescape(match.group(1))] = (x, y, x + round(width * units), y + round(height * units))
    return boxes


# Wires, patches and vias of the routed nets, in DEF units
def net_routes(def_text, nets, widths, units):
    wanted = set(nets)
    routes = {}
    body = def_text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    for block in body.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or unescape(match.group(1)) not in wanted or "+ ROUTED" not in block:
            continue
        shapes = []
        wiring = block.split("+ ROUTED", 1)[1]
        wiring = re.split(r"\+\s+(?!ROUTED)[A-Z]", wiring)[0]
        for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b", wiring):
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            if not tokens:
                continue
            layer = tokens[0]
            half = round(widths.get(layer, 0.2) * units / 2)
            points = []
            virtual = False
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT":
                    x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                    x, y = points[-1]
                    shapes.append(("box", (x + x0, y + y0, x + x1, y + y1)))
                    index += 7
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    if points and not virtual:
                        shapes.append(("path", (points[-1], (x, y), half)))
                    points.append((x, y))
                    virtual = False
                    index = close + 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token == "TAPER":
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                else:
                    if points:
                        size = round(VIA_SIZE * units / 2)
                        x, y = points[-1]
                        shapes.append(("box", (x - size, y - size, x + size, y + size)))
                    index += 1
        routes[unescape(match.group(1))] = shapes
    return routes


def style(view):
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer == WIRES.layer:
            properties.fill_color = WIRE_COLOUR
            properties.frame_color = WIRE_COLOUR
            properties.dither_pattern = 0
            properties.width = 3
        elif properties.source_layer == SPARES.layer:
            properties.fill_color = SPARE_COLOUR
            properties.frame_color = SPARE_COLOUR
            properties.dither_pattern = 1
            properties.width = 2
        elif (properties.source_layer, properties.source_datatype) in BACKGROUND:
            colour = BACKGROUND[(properties.source_layer, properties.source_datatype)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.transparent = True
        else:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()


def save(view, box, width, path):
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(str(path), width, height)
    print(f"metal picture: wrote {path}, {box.width():.1f} by {box.height():.1f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--spares", type=Path, required=True)
    parser.add_argument("--changed-nets", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--out-zoom", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the change
    def_text = arguments.def_path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", def_text, re.M).group(1))
    sizes, widths = lef_sizes([KIT / "sg13g2_tech.lef", KIT / "sg13g2_stdcell.lef"])
    cells = used_spares(arguments.spares)
    boxes = spare_boxes(def_text, cells, sizes, units)
    nets = changed_nets(arguments.changed_nets)
    routes = net_routes(def_text, nets, widths, units)
    missing = sorted(cells - set(boxes))
    if missing or not boxes or not routes:
        print(f"metal picture: FAIL, {len(boxes)} of {len(cells)} used spares placed, {len(routes)} routed nets"
              + (f", not placed: {', '.join(missing)}" if missing else ""))
        return 1
    print(f"metal picture: {len(boxes)} used spare cells, {len(routes)} of {len(nets)} changed nets routed")

    # Markers on layers of their own
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout(str(arguments.gds), True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    scale = layout.dbu * units
    wire_layer = layout.layer(WIRES)
    spare_layer = layout.layer(SPARES)
    change = db.Box()
    for shapes in routes.values():
        for kind, value in shapes:
            if kind == "box":
                box = db.Box(*(round(number / scale) for number in value))
                top.shapes(wire_layer).insert(box)
                change += box
            else:
                start, end, half = value
                path = db.Path([db.Point(round(x / scale), round(y / scale)) for x, y in (start, end)],
                               round(2 * half / scale), round(half / scale), round(half / scale))
                top.shapes(wire_layer).insert(path)
                change += path.bbox()
    # A ring around each cluster's used cells keeps them visible on the whole die
    margin = round(SPARE_MARGIN / layout.dbu)
    ring = round(SPARE_RING / layout.dbu)
    clusters = {}
    for name, value in sorted(boxes.items()):
        box = db.Box(*(round(number / scale) for number in value))
        top.shapes(spare_layer).insert(box)
        cluster = name.split(".", 1)[0]
        clusters[cluster] = clusters.get(cluster, db.Box()) + box
        change += box
    for box in clusters.values():
        outer = db.Region(box.enlarged(margin, margin))
        top.shapes(spare_layer).insert(outer - outer.sized(-ring))
    view.add_missing_layers()
    view.max_hier()
    style(view)

    # Whole die, then the change with a margin
    save(view, top.dbbox(), arguments.width, arguments.out)
    zoom = db.DBox(change.left * layout.dbu, change.bottom * layout.dbu, change.right * layout.dbu,
                   change.top * layout.dbu).enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
    save(view, zoom, arguments.width, arguments.out_zoom)
    return 0


if __name__ == "__main__":
    sys.exit(main())
