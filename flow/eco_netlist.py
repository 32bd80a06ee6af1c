#!/usr/bin/env python3
# ECO netlist of release 1.1

import argparse
import collections
import math
import os
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbp")
SCAN_FLOP = "sg13g2_sdfrbpq_1"
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
DIODE = "sg13g2_antennanp"
MAX_CLOCK_SINKS = 8

STATEMENT = re.compile(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^\s(){}]*)\s*\)", re.S)
NET = re.compile(r"\\\S+|[^\s,{}]+")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name + " " if name.startswith("\\") else name


def fresh(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", bare(name)).strip("_")


class Netlist:
    """One flat module: ports, wires and instances by name."""

    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.header = text[:text.index(";") + 1]
        self.ports = {}
        self.wires = []
        self.instances = collections.OrderedDict()
        self.text = {}
        for statement in self.split(body):
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names[0].startswith("["):
                    width = names[0]
                    names = names[1:]
                for name in " ".join(names).rstrip(";").split(","):
                    name = name.strip()
                    if words[0] == "wire":
                        self.wires.append((width, name))
                    else:
                        self.ports[name] = (words[0], width)
                continue
            match = STATEMENT.fullmatch(statement.strip())
            if not match:
                raise SystemExit(f"eco_netlist: unparsed statement in {path}: {statement.strip()[:120]}")
            cell, name, pins = match.groups()
            connections = collections.OrderedDict()
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    nets = NET.findall(net[1:-1])
                    for index, bit in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net
            self.instances[name] = [cell, connections]
            self.text[name] = statement.strip()
        self.directions = directions
        self.index()

    @staticmethod
    def split(body):
        statement = []
        in_name = False
        for char in body:
            if char == "\\":
                in_name = True
            elif in_name and char.isspace():
                in_name = False
            if char == ";" and not in_name:
                yield "".join(statement) + ";"
                statement = []
            else:
                statement.append(char)

    def output_pins(self, cell):
        return OutputPins(self.directions.get(cell, {}).get("output", set()))

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, width) in self.ports.items():
            for bit in self.bits(name, width):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (cell, connections) in self.instances.items():
            outputs = self.output_pins(cell)
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = (int(value) for value in width.strip("[]").split(":"))
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def is_flop(self, name):
        return bool(FLOP.match(self.instances[name][0]))

    def combinational(self, name):
        cell = self.instances[name][0]
        return not (FLOP.match(cell) or cell in TIE or cell.startswith("RM_IHPSG13")
                    or "lgcp" in cell or cell == DIODE)

    def cone(self, pins):
        """Combinational cells behind the given (instance, pin) loads."""
        found = set()
        stack = [self.instances[name][1].get(pin) for name, pin in pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name = source[0]
            if not self.combinational(name) or name in found:
                continue
            found.add(name)
            cell, connections = self.instances[name]
            outputs = self.output_pins(cell)
            stack.extend(net for pin, net in connections.items() if pin not in outputs)
        return found


class OutputPins(set):
    """Output pins of a cell, matching the bits of an output bus too."""

    def __contains__(self, pin):
        return set.__contains__(self, pin) or set.__contains__(self, pin.split("[")[0])

    def __iter__(self):
        return set.__iter__(self)


def read_directions(paths):
    directions = collections.defaultdict(lambda: {"output": set()})
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                directions[cell]["output"].add(pin)
    if not directions:
        raise SystemExit("eco_netlist: no cells read from the Liberty files")
    return directions


def read_locations(path):
    locations = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise SystemExit(f"eco_netlist: no placed components in {path}")
    return locations


def main():
    parser = argparse.ArgumentParser(description="Build the netlist that release 1.0's layout takes on")
    parser.add_argument("--old", required=True, help="routed netlist of release 1.0")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.1")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="register name patterns whose input cones are replaced")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    locations = read_locations(args.def_file)
    print(f"eco_netlist: release 1.0 has {len(old.instances)} instances, release 1.1's synthesis {len(new.instances)}")

    old_flops = {name for name in old.instances if old.is_flop(name)}
    new_flops = {name for name in new.instances if new.is_flop(name)}
    lost = old_flops - new_flops
    if lost:
        raise SystemExit(f"eco_netlist: {len(lost)} registers of release 1.0 are gone, such as {sorted(lost)[:3]}")
    added = sorted(new_flops - old_flops)
    scope = [re.compile(pattern) for pattern in args.scope]
    changed = sorted(name for name in new_flops & old_flops if any(p.match(bare(name)) for p in scope))
    targets = changed + added
    print(f"eco_netlist: {len(changed)} registers get new input cones, {len(added)} registers are added")

    # Remove the old cones that feed nothing else
    candidates = old.cone([(name, "D") for name in changed])
    accepted = {(name, "D") for name in changed}
    while True:
        dropped = set()
        for name in candidates:
            cell, connections = old.instances[name]
            for pin in old.output_pins(cell):
                net = connections.get(pin)
                for load in old.loads.get(net, []):
                    if load[0] in candidates or load in accepted:
                        continue
                    if load[0] != "port" and old.instances[load[0]][0] == DIODE:
                        continue
                    dropped.add(name)
        if not dropped:
            break
        candidates -= dropped
    removed = set(candidates)
    dead_nets = set()
    for name in removed:
        cell, connections = old.instances[name]
        for pin in old.output_pins(cell):
            dead_nets.add(connections[pin])
    for net in list(dead_nets):
        for load in old.loads.get(net, []):
            if load[0] != "port" and old.instances[load[0]][0] == DIODE:
                removed.add(load[0])
    for name in changed:
        dead_nets.add(old.instances[name][1]["D"])
    print(f"eco_netlist: {len(removed)} cells of the old cones are removed")

    # Map the new cones' boundary nets into release 1.0's netlist
    kept_cells = new.cone([(name, "D") for name in targets])
    net_map = {}
    ties = {}
    extra = []

    def old_net(net):
        if net in net_map:
            return net_map[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_netlist: net {net} of the new netlist has no driver")
        if source[0] == "port":
            mapped = net
        elif source[0] in kept_cells:
            mapped = fresh(net)
        elif new.is_flop(source[0]):
            if source[0] in old.instances:
                mapped = old.instances[source[0]][1][source[1]]
            else:
                mapped = net
        else:
            cell = new.instances[source[0]][0]
            if cell in TIE:
                if cell not in ties:
                    ties[cell] = fresh(cell[7:])
                    extra.append((cell, ties[cell], {TIE[cell]: ties[cell]}))
                mapped = ties[cell]
            elif source[0] in old.instances and old.instances[source[0]][0] == cell:
                mapped = old.instances[source[0]][1][source[1]]
            else:
                raise SystemExit(f"eco_netlist: no counterpart for {source[0]} ({cell}) in release 1.0")
        net_map[net] = mapped
        return mapped

    for name in sorted(kept_cells):
        cell, connections = new.instances[name]
        extra.append((cell, fresh(name), {pin: old_net(net) for pin, net in connections.items()}))
    print(f"eco_netlist: {len(kept_cells)} cells of the new cones are added")

    # Connect the changed registers
    edits = {}
    for name in changed:
        cell, connections = old.instances[name]
        connections = collections.OrderedDict(connections)
        connections["D"] = old_net(new.instances[name][1]["D"])
        edits[name] = [cell, connections]

    # Stitch each new register in beside a neighbour of its word and clock
    # The neighbour is the register of the same word nearest in bit order. The
    # new register takes its reset and scan enable, and enters the chain just
    # ahead of it.
    def new_root(flop):
        net = new.instances[flop][1]["CLK"]
        source = new.driver[net]
        return old.instances[source[0]][1][source[1]] if source[0] != "port" else net

    links = []
    groups = collections.defaultdict(list)
    for flop in added:
        word, bit = re.match(r"(.*)\[(\d+)\]\$", flop).groups()
        siblings = []
        for other in old_flops:
            match = re.match(re.escape(word) + r"\[(\d+)\]\$", other)
            if match:
                siblings.append((abs(int(match.group(1)) - int(bit)), int(match.group(1)), other))
        if not siblings:
            # A new word sits beside the register on its clock with the longest
            # common name
            root = new_root(flop)
            for other in old_flops:
                if root_of(old, old.instances[other][1]["CLK"]) != root:
                    continue
                common = len(os.path.commonprefix([word, other]))
                siblings.append((-common, other.count("["), other))
            if not siblings:
                raise SystemExit(f"eco_netlist: no register on the clock of {flop} in release 1.0")
        taken = {link[1] for link in links}
        siblings = sorted(item for item in siblings if item[2] not in taken) or sorted(siblings)
        neighbour = siblings[0][2]
        cell, neighbour_pins = edits.get(neighbour, old.instances[neighbour])
        q_net = new.instances[flop][1]["Q"]
        connections = collections.OrderedDict([
            ("Q", q_net), ("CLK", None), ("RESET_B", neighbour_pins["RESET_B"]),
            ("SCD", neighbour_pins["SCD"]), ("D", old_net(new.instances[flop][1]["D"])),
            ("SCE", neighbour_pins["SCE"])])
        neighbour_pins = collections.OrderedDict(neighbour_pins)
        neighbour_pins["SCD"] = q_net
        edits[neighbour] = [cell, neighbour_pins]
        extra.append((SCAN_FLOP, flop, connections))
        links.append((flop, neighbour))
        groups[new_root(flop)].append((flop, connections, locations[bare(neighbour)]))

    # Clock the new registers from leaves of their own
    # The tree's leaves hold eight registers each, the fanout limit, so each
    # group of up to eight new registers gets a new leaf driver, a copy of the
    # nearest leaf driver of the same gate, on that driver's input net.
    parent_loads = collections.Counter()
    leaf_drivers = collections.defaultdict(list)
    for name in old_flops:
        leaf = old.instances[name][1]["CLK"]
        driver = old.driver.get(leaf)
        if driver is None or driver[0] == "port" or "lgcp" in old.instances[driver[0]][0]:
            continue
        cell, pins = old.instances[driver[0]]
        parent = pins["A"]
        if parent not in parent_loads:
            parent_loads[parent] = sum(1 for load in old.loads[parent]
                                       if load[0] == "port" or old.instances[load[0]][0] != DIODE)
        leaf_drivers[root_of(old, leaf)].append((driver[0], cell, parent))
    leaves_added = []
    for root in sorted(groups):
        members = groups[root]
        for start in range(0, len(members), MAX_CLOCK_SINKS):
            group = members[start:start + MAX_CLOCK_SINKS]
            x = sum(place[0] for flop, pins, place in group) / len(group)
            y = sum(place[1] for flop, pins, place in group) / len(group)
            drivers = [item for item in set(leaf_drivers[root]) if parent_loads[item[2]] < MAX_CLOCK_SINKS]
            if not drivers:
                raise SystemExit(f"eco_netlist: no branch of {root} has room for another leaf")
            driver, cell, parent = min(drivers, key=lambda item: math.hypot(
                locations[bare(item[0])][0] - x, locations[bare(item[0])][1] - y))
            parent_loads[parent] += 1
            name = fresh(f"clkleaf_{len(leaves_added)}_{bare(root)}")
            net = fresh(f"clknet_leaf_{len(leaves_added)}_{bare(root)}")
            output = next(iter(old.output_pins(cell)))
            extra.append((cell, name, collections.OrderedDict([("A", parent), (output, net)])))
            leaves_added.append((name, cell, parent, driver, len(group)))
            for flop, pins, place in group:
                pins["CLK"] = net

    # Write the netlist
    used = set()
    for name, (cell, connections) in old.instances.items():
        if name in removed:
            continue
        used.update(edits.get(name, [cell, connections])[1].values())
    for cell, name, connections in extra:
        used.update(connections.values())
    declared = {name for width, name in old.wires}
    with open(args.out, "w") as out:
        out.write("// Written by flow/eco_netlist.py from the routed netlist of release 1.0\n")
        out.write(old.header + "\n")
        for name, (direction, width) in old.ports.items():
            out.write(f" {direction} {width + ' ' if width else ''}{written(name)};\n")
        for width, name in old.wires:
            if name in used or width:
                out.write(f" wire {width + ' ' if width else ''}{written(name)};\n")
        for net in sorted(used - declared - set(bit for name, (d, w) in old.ports.items()
                                                 for bit in Netlist.bits(name, w))):
            if "[" in net and net.split("[")[0] in old.ports:
                continue
            out.write(f" wire {written(net)};\n")
        out.write("\n")
        for name, (cell, connections) in old.instances.items():
            if name in removed:
                continue
            if name in edits:
                write_instance(out, *edits[name][:1], name, edits[name][1])
            else:
                out.write(" " + old.text[name] + "\n")
        for cell, name, connections in extra:
            write_instance(out, cell, name, connections, keep=name.startswith("eco_clkleaf"))
        out.write("endmodule\n")

    # Report the change
    with open(args.report, "w") as report:
        report.write("# ECO netlist of release 1.1, written by flow/eco_netlist.py\n")
        report.write(f"registers_changed {len(changed)}\nregisters_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\ncells_added {len(extra)}\n")
        for name in sorted(removed):
            report.write(f"removed {old.instances[name][0]} {bare(name)}\n")
        for name in sorted(edits):
            report.write(f"edited {edits[name][0]} {bare(name)}\n")
        for cell, name, connections in extra:
            report.write(f"added {cell} {bare(name)}\n")
        for flop, neighbour in links:
            report.write(f"link {flop} ahead_of {neighbour}\n")
        for name, cell, parent, driver, count in leaves_added:
            report.write(f"leaf {name} {cell} on {parent} beside {driver} for {count} registers\n")
    print(f"eco_netlist: wrote {args.out}, {len(removed)} cells removed, {len(extra)} added, "
          f"{len(links)} registers stitched into the chains")


def root_of(netlist, net):
    """The clock gate output or port at the top of a clock net's buffer tree."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        cell, connections = netlist.instances[driver[0]]
        if "lgcp" in cell or "buf" not in cell and "inv" not in cell:
            return net
        net = connections["A"]


def distance(locations, netlist, net, place):
    driver = netlist.driver[net][0]
    x, y = locations.get(bare(driver), place)
    return math.hypot(x - place[0], y - place[1])


def write_instance(out, cell, name, connections, keep=False):
    pins = ",\n    ".join(f".{pin}({written(net)})" for pin, net in connections.items())
    out.write(f" {'(* keep *) ' if keep else ''}{cell} {written(name)} ({pins});\n")


if __name__ == "__main__":
    sys.exit(main())
