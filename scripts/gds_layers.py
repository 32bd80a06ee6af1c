#!/usr/bin/env python3
"""Layer comparison of two GDS files."""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LABEL_PURPOSES = {"text", "label"}
MASK_DATATYPES = {0, 22}
REQUIRED = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"]
SITE_WIDTH = 0.48
FILLER = re.compile(r"^sg13g2_(fill|decap|antenna)")
INSTANCE_PREFIX = re.compile(r"^cell_index=\d+\s*")


# Layer names of the kit
def kit_names(lyp_path, map_path):
    names = {}
    order = []
    root = ElementTree.parse(lyp_path).getroot()
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if not name or not match:
            continue
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
        layer_name = name.partition(".")[0]
        if layer_name not in order:
            order.append(layer_name)

    # The map names a few layers that the properties may lack
    for line in Path(map_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            key = (int(fields[2]), int(fields[3]))
            if key not in names:
                purpose = "text" if fields[0] == "NAME" else fields[1].split(",")[0].lower()
                layer_name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
                names[key] = f"{layer_name}.{purpose}"
    return names, order


def front_end(order):
    return order[:order.index("Metal1")]


# Base layer selection from names and number/datatype pairs
class BaseLayers:
    def __init__(self, entries, names):
        self.pairs = set()
        self.layer_names = set()
        self.full_names = set()
        known_layers = {name.partition(".")[0] for name in names.values()}
        known_full = set(names.values())
        for entry in entries:
            pair = re.match(r"^(\d+)/(\d+)$", entry)
            if pair:
                self.pairs.add((int(pair.group(1)), int(pair.group(2))))
            elif entry.partition(".")[0] in METALS | VIAS:
                raise ValueError(f"base layer {entry} is a metal or via layer")
            elif entry in known_full:
                self.full_names.add(entry)
            elif entry in known_layers:
                self.layer_names.add(entry)
            else:
                raise ValueError(f"base layer {entry} is not a layer of the kit")

    def __contains__(self, key):
        pair, name = key
        layer_name, _, purpose = name.partition(".")
        if pair in self.pairs or name in self.full_names:
            return True
        return layer_name in self.layer_names and purpose not in LABEL_PURPOSES


def layer_class(pair, name, base):
    layer_name = name.partition(".")[0]
    if layer_name in METALS:
        return "metal"
    if layer_name in VIAS:
        return "via"
    if (pair, name) in base:
        return "base"
    return "other"


# One GDS file with its hierarchy
class Side:
    def __init__(self, path):
        self.path = Path(path)
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.digest = hashlib.sha256(self.path.read_bytes()).hexdigest()

        # Flat occurrences of every cell below the top cell
        self.multiplicity = collections.Counter({self.top.cell_index(): 1})
        for cell_index in self.layout.each_cell_top_down():
            count = self.multiplicity.get(cell_index, 0)
            if not count:
                continue
            for instance in self.layout.cell(cell_index).each_inst():
                self.multiplicity[instance.cell_index] += count * instance.size()
        self.cells = {self.layout.cell(index).name: index for index in self.multiplicity}
        self.cell_names = {index: name for name, index in self.cells.items()}

    def flat_count(self, pair):
        if pair not in self.layers:
            return 0
        layer = self.layers[pair]
        return sum(count * self.layout.cell(index).shapes(layer).size() for index, count in self.multiplicity.items())

    def shape_keys(self, cell_name, pair):
        if cell_name not in self.cells or pair not in self.layers:
            return collections.Counter()
        shapes = self.layout.cell(self.cells[cell_name]).shapes(self.layers[pair])
        return collections.Counter(shape.to_s() for shape in shapes.each())

    def instance_keys(self, cell_name):
        if cell_name not in self.cells:
            return collections.Counter()
        keys = collections.Counter()
        for instance in self.layout.cell(self.cells[cell_name]).each_inst():
            keys[self.instance_key(instance)] += 1
        return keys

    def instance_key(self, instance):
        return self.cell_names[instance.cell_index] + " " + INSTANCE_PREFIX.sub("", instance.to_s())

    def flat_region(self, pair, window=None):
        if pair not in self.layers:
            return db.Region(), []
        if window is None:
            iterator = self.layout.begin_shapes(self.top, self.layers[pair])
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[pair], window, False)
        region = db.Region(iterator)
        texts = []
        iterator.reset()
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts.append((text.string, text.x, text.y))
            iterator.next()
        if window is not None:
            region = region & window
        return region, sorted(texts)


