#!/usr/bin/env python3
# Scan chain order of release 1.1 against release 1.0

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]*)\s*\)")
PASSING = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def chains(path):
    """Scan flops of each chain from scan_in to scan_out, in shift order."""
    text = open(path).read()
    driver = {}
    scan_input = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = dict(CONNECTION.findall(pins))
        if cell.startswith("sg13g2_sdfrbpq"):
            driver[connections["Q"]] = ("flop", name, None, False)
            scan_input[name] = connections["SCD"]
        elif cell.startswith(PASSING):
            output = connections.get("X", connections.get("Y"))
            driver[output] = ("pass", name, connections["A"], cell.startswith("sg13g2_inv_"))
    if not scan_input:
        raise SystemExit(f"chain_order: no scan flops in {path}")

    # Trace each flop's scan input back through buffers, delay cells and
    # inverter pairs
    previous = {}
    for name, net in scan_input.items():
        inverted = False
        while net in driver and driver[net][0] == "pass":
            inverted ^= driver[net][3]
            net = driver[net][2]
        if inverted:
            raise SystemExit(f"chain_order: the scan input of {name} is inverted in {path}")
        previous[name] = driver[net][1] if net in driver else net
    following = {}
    for name, source in previous.items():
        if source in following:
            raise SystemExit(f"chain_order: {source} feeds two scan inputs in {path}")
        following[source] = name
    found = {}
    for source in sorted(following):
        match = re.fullmatch(r"scan_in\[(\d+)\]", source)
        if not match:
            continue
        order = []
        name = following[source]
        while name is not None:
            order.append(name)
            name = following.get(name)
        found[int(match.group(1))] = order
    placed = sum(len(order) for order in found.values())
    if placed != len(scan_input):
        raise SystemExit(f"chain_order: {len(scan_input) - placed} scan flops of {path} are on no chain")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the scan chains of two routed netlists")
    parser.add_argument("--before", required=True, help="routed netlist of release 1.0")
    parser.add_argument("--after", required=True, help="routed netlist of release 1.1")
    args = parser.parse_args()

    before = chains(args.before)
    after = chains(args.after)
    problems = []
    if sorted(before) != sorted(after):
        problems.append(f"chains {sorted(before)} before and {sorted(after)} after")
    old = {name for order in before.values() for name in order}
    for chain in sorted(before):
        kept = [name for name in after.get(chain, []) if name in old]
        added = [name for name in after.get(chain, []) if name not in old]
        if kept != before[chain]:
            first = next((index for index, (one, two) in enumerate(zip(kept, before[chain])) if one != two),
                         min(len(kept), len(before[chain])))
            problems.append(f"chain {chain}: release 1.0's order breaks at position {first}")
        print(f"chain order: chain {chain}, {len(before[chain])} flops of release 1.0 in their order, "
              f"{len(added)} added")
        for name in added:
            order = after[chain]
            index = order.index(name)
            neighbour = order[index + 1] if index + 1 < len(order) else "scan_out"
            print(f"chain order:     {name} at {index}, ahead of {neighbour}")
    for problem in problems:
        print(f"chain order: {problem}")
    print(f"chain order: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
