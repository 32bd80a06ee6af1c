"""Splice the changed nets' wiring into the connected DEF."""

import argparse
import hashlib
import re
import sys


def sections(lines):
    """Return the line ranges of the DEF's sections by name."""
    found = {}
    start = None
    name = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS) (\d+) ;", line)
        if match:
            name = match.group(1)
            start = number
        elif name and line.startswith("END " + name):
            found[name] = (start, number)
            name = None
    return found


def net_entries(lines, first, last):
    """Split the lines of a NETS or VIAS section into entries by name."""
    entries = {}
    order = []
    name = None
    body = []
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            body = []
        if name is None:
            raise SystemExit(f"splice: line outside an entry: {line.rstrip()}")
        body.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = body
            order.append(name)
            name = None
    if name is not None:
        raise SystemExit(f"splice: entry {name} does not end")
    return entries, order


def connections(body):
    """The pin list of a net entry, without its wiring."""
    text = " ".join(line.strip() for line in body)
    head = re.split(r"\+ (ROUTED|USE|FIXED|COVER|NOSHIELD)", text)[0]
    return head.replace(";", "").split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True, help="DEF with the pins reconnected and held wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = []
    with open(arguments.changed) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                changed.append(line.split()[0])

    with open(arguments.connected) as file:
        base = file.readlines()
    with open(arguments.routed) as file:
        routed = file.readlines()
    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("NETS", "VIAS"):
        if name not in base_sections or name not in routed_sections:
            raise SystemExit(f"splice: a DEF has no {name} section")

    base_nets, base_order = net_entries(base, *base_sections["NETS"])
    routed_nets, _ = net_entries(routed, *routed_sections["NETS"])

    # Vias of the router's wiring must be defined alike in both
    base_vias, _ = net_entries(base, *base_sections["VIAS"])
    routed_vias, _ = net_entries(routed, *routed_sections["VIAS"])
    for name, body in routed_vias.items():
        if name not in base_vias:
            raise SystemExit(f"splice: via {name} of the routed DEF is not in the connected DEF")
        if body != base_vias[name]:
            raise SystemExit(f"splice: via {name} differs between the two DEFs")

    # Take each changed net's entry from the routing session
    wires = 0
    empty = 0
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_nets:
            key = name
        if key not in base_nets or key not in routed_nets:
            raise SystemExit(f"splice: changed net {name} is missing from a DEF")
        if connections(base_nets[key]) != connections(routed_nets[key]):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if any(" ROUTED " in line or line.strip().startswith("NEW ") for line in base_nets[key]):
            raise SystemExit(f"splice: changed net {name} still has wiring in the connected DEF")
        base_nets[key] = routed_nets[key]
        if any(" ROUTED " in line for line in routed_nets[key]):
            wires += 1
        else:
            empty += 1

    # Every net that the change does not touch keeps its entry from the
    # connected DEF, which holds release 1.4's wiring
    first, last = base_sections["NETS"]
    body = []
    for name in base_order:
        body.extend(base_nets[name])
    spliced = base[:first + 1] + body + base[last:]
    with open(arguments.out, "w") as file:
        file.writelines(spliced)
    digest = hashlib.md5("".join(spliced).encode()).hexdigest()
    print(f"splice: {len(changed)} changed nets, {wires} routed, {empty} left without wiring; "
          f"{len(base_order) - len(changed)} nets kept; {arguments.out} MD5 {digest}")


if __name__ == "__main__":
    sys.exit(main())