# Structural differences of the hierarchy
def structure(base, changed, pairs):
    names = sorted(set(base.cells) | set(changed.cells))
    lower = [name for name in names if name != base.top.name]
    report = {"cells only in one file": sorted(set(base.cells) ^ set(changed.cells))}

    # A difference below the top cell sends its layers to the flat compare
    flat_layers = set()
    lower_cells = []
    for name in lower:
        if name not in base.cells or name not in changed.cells:
            continue
        differs = base.instance_keys(name) != changed.instance_keys(name)
        for pair in pairs:
            if differs or base.shape_keys(name, pair) != changed.shape_keys(name, pair):
                flat_layers.add(pair)
                if name not in lower_cells:
                    lower_cells.append(name)
    report["lower cells that differ"] = lower_cells

    # Changed shapes and instances of the top cell as window boxes
    if base.top.name != changed.top.name:
        raise ValueError(f"top cells differ, {base.top.name} and {changed.top.name}")
    windows = collections.defaultdict(list)
    items = collections.Counter()
    for pair in pairs:
        base_keys = base.shape_keys(base.top.name, pair)
        changed_keys = changed.shape_keys(changed.top.name, pair)
        for side, only in ((base, base_keys - changed_keys), (changed, changed_keys - base_keys)):
            if not only:
                continue
            for shape in side.top.shapes(side.layers[pair]).each():
                key = shape.to_s()
                if only.get(key, 0) > 0:
                    only[key] -= 1
                    windows[pair].append(shape.bbox())
                    items[pair] += 1

    base_instances = base.instance_keys(base.top.name)
    changed_instances = changed.instance_keys(changed.top.name)
    instance_changes = collections.Counter()
    for side, only in ((base, base_instances - changed_instances), (changed, changed_instances - base_instances)):
        if not only:
            continue
        for instance in side.top.each_inst():
            key = side.instance_key(instance)
            if only.get(key, 0) <= 0:
                continue
            only[key] -= 1
            instance_changes[(side is changed, side.cell_names[instance.cell_index])] += 1
            for pair in pairs:
                if pair not in side.layers:
                    continue
                box = instance.bbox(side.layers[pair])
                if not box.empty():
                    windows[pair].append(box)
                    items[pair] += 1
    report["top instances only in the base file"] = sorted(
        (name, count) for (in_changed, name), count in instance_changes.items() if not in_changed)
    report["top instances only in the changed file"] = sorted(
        (name, count) for (in_changed, name), count in instance_changes.items() if in_changed)
    return flat_layers, windows, items, report


