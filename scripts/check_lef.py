#!/usr/bin/env python3
# Abstract and pin order check of the hand-off

import argparse
import difflib
import itertools
import os
import re
import sys
import time
from pathlib import Path

EDGES = ("west", "north", "east", "south")

# Turn a point by a DEF orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = r"\( (-?\d+) (-?\d+) \)"
ANTENNA_KEYWORDS = (
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAGATEAREA",
    "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
)
SHOWN = 10


class ParseError(Exception):
    pass


def say(message):
    print(f"check_lef: {message}", flush=True)


def to_dbu(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f"{where}: {text} is off the {1 / units:g} um grid")
    return round(value)


# Read the abstract, line by line, failing on any line it does not know
def read_abstract(path, units):
    macro = None
    header = {}
    state = "top"
    pin = None
    layer = None
    lines = path.read_text().splitlines()
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split())
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        words = line.split()

        def expect(pattern):
            found = re.fullmatch(pattern, line)
            if not found:
                raise ParseError(f"{where}: unexpected line: {line}")
            return found.groups()

        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                header[words[0]] = expect(r"(?:VERSION|BUSBITCHARS|DIVIDERCHAR) (\S+) ;")[0]
            elif line == "UNITS":
                state = "units"
            elif words[0] == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second macro")
                (name,) = expect(r"MACRO (\S+)")
                macro = {"name": name, "origin": None, "pins": {}, "obs": {}, "order": []}
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                raise ParseError(f"{where}: unexpected line: {line}")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            else:
                header["DATABASE"] = int(expect(r"DATABASE MICRONS (\d+) ;")[0])
        elif state == "macro":
            if words[0] == "FOREIGN":
                name, x, y = expect(rf"FOREIGN (\S+) ({NUMBER}) ({NUMBER}) ;")
                macro["foreign"] = (name, to_dbu(x, units, where), to_dbu(y, units, where))
            elif words[0] == "CLASS":
                macro["class"] = expect(r"CLASS (\S+(?: \S+)?) ;")[0]
            elif words[0] == "ORIGIN":
                x, y = expect(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;")
                macro["origin"] = (to_dbu(x, units, where), to_dbu(y, units, where))
            elif words[0] == "SIZE":
                width, height = expect(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;")
                macro["size"] = (to_dbu(width, units, where), to_dbu(height, units, where))
            elif words[0] == "PIN":
                (name,) = expect(r"PIN (\S+)")
                if name in macro["pins"]:
                    raise ParseError(f"{where}: pin {name} given twice")
                pin = {"name": name, "direction": None, "use": None, "shapes": [],
                       "antenna": {}, "model": None, "model_line": None, "line": number}
                macro["pins"][name] = pin
                macro["order"].append(name)
                state = "pin"
            elif line == "OBS":
                state = "obs"
                layer = None
            elif line == f"END {macro['name']}":
                state = "top"
            else:
                raise ParseError(f"{where}: unexpected line: {line}")
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = expect(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU) ;")[0]
            elif words[0] == "USE":
                pin["use"] = expect(r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;")[0]
            elif words[0] == "ANTENNAMODEL":
                pin["model"] = expect(r"ANTENNAMODEL (OXIDE[1-4]) ;")[0]
                pin["model_line"] = number
            elif words[0] in ANTENNA_KEYWORDS:
                value, layer_name = expect(rf"{words[0]} ({NUMBER}) LAYER (\S+) ;")
                if words[0] == "ANTENNAGATEAREA" and pin["model"] is None:
                    raise ParseError(f"{where}: gate area ahead of any ANTENNAMODEL")
                pin["antenna"].setdefault(words[0], []).append((float(value), layer_name))
            elif line == "PORT":
                state = "port"
                layer = None
            elif line == f"END {pin['name']}":
                state = "macro"
            else:
                raise ParseError(f"{where}: unexpected line: {line}")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                (layer,) = expect(r"LAYER (\S+) ;")
            elif words[0] == "RECT":
                if layer is None:
                    raise ParseError(f"{where}: RECT ahead of any LAYER")
                corners = expect(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;")
                x0, y0, x1, y1 = (to_dbu(value, units, where) for value in corners)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise ParseError(f"{where}: unexpected line: {line}")
        else:
            raise ParseError(f"{where}: line after END LIBRARY: {line}")
    if state != "done" or macro is None:
        raise ParseError(f"{path}: ends before END LIBRARY")
    if header.get("DATABASE") != units:
        raise ParseError(f"{path}: DATABASE MICRONS {header.get('DATABASE')}, the DEF has {units}")
    for key in ("foreign", "class", "size"):
        if key not in macro:
            raise ParseError(f"{path}: macro {macro['name']} has no {key.upper()}")
    for pin in macro["pins"].values():
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise ParseError(f"{path}:{pin['line']}: pin {pin['name']} lacks DIRECTION, USE or a shape")
    return macro


# Read the kit's layers and vias, and the layers of each cell view
# Only the parts named here are read: a layer's TYPE, a via's LAYER lines, and
# the LAYER lines inside each MACRO.
def read_tech(path):
    layer_types = {}
    vias = {}
    block = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("layer", words[1])
            elif words[0].upper() == "VIA" and len(words) in (2, 3):
                block = ("via", words[1])
                vias[words[1]] = []
            elif words[0] in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                block = ("other", words[1] if len(words) > 1 and words[0] not in ("UNITS", "PROPERTYDEFINITIONS")
                         else words[0])
            continue
        kind, name = block
        if words == ["END", name]:
            block = None
        elif kind == "layer" and words[0] == "TYPE":
            if len(words) != 3 or words[2] != ";":
                raise ParseError(f"{path}:{number}: unexpected line: {raw.strip()}")
            layer_types[name] = words[1]
        elif kind == "via" and words[0] == "LAYER":
            if len(words) != 3 or words[2] != ";":
                raise ParseError(f"{path}:{number}: unexpected line: {raw.strip()}")
            vias[name].append(words[1])
    if block is not None:
        raise ParseError(f"{path}: {block[0]} {block[1]} has no END")
    if not any(kind == "ROUTING" for kind in layer_types.values()):
        raise ParseError(f"{path}: no routing layers")
    return layer_types, vias


def read_cell_layers(paths, wanted):
    layers = {}
    for path in paths:
        macro = None
        definitions = False
        for number, raw in enumerate(path.read_text().splitlines(), 1):
            words = raw.split()
            if not words:
                continue
            if definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if words == ["PROPERTYDEFINITIONS"]:
                    definitions = True
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        raise ParseError(f"{path}:{number}: unexpected line: {raw.strip()}")
                    macro = words[1]
                    if macro in wanted:
                        layers[macro] = set()
            elif words == ["END", macro]:
                macro = None
            elif words[0] == "LAYER" and macro in wanted:
                if len(words) not in (3, 5) or words[-1] != ";":
                    raise ParseError(f"{path}:{number}: unexpected line: {raw.strip()}")
                layers[macro].add(words[1])
        if macro is not None:
            raise ParseError(f"{path}: macro {macro} has no END")
    return layers


# Read the routed DEF in one pass
# Each line of the sections read must match one of the forms below. The rows,
# tracks and grid lines are only matched; non-default rules, regions and
# groups are passed over whole.
NET_START = re.compile(r"\s*- (\S+)((?: \( \S+ \S+ \))*)(?: \+ USE (\w+))?(?: \+ NONDEFAULTRULE \S+)?\s*(;)?")
NET_MORE = re.compile(r"\s*((?:\( \S+ \S+ \) ?)+)(?:\+ USE (\w+))?(?: \+ NONDEFAULTRULE \S+)?\s*(;)?")
ROUTE = re.compile(
    r"\s*(?:\+ ROUTED|NEW) (\w+)(?: (\d+))?(?: \+ SHAPE (\w+))?(?: TAPER)?"
    r" \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
    r"((?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)| [A-Za-z]\w*)*)\s*(;)?")
COMPONENT = re.compile(
    r"\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW]| \+ UNPLACED) ;")
BLOCKAGE = re.compile(rf"\s*- (?:PLACEMENT|LAYER (\S+))(?: \+ \w+(?: {NUMBER})?)* RECT {POINT} {POINT} ;")
TOP_LINES = {
    "ROW": re.compile(r"ROW \S+ \S+ -?\d+ -?\d+ F?[NSEW] DO \d+ BY \d+ STEP \d+ \d+ ;"),
    "TRACKS": re.compile(r"TRACKS [XY] -?\d+ DO \d+ STEP \d+ (?:MASK \d+ (?:SAMEMASK )?)?LAYER \S+(?: \S+)* ;"),
    "GCELLGRID": re.compile(r"GCELLGRID [XY] -?\d+ DO \d+ STEP \d+ ;"),
    "VERSION": re.compile(r"VERSION \S+ ;"),
    "DIVIDERCHAR": re.compile(r'DIVIDERCHAR "\S" ;'),
    "BUSBITCHARS": re.compile(r'BUSBITCHARS "\S\S" ;'),
}
PASSED_OVER = ("NONDEFAULTRULES", "REGIONS", "GROUPS")


def statements(lines, end):
    text = []
    for number, line in lines:
        if line.strip() == end:
            if "".join(text).strip():
                raise ParseError(f"line {number}: statement without ';' before {end}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield number, " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
            text = []
    raise ParseError(f"file ends inside the section closed by {end}")


def points(tokens, index, count, where):
    found = []
    for _ in range(count):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise ParseError(f"{where}: point expected at {' '.join(tokens[index:index + 4])}")
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def read_pin(tokens, where):
    pin = {"name": tokens[1], "special": False, "use": "SIGNAL", "direction": None, "ports": []}
    index = 2
    port = None
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"{where}: unexpected {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            (low, high), index = points(tokens, index + 1, 2, where)
            port["shapes"].append((layer, low, high))
        elif key in ("PLACED", "FIXED", "COVER"):
            (origin,), index = points(tokens, index, 1, where)
            if tokens[index] not in TURNS:
                raise ParseError(f"{where}: orientation {tokens[index]}")
            port["place"] = (origin, tokens[index])
            index += 1
        else:
            raise ParseError(f"{where}: pin field + {key} is not read by this check")
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise ParseError(f"{where}: a port of {pin['name']} is not placed")
        (x, y), orient = port["place"]
        for layer, low, high in port["shapes"]:
            corners = [TURNS[orient](*low), TURNS[orient](*high)]
            xs = [x + dx for dx, _ in corners]
            ys = [y + dy for _, dy in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pin["shapes"] = shapes
    return pin


def read_def(path):
    design = {"pins": {}, "vias": {}, "masters": set(), "wire_layers": set(), "wire_vias": set(),
              "blockage_layers": set(), "components": 0, "net_count": {}}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, raw in lines:
            line = raw.strip()
            where = f"{path}:{number}"
            if not line:
                continue
            keyword = line.split()[0]
            if keyword in TOP_LINES:
                if not TOP_LINES[keyword].fullmatch(line):
                    raise ParseError(f"{where}: unexpected line: {line}")
            elif keyword == "DESIGN":
                found = re.fullmatch(r"DESIGN (\S+) ;", line)
                if not found:
                    raise ParseError(f"{where}: unexpected line: {line}")
                design["name"] = found.group(1)
            elif keyword == "UNITS":
                found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if not found:
                    raise ParseError(f"{where}: unexpected line: {line}")
                design["units"] = int(found.group(1))
            elif keyword == "DIEAREA":
                found = re.fullmatch(rf"DIEAREA {POINT} {POINT} ;", line)
                if not found:
                    raise ParseError(f"{where}: DIEAREA is no rectangle: {line}")
                x0, y0, x1, y1 = map(int, found.groups())
                design["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif keyword in PASSED_OVER:
                for _, skipped in lines:
                    if skipped.strip() == f"END {keyword}":
                        break
                else:
                    raise ParseError(f"{where}: {keyword} has no END")
            elif keyword == "VIAS":
                for at, tokens in statements(lines, "END VIAS"):
                    layers = []
                    for index, token in enumerate(tokens):
                        if token == "LAYERS":
                            layers += tokens[index + 1:index + 4]
                        elif token in ("RECT", "POLYGON"):
                            layers.append(tokens[index + 1])
                    if tokens[0] != "-" or not layers:
                        raise ParseError(f"{path}:{at}: via without layers")
                    design["vias"][tokens[1]] = layers
            elif keyword == "COMPONENTS":
                for at, raw_line in lines:
                    if raw_line.strip() == "END COMPONENTS":
                        break
                    found = COMPONENT.fullmatch(raw_line.rstrip("\n"))
                    if not found:
                        raise ParseError(f"{path}:{at}: unexpected line: {raw_line.strip()}")
                    design["masters"].add(found.group(2))
                    design["components"] += 1
            elif keyword == "PINS":
                for at, tokens in statements(lines, "END PINS"):
                    if tokens[0] != "-":
                        raise ParseError(f"{path}:{at}: unexpected pin statement")
                    pin = read_pin(tokens, f"{path}:{at}")
                    design["pins"][pin["name"].replace("\\", "")] = pin
            elif keyword == "BLOCKAGES":
                for at, raw_line in lines:
                    if raw_line.strip() == "END BLOCKAGES":
                        break
                    found = BLOCKAGE.fullmatch(raw_line.rstrip("\n"))
                    if not found:
                        raise ParseError(f"{path}:{at}: unexpected line: {raw_line.strip()}")
                    if found.group(1):
                        design["blockage_layers"].add(found.group(1))
            elif keyword in ("NETS", "SPECIALNETS"):
                declared = re.fullmatch(rf"{keyword} (\d+) ;", line)
                if not declared:
                    raise ParseError(f"{where}: unexpected line: {line}")
                count = 0
                end = f"END {keyword}"
                inside = False
                for at, raw_line in lines:
                    text = raw_line.rstrip("\n")
                    if text.strip() == end:
                        break
                    found = ROUTE.fullmatch(text)
                    if found and inside:
                        design["wire_layers"].add(found.group(1))
                        rest = found.group(6)
                        if rest and re.search(r"[A-Za-z]", rest):
                            for token in rest.replace("(", " ").replace(")", " ").split():
                                if token[0].isalpha() and token != "RECT":
                                    design["wire_vias"].add(token)
                        inside = not found.group(7)
                        continue
                    found = NET_START.fullmatch(text)
                    if found and not inside:
                        count += 1
                        inside = not found.group(4)
                        continue
                    found = NET_MORE.fullmatch(text)
                    if found and inside:
                        inside = not found.group(3)
                        continue
                    raise ParseError(f"{path}:{at}: unexpected line: {text.strip()}")
                else:
                    raise ParseError(f"{where}: {keyword} has no END")
                if inside or count != int(declared.group(1)):
                    raise ParseError(f"{where}: {count} of {declared.group(1)} {keyword.lower()} read")
                design["net_count"][keyword] = count
            elif line == "END DESIGN":
                break
            else:
                raise ParseError(f"{where}: unexpected line: {line}")
        else:
            raise ParseError(f"{path}: ends before END DESIGN")
    for key in ("units", "die", "name"):
        if key not in design:
            raise ParseError(f"{path}: no {key.upper()}")
    return design


# Read the pin order file
def read_pin_order(path):
    rows = []
    header_seen = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words == ["edge", "order", "position", "layer", "pin"]:
            if header_seen:
                raise ParseError(f"{path}:{number}: second column header")
            header_seen = True
            continue
        if not header_seen or len(words) != 5 or words[0] not in EDGES \
                or not re.fullmatch(r"\d+", words[1]) or not re.fullmatch(r"-?\d+\.\d+", words[2]):
            raise ParseError(f"{path}:{number}: unexpected line: {line}")
        rows.append({"line": number, "edge": words[0], "order": int(words[1]),
                     "position": float(words[2]), "layer": words[3], "pin": words[4]})
    if not header_seen:
        raise ParseError(f"{path}: no column header")
    return rows


def edge_of(box, outline):
    touching = []
    if box[0] <= outline[0]:
        touching.append("west")
    if box[2] >= outline[2]:
        touching.append("east")
    if box[1] <= outline[1]:
        touching.append("south")
    if box[3] >= outline[3]:
        touching.append("north")
    return touching[0] if len(touching) == 1 else f"{len(touching)} edges"


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Find the parts of a rectangle that a set of rectangles leaves bare
def bare_area(outline, boxes):
    boxes = [b for b in boxes if b[0] < outline[2] and b[2] > outline[0] and b[1] < outline[3] and b[3] > outline[1]]
    xs = sorted({outline[0], outline[2]} | {min(max(b[0], outline[0]), outline[2]) for b in boxes}
                | {min(max(b[2], outline[0]), outline[2]) for b in boxes})
    bare = 0
    first = None
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        reach = outline[1]
        for y0, y1 in spans:
            if y0 > reach:
                bare += (x1 - x0) * (y0 - reach)
                first = first or (x0, reach, x1, y0)
            reach = max(reach, y1)
        if reach < outline[3]:
            bare += (x1 - x0) * (outline[3] - reach)
            first = first or (x0, reach, x1, outline[3])
    return bare, first


# Split an abstract into its antenna lines, pin by pin, and all other lines
# The other lines keep their line number and the part of the macro they lie in.
def split_antenna(path):
    plain = []
    antenna = {}
    pin = None
    part = "header"
    for number, line in enumerate(path.read_text().split("\n"), 1):
        words = line.split()
        if pin is None and len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            part = f"pin {pin}"
            antenna[pin] = []
        elif pin is None and words == ["OBS"]:
            part = "obstructions"
        elif pin is not None and words and words[0].startswith("ANTENNA"):
            antenna[pin].append(line)
            continue
        plain.append((number, line, part))
        if pin is not None and words == ["END", pin]:
            pin = None
            part = "macro"
    return plain, antenna


# Compare an abstract with another release's, antenna lines of the pins apart
def compare_abstract(path, reference):
    plain, antenna = split_antenna(path)
    old_plain, old_antenna = split_antenna(reference)
    misses = []
    for name in sorted(set(antenna) - set(old_antenna)):
        misses.append(f"pin {name} is not in {reference}")
    for name in sorted(set(old_antenna) - set(antenna)):
        misses.append(f"pin {name} of {reference} is missing")
    lines = [line for _, line, _ in plain]
    old_lines = [line for _, line, _ in old_plain]
    if lines != old_lines:
        matcher = difflib.SequenceMatcher(None, old_lines, lines, autojunk=False)
        for kind, old_start, old_end, start, end in matcher.get_opcodes():
            if kind == "equal":
                continue
            for old, new in itertools.zip_longest(old_plain[old_start:old_end], plain[start:end]):
                if new is None:
                    misses.append(f"{old[2]}: line {old[0]} of {reference} missing: {old[1]!r}")
                elif old is None:
                    misses.append(f"{new[2]}: line {new[0]} not in {reference}: {new[1]!r}")
                else:
                    misses.append(f"{new[2]}: line {new[0]} {new[1]!r}, "
                                  f"line {old[0]} of {reference} {old[1]!r}")
    differ = 0
    pins = 0
    for name in sorted(set(antenna) & set(old_antenna)):
        count = sum(1 for new, old in itertools.zip_longest(antenna[name], old_antenna[name]) if new != old)
        differ += count
        pins += count > 0
    changed = len(misses) - len(set(antenna) ^ set(old_antenna))
    other = f"the other {len(lines)} lines equal" if not misses else f"{changed} other lines differ from"
    return misses, f"{differ} antenna lines differ in {pins} pins, {other} {reference}'s"


# Compare a pin order with another release's, byte for byte
def compare_order(path, reference):
    text, old_text = path.read_bytes(), reference.read_bytes()
    lines, old_lines = text.decode().splitlines(), old_text.decode().splitlines()
    if text == old_text:
        return [], f"equals {reference} byte for byte, {len(lines)} lines"
    misses = []
    for number, (new, old) in enumerate(itertools.zip_longest(lines, old_lines), 1):
        if new != old:
            misses.append(f"line {number} {new!r}, {reference} {old!r}")
    if not misses:
        misses.append(f"the lines equal {reference}'s, the line ends differ")
    return misses, f"differs from {reference}"


class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, misses, summary):
        if misses:
            self.failed.append(name)
            say(f"{name}: FAIL ({len(misses)} misses; {summary})")
            for miss in misses[:SHOWN]:
                say(f"    {miss}")
            if len(misses) > SHOWN:
                say(f"    and {len(misses) - SHOWN} more")
        else:
            say(f"{name}: PASS ({summary})")


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    parser = argparse.ArgumentParser(description="Check the abstract and the pin order against the routed DEF")
    parser.add_argument("--lef", type=Path, default=Path("build/handoff/hdm.lef"))
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/flow/route.def"))
    parser.add_argument("--pin-order", type=Path, default=Path("build/handoff/hdm_pin_order.txt"))
    parser.add_argument("--tech-lef", type=Path, default=kit / "sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--cell-lef", type=Path, action="append",
                        help="cell views of the placed masters (default: the kit's cells and SRAMs)")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--tolerance", type=float, default=0.005, help="pin order position tolerance, um")
    parser.add_argument("--same-as", type=Path,
                        help="abstract of another release that this one must equal but for the pins' antenna lines")
    parser.add_argument("--same-order-as", type=Path,
                        help="pin order of another release that this one must equal byte for byte")
    arguments = parser.parse_args()
    started = time.monotonic()
    checks = Checks()

    # Read every input, any of which failing fails the whole check
    try:
        for path in (arguments.lef, arguments.def_file, arguments.pin_order, arguments.tech_lef,
                     arguments.same_as, arguments.same_order_as):
            if path is not None and not path.is_file():
                raise ParseError(f"{path} is missing")
        design = read_def(arguments.def_file)
        units = design["units"]
        say(f"read {arguments.def_file}: {design['components']} components, {len(design['pins'])} pins, "
            f"{design['net_count'].get('NETS', 0)} nets, {design['net_count'].get('SPECIALNETS', 0)} special nets, "
            f"{time.monotonic() - started:.1f} s")
        macro = read_abstract(arguments.lef, units)
        say(f"read {arguments.lef}: macro {macro['name']}, {len(macro['pins'])} pins, "
            f"obstructions on {len(macro['obs'])} layers")
        order = read_pin_order(arguments.pin_order)
        say(f"read {arguments.pin_order}: {len(order)} pins")
        layer_types, tech_vias = read_tech(arguments.tech_lef)
        cell_lefs = arguments.cell_lef or [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted(
            (kit / "sg13g2_sram/lef").glob("*.lef"))
        cell_layers = read_cell_layers(cell_lefs, design["masters"])
        unknown = sorted(design["masters"] - set(cell_layers))
        if unknown:
            raise ParseError(f"no cell view for {len(unknown)} masters: {', '.join(unknown[:5])}")
    except (ParseError, OSError, AttributeError, ValueError, IndexError) as error:
        say(f"read: FAIL ({error})")
        say("FAIL")
        sys.exit(1)

    die = design["die"]
    routing = {name for name, kind in layer_types.items() if kind == "ROUTING"}
    origin = macro["origin"] or (0, 0)
    width, height = macro["size"]
    outline = (0, 0, width, height)
    shift = (die[0] + origin[0], die[1] + origin[1])

    # Check the outline
    # The abstract's origin puts the die's lower left corner at 0 0.
    misses = []
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"SIZE {width / units} BY {height / units}, DIEAREA "
                      f"{(die[2] - die[0]) / units} BY {(die[3] - die[1]) / units}")
    if shift != (0, 0):
        misses.append(f"ORIGIN {origin[0] / units} {origin[1] / units} does not undo the die corner "
                      f"{die[0] / units} {die[1] / units}")
    if macro["name"] != design["name"] or macro["foreign"] != (design["name"], 0, 0):
        misses.append(f"MACRO {macro['name']} FOREIGN {macro['foreign']}, DEF design {design['name']}")
    if macro["class"] != "BLOCK":
        misses.append(f"CLASS {macro['class']}")
    checks.report("outline", misses, f"SIZE {width / units:g} BY {height / units:g} um, "
                  f"ORIGIN {origin[0] / units:g} {origin[1] / units:g}")

    # Compare shapes where a top places them, from the block's lower left corner
    # A LEF shape moves by ORIGIN, a DEF shape by the die's corner.
    def placed(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    def moved(box):
        return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])

    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, moved(box)) for layer, box in pin["shapes"]]
    macro["obs"] = {layer: [moved(box) for box in boxes] for layer, boxes in macro["obs"].items()}

    # Check every signal pin against the DEF
    def_signal = {name: pin for name, pin in design["pins"].items()
                  if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misses = []
    for name in sorted(set(def_signal) - set(lef_signal)):
        misses.append(f"{name}: missing from the abstract")
    for name in sorted(set(lef_signal) - set(def_signal)):
        misses.append(f"{name}: in the abstract only")
    edges = {}
    for name in sorted(set(lef_signal) & set(def_signal)):
        lef_pin, def_pin = lef_signal[name], def_signal[name]
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, placed(box)) for layer, box in def_pin["shapes"])
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_layers = sorted({layer for layer, _ in def_shapes})
        if lef_pin["direction"] != def_pin["direction"]:
            misses.append(f"{name}: DIRECTION {lef_pin['direction']}, DEF {def_pin['direction']}")
        if lef_pin["use"] != "SIGNAL" or def_pin["use"] != "SIGNAL":
            misses.append(f"{name}: USE {lef_pin['use']}, DEF {def_pin['use']}")
        if lef_layers != def_layers:
            misses.append(f"{name}: layer {'+'.join(lef_layers)}, DEF {'+'.join(def_layers)}")
        lef_edge = edge_of(bounding([box for _, box in lef_shapes]), outline)
        def_edge = edge_of(bounding([box for _, box in def_shapes]), (0, 0, die[2] - die[0], die[3] - die[1]))
        edges[name] = lef_edge
        if lef_edge not in EDGES or lef_edge != def_edge:
            misses.append(f"{name}: side {lef_edge}, DEF {def_edge}")
        if lef_shapes != def_shapes:
            shown = ", ".join(f"{layer} {' '.join(f'{v / units:g}' for v in box)}" for layer, box in lef_shapes)
            wanted = ", ".join(f"{layer} {' '.join(f'{v / units:g}' for v in box)}" for layer, box in def_shapes)
            misses.append(f"{name}: shape {shown}, DEF {wanted}")
    seen = {}
    for name, pin in lef_signal.items():
        for shape in pin["shapes"]:
            if shape in seen:
                misses.append(f"{name}: shares its shape with {seen[shape]}")
            seen[shape] = name
    directions = {}
    for pin in lef_signal.values():
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
    checks.report("signal pins", misses, f"{len(lef_signal)} in the abstract, {len(def_signal)} in the DEF, "
                  + ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(directions.items())))

    # Check the supply pins
    misses = []
    supply_shapes = 0
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin, def_pin = macro["pins"].get(name), design["pins"].get(name)
        if lef_pin is None or def_pin is None:
            misses.append(f"{name}: missing from the {'abstract' if lef_pin is None else 'DEF'}")
            continue
        if lef_pin["use"] != use or def_pin["use"] != use or not def_pin["special"]:
            misses.append(f"{name}: USE {lef_pin['use']}, DEF {def_pin['use']}, special {def_pin['special']}")
        if lef_pin["direction"] != def_pin["direction"]:
            misses.append(f"{name}: DIRECTION {lef_pin['direction']}, DEF {def_pin['direction']}")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, placed(box)) for layer, box in def_pin["shapes"])
        layers = {layer for layer, _ in lef_shapes + def_shapes}
        if layers != {arguments.supply_layer}:
            misses.append(f"{name}: shapes on {', '.join(sorted(layers))}, not {arguments.supply_layer} alone")
        missing = sorted(set(def_shapes) - set(lef_shapes))
        extra = sorted(set(lef_shapes) - set(def_shapes))
        for layer, box in missing[:3]:
            misses.append(f"{name}: DEF shape {layer} {' '.join(f'{v / units:g}' for v in box)} missing")
        for layer, box in extra[:3]:
            misses.append(f"{name}: shape {layer} {' '.join(f'{v / units:g}' for v in box)} not in the DEF")
        if len(missing) + len(extra) > 6:
            misses.append(f"{name}: {len(missing)} shapes missing, {len(extra)} extra in all")
        supply_shapes += len(lef_shapes)
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in ("VDD", "VSS"):
            misses.append(f"{name}: unexpected supply pin")
    checks.report("supply pins", misses, f"VDD and VSS, {supply_shapes} shapes on {arguments.supply_layer}")

    # Check the obstructions
    # Every routing layer that carries a shape in the block must be blocked
    # over the whole die, leaving open at most the pin shapes on it: the top
    # sees nothing else of the block, so any bare area would invite its wires
    # onto the block's own metal. Obstructions beyond the outline are faults.
    misses = []
    sources = {}
    for layer in design["wire_layers"]:
        sources.setdefault(layer, set()).add("wires")
    for via in sorted(design["wire_vias"]):
        layers = design["vias"].get(via) or tech_vias.get(via)
        if layers is None:
            misses.append(f"via {via} of the DEF is defined neither there nor in the technology")
            layers = []
        for layer in layers:
            sources.setdefault(layer, set()).add("vias")
    for pin in design["pins"].values():
        for layer, _ in pin["shapes"]:
            sources.setdefault(layer, set()).add("pins")
    for layer in design["blockage_layers"]:
        sources.setdefault(layer, set()).add("blockages")
    for master in design["masters"]:
        for layer in cell_layers[master]:
            sources.setdefault(layer, set()).add("cells")
    used = sorted((layer for layer in sources if layer in routing), key=lambda name: list(layer_types).index(name))
    for layer in sorted(set(sources) - set(layer_types)):
        misses.append(f"{layer}: used in the DEF or the cells, unknown to the technology")
    pin_boxes = {}
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append(box)
    covered_pins = 0
    for layer in used:
        obstructions = macro["obs"].get(layer, [])
        if not obstructions:
            misses.append(f"{layer}: no obstruction, though the block has {', '.join(sorted(sources[layer]))} on it")
            continue
        outside = [box for box in obstructions
                   if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
        if outside:
            misses.append(f"{layer}: {len(outside)} obstructions reach beyond the outline")
        bare, first = bare_area(outline, obstructions + pin_boxes.get(layer, []))
        if bare:
            misses.append(f"{layer}: {bare / units / units:.3f} um2 of the die neither blocked nor pin, first at "
                          + " ".join(f"{v / units:g}" for v in first))
        covered_pins += sum(1 for box in pin_boxes.get(layer, [])
                            if bare_area(box, obstructions)[0] == 0)
    for layer in sorted(set(macro["obs"]) - set(layer_types)):
        misses.append(f"{layer}: obstruction on a layer unknown to the technology")
    extra = sorted(set(macro["obs"]) - set(used))
    checks.report("obstructions", misses, f"{len(used)} layers in use ({', '.join(used)}), "
                  f"blocked in {len([layer for layer in used if layer in macro['obs']])}"
                  + (f", also blocked {', '.join(extra)}" if extra else ""))
    if covered_pins:
        say(f"obstructions: note, {covered_pins} pin shapes lie wholly under an obstruction of their own layer")

    # Check the antenna figures of the signal pins
    misses = []
    figures = {"gate": [], "diff": []}
    for name, pin in sorted(lef_signal.items()):
        needs = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"]}.get(
            pin["direction"], ["ANTENNAGATEAREA", "ANTENNADIFFAREA"])
        given = [keyword for keyword in needs if pin["antenna"].get(keyword)]
        if not given:
            misses.append(f"{name}: {pin['direction'].lower()} without {' or '.join(needs)}")
        for keyword in given:
            if any(value <= 0 for value, _ in pin["antenna"][keyword]):
                misses.append(f"{name}: {keyword} not positive")
        if "ANTENNAGATEAREA" in pin["antenna"] and pin["model"] != "OXIDE1":
            misses.append(f"{name}: gate area under ANTENNAMODEL {pin['model']}, the kit uses OXIDE1")
        for keyword, entries in pin["antenna"].items():
            for value, layer in entries:
                if layer not in layer_types:
                    misses.append(f"{name}: {keyword} on unknown layer {layer}")
        for keyword, kind in (("ANTENNAGATEAREA", "gate"), ("ANTENNADIFFAREA", "diff")):
            if pin["antenna"].get(keyword):
                figures[kind].append(max(value for value, _ in pin["antenna"][keyword]))
    spread = ", ".join(f"{kind} area on {len(values)} pins, {min(values):g} to {max(values):g} um2"
                       for kind, values in figures.items() if values)
    checks.report("antenna figures", misses, spread or "no figures")

    # Check the pin order against the abstract
    misses = []
    rows_of = {}
    for row in order:
        rows_of.setdefault(row["pin"], []).append(row)
    for name in sorted(set(lef_signal) - set(rows_of)):
        misses.append(f"{name}: missing from the pin order")
    for name, rows in sorted(rows_of.items()):
        if name not in lef_signal:
            misses.append(f"{name}: line {rows[0]['line']}, no signal pin of the abstract")
            continue
        if len(rows) > 1:
            misses.append(f"{name}: listed {len(rows)} times")
        row, pin = rows[0], lef_signal[name]
        box = bounding([shape for _, shape in pin["shapes"]])
        layers = "+".join(sorted({layer for layer, _ in pin["shapes"]}))
        if row["edge"] != edges.get(name):
            misses.append(f"{name}: line {row['line']}, edge {row['edge']}, abstract {edges.get(name)}")
        if row["layer"] != layers:
            misses.append(f"{name}: line {row['line']}, layer {row['layer']}, abstract {layers}")
        middle = (box[1] + box[3] if row["edge"] in ("west", "east") else box[0] + box[2]) / 2 / units
        if abs(row["position"] - middle) > arguments.tolerance:
            misses.append(f"{name}: line {row['line']}, position {row['position']:.3f}, abstract {middle:.4f} um")
    for edge in EDGES:
        rows = [row for row in order if row["edge"] == edge]
        if [row["order"] for row in rows] != list(range(1, len(rows) + 1)):
            misses.append(f"{edge}: orders are not 1 to {len(rows)} in sequence")
        for before, after in zip(rows, rows[1:]):
            if after["position"] < before["position"]:
                misses.append(f"{edge}: line {after['line']}, {after['pin']} at {after['position']:.3f} "
                              f"follows {before['pin']} at {before['position']:.3f}")
    counts = ", ".join(f"{edge} {sum(1 for row in order if row['edge'] == edge)}" for edge in EDGES)
    checks.report("pin order", misses, f"{len(order)} lines, {counts}")

    # Compare the abstract and the pin order with another release's
    # A new layout changes the antenna figures of the pins only, so any other
    # line that differs is a moved, resized or added shape or a changed figure.
    if arguments.same_as:
        misses, summary = compare_abstract(arguments.lef, arguments.same_as)
        checks.report("same abstract", misses, summary)
    if arguments.same_order_as:
        misses, summary = compare_order(arguments.pin_order, arguments.same_order_as)
        checks.report("same pin order", misses, summary)

    say(f"{len(checks.failed) and 'failed: ' + ', '.join(checks.failed) or 'all checks pass'}, "
        f"{time.monotonic() - started:.1f} s")
    if checks.failed:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
