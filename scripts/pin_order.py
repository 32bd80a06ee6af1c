# Pin order of the routed block

import argparse
import re
import sys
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


def fail(message):
    print(f"pin order: {message}")
    print("pin order: FAIL")
    sys.exit(1)


def points(tokens, start):
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        found.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return found, index


# Read the die and the shapes of every pin
def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    corners = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    found = []
    for statement in pins.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "special": False, "ports": [[[], None]]}
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                port = pin["ports"][-1]
                if key == "PORT":
                    if port[0] or port[1]:
                        pin["ports"].append([[], None])
                    index += 2
                elif key == "SPECIAL":
                    pin["special"] = True
                    index += 2
                elif key == "USE":
                    pin["use"] = tokens[index + 2]
                    index += 3
                elif key in ("LAYER", "POLYGON"):
                    layer = tokens[index + 2]
                    index += 3
                    while index < len(tokens) and tokens[index] != "(":
                        index += 1
                    shape, index = points(tokens, index)
                    if key == "LAYER":
                        (x0, y0), (x1, y1) = shape
                        shape = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    port[0].append((layer, [(float(x), float(y)) for x, y in shape]))
                elif key in ("PLACED", "FIXED", "COVER"):
                    location, index = points(tokens, index + 2)
                    port[1] = (float(location[0][0]), float(location[0][1]), tokens[index])
                    index += 1
                else:
                    index += 2
            else:
                index += 1
        found.append(pin)
    return int(units.group(1)), die_box, found


# Place each port's shapes on the die and take their bounding box
def pin_box(pin):
    xs, ys, layers = [], [], []
    for shapes, placement in pin["ports"]:
        if not shapes:
            continue
        if placement is None:
            return None, []
        x0, y0, orient = placement
        for layer, shape in shapes:
            layers.append(layer)
            for x, y in shape:
                dx, dy = TURNS[orient](x, y)
                xs.append(x0 + dx)
                ys.append(y0 + dy)
    if not xs:
        return None, []
    return (min(xs), min(ys), max(xs), max(ys)), sorted(set(layers))


def main():
    parser = argparse.ArgumentParser(description="List the pins of each edge of a routed DEF in order along the edge")
    parser.add_argument("def_file", type=Path, nargs="?", default=Path("build/flow/route.def"))
    parser.add_argument("output", type=Path, nargs="?", default=Path("build/handoff/hdm_pin_order.txt"))
    arguments = parser.parse_args()

    if not arguments.def_file.exists():
        fail(f"{arguments.def_file} is missing")
    units, die, pins = read_def(arguments.def_file)
    print(f"pin order: {arguments.def_file}, {len(pins)} pins, die "
          f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")

    # Find the edge that each signal pin touches
    # Supply pins are straps across the die and lie on no edge.
    edges = {edge: [] for edge in EDGES}
    supplies = []
    problems = []
    for pin in pins:
        box, layers = pin_box(pin)
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            supplies.append(f"{pin['name']} ({', '.join(layers)})")
            continue
        if box is None:
            problems.append(f"{pin['name']} is not placed")
            continue
        gaps = {
            "west": box[0] - die[0],
            "south": box[1] - die[1],
            "east": die[2] - box[2],
            "north": die[3] - box[3],
        }
        touching = [edge for edge in EDGES if gaps[edge] <= 0]
        if len(touching) != 1:
            problems.append(f"{pin['name']} touches {len(touching)} edges, gaps "
                            + ", ".join(f"{edge} {gaps[edge] / units:.3f} um" for edge in EDGES))
            continue
        edge = touching[0]
        along = (box[1] + box[3]) / 2 - die[1] if edge in ("west", "east") else (box[0] + box[2]) / 2 - die[0]
        edges[edge].append((along / units, pin["name"], "+".join(layers)))
    for problem in problems:
        print(f"pin order: {problem}")
    if problems:
        fail(f"{len(problems)} signal pins are not on exactly one edge")

    # Write the edges in order
    # West and east run from south to north, north and south from west to east.
    # The header names no file, so that two releases of one pin plan give the
    # same bytes.
    lines = [
        "# Pin order of hdm, generated by scripts/pin_order.py from the routed DEF",
        "# West and east edges run from south to north, north and south edges from west to east.",
        "# Positions are in um from the south-west corner of the die, at the middle of the pin.",
        f"# Supply pins are left out: {', '.join(sorted(supplies))}.",
        "",
        f"{'edge':<6} {'order':>5}  {'position':>10}  {'layer':<9} pin",
    ]
    for edge in EDGES:
        for order, (position, name, layer) in enumerate(sorted(edges[edge]), 1):
            lines.append(f"{edge:<6} {order:>5}  {position:>10.3f}  {layer:<9} {name}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    for edge in EDGES:
        print(f"pin order: {edge:<5} {len(edges[edge]):>4} pins")
    print(f"pin order: wrote {arguments.output}")


if __name__ == "__main__":
    main()