# Layer by layer verdicts
# The comparison is structural first and geometric where the structure differs.
# Cells are matched by name. For each cell reached from the top cell it compares
# the shapes of every layer and the list of instances, each as a multiset of
# their full descriptions, properties included. A layer on which every cell
# holds the same shapes and the same instances is equal, since the flat
# geometry is then the same.
#
# On the top cell, each shape and instance found in one file only is a changed
# item, and the bounding box of a changed item on a layer, grown by one
# database unit, is part of that layer's window. Outside the window both files
# hold the same flat geometry, so the layer's XOR is the XOR of the two files'
# flat geometry clipped to the window, and it is computed in exact integer
# arithmetic. A layer whose XOR is empty and whose texts in the window are the
# same multiset in both files is equal, even where its shapes were split or
# carry other net names. Where a cell other than the top cell differs, the whole layer is
# compared flat instead, and --full does that on every layer.
#
# Each layer is of one class. Metal and via layers are the kit's Metal1 to
# TopMetal2 and Via1 to TopVia2 with all their datatypes. Base layers are those
# of --base-layers, by default every layer that the kit's layer properties list
# before Metal1 (Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD,
# nSD, SalBlock, ThickGateOx and Cont), with every datatype but text and label.
# Every other layer, such as TEXT, prBoundary, DigiBnd, SRAM or Recog, is of
# class other and names no mask. The comparison fails when a base layer or an
# other layer differs. It also fails when Activ, GatPoly or Cont hold no shape in
# one of the two files, because the cells' layouts are then missing.
#
# A mask is counted for each metal or via layer whose drawing (datatype 0) or
# filler (datatype 22) shapes differ. Pins, texts and other marker datatypes
# make no mask of their own.
#
# With --damage the script also writes a copy of the changed file in which one
# logic cell of the kit is moved east by one site of 0.48 um. It takes the
# lowest, then leftmost cell with poly that is no filler, decap or antenna cell.
# The copy is compared in the same way, and the script exits with an error
# unless that comparison fails.
def compare(base_path, changed_path, base_entries, full, lyp_path, map_path, allowed_masks=None):
    names, order = kit_names(lyp_path, map_path)
    base_layers = BaseLayers(base_entries or front_end(order), names)
    base = Side(base_path)
    changed = Side(changed_path)
    if base.layout.dbu != changed.layout.dbu:
        raise ValueError(f"database units differ, {base.layout.dbu} and {changed.layout.dbu}")
    dbu = base.layout.dbu
    pairs = sorted(set(base.layers) | set(changed.layers))

    if full:
        flat_layers, windows, items, report = set(pairs), {}, collections.Counter(), {}
    else:
        flat_layers, windows, items, report = structure(base, changed, pairs)

    rows = []
    for pair in pairs:
        name = names.get(pair, "(not in the kit)")
        row = {
            "pair": pair,
            "name": name,
            "class": layer_class(pair, name, base_layers),
            "base shapes": base.flat_count(pair),
            "changed shapes": changed.flat_count(pair),
            "items": items.get(pair, 0),
            "method": "structure",
            "xor": 0,
            "texts differ": False,
        }
        window = None
        if pair in flat_layers:
            row["method"] = "flat"
        elif windows.get(pair):
            row["method"] = "window"
            window = db.Region()
            for box in windows[pair]:
                window.insert(box.enlarged(1, 1))
            window.merge()
        if row["method"] != "structure":
            base_region, base_texts = base.flat_region(pair, window)
            changed_region, changed_texts = changed.flat_region(pair, window)
            row["xor"] = (base_region ^ changed_region).area()
            row["texts differ"] = base_texts != changed_texts
        row["differs"] = row["xor"] > 0 or row["texts differ"]
        rows.append(row)

    # Verdict
    faults = []
    for row in rows:
        if row["differs"] and row["class"] in ("base", "other"):
            faults.append(f"{row['class']} layer {row['name']} ({row['pair'][0]}/{row['pair'][1]}) differs")
    for required in REQUIRED:
        pair = next((key for key, value in names.items() if value == required), None)
        for label, side in (("base", base), ("changed", changed)):
            if side.flat_count(pair) == 0:
                faults.append(f"{required} holds no shape in the {label} file {side.path}")
    masks = []
    for row in rows:
        if row["differs"] and row["class"] in ("metal", "via") and row["pair"][1] in MASK_DATATYPES:
            mask = row["name"].partition(".")[0]
            if mask not in masks:
                masks.append(mask)
    masks.sort(key=lambda mask: order.index(mask) if mask in order else len(order))
    if allowed_masks is not None:
        for mask in masks:
            if mask not in allowed_masks:
                faults.append(f"mask {mask} differs, which the change may not cost")
    return {"base": base, "changed": changed, "rows": rows, "faults": faults, "masks": masks,
            "report": report, "dbu": dbu, "base layers": base_entries or front_end(order)}


def area_text(area, dbu):
    scale = round(1 / (dbu * dbu))
    if scale == 1000000:
        return f"{area // scale}.{area % scale:06d}"
    return f"{area * dbu * dbu:.6f}"


