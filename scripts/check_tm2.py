# TopMetal2 wide-line spacing check (TM2.bR)

import argparse
import os
import sys
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
METAL_PURPOSES = ("drawing", "pin")


def fail(message):
    print(f"tm2 check: {message}")
    print("tm2 check: FAIL")
    sys.exit(1)


# Find the GDS layer and datatype of every purpose of one layer in the kit's layer properties
def kit_layers(properties_file, layer_name):
    layers = {}
    for entry in tree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.startswith(layer_name + ".") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name.split(".", 1)[1]] = (int(layer), int(datatype))
    return layers


def count_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="Check TM2.bR on the TopMetal2 shapes of a GDS")
    parser.add_argument("gds", type=Path, nargs="?", default=Path("build/flow/hdm.gds"))
    parser.add_argument("--top", default="hdm", help="top cell (default: hdm, or the only top cell)")
    parser.add_argument("--markers", type=Path, help="write the violations as a KLayout marker database")
    arguments = parser.parse_args()

    properties_file = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not properties_file.exists():
        fail(f"{properties_file} is missing")
    if not arguments.gds.exists():
        fail(f"{arguments.gds} is missing")

    # Look up the layers
    layers = kit_layers(properties_file, "TopMetal2")
    for purpose in METAL_PURPOSES:
        if purpose not in layers:
            fail(f"{properties_file} names no TopMetal2.{purpose}")
    print(f"tm2 check: TopMetal2 purposes in {properties_file.name}: "
          + ", ".join(f"{purpose} {layer}/{datatype}" for purpose, (layer, datatype) in sorted(layers.items())))

    # Read the layout
    layout = db.Layout()
    layout.read(str(arguments.gds))
    tops = layout.top_cells()
    top = layout.cell(arguments.top) if layout.has_cell(arguments.top) else (tops[0] if len(tops) == 1 else None)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top} and {len(tops)} top cells")
    dbu = layout.dbu
    print(f"tm2 check: {arguments.gds}, top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

    # Count TopMetal1 for comparison, which holds the block's supply straps
    below = kit_layers(properties_file, "TopMetal1").get("drawing")
    if below:
        print(f"tm2 check: TopMetal1.drawing ({below[0]}/{below[1]}): {count_shapes(layout, top, *below)} shapes")

    # Count the shapes on every TopMetal2 purpose, through the whole hierarchy
    metal = db.Region()
    total = 0
    for purpose, (layer, datatype) in sorted(layers.items(), key=lambda item: item[1]):
        count = count_shapes(layout, top, layer, datatype)
        index = layout.find_layer(layer, datatype)
        if index is not None and purpose in METAL_PURPOSES:
            metal.insert(top.begin_shapes_rec(index))
        total += count
        print(f"tm2 check: TopMetal2.{purpose} ({layer}/{datatype}): {count} shapes")
    print(f"tm2 check: {total} TopMetal2 shapes in all")

    # Find the wide parts and measure their space to every other line
    # Shrinking by half the width and growing back keeps exactly the parts
    # wider than the limit. The run is the projection of one edge on the other,
    # and it must be more than the limit. Shielding is turned off, because each
    # wide part lies on its own line and would otherwise hide every edge of it.
    metal.merge()
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width)
    print(f"tm2 check: {metal.count()} merged TopMetal2 polygons, {wide.count()} with parts wider than {WIDE_UM:g} um")
    pairs = wide.separation_check(metal, int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
                                  int(round(RUN_UM / dbu)) + 1, None, False)

    # Count each place once
    # Two wide lines give the same gap from both sides.
    places = {}
    for pair in pairs.each():
        places.setdefault(str(pair.bbox()), pair)
    violations = list(places.values())
    print(f"tm2 check: {len(violations)} place{'' if len(violations) == 1 else 's'} closer than {SPACE_UM:g} um to a line wider than "
          f"{WIDE_UM:g} um over a run of more than {RUN_UM:g} um")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"tm2 check:     {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if arguments.markers:
        report = rdb.ReportDatabase("TM2.bR")
        report.top_cell_name = top.name
        report.original_file = str(arguments.gds)
        report_cell = report.create_cell(top.name)
        category = report.create_category("TM2.bR")
        category.description = f"TopMetal2 space under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um"
        for pair in violations:
            report.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
        report.save(str(arguments.markers))
        print(f"tm2 check: markers in {arguments.markers}")

    if violations:
        print("tm2 check: FAIL")
        sys.exit(1)
    print("tm2 check: PASS")


if __name__ == "__main__":
    main()
