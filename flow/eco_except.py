#!/usr/bin/env python3
# Frozen-placement exceptions of release 1.1

import argparse
import re
import sys


def placements(path):
    cells = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
        if not match:
            continue
        name, master, rest = match.groups()
        if master.startswith("sg13g2_fill_"):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            raise SystemExit(f"eco_except: no placement for {name} in {path}")
        cells[name.replace("\\", "")] = (master, place.groups(), name)
    if not cells:
        raise SystemExit(f"eco_except: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells of release 1.0 that the ECO removed or moved")
    parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--final", required=True, help="routed DEF of release 1.1")
    parser.add_argument("--netlist-report", required=True, help="report of the ECO netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="list of the added cells and the new scan links")
    args = parser.parse_args()

    start = placements(args.start)
    final = placements(args.final)
    allowed = set()
    links = []
    for line in open(args.netlist_report):
        words = line.split()
        if words and words[0] == "removed":
            allowed.add(words[2])
        if words and words[0] == "link":
            links.append([re.sub(r"([\[\]])", r"\\\1", name.lstrip("\\")) for name in (words[1], words[3])])

    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and final[name][1] != start[name][1])
    print(f"eco_except: {len(removed)} cells removed, {len(moved)} moved, of {len(start)} placed cells")

    # Only cells of the replaced cones may change
    outside = [name for name in removed + moved if name not in allowed]
    for name in outside[:20]:
        print(f"eco_except: {name} lies outside the replaced cones")
    if outside:
        print(f"eco_except: FAIL, {len(outside)} cells outside the replaced cones were removed or moved")
        return 1

    with open(args.out, "w") as out:
        out.write("# Cells of release 1.0 that the ECO removed or moved, all in the arctangent's\n")
        out.write("# replaced narrowing and input cones. Written by flow/eco_except.py.\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        for name in removed + moved:
            out.write(f'    "{name}",\n')
        out.write("]\n")
    added = sorted(final[name][2] for name in final if name not in start)
    with open(args.cells, "w") as out:
        for name in added:
            out.write(f"added {name}\n")
        for flop, neighbour in links:
            out.write(f"link {flop} {neighbour}\n")
    print(f"eco_except: {len(added)} cells added, {len(links)} new scan links, listed in {args.cells}")
    print(f"eco_except: PASS, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