def write_table(result, out_path):
    rows = result["rows"]
    lines = []
    lines.append(f"base     {result['base'].path}  sha256 {result['base'].digest}")
    lines.append(f"changed  {result['changed'].path}  sha256 {result['changed'].digest}")
    lines.append(f"base layers: {' '.join(result['base layers'])}")
    lines.append("")
    header = ("layer", "number", "class", "base shapes", "changed shapes", "changed items", "compared by",
              "verdict", "XOR area um2")
    table = [header]
    for row in rows:
        verdict = "differs" if row["differs"] else "equal"
        if row["texts differ"]:
            verdict += " (texts)"
        area = area_text(row["xor"], result["dbu"]) if row["differs"] else "-"
        table.append((row["name"], f"{row['pair'][0]}/{row['pair'][1]}", row["class"], str(row["base shapes"]),
                      str(row["changed shapes"]), str(row["items"]), row["method"], verdict, area))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    lines.append("")

    for title, values in result["report"].items():
        words = [value if isinstance(value, str) else f"{value[0]} {value[1]}" for value in values]
        lines.append(f"{title}: {', '.join(words) or 'none'}")
    differing = [row["name"] for row in rows if row["differs"]]
    lines.append(f"differing layers: {', '.join(differing) or 'none'}")
    lines.append(f"masks changed: {len(result['masks'])} ({', '.join(result['masks']) or 'none'})")
    for fault in result["faults"]:
        lines.append(f"fault: {fault}")
    lines.append(f"verdict: {'FAIL' if result['faults'] else 'PASS'}")
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("\n".join(lines) + "\n")
    return lines


# Damaged copy with one logic cell moved by a site
def damage(changed_path, folder):
    layout = db.Layout()
    layout.read(str(changed_path))
    top = layout.top_cell()
    poly = layout.find_layer(5, 0)
    candidates = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if poly is None or not cell.name.startswith("sg13g2_") or FILLER.match(cell.name):
            continue
        if not cell.bbox(poly).empty():
            displacement = instance.trans.disp
            candidates.append((displacement.y, displacement.x, cell.name, instance))
    if not candidates:
        raise ValueError(f"{changed_path} places no logic cell of the kit")
    y, x, name, instance = min(candidates, key=lambda candidate: candidate[:3])
    step = round(SITE_WIDTH / layout.dbu)
    instance.transform(db.Trans(db.Vector(step, 0)))
    folder.mkdir(parents=True, exist_ok=True)
    damaged = folder / "damaged.gds"
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(damaged), options)
    return damaged, f"{name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um moved east by {SITE_WIDTH} um"


def run(arguments, changed_path, out_path, label):
    start = time.monotonic()
    result = compare(arguments.base, changed_path, arguments.base_layers.split() if arguments.base_layers else None,
                     arguments.full, arguments.lyp, arguments.map,
                     arguments.masks.split() if arguments.masks else None)
    lines = write_table(result, out_path)
    for line in lines[4:]:
        print(f"{label}: {line}" if line else "")
    seconds = time.monotonic() - start
    print(f"{label}: compared in {seconds:.1f} s, table in {out_path}")
    return not result["faults"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--changed", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--base-layers", default=None,
                        help="layer names or number/datatype pairs, by default the kit's layers below Metal1")
    parser.add_argument("--damage", type=Path, default=None, metavar="FOLDER",
                        help="also move one logic cell of a copy of the changed file and compare that")
    parser.add_argument("--masks", default=None,
                        help="the masks that the change may cost, such as 'Metal1 Via1'; any other fails")
    parser.add_argument("--full", action="store_true", help="compare every layer flat")
    parser.add_argument("--lyp", type=Path, default=KIT_TECH / "sg13g2.lyp")
    parser.add_argument("--map", type=Path, default=KIT_TECH / "sg13g2.map")
    arguments = parser.parse_args()

    try:
        passed = run(arguments, arguments.changed, arguments.out, "gds layers")
        if arguments.damage is None:
            print(f"gds layers: {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1

        # The check must fail on the damaged copy
        damaged, moved = damage(arguments.changed, arguments.damage)
        print(f"gds layers damage: {moved}, copy in {damaged}")
        damaged_passed = run(arguments, damaged, arguments.damage / "layers.txt", "gds layers damage")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds layers: FAIL, {error}")
        return 2
    print(f"gds layers: verdict on the changed file {'PASS' if passed else 'FAIL'}")
    print(f"gds layers: verdict on the damaged copy {'PASS' if damaged_passed else 'FAIL'}")
    if damaged_passed:
        print("gds layers damage: FAIL, the comparison passed a copy with a moved cell")
        return 1
    print("gds layers damage: the comparison fails on the damaged copy, as it must")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
